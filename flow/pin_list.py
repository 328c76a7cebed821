# Pin list of the routed block
"""Usage: pin_list.py FINAL.def FINAL.v OUTPUT.rst"""

import csv
import hashlib
import io
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_ORDER = ("west", "east", "south", "north", "over the block")
PLACEMENTS = ("FIXED", "PLACED", "COVER")
ORIENTATIONS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")

errors = []


def fail(text):
    print(f"pin_list: FAIL {text}")
    errors.append(text)


def stop():
    raise SystemExit(f"pin_list: {len(errors)} faults, no pin list written")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"pin_list: FAIL cannot read {path}: {error.strerror}")


def orient(x, y, orientation):
    """Turn a shape point by a DEF orientation about the pin's origin."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def parse_pin(statement):
    """Name, direction, use and placed shapes of one PINS statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("does not start with '- name'")
    pin = {"name": tokens[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    placement = None
    index = 2

    def close_port():
        if shapes or placement:
            pin["ports"].append((list(shapes), placement))

    def point(at):
        if tokens[at] != "(" or tokens[at + 3] != ")":
            raise ValueError(f"bad point near '{' '.join(tokens[at:at + 4])}'")
        return int(tokens[at + 1]), int(tokens[at + 2])

    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            close_port()
            shapes, placement = [], None
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, high = point(index), point(index + 4)
            index += 8
            shapes.append((layer, low, high))
        elif keyword in PLACEMENTS:
            placement = (point(index), tokens[index + 4])
            if placement[1] not in ORIENTATIONS:
                raise ValueError(f"orientation '{placement[1]}'")
            index += 5
        elif keyword == "UNPLACED":
            placement = None
        else:
            raise ValueError(f"keyword '{keyword}' is not read by this script")
    close_port()
    return pin


def def_pins(text):
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        raise SystemExit("pin_list: FAIL the DEF lacks UNITS, DIEAREA, DESIGN or a PINS section")
    statements = [part.strip() for part in section[2].split(";") if part.strip()]
    if len(statements) != int(section[1]):
        fail(f"the PINS section announces {section[1]} pins and holds {len(statements)}")
    pins = []
    for statement in statements:
        try:
            pins.append(parse_pin(statement))
        except (ValueError, IndexError) as error:
            fail(f"unreadable pin statement '{' '.join(statement.split()[:2])}': {error}")
    return design[1], int(units[1]), [int(value) for value in die.groups()], pins


def netlist_ports(text, top):
    module = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit(f"pin_list: FAIL the netlist has no module {top}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                              module[2], re.M)
    for direction, width, names in declarations:
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise SystemExit(f"pin_list: FAIL no port declarations found in module {top}")
    return ports


def edge_of(box, die):
    """Die edges that a pin shape touches."""
    touched = []
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    if box[1] <= die[1]:
        touched.append("south")
    if box[3] >= die[3]:
        touched.append("north")
    return touched


def locate(pins, die, units):
    """One row per placed shape, with its edge and centre in um."""
    rows = []
    for pin in pins:
        name = pin["name"]
        supply = pin["use"] in ("POWER", "GROUND")
        if not pin["ports"]:
            fail(f"pin {name} has no shape and no placement")
            continue
        for shapes, placement in pin["ports"]:
            if placement is None:
                fail(f"pin {name} is not placed")
                continue
            if not shapes:
                fail(f"pin {name} has no layer shape")
                continue
            (origin_x, origin_y), orientation = placement
            for layer, low, high in shapes:
                corners = [orient(*low, orientation), orient(*high, orientation)]
                box = [origin_x + min(c[0] for c in corners), origin_y + min(c[1] for c in corners),
                       origin_x + max(c[0] for c in corners), origin_y + max(c[1] for c in corners)]
                touched = edge_of(box, die)
                if supply:
                    edge = "over the block"
                elif len(touched) == 1:
                    edge = touched[0]
                else:
                    fail(f"pin {name} on {layer} touches {len(touched)} die edges")
                    continue
                rows.append({
                    "name": name,
                    "direction": (pin["direction"] or "").lower(),
                    "edge": edge,
                    "layer": layer,
                    "x": (box[0] + box[2]) / 2 / units,
                    "y": (box[1] + box[3]) / 2 / units,
                    "width": (box[2] - box[0]) / units,
                    "height": (box[3] - box[1]) / units,
                })
    return rows


def along(row):
    """Position along the pin's edge: y on west and east, x elsewhere."""
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def sort_key(row):
    # West and east read from north to south, south and the rest from west to east
    position = -along(row) if row["edge"] in ("west", "east") else along(row)
    return EDGE_ORDER.index(row["edge"]), position, row["name"]


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def group(rows):
    """Rows of the group table: a whole bus where its bits lie in order on one edge and layer."""
    buses = defaultdict(list)
    for row in rows:
        base, bit = split_bit(row["name"])
        buses[base if bit is not None else row["name"]].append((bit, row))
    groups = []
    for base, members in buses.items():
        members.sort(key=lambda member: -1 if member[0] is None else -member[0])
        bits = [bit for bit, _ in members]
        first, last = members[0][1], members[-1][1]
        positions = [along(row) for _, row in members]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        in_order = all(step > 0 for step in steps) or all(step < 0 for step in steps)
        uniform = len({(row["edge"], row["layer"], row["direction"]) for _, row in members}) == 1
        if base == first["name"] and len(members) > 1:
            label = f"{base} ({len(members)} straps)"
        elif bits[0] is not None:
            contiguous = bits == list(range(bits[0], bits[-1] - 1, -1))
            label = f"{base}[{bits[0]}:{bits[-1]}]" if contiguous else None
        else:
            label = base
        if len(members) == 1:
            groups.append((first["name"], first, first, 1))
        elif label and uniform and in_order:
            groups.append((label, first, last, len(members)))
        else:
            groups.extend((row["name"], row, row, 1) for _, row in members)
    groups.sort(key=lambda entry: min(sort_key(entry[1]), sort_key(entry[2])))
    return groups


def position_text(row):
    axis = "y" if row["edge"] in ("west", "east") else "x"
    return f"{axis} {along(row):.3f}"


def csv_lines(records):
    buffer = io.StringIO()
    writer = csv.writer(buffer, quoting=csv.QUOTE_ALL, lineterminator="\n")
    writer.writerows(records)
    return ["   " + line for line in buffer.getvalue().splitlines()]


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, netlist_path, output_path = sys.argv[1:]

    # Read the pins and the netlist's ports
    def_text = read(def_path)
    netlist_text = read(netlist_path)
    design, units, die, pins = def_pins(def_text)
    print(f"pin_list: {len(pins)} pins of {design} in {def_path}")
    ports = netlist_ports(netlist_text, design)
    print(f"pin_list: {len(ports)} ports in {netlist_path}")

    # Match pins to ports by name and direction
    seen = defaultdict(int)
    for pin in pins:
        seen[pin["name"]] += 1
    for name, count in seen.items():
        if count > 1:
            fail(f"pin {name} appears {count} times in the DEF")
    by_name = {pin["name"]: pin for pin in pins}
    for name, direction in sorted(ports.items()):
        if name not in by_name:
            fail(f"port {name} of the netlist has no pin in the DEF")
        elif by_name[name]["direction"] != direction:
            fail(f"pin {name} is {by_name[name]['direction']} in the DEF and {direction} in the netlist")
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND") and pin["name"] not in ports:
            fail(f"pin {pin['name']} of the DEF is no port of the netlist")

    # Place every shape on its edge
    rows = locate(pins, die, units)
    if errors:
        stop()
    rows.sort(key=sort_key)
    groups = group(rows)
    signal_count = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    supply_names = sorted(pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND"))
    print(f"pin_list: {signal_count} signal pins match the netlist, supplies {', '.join(supply_names)}")

    # Write the document
    def_hash = hashlib.sha256(def_text.encode()).hexdigest()
    netlist_hash = hashlib.sha256(netlist_text.encode()).hexdigest()
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    lines = [
        ".. Written by make pin-list (flow/pin_list.py) from the routed layout; do not edit.",
        f".. {Path(def_path).name} SHA-256 {def_hash}",
        f".. {Path(netlist_path).name} SHA-256 {netlist_hash}",
        "",
        "Campobasso-DPD pin list",
        "=======================",
        "",
        f"The block {design} is {width:.3f} x {height:.3f} um and has {signal_count} signal pins and the supply pins "
        f"{' and '.join(supply_names)}. Coordinates are in um from the lower-left corner of the die, and each gives "
        "the centre of the pin shape. A supply pin is a set of straps over the whole block, one row per strap.",
        "",
        "Pin groups",
        "----------",
        "",
        ".. pin groups start",
        "",
        "A row stands for a whole bus where its bits lie in order on one edge and layer. From gives the position of "
        "the highest bit along the edge and To that of the lowest. The position is y on the west and east edges, and "
        "x on the south edge and for the supply straps.",
        "",
        ".. csv-table::",
        '   :header: "Pins", "Direction", "Edge", "Layer", "Count", "From (um)", "To (um)"',
        "   :widths: auto",
        "",
    ]
    lines += csv_lines([label, first["direction"], first["edge"], first["layer"], count,
                        position_text(first), position_text(last) if count > 1 else ""]
                       for label, first, last, count in groups)
    lines += [
        "",
        ".. pin groups end",
        "",
        "Every pin",
        "---------",
        "",
        ".. csv-table::",
        '   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)", "Width (um)", "Height (um)"',
        "   :widths: auto",
        "",
    ]
    lines += csv_lines([row["name"], row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}",
                        f"{row['y']:.3f}", f"{row['width']:.3f}", f"{row['height']:.3f}"] for row in rows)
    Path(output_path).write_text("\n".join(lines) + "\n")
    print(f"pin_list: wrote {len(groups)} groups and {len(rows)} shapes to {output_path}")


if __name__ == "__main__":
    main()
