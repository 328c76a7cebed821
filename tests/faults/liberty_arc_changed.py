# Deliberate test bug: one changed arc in a block model
"""Usage: liberty_arc_changed.py LIBERTY

Deliberate test bug. Moves the setup arc of tx_in_data[5] (data rising) by 10 ps in the given Liberty
model, as a model left over from an earlier layout would differ, so that the Liberty check must fail."""

import re
import sys
from pathlib import Path

PIN = "tx_in_data[5]"
SHIFT_PS = 10.0


def shifted(match):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}", match.group(2))
    return match.group(1) + values


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = Path(sys.argv[1])
    text = path.read_text()

    # Find the pin, then its setup group, then that group's table for rising data
    pin = re.search(r'pin\("%s"\) \{.*?\n    \}\n' % re.escape(PIN), text, re.S)
    if not pin:
        print(f"Fault: {path} has no pin {PIN}")
        return 1
    block = pin.group()
    setup = re.search(r"timing\(\) \{\s*related_pin : \"\w+\";\s*timing_type : setup_rising;.*?\n      \}\n", block, re.S)
    if not setup:
        print(f"Fault: {PIN} has no setup arc")
        return 1
    group = setup.group()
    changed, count = re.subn(r"(rise_constraint\(\w+\) \{\s*values\()(.*?)(?=\);)", shifted, group, count=1, flags=re.S)
    if count != 1:
        print(f"Fault: the setup arc of {PIN} has no table for rising data")
        return 1
    block = block.replace(group, changed)
    path.write_text(text[:pin.start()] + block + text[pin.end():])
    print(f"Fault: moved the setup arc of {PIN} (data rising) by {SHIFT_PS:g} ps in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
