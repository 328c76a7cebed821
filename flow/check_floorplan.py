# Floorplan and scan targets of a placed design
"""Usage: check_floorplan.py PLACED.def [--floorplan FLOORPLAN.def] [--targets TARGETS.toml] [FLOW_SCRIPT ...]"""

import os
import re
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / "lef" / f"{macro}.lef" for macro in ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x256")]

ASPECT = (1.4, 1.6)
# Cells and macros over the core after placement. The upper bound was 72%, around the
# specification's 66%. Release 1.1 packs the core denser on purpose, and the bound is now the
# densest placement that routed clean and met every timing target (76.6%, candidate I of run
# 14); a denser placement has not been tried.
UTILIZATION = (0.60, 0.77)
# The floorplan's own sum (cells, the scan flops' growth and macros) over the core must reach
# the specification's starting utilization.
FLOORPLAN_UTILIZATION = 0.66
DIE_AREA_UM2 = None
# Capture macro and macros per record; the ten-macro derivative's targets name its own
CAPTURE_MASTER = "fakeram_256x64"
CAPTURE_PER_RECORD = 8
HALO_X_UM = 5.0
HALO_Y_UM = 2.0
NARROWEST_ROW_UM = 14.0
WEST_PORTS = ("tx_in_", "fb_in_")
EAST_PORTS = ("tx_out_",)
STREAM_LAYER = "M6"
SOUTH_LAYER = "M5"
SIGNAL_LAYERS = "M2-M7"
SUPPLY_LAYERS = ("M8", "M9")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")

failures = []
passes = 0


def check(condition, text):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(text)
        print(f"FAIL {text}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_macro_pin_side(path):
    """The side (left or right, in the unmirrored view) that holds a macro's signal pins."""
    text = Path(path).read_text()
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text)[1])
    xs = [float(x) for x in re.findall(r"LAYER M4 ;\s*RECT\s+([\d.]+)", text)]
    return "left" if sum(xs) / len(xs) < width / 2 else "right"


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, float(x) / units + int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, status, float(x) / units, float(y) / units, orient))
        elif entry.strip():
            words = entry.split()
            name = words[1] if len(words) > 1 else entry.strip()
            components.append((name, words[2] if len(words) > 2 else None, "UNPLACED", 0.0, 0.0, "N"))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            pins[name[1]] = (layer[1] if layer else None,
                             (float(place[1]) / units, float(place[2]) / units) if place else None)
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section[1].split(";") if section else []):
        if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                blockages.append([float(v) / units for v in box])
    return die, rows, components, pins, blockages


def core_box(rows, components, sizes):
    """The box around the rows and the macros, which lie flush with the core's edges."""
    boxes = [(row[0], row[1], row[2], row[1] + 0.27) for row in rows]
    for name, master, status, x, y, orient in components:
        if master in ("fakeram7_64x256", CAPTURE_MASTER) and status != "UNPLACED":
            size = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            boxes.append((x, y, x + size[0], y + size[1]))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_floorplan_sum(path, sizes):
    """Cells, the scan flops' growth and macros over the core, summed as the floorplan script does."""
    print(f"check_floorplan: reading {path}")
    _, rows, components, _, _ = read_def(path)
    check(rows, f"{path} has no rows")
    if not rows:
        return
    unknown = sorted({master for _, master, *_ in components if master not in sizes})
    check(not unknown, f"masters without a LEF size in {path}: {unknown[:5]}")
    cell_area = macro_area = growth = 0.0
    for name, master, *_ in components:
        if master not in sizes or PHYSICAL_CELLS.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in ("fakeram7_64x256", CAPTURE_MASTER):
            macro_area += area
            continue
        cell_area += area
        twin = re.sub(r"^DFF([HL])QN(x[123]_ASAP7_75t_\w+)$", r"SDF\1\2", master)
        if twin != master and twin in sizes:
            growth += sizes[twin][0] * sizes[twin][1] - area
    core = core_box(rows, components, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = (cell_area + growth + macro_area) / core_area
    print(f"check_floorplan: floorplan sum {cell_area:.0f} + {growth:.0f} + {macro_area:.0f} um2 over a core of {core_area:.0f} um2 is {100 * share:.1f}%")
    check(share >= FLOORPLAN_UTILIZATION, f"the floorplan's sum is {100 * share:.1f}% of the core, under {100 * FLOORPLAN_UTILIZATION:.0f}%")


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def use_targets(path):
    """Replace revision B's targets with a level's own"""
    global ASPECT, UTILIZATION, FLOORPLAN_UTILIZATION, DIE_AREA_UM2, CAPTURE_MASTER, CAPTURE_PER_RECORD
    with open(path, "rb") as handle:
        targets = tomllib.load(handle)
    known = {"aspect", "utilization", "floorplan_utilization", "die_area_um2", "capture_master", "capture_per_record"}
    unknown = sorted(set(targets) - known)
    if unknown or not set(targets) >= {"aspect", "utilization", "floorplan_utilization"}:
        raise SystemExit(f"check_floorplan: {path} has unknown keys {unknown} or lacks one of {sorted(known)}")
    ASPECT = tuple(targets["aspect"])
    UTILIZATION = tuple(targets["utilization"])
    FLOORPLAN_UTILIZATION = targets["floorplan_utilization"]
    DIE_AREA_UM2 = targets.get("die_area_um2")
    CAPTURE_MASTER = targets.get("capture_master", CAPTURE_MASTER)
    CAPTURE_PER_RECORD = targets.get("capture_per_record", CAPTURE_PER_RECORD)
    print(f"check_floorplan: targets from {path}")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    arguments = sys.argv[1:]
    floorplan = None
    if "--floorplan" in arguments:
        at = arguments.index("--floorplan")
        floorplan = arguments[at + 1]
        del arguments[at:at + 2]
    if "--targets" in arguments:
        at = arguments.index("--targets")
        use_targets(arguments[at + 1])
        del arguments[at:at + 2]
    placed = arguments[0]
    scripts = arguments[1:] or sorted(str(path) for path in Path(__file__).resolve().parent.glob("*.tcl"))
    print(f"check_floorplan: reading {placed}")
    sizes = read_lef_sizes(CELL_LEFS + MACRO_LEFS)
    pin_side = {path.stem: read_macro_pin_side(path) for path in MACRO_LEFS}
    die, rows, components, pins, blockages = read_def(placed)

    # Check the outline
    width, height = die[2] - die[0], die[3] - die[1]
    check(ASPECT[0] <= width / height <= ASPECT[1], f"outline {width:.1f} x {height:.1f} um is {width / height:.2f}:1, not {ASPECT[0]} to {ASPECT[1]}:1 long east-west")
    if DIE_AREA_UM2 is not None:
        check(width * height <= DIE_AREA_UM2, f"die {width * height:.0f} um2 is larger than {DIE_AREA_UM2} um2")
    check(rows, "the DEF has no rows")
    core = core_box(rows, components, sizes)
    if floorplan:
        check_floorplan_sum(floorplan, sizes)
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # Check placement and utilization
    unknown = sorted({master for _, master, *_ in components if master and master not in sizes})
    check(not unknown, f"masters without a LEF size: {unknown[:5]}")
    unplaced = [name for name, _, status, *_ in components if status == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} instances are not placed, e.g. {unplaced[:3]}")
    macros = [c for c in components if c[1] in ("fakeram7_64x256", CAPTURE_MASTER)]
    cells = [c for c in components if c[1] in sizes and c not in macros and not PHYSICAL_CELLS.match(c[1])]
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print(f"check_floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, utilization {100 * utilization:.1f}%")
    check(UTILIZATION[0] <= utilization <= UTILIZATION[1], f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")

    # Check the macros
    coefficient = {}
    capture = {"feedback": [], "output": []}
    for name, master, status, x, y, orient in macros:
        box = (x, y, x + sizes[master][0], y + sizes[master][1]) if orient in ("N", "S", "FN", "FS") else (x, y, x + sizes[master][1], y + sizes[master][0])
        check(status in ("FIXED", "FIRM"), f"macro {name} is {status}, not fixed")
        mirrored = orient in ("FN", "S")
        side = pin_side[master]
        facing = side if not mirrored else ("right" if side == "left" else "left")
        layer = re.search(r"u_layer([123])\W+u_bank_([ab])", name)
        if master == "fakeram7_64x256" and layer:
            coefficient[layer[1] + layer[2]] = (box, facing, orient)
        elif master == CAPTURE_MASTER:
            record = "feedback" if re.search(r"feedback|fb", name) else "output"
            capture[record].append((box, facing, name))
    check(len(coefficient) == 6, f"{len(coefficient)} coefficient macros found, 6 expected")
    check(len(capture["feedback"]) == CAPTURE_PER_RECORD and len(capture["output"]) == CAPTURE_PER_RECORD,
          f"{CAPTURE_PER_RECORD} feedback and {CAPTURE_PER_RECORD} output capture macros expected")
    if len(coefficient) == 6:
        for layer in "123":
            bank_a, bank_b = coefficient[layer + "a"], coefficient[layer + "b"]
            check(abs(bank_a[0][3] - core[3]) < 0.01 and abs(bank_b[0][3] - core[3]) < 0.01, f"layer {layer} coefficient pair is not flush with the north edge")
            check(bank_a[0][2] <= bank_b[0][0] and bank_a[1] == "right" and bank_b[1] == "left", f"layer {layer} banks do not face their pins into one channel (A {bank_a[2]}, B {bank_b[2]})")
        west_to_east = sorted("123", key=lambda layer: coefficient[layer + "a"][0][0])
        check(west_to_east == ["1", "2", "3"], f"coefficient pairs run {west_to_east} from west to east")
    middle = (core[0] + core[2]) / 2
    for record, west in (("feedback", True), ("output", False)):
        for box, facing, name in capture[record]:
            check((box[2] <= middle) if west else (box[0] >= middle), f"{record} capture macro {name} is on the wrong side")
            check(box[1] < core[1] + sizes[CAPTURE_MASTER][1] + 2.1, f"{record} capture macro {name} is not in the south rows")
        boxes = sorted(capture[record], key=lambda item: (round(item[0][1], 1), item[0][0]))
        for left, right in zip(boxes[0::2], boxes[1::2]):
            check(left[1] == "right" and right[1] == "left" and abs(left[0][1] - right[0][1]) < 0.01,
                  f"{record} capture pair {left[2]} and {right[2]} does not face its pins into one channel")

    # Check keep-outs: halos and narrow channels
    macro_boxes = [c[0] for c in coefficient.values()] + [c[0] for record in capture.values() for c in record]
    for first in macro_boxes:
        for second in macro_boxes:
            if first is second:
                continue
            gap = second[0] - first[2]
            if 0.01 < gap < NARROWEST_ROW_UM and min(first[3], second[3]) - max(first[1], second[1]) > 1.0:
                channel = (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))
                covered = any(b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for b in blockages)
                check(covered, f"channel {gap:.1f} um wide at x {channel[0]:.1f} has no hard placement blockage")
    intruders = []
    for name, master, status, x, y, orient in cells:
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        for macro in macro_boxes:
            halo = (macro[0] - HALO_X_UM + 0.01, macro[1] - HALO_Y_UM + 0.01, macro[2] + HALO_X_UM - 0.01, macro[3] + HALO_Y_UM - 0.01)
            if overlap(box, halo):
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside a macro halo, e.g. {intruders[:3]}")

    # Check pin edges and layers
    for name, (layer, place) in sorted(pins.items()):
        if place is None:
            check(False, f"pin {name} is not placed")
            continue
        x, y = place
        if name.startswith(WEST_PORTS):
            check(abs(x - die[0]) < 1.0 and layer == STREAM_LAYER, f"pin {name} at ({x:.1f}, {y:.1f}) on {layer} is not on the west edge on {STREAM_LAYER}")
        elif name.startswith(EAST_PORTS):
            check(abs(x - die[2]) < 1.0 and layer == STREAM_LAYER, f"pin {name} at ({x:.1f}, {y:.1f}) on {layer} is not on the east edge on {STREAM_LAYER}")
        elif name not in ("VDD", "VSS"):
            check(abs(y - die[1]) < 1.0 and layer == SOUTH_LAYER, f"pin {name} at ({x:.1f}, {y:.1f}) on {layer} is not on the south edge on {SOUTH_LAYER}")
    print(f"check_floorplan: {len(pins)} pins checked")

    # Check scan flops
    plain = [name for name, master, *_ in cells if re.match(r"DFF[HL]QN", master)]
    scan = [name for name, master, *_ in cells if master.startswith("SDF")]
    print(f"check_floorplan: {len(scan)} scan flops, {len(plain)} plain flops")
    check(scan and not plain, f"{len(plain)} flops without scan, e.g. {plain[:3]}")

    # Check the flow's routing layers
    settings = "\n".join(Path(path).read_text() for path in scripts)
    check(re.search(rf"set_routing_layers\s+-signal\s+{SIGNAL_LAYERS}\b", settings), f"no script sets signal routing to {SIGNAL_LAYERS}")
    for layer in SUPPLY_LAYERS:
        check(re.search(rf"-layer\s+{layer}\b", settings), f"no power grid strap on {layer}")

    print(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
