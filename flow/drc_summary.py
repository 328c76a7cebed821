# DRC summary of a sign-off run
"""Usage: drc_summary.py DRC_FOLDER OUTPUT

Lists the markers of the sign-off run's DRC deck by rule, and the die windows that the deck ran on,
each with its box in um, from the window layouts that the run kept."""

import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_LIMIT = 30.0


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    folder = Path(sys.argv[1])
    output = Path(sys.argv[2])

    # Count markers by rule
    markers = folder / "violations.txt"
    if not markers.is_file():
        print(f"DRC summary: {markers} is missing")
        return 1
    rules = Counter()
    for number, line in enumerate(markers.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            print(f"DRC summary: cannot read line {number} of {markers}: {line!r}")
            return 1
        rules[fields[0]] += 1

    # Read each window's box
    windows = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        print(f"DRC summary: no window layouts in {folder}")
        return 1
    boxes = []
    for path in windows:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None or top.bbox().empty():
            print(f"DRC summary: {path.name} holds no shapes")
            return 1
        # Take the layers that the window clips, since the die outline and long straps reach beyond it
        box = db.DBox()
        for index in layout.layer_indexes():
            extent = top.dbbox_per_layer(index)
            if not extent.empty() and extent.width() <= WINDOW_LIMIT and extent.height() <= WINDOW_LIMIT:
                box += extent
        if box.empty():
            print(f"DRC summary: {path.name} has no layer clipped to a window")
            return 1
        boxes.append((path.stem, box.left, box.bottom, box.right, box.top))
    print(f"DRC summary: {sum(rules.values())} markers in {len(rules)} rules, {len(boxes)} windows")

    lines = [f"# Written by python3 flow/drc_summary.py {folder} {output}", "", "Markers by rule", ""]
    lines += [f"{rule:<20} {count:>7}" for rule, count in rules.most_common()]
    lines += ["", f"{'total':<20} {sum(rules.values()):>7}", "", "Windows the deck ran on, from the shapes clipped to each (um)", ""]
    lines += [f"{name:<10} {left:9.3f} {bottom:9.3f} {right:9.3f} {top:9.3f}" for name, left, bottom, right, top in boxes]
    output.write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
