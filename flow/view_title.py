# View title line
"""Usage: view_title.py VIEW TITLE

Puts TITLE on the first line of a Liberty (.lib) or LEF (.lef) view as a comment. A comment that
the writer left on the first line is replaced, so that the line names the command that wrote the view."""

import sys
from pathlib import Path

COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", "")}


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    view = Path(sys.argv[1])
    title = sys.argv[2]
    if view.suffix not in COMMENTS:
        print(f"View title: {view} is neither Liberty nor LEF")
        return 1
    opening, closing = COMMENTS[view.suffix]
    lines = view.read_text().splitlines(keepends=True)
    if not lines:
        print(f"View title: {view} is empty")
        return 1

    # Replace a one-line comment at the top, or insert the title above the first line
    first = lines[0].strip()
    if first.startswith(opening.strip()) and first.endswith(closing.strip()):
        lines = lines[1:]
    view.write_text(f"{opening}{title}{closing}\n" + "".join(lines))
    print(f"View title: {view}: {title}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
