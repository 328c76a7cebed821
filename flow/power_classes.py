#!/usr/bin/env python3
# Sign-off power by class
"""Break a sign-off run's power into classes.

Usage: power_classes.py SIGNOFF_RUN_FOLDER --out FILE.txt [--against OTHER.txt]

The classes, each in mW, add up to the sign-off's total power:
  1  macro clock pins: the clock pin's internal energy from the macro's Liberty times the pin's toggle
     rate from the activity file; a split macro's part is divided by the duty of its enable pin
  2  the macros' other power: the rest of their internal power and their switching power, and the fixed
     figure per macro that the sign-off adds (the limits' power.macro_mw)
  3  registers (flops, latches) by the clock at their clock pins in the functional mode
  4  clock-tree cells: every other cell with an input on a net that a clock root reaches through cells
     that are not registers
  5  every other cell
  6  leakage of every cell, which classes 1 to 5 leave out
Any missing input, unreadable line or failed check stops the script with a message and exit status 1.
"""

import argparse
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
CLASSES = {
    "1": "macro clock pins",
    "2": "macros' other power",
    "3": "registers by clock",
    "4": "clock-tree cells (buffers, inverters, muxes, gates, delay cells)",
    "5": "other cells",
    "6": "leakage of every cell",
}
TOLERANCE_MW = 0.1
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DEFAULT_SPLIT = ["fakeram7_64x256"]
DEFAULT_ROLES = ["fakeram7_64x256=coefficient", "fakeram_256x64=capture"]


class PowerError(Exception):
    pass


def say(message):
    print(f"power_classes: {message}", file=sys.stderr, flush=True)


def need(path, what):
    if not path.is_file():
        raise PowerError(f"{what} {path} is missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise PowerError(f"{where}: '{text}' is not a finite number")
    return value


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off report

def read_report(path):
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: cannot read JSON: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    values = {}
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name]):
            raise PowerError(f"{path}: figure {name} is missing or not a number")
        values[name] = float(figures[name])
    for key in ("top", "name", "verdict"):
        if not isinstance(report.get(key), str):
            raise PowerError(f"{path}: no {key}")
    return report, values


# Per-instance power of the sign-off's power run

def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise PowerError(f"{path}:1: header is {header}, expected {TSV_HEADER}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(TSV_HEADER):
                raise PowerError(f"{where}: {len(fields)} fields, expected {len(TSV_HEADER)}: {line.strip()}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                raise PowerError(f"{where}: empty instance or cell name")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            # Liberty's internal power tables hold small negative entries, so a cell's internal
            # power may be just under zero, while switching and leakage never are
            if min(switching, leakage) < 0 or internal < -1e-12:
                raise PowerError(f"{where}: negative power: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise PowerError(f"{where}: total_w {total} is not internal + switching + leakage")
            if name in instances:
                raise PowerError(f"{where}: instance {name} appears twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


# Liberty files of the power run, and the macros' models among them

def liberty_files(script, folder):
    paths = []
    for text in re.findall(r'"([^"\s]+\.lib(?:\.gz)?)"', script.read_text()):
        # The run's own copy of a model, if it keeps one, even when the folder has moved
        path = Path(text)
        if (folder / "power" / path.name).is_file():
            path = folder / "power" / path.name
        paths.append(need(path, "Liberty file of the power run"))
    if not paths:
        raise PowerError(f"{script}: names no Liberty file")
    return paths


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def library_name(path):
    with open_text(path) as handle:
        for line in handle:
            found = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if found:
                return found[1]
    raise PowerError(f"{path}: no library group")


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_groups(path):
    """Parse Liberty into nested groups: (type, args, attributes, children)."""
    text = path.read_text() if path.suffix != ".gz" else gzip.open(path, "rt").read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise PowerError(f"{path}: cannot read Liberty at offset {position}")
        position = match.end()
        token = match[0]
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    if position != len(text):
        raise PowerError(f"{path}: cannot read Liberty at offset {position}")
    root = ("file", [], {}, [])
    stack = [root]
    index = 0

    def fail(message):
        raise PowerError(f"{path}: Liberty token {index}: {message}")

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            fail(f"statement '{token}' ends the file")
        if tokens[index + 1] == ":":
            value = []
            index += 2
            while index < len(tokens) and tokens[index] != ";":
                value.append(tokens[index])
                index += 1
            if index == len(tokens):
                fail(f"attribute {token} has no ';'")
            stack[-1][2].setdefault(token, []).append(" ".join(value))
            index += 1
        elif tokens[index + 1] == "(":
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index])
                index += 1
            if index + 1 >= len(tokens):
                fail(f"{token} has no ')'")
            index += 1
            if tokens[index] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][2].setdefault(token, []).append(args)
                if tokens[index] == ";":
                    index += 1
        else:
            fail(f"unexpected '{token}'")
    if len(stack) != 1:
        fail("unclosed group")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def energy_scale(library, path):
    """Joules per unit of an internal power table: capacitance unit times voltage unit squared."""
    caps = library[2].get("capacitive_load_unit")
    volts = library[2].get("voltage_unit")
    if not caps or not volts or len(caps[0]) != 2:
        raise PowerError(f"{path}: no capacitive_load_unit or voltage_unit")
    cap_units = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    unit = caps[0][1].lower()
    if unit not in cap_units:
        raise PowerError(f"{path}: capacitive_load_unit {caps[0]} not understood")
    found = re.fullmatch(r"(\d+)(m?)V", volts[0])
    if not found:
        raise PowerError(f"{path}: voltage_unit {volts[0]} not understood")
    volt = float(found[1]) * (1e-3 if found[2] else 1.0)
    return number(caps[0][0], f"{path}: capacitive_load_unit") * cap_units[unit] * volt * volt


def flat_table(group, path, what):
    values = group[2].get("values")
    if not values:
        raise PowerError(f"{path}: {what} has no values")
    numbers = [number(v, f"{path}: {what}") for text in values[0] for v in text.replace(",", " ").split()]
    if not numbers or max(numbers) - min(numbers) > 1e-12 * max(1.0, abs(max(numbers))):
        raise PowerError(f"{path}: {what} depends on the slew ({numbers}); only flat tables are read")
    return numbers[0]


def macro_model(path, cell_name):
    """The clock pins of a macro and the energy of one clock toggle, averaged over rise and fall, in J."""
    root = liberty_groups(path)
    libraries = children(root, "library")
    if len(libraries) != 1:
        raise PowerError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    scale = energy_scale(library, path)
    cells = [cell for cell in children(library, "cell") if cell[1] == [cell_name]]
    if len(cells) != 1:
        raise PowerError(f"{path}: no cell {cell_name}")
    pins = {}
    for pin in children(cells[0], "pin") + children(cells[0], "bus"):
        for name in pin[1]:
            pins[name] = pin
    clocks = {}
    for name, pin in pins.items():
        if pin[2].get("clock", ["false"])[0] != "true":
            continue
        groups = children(pin, "internal_power")
        if len(groups) != 1:
            raise PowerError(f"{path}: clock pin {cell_name}/{name} has {len(groups)} internal_power groups,"
                             " expected 1")
        if "when" in groups[0][2]:
            raise PowerError(f"{path}: clock pin {cell_name}/{name} has a state-dependent internal power")
        energy = []
        for kind in ("rise_power", "fall_power"):
            tables = children(groups[0], kind)
            if len(tables) != 1:
                raise PowerError(f"{path}: clock pin {cell_name}/{name} has no single {kind} table")
            energy.append(flat_table(tables[0], path, f"{cell_name}/{name} {kind}") * scale)
        clocks[name] = (energy[0] + energy[1]) / 2
    if not clocks:
        raise PowerError(f"{path}: cell {cell_name} has no clock pin")
    return clocks, set(pins)


# Activity of the power run

RECORD = re.compile(r'^set "[^"(]+\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """The toggle rate (per second) and duty of each pin or port that the activity names."""
    activity = {}
    code = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"
            if line.startswith("set "):
                if code:
                    raise PowerError(f"{where}: a record after the code that applies the records")
                found = RECORD.match(line)
                if not found:
                    raise PowerError(f"{where}: cannot read the record: {line}")
                key = re.sub(r"\\(.)", r"\1", found[1])
                rate, duty = number(found[2], where), number(found[3], where)
                if rate < 0 or not 0 <= duty <= 1:
                    raise PowerError(f"{where}: rate {rate} or duty {duty} out of range")
                if key in activity:
                    raise PowerError(f"{where}: {key} named twice")
                activity[key] = (rate, duty)
            elif line.strip():
                code.append(line)
    if not activity:
        raise PowerError(f"{path}: no activity records")
    # The records name pins as INSTANCE.PIN, which the code maps from the timer's INSTANCE/PIN
    text = "\n".join(code)
    if "set_power_pin_activity" not in text or "{\\\\ {} / .}" not in text:
        raise PowerError(f"{path}: the code after the records does not set pin activity by INSTANCE.PIN names")
    return activity


def pin_activity(activity, instance, pin, net, driver):
    """The activity of a pin, by its own name, its net's or its driver's, with the name used."""
    keys = [f"{instance}.{pin}"]
    if net != "-":
        keys.append(net)
    if driver != "-":
        keys.append(driver.replace("/", "."))
    for key in keys:
        if key in activity:
            return activity[key], key
    raise PowerError(f"the activity names none of {keys}")


# Clocks and clock trees from the timer

LAYOUT = {"clock": 3, "register": 4, "macro": 3, "macro_pin": 5, "tree": 5, "end": 4}


def clock_roots(folder):
    """Ports on which a constraints file of the sign-off's power or timing runs creates a clock."""
    roots = set()
    files = sorted(folder.glob("power/*.sdc")) + sorted(folder.glob("timing/*/*/*.sdc"))
    for path in files:
        for found in re.finditer(r"^create_clock\b[^\n]*\[get_ports \{?([^\s}\]]+)\}?\]", path.read_text(), re.M):
            roots.add(found[1])
    if not roots:
        raise PowerError(f"{folder}: no constraints file in power/ or timing/ creates a clock on a port")
    return sorted(roots), len(files)


def run_timer(folder, libraries, roots, table, openroad):
    environment = dict(os.environ,
                       POWER_LIBERTY=" ".join(str(path) for path in libraries),
                       POWER_LAYOUT=str(need(folder / "layout" / "final.odb", "layout")),
                       POWER_SDC=str(need(folder / "power" / "mode.sdc", "functional constraints")),
                       POWER_ROOTS=" ".join(roots),
                       POWER_CLOCKS_FILE=str(table))
    script = need(HERE / "power_clocks.tcl", "script")
    command = [openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    say(f"tracing clocks: {' '.join(command)}")
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("power_clocks:"):
            say(line.split(":", 1)[1].strip())
    errors = [line for line in result.stdout.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors or not table.is_file():
        reason = " ".join(errors) or result.stderr[-500:]
        raise PowerError(f"{script.name} failed (status {result.returncode}): {reason}")


def read_clocks(path):
    rows = {kind: [] for kind in LAYOUT}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if LAYOUT.get(fields[0]) != len(fields):
                raise PowerError(f"{path}:{line_number}: cannot read the line: {line.strip()}")
            rows[fields[0]].append(fields[1:])
    if len(rows["end"]) != 1:
        raise PowerError(f"{path}: no end line, so the table stopped early")
    counts = [len(rows["register"]), len(rows["macro"]), len(rows["tree"])]
    if rows["end"][0] != [str(count) for count in counts]:
        raise PowerError(f"{path}: the end line counts {rows['end'][0]}, the table holds {counts}")
    return rows


# Classes

def classify(args, folder):
    report_path = need(folder / "report.json", "sign-off report")
    report, figures = read_report(report_path)
    power = folder / "power"
    instances_path = need(power / "instances.tsv", "power table")
    script = need(power / "power.tcl", "power script")
    activity_path = need(folder / "activity" / "activity.tcl", "activity")
    unannotated_path = need(power / "unannotated.txt", "list of pins without activity")
    layout = need(folder / "layout" / "final.odb", "layout")
    limits_path = need(Path(args.limits or HERE.parent / "signoff" / f"{report['top']}.limits.toml"), "limits")

    say(f"reading {instances_path}")
    instances = read_instances(instances_path)
    say(f"{len(instances)} instances")
    say(f"reading {activity_path}")
    activity = read_activity(activity_path)
    say(f"{len(activity)} activity records")
    unannotated = {line.strip().replace("\\", "") for line in unannotated_path.read_text().splitlines()
                   if line.strip()}
    try:
        limits = tomllib.loads(limits_path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise PowerError(f"{limits_path}: cannot read TOML: {error}") from None
    fixed_mw = limits.get("power", {})
    fixed_mw = fixed_mw.get("macro_mw", {}) if isinstance(fixed_mw, dict) else None
    if not isinstance(fixed_mw, dict) or not all(isinstance(v, (int, float)) for v in fixed_mw.values()):
        raise PowerError(f"{limits_path}: power.macro_mw is not a table of numbers")
    libraries = liberty_files(script, folder)
    roots, sdc_count = clock_roots(folder)
    say(f"clock roots {', '.join(roots)}, from {sdc_count} constraints files")

    # Clock of every register, the macros and the clock trees
    with tempfile.TemporaryDirectory() as scratch:
        table = Path(args.clock_table) if args.clock_table else Path(scratch) / "clocks.tsv"
        if args.clock_table and table.is_file():
            say(f"reading the clock table {table} of an earlier run")
        else:
            run_timer(folder, libraries, roots, table, args.openroad)
        clocks = read_clocks(table)

    generated = {name for name, kind in clocks["clock"] if kind == "generated"}
    macros = {name: cell for name, cell in clocks["macro"]}
    registers = {name: (cell, names) for name, cell, names in clocks["register"] if name not in macros}
    tree = {}
    for name, cell, names, clocked in clocks["tree"]:
        if clocked not in ("0", "1"):
            raise PowerError(f"clock table: tree cell {name} has the flag '{clocked}'")
        tree[name] = (cell, names, clocked == "1")
    for group, members in (("macro", {n: (c,) for n, c in macros.items()}), ("register", registers),
                           ("tree", tree)):
        for name, values in members.items():
            if name not in instances:
                raise PowerError(f"the clock table's {group} {name} is not in the power table")
            if instances[name][0] != values[0]:
                raise PowerError(f"{name} is {values[0]} in the clock table and {instances[name][0]} "
                                 "in the power table")
    overlap = set(registers) & set(tree)
    if overlap:
        raise PowerError(f"{len(overlap)} cells are both registers and tree cells, e.g. {sorted(overlap)[0]}")

    # Macro models and pin activity
    macro_cells = sorted(set(macros.values()))
    models = {}
    for path in libraries:
        name = library_name(path)
        if name in macro_cells:
            models[name] = (path, *macro_model(path, name))
    for cell in macro_cells:
        if cell not in models:
            raise PowerError(f"no Liberty file of the power run is the library {cell}")
    pins = {}
    for instance, pin, net, driver in clocks["macro_pin"]:
        pins.setdefault(instance, {})[pin] = (net, driver)
    roles = dict(item.split("=", 1) for item in args.role)
    split = set(args.split)
    for cell in split & set(macro_cells):
        if args.enable_pin not in models[cell][2]:
            raise PowerError(f"{cell} has no pin {args.enable_pin}")

    rows = {}

    def add(key, label, names, watts):
        """Add power to a row; a row's cells are the instances named in it, each once."""
        if key not in rows:
            rows[key] = (label, set(), [0.0])
        rows[key][1].update(names)
        rows[key][2][0] += watts

    details = []
    leakage_groups = {}

    def leak(group, name):
        leakage_groups[group] = leakage_groups.get(group, 0.0) + instances[name][3]

    # 1 and 2: macros
    notes = []
    for name in sorted(macros):
        cell = macros[name]
        path, clock_pins, _ = models[cell]
        _, internal, switching, leakage = instances[name]
        if len(clock_pins) != 1:
            raise PowerError(f"{path}: {cell} has {len(clock_pins)} clock pins, expected 1")
        (pin, energy), = clock_pins.items()
        if pin not in pins.get(name, {}):
            raise PowerError(f"the clock table has no pin {name}/{pin}")
        net, driver = pins[name][pin]
        if f"{name}/{pin}" in unannotated:
            raise PowerError(f"the power run had no activity for {name}/{pin}")
        (rate, _), key = pin_activity(activity, name, pin, net, driver)
        if key != f"{name}.{pin}":
            notes.append(f"{name}/{pin}: activity of {key}")
        clock_watts = energy * rate
        if clock_watts > internal * (1 + 1e-9):
            raise PowerError(f"{name}: clock pin power {clock_watts * 1e3:.6f} mW exceeds the instance's internal "
                             f"power {internal * 1e3:.6f} mW")
        role = f" ({roles[cell]})" if cell in roles else ""
        duty = None
        if args.enable_pin in pins.get(name, {}):
            net, driver = pins[name][args.enable_pin]
            (_, duty), _ = pin_activity(activity, name, args.enable_pin, net, driver)
        if cell in split:
            if duty is None:
                raise PowerError(f"{name} has no {args.enable_pin} pin in the clock table")
            # A gated pin toggles only on enabled edges, so the enabled part is bounded by the
            # ungated clock's rate at the enable's duty, and the rest are edges with the enable off.
            if args.split_clock not in activity:
                raise PowerError(f"the activity has no clock port {args.split_clock}")
            enabled_rate = min(rate, activity[args.split_clock][0] * duty)
            add(f"1:{cell}:enabled", f"{cell}{role} clock pins while enabled", [name], energy * enabled_rate)
            add(f"1:{cell}:not_enabled", f"{cell}{role} clock pins while not enabled", [name],
                energy * (rate - enabled_rate))
        else:
            add(f"1:{cell}", f"{cell}{role} clock pins", [name], clock_watts)
        add(f"2:{cell}", f"{cell}{role} other internal and switching", [name], internal - clock_watts + switching)
        leak("macros", name)
        details.append((name, cell, energy * 1e12, rate, clock_watts, internal, duty))
    for cell in macro_cells:
        names = [name for name, c in macros.items() if c == cell]
        figure = fixed_mw.get(cell, 0.0)
        add(f"2:{cell}:fixed", f"{cell} fixed {figure:g} mW each, added by the sign-off", names,
            figure * len(names) / 1e3)

    # 3: registers by clock; several clocks at one register make their own group
    for name, (cell, names) in registers.items():
        _, internal, switching, _ = instances[name]
        found = names.split(",") if names != "-" else []
        label = "+".join(found) if found else "none"
        add(f"3:{label}", f"registers on {label}" if found else "registers whose clock pin no clock reaches",
            [name], internal + switching)
        leak("registers", name)

    # 4: clock trees; the cells that carry no clock in the functional mode are counted apart for the comparison
    unclocked = [[], 0.0]
    for name, (_, _, clocked) in tree.items():
        _, internal, switching, leakage = instances[name]
        add("4", CLASSES["4"], [name], internal + switching)
        leak("tree", name)
        if not clocked:
            unclocked[0].append(name)
            unclocked[1] += internal + switching + leakage

    # 5: the rest
    for name, (cell, internal, switching, leakage) in instances.items():
        if name in macros or name in registers or name in tree:
            continue
        if internal + switching + leakage == 0.0:
            add("5:none", "cells without power (fillers, taps, ...)", [name], 0.0)
        else:
            add("5:other", "logic and other cells", [name], internal + switching)
        leak("other", name)

    # 6: leakage
    for name, (_, _, _, leakage) in instances.items():
        if leakage > 0:
            add("6", CLASSES["6"], [name], leakage)

    # Sums and checks
    rows = {key: (label, names, watts[0]) for key, (label, names, watts) in rows.items()}
    checks = []
    liberty = {key: sum(values[i] for values in instances.values()) * 1e3
               for i, key in ((1, "internal"), (2, "switching"), (3, "leakage"))}
    fixed_total = sum(watts for key, (_, _, watts) in rows.items() if key.endswith(":fixed")) * 1e3
    classes_total = sum(watts for _, _, watts in rows.values()) * 1e3
    for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")):
        checks.append((f"{key} summed over instances against report {figure}", liberty[key], figures[figure]))
    checks.append(("Liberty power plus fixed macro figures against report power_mw",
                   sum(liberty.values()) + fixed_total, figures["power_mw"]))
    checks.append(("classes 1 to 6 against report power_mw", classes_total, figures["power_mw"]))
    failed = [check for check in checks if abs(check[1] - check[2]) > TOLERANCE_MW]

    groups = {
        "macro_power_mw": sum(w for k, (_, _, w) in rows.items() if k[0] in "12") * 1e3
        + leakage_groups.get("macros", 0.0) * 1e3,
        "sequential_power_mw": sum(w for k, (_, _, w) in rows.items() if k[0] == "3") * 1e3
        + leakage_groups.get("registers", 0.0) * 1e3,
        "clock_power_mw": rows.get("4", ("", 0, 0.0))[2] * 1e3 + leakage_groups.get("tree", 0.0) * 1e3,
        "combinational_power_mw": sum(w for k, (_, _, w) in rows.items() if k[0] == "5") * 1e3
        + leakage_groups.get("other", 0.0) * 1e3,
    }
    info = {
        "report": report, "figures": figures, "liberty": liberty, "fixed_total": fixed_total,
        "classes_total": classes_total, "checks": checks, "failed": failed, "groups": groups,
        "details": details, "notes": notes, "roots": roots, "generated": generated, "limits": limits_path,
        "fixed_mw": fixed_mw, "macro_cells": macro_cells, "layout_md5": md5(layout),
        "instances": len(instances), "activity": len(activity), "split": split, "enable_pin": args.enable_pin,
        "unclocked": unclocked,
    }
    return rows, info


# Output

def difference(this, other):
    value = round(this, 3) - other
    return "0.000" if abs(value) < 0.0005 else f"{value:+.3f}"


def read_against(path):
    """The first mW column of another output of this script, by row key, and the folder it came from."""
    values = {}
    with open(need(Path(path), "file to compare with")) as handle:
        first = handle.readline()
        found = re.match(r"# Generated by flow/power_classes.py from (.*); do not edit$", first)
        if not found:
            raise PowerError(f"{path}: not an output of power_classes.py")
        folder = found[1]
        in_table = False
        for line_number, line in enumerate(handle, 2):
            if line.startswith("Key"):
                in_table = True
                continue
            if in_table and not line.strip():
                break
            if not in_table or line.startswith("---"):
                continue
            found = re.match(r"^(\S+)\s.*?\s(\d+)\s+(-?\d+\.\d{3})(?:\s|$)", line)
            if not found:
                raise PowerError(f"{path}:{line_number}: cannot read the row: {line.strip()}")
            values[found[1]] = (int(found[2]), float(found[3]))
    if "total" not in values:
        raise PowerError(f"{path}: no class table with a total row")
    return values, folder


def render(folder, rows, info, against, against_path, against_folder):
    figures = info["figures"]
    lines = [f"# Generated by flow/power_classes.py from {folder}; do not edit", ""]
    lines.append(f"Sign-off power by class: {info['report']['name']} (top {info['report']['top']}), "
                 f"verdict {info['report']['verdict']}")
    lines.append(f"Layout layout/final.odb, md5 {info['layout_md5']}; "
                 f"{info['instances']} instances in power/instances.tsv; "
                 f"{info['activity']} activity records in activity/activity.tcl")
    limits = info["limits"].resolve()
    if limits.is_relative_to(HERE.parent):
        limits = limits.relative_to(HERE.parent)
    lines.append(f"Fixed macro figures from {limits} [power.macro_mw]")
    lines.append("")
    lines.append("How the total is formed")
    liberty = info["liberty"]
    lines.append(f"  Liberty power of every instance, summed from power/instances.tsv: internal "
                 f"{liberty['internal']:.3f} + switching {liberty['switching']:.3f} + leakage "
                 f"{liberty['leakage']:.3f} = {sum(liberty.values()):.3f} mW")
    for cell in info["macro_cells"]:
        count = len(rows[f"2:{cell}:fixed"][1])
        figure = info["fixed_mw"].get(cell, 0.0)
        lines.append(f"  fixed figure of {cell}: {count} x {figure:g} mW = {count * figure:.3f} mW")
    lines.append(f"  total {sum(liberty.values()):.3f} + {info['fixed_total']:.3f} = "
                 f"{sum(liberty.values()) + info['fixed_total']:.3f} mW; report power_mw {figures['power_mw']:.3f} mW")
    lines.append("")

    # The class table
    lines.append("Classes 1 to 5 hold internal and switching power only; leakage is class 6.")
    # Each class with members gets a row of its own above them, which the total leaves out
    shown = {}
    for number in sorted({key[0] for key in rows}):
        members = {key: row for key, row in rows.items() if key[0] == number}
        if number in members:
            shown[number] = members[number]
            continue
        shown[number] = (CLASSES[number], set().union(*(names for _, names, _ in members.values())),
                         sum(watts for _, _, watts in members.values()))
        for key, (label, names, watts) in sorted(members.items()):
            shown[key] = ("  " + label, names, watts)
    header = ["Key", "Class", "Cells", "mW"]
    body = []
    for key, (label, names, watts) in shown.items():
        row = [key, label, str(len(names)), f"{watts * 1e3:.3f}"]
        if against is not None:
            other = against.get(key)
            row += [f"{other[1]:.3f}" if other else "-", difference(watts * 1e3, other[1]) if other else "-"]
        body.append(row)
    total_cells = info["instances"]
    total = ["total", "classes 1 to 6", str(total_cells), f"{info['classes_total']:.3f}"]
    if against is not None:
        header += ["Against mW", "Difference"]
        other = against["total"]
        total += [f"{other[1]:.3f}", difference(info["classes_total"], other[1])]
        for key, (count, value) in sorted(against.items()):
            if key not in shown and key != "total":
                body.append([key, "(only in the file compared with)", "0", "0.000", f"{value:.3f}",
                             difference(0.0, value)])
    body.append(total)
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    right = {2, 3, 4, 5}

    def fmt(row):
        return "  ".join(cell.rjust(width) if i in right else cell.ljust(width)
                         for i, (cell, width) in enumerate(zip(row, widths))).rstrip()

    lines.append(fmt(header))
    lines.append("  ".join("-" * width for width in widths))
    lines += [fmt(row) for row in body]
    lines.append("")
    if against is not None:
        lines.append(f"Against: {against_path}, from {against_folder}")
        lines.append("")
    lines.append("Cells counts the instances in a row, each once: the enabled and not enabled rows of one macro")
    lines.append("cell count the same macros, and leakage counts the cells that leak.")
    lines.append("")

    # Macro details
    lines.append("Macro clock pins: energy per toggle from the macro's Liberty (mean of rise and fall), times the")
    lines.append(f"pin's toggle rate from the activity. Split macros ({', '.join(sorted(info['split'])) or 'none'}) "
                 f"put the part at the duty of {info['enable_pin']}")
    lines.append("(the fraction of time it is 1), at most the ungated clock's rate at that duty, under 'while enabled'")
    lines.append("and the rest under 'while not enabled'.")
    header = ["Macro", "Cell", "pJ/toggle", "Toggles/s", "Clock pin mW", "Internal mW", f"{info['enable_pin']} duty"]
    body = [[name, cell, f"{energy:.3f}", f"{rate:.5g}", f"{clock * 1e3:.4f}", f"{internal * 1e3:.4f}",
             "-" if duty is None else f"{duty:.4f}"]
            for name, cell, energy, rate, clock, internal, duty in info["details"]]
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    for cell in info["macro_cells"]:
        members = [d for d in info["details"] if d[1] == cell]
        clock = sum(d[4] for d in members) * 1e3
        enabled = sum(d[4] * d[6] for d in members if d[6] is not None) * 1e3
        known = all(d[6] is not None for d in members)
        lines.append(f"{cell}: {len(members)} macros, clock pins {clock:.3f} mW"
                     + (f", of which {enabled:.3f} mW at the duty of {info['enable_pin']}" if known else ""))
    lines.append("Every macro's clock pin power is at most its instance's internal power.")
    lines += [f"Note: {note}" for note in info["notes"]]
    lines.append("")

    # Groups and how they were found
    lines.append("Registers: the timer's registers (flops and latches) less macros, grouped by the clocks at their")
    lines.append("clock pins in the functional mode (power/mode.sdc); generated clocks "
                 f"{', '.join(sorted(info['generated'])) or 'none'}.")
    lines.append(f"Clock roots {', '.join(info['roots'])}: the ports that a constraints file of the run's power or")
    lines.append("timing checks creates a clock on, in any mode.")
    lines.append("Clock-tree cells: the cells reached from a root through nets and cells that are not registers,")
    lines.append("whether the functional mode passes the clock there or not.")
    lines.append("")

    # Against the report's groups
    lines.append("Against the report's groups (each group here with its own leakage added back)")
    header = ["Report figure", "Report mW", "Here mW", "Difference"]
    body = [[name, f"{figures[name]:.3f}", f"{value:.3f}", difference(value, round(figures[name], 3))]
            for name, value in info["groups"].items()]
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append("Here: macro_power_mw = classes 1 and 2 with the macros' leakage; sequential_power_mw = class 3 with")
    lines.append("its leakage; clock_power_mw = class 4 with its leakage; combinational_power_mw = class 5 with its")
    lines.append("leakage.")
    names, watts = info["unclocked"]
    groups = info["groups"]
    listed = ", ".join(sorted(names)[:5]) + (", ..." if len(names) > 5 else "")
    lines.append(f"Clock-tree cells that carry no clock in the functional mode: {len(names)}"
                 + (f" ({listed})" if names else "") + f", {watts * 1e3:.4f} mW with leakage. They lie")
    lines.append("between a root that the mode defines no clock on, or blocks, and the point where it is blocked.")
    lines.append("A grouping by the clocks on each cell's outputs in that mode counts them as combinational; so")
    lines.append(f"counted, clock_power_mw here is {groups['clock_power_mw'] - watts * 1e3:.3f} and "
                 f"combinational_power_mw {groups['combinational_power_mw'] + watts * 1e3:.3f}.")
    lines.append("")

    # Checks
    lines.append(f"Checks (tolerance {TOLERANCE_MW} mW)")
    for name, value, reference in info["checks"]:
        verdict = "PASS" if abs(value - reference) <= TOLERANCE_MW else "FAIL"
        lines.append(f"  {verdict}  {name}: {value:.3f} against {reference:.3f} mW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power into classes.")
    parser.add_argument("folder", help="the sign-off run folder")
    parser.add_argument("--out", required=True, help="the text file to write")
    parser.add_argument("--against", help="an earlier output of this script, shown as a second column")
    parser.add_argument("--limits", help="the sign-off limits with power.macro_mw "
                        "(default: the repository's signoff/TOP.limits.toml)")
    parser.add_argument("--split", action="append", default=None,
                        help=f"macro cell whose clock-pin power is split by its enable duty (default {DEFAULT_SPLIT})")
    parser.add_argument("--enable-pin", default="ce_in", help="the macros' enable pin (default ce_in)")
    parser.add_argument("--split-clock", default="clk_core",
                        help="the clock port whose toggle rate is the split macros' ungated rate (default clk_core)")
    parser.add_argument("--role", action="append", default=None,
                        help=f"CELL=ROLE, a macro cell's role in labels (default {DEFAULT_ROLES})")
    parser.add_argument("--clock-table", help="keep the timer's clock table here, or read it if it exists")
    parser.add_argument("--openroad", default="openroad", help="the OpenROAD command")
    args = parser.parse_args()
    args.split = args.split if args.split is not None else DEFAULT_SPLIT
    args.role = args.role if args.role is not None else DEFAULT_ROLES
    if any("=" not in item for item in args.role):
        parser.error("--role takes CELL=ROLE")
    folder = Path(args.folder).resolve()
    try:
        if not folder.is_dir():
            raise PowerError(f"sign-off run folder {folder} is missing")
        against, against_folder = read_against(args.against) if args.against else (None, None)
        rows, info = classify(args, folder)
        text = render(folder, rows, info, against, args.against, against_folder)
        if info["failed"]:
            for name, value, reference in info["failed"]:
                say(f"FAIL: {name}: {value:.3f} against {reference:.3f} mW")
            raise PowerError(f"{len(info['failed'])} of {len(info['checks'])} checks failed, so {args.out} "
                             "is not written")
        Path(args.out).write_text(text)
    except (PowerError, OSError) as error:
        print(f"power_classes: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    say(f"wrote {args.out}: classes add up to {info['classes_total']:.3f} mW, "
        f"report power_mw {info['figures']['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
