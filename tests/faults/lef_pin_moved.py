# Deliberate test bug: one pin moved in a block abstract
"""Usage: lef_pin_moved.py ABSTRACT.lef COPY.lef

Deliberate test bug. Writes a copy of the abstract with the pin of ahb_haddr[3] moved one M5 pitch
(0.048 um) along the south edge, as a pin script that drifted from revision B's would place it, so
that the abstract check must fail on that pin alone."""

import re
import sys
from pathlib import Path

PIN = "ahb_haddr[3]"
SHIFT_UM = 0.048


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    text = Path(sys.argv[1]).read_text()
    block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(PIN), re.escape(PIN)), text, re.S | re.M)
    if not block:
        print(f"Fault: {sys.argv[1]} has no pin {PIN}")
        return 1

    # Shift the x coordinates of every rectangle of the pin
    def shifted(match):
        lx, ly, ux, uy = (float(value) for value in match.group(1).split())
        return f"RECT  {lx + SHIFT_UM:g} {ly:g} {ux + SHIFT_UM:g} {uy:g} ;"

    moved, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shifted, block.group(0))
    if count == 0:
        print(f"Fault: pin {PIN} has no rectangle")
        return 1
    Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
    Path(sys.argv[2]).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"Fault: {PIN} moved by {SHIFT_UM} um in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
