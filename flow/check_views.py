# Hand-off views check
"""Usage: check_views.py VIEWS_DIR [--top NAME] [--other NETLIST ...]"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOP = "dpd"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "scan_shift")

# Timing models: file, mode, corner
MODELS = [(f"{TOP}_{corner}.lib", "func", corner) for corner in CORNERS] + [(f"{TOP}_scan_shift_ss.lib", "scan_shift", "ss")]

# Clock ports that the arcs of each mode's model may name
MODEL_CLOCKS = {"func": {"clk_core", "hclk"}, "scan_shift": {"scan_clk"}}

failures = []


def check(condition, text):
    print(f"{'PASS' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def netlist_ports(text):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % TOP, text, re.S)
    if not header:
        return None
    ports = set()
    for direction, width, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", header.group(2), re.M
    ):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def lef_pins(text):
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (TOP, TOP), text, re.S | re.M)
    if not macro:
        return None, None
    pins = set()
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", macro.group(1), re.S | re.M):
        name = name.replace("\\", "")
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            supplies.add(name)
        else:
            pins.add(name)
    return pins, supplies


def liberty_corner(text):
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(r"\b%s\s*:\s*([-0-9.eE+]+)\s*;" % key, text)
        figures[key] = float(found.group(1)) if found else None
    return figures


def kit_corner(corner):
    files = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_*.lib*"))
    if not files:
        return None
    return liberty_corner(read_text(files[0]))


def def_pins(path):
    """Design name and pin names of a DEF, read up to the end of its PINS section"""
    design = None
    pins = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "PINS":
                inside = True
            elif inside and words[:2] == ["END", "PINS"]:
                return design, pins
            elif inside and words[0] == "-" and len(words) > 1:
                pins.add(words[1].replace("\\", ""))
    return design, None


def module_names(text):
    return set(name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\S+?)\s*[#(;]", text, re.M))


def main():
    global TOP, MODELS
    parser = argparse.ArgumentParser(description="Check a block's hand-off views.")
    parser.add_argument("views", type=Path)
    parser.add_argument("--top", default=TOP, help="block name (default dpd)")
    parser.add_argument("--other", type=Path, action="append", default=[],
                        help="another block's netlist that must share no module name (repeatable)")
    arguments = parser.parse_args()
    views = arguments.views
    TOP = arguments.top
    MODELS = [(f"{TOP}_{corner}.lib", "func", corner) for corner in CORNERS] + [(f"{TOP}_scan_shift_ss.lib", "scan_shift", "ss")]
    print(f"Views: checking {views} for block {TOP}")

    # Check that every view exists
    names = [f"{TOP}.lef", f"{TOP}.v", f"{TOP}.gds", f"{TOP}.def"]
    names += [model for model, mode, corner in MODELS]
    names += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    names += [f"{TOP}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = views / name
        check(path.is_file() and path.stat().st_size > 0, f"{name} exists and is not empty")
    if failures:
        return 1

    # Compare the LEF pins with the netlist ports
    ports = netlist_ports(read_text(views / f"{TOP}.v"))
    pins, supplies = lef_pins(read_text(views / f"{TOP}.lef"))
    check(ports is not None, f"{TOP}.v holds module {TOP}")
    check(pins is not None, f"{TOP}.lef holds macro {TOP}")
    if ports is not None and pins is not None:
        check(bool(supplies), f"{TOP}.lef has supply pins {', '.join(sorted(supplies))}")
        missing = sorted(ports - pins)
        extra = sorted(pins - ports)
        check(not missing, f"every netlist port has a LEF pin ({len(ports)} ports; missing {missing[:5]})")
        check(not extra, f"every LEF signal pin is a netlist port ({len(pins)} pins; extra {extra[:5]})")

    # Check that the DEF holds the block with every port
    design, def_pin_names = def_pins(views / f"{TOP}.def")
    check(design == TOP, f"{TOP}.def holds design {TOP} (found {design})")
    check(def_pin_names is not None, f"{TOP}.def has a PINS section")
    if ports is not None and def_pin_names is not None:
        missing = sorted(ports - def_pin_names)
        check(not missing, f"every netlist port has a DEF pin ({len(def_pin_names)} pins; missing {missing[:5]})")

    # Check that a library holding this block and each other one has one definition per module name
    for other in arguments.other:
        check(other.is_file(), f"the other block's netlist {other} exists")
        if other.is_file():
            ours = module_names(read_text(views / f"{TOP}.v"))
            theirs = module_names(read_text(other))
            shared = sorted(ours & theirs)
            check(bool(ours) and bool(theirs) and not shared,
                  f"{TOP}.v shares no module name with {other.name} "
                  f"({len(ours)} and {len(theirs)} modules; shared {shared[:5]})")

    # The kit has one set of extraction rules, so every corner's SPEF is the same extraction
    spefs = [views / f"{TOP}_{corner}.spef" for corner in CORNERS]
    same = all(spef.read_bytes() == spefs[0].read_bytes() for spef in spefs[1:])
    check(same, f"the SPEF of every corner is the same extraction ({', '.join(spef.name for spef in spefs)})")

    # Check that each view names the command that wrote it, and a model its mode and corner, on its first line
    titles = [(f"{TOP}.lef", "# ", "written by make views")]
    titles += [(model, "/* ", f"of the {mode} mode at the {corner} corner, written by make views") for model, mode, corner in MODELS]
    for name, opening, text in titles:
        with open(views / name) as handle:
            first = handle.readline()
        check(first.startswith(opening) and text in first, f"{name} begins with its title line ({text})")

    # Check each Liberty view against its corner in the kit and its mode's clocks
    for name, mode, corner in MODELS:
        text = read_text(views / name)
        expected = kit_corner(corner)
        found = liberty_corner(text)
        check(expected is not None, f"the kit has a {corner.upper()} library")
        check(re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % TOP, text) is not None, f"{name} has cell {TOP}")
        if expected is not None:
            check(found == expected, f"{name} is at {corner.upper()}: found {found}, kit {expected}")
        related = set(re.findall(r"\brelated_pin\s*:\s*\"?([^\s\";]+)\"?\s*;", text))
        check(bool(related) and related <= MODEL_CLOCKS[mode],
              f"{name} times its arcs from the {mode} clocks only ({', '.join(sorted(related)) or 'none'})")
        if ports is not None:
            lib_pins = {pin.replace("\\", "") for pin in re.findall(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)}
            buses = re.findall(r"\bbus\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text)
            check(not buses or lib_pins, f"{name} lists its pins")
            bits = {port.split("[")[0] for port in ports}
            check(bits <= {pin.split("[")[0] for pin in lib_pins} | set(buses), f"{name} covers every port")

    print(f"Views: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'all PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
