# Pin order of a block abstract
"""Usage: lef_pin_order.py LEF

Rewrites the PIN entries of the LEF's one macro in name order. The abstract writer follows the
database's own order, which a layout read back from DEF changes, so the same block would give
two different files."""

import re
import sys
from pathlib import Path


# Sort bus bits by number, so that bit 2 comes before bit 10
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = Path(sys.argv[1])
    text = path.read_text()
    pins = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M))
    if not pins:
        print(f"LEF pin order: {path} has no pins")
        return 1

    # Check that the pins stand together, then put them back in name order
    start, end = pins[0].start(), pins[-1].end()
    if sum(len(pin.group(0)) for pin in pins) != end - start:
        print(f"LEF pin order: the pins of {path} are not one block")
        return 1
    ordered = sorted(pins, key=lambda pin: natural(pin.group(1)))
    path.write_text(text[:start] + "".join(pin.group(0) for pin in ordered) + text[end:])
    print(f"LEF pin order: {len(pins)} pins of {path} in name order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
