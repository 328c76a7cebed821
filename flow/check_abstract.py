#!/usr/bin/env python3
# Abstract outline and pin check
"""Usage: check_abstract.py ABSTRACT.lef REFERENCE.lef

Compares the outline, the pin order and every pin's direction, use, layer and rectangles of a
block abstract with a released one, so that the chip floorplan can take one in place of the other."""

import sys
from pathlib import Path


def read_abstract(path):
    """Outline and pins (name, direction, use, shapes) in file order"""
    size = None
    pins = []
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (round(float(words[1]), 4), round(float(words[3]), 4))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *(round(float(value), 4) for value in words[1:5])))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin["shapes"].sort()
            pins.append(pin)
            pin = None
    if size is None or not pins:
        raise SystemExit(f"check_abstract: {path} has no SIZE or no PIN")
    return size, pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    size, pins = read_abstract(sys.argv[1])
    reference_size, reference_pins = read_abstract(sys.argv[2])
    print(f"check_abstract: {sys.argv[1]} against {sys.argv[2]}")
    failures = []

    # Compare outline and pin order
    if size != reference_size:
        failures.append(f"outline {size[0]} x {size[1]} um differs from {reference_size[0]} x {reference_size[1]} um")
    names = [pin["name"] for pin in pins]
    reference_names = [pin["name"] for pin in reference_pins]
    if names != reference_names:
        missing = sorted(set(reference_names) - set(names))
        extra = sorted(set(names) - set(reference_names))
        failures.append(f"pin order differs (missing {missing[:5]}, extra {extra[:5]})")

    # Compare each pin
    reference = {pin["name"]: pin for pin in reference_pins}
    for pin in pins:
        other = reference.get(pin["name"])
        if other is None:
            continue
        for field in ("direction", "use", "shapes"):
            if pin[field] != other[field]:
                shown = pin[field] if field != "shapes" else pin[field][:2]
                expected = other[field] if field != "shapes" else other[field][:2]
                failures.append(f"pin {pin['name']} {field} {shown} differs from {expected}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_abstract: outline and {len(pins)} pins compared, {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
