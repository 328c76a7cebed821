# Deliberate test bug: one used spare cell moved or resized in the ECO layout
"""Usage: eco_spare_changed.py DEF INSTANCE move|resize

Deliberate test bug. Moves the given cell of the metal-only change's DEF by one placement site to
the right, or swaps it for the next drive strength of its type, as a detailed placement or a sizing
repair would, which would need new base masks. The frozen check must fail."""

import re
import sys
from pathlib import Path

SITE_DBU = 54


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("move", "resize"):
        raise SystemExit(__doc__)
    path, instance, change = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    text = path.read_text()
    pattern = re.compile(rf"^(\s+- {re.escape(instance)} )(\w+?)x(\d+)(_ASAP7_75t_\w+ \+ PLACED \( )(\d+)( \d+ \))", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"eco_spare_changed: {instance} is not placed in {path}")

    # Move by one site or take the next size
    prefix, cell, size, middle, x, rest = match.groups()
    if change == "move":
        replacement = f"{prefix}{cell}x{size}{middle}{int(x) + SITE_DBU}{rest}"
    else:
        replacement = f"{prefix}{cell}x{int(size) + 1}{middle}{x}{rest}"
    path.write_text(text[:match.start()] + replacement + text[match.end():])
    print(f"eco_spare_changed: {instance} {change}d in {path}")


if __name__ == "__main__":
    main()
