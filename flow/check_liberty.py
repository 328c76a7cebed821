# Liberty model check
"""Usage: check_liberty.py MODELS_DIR FLAT_DIR [--cell NAME]

Compares each block model in MODELS_DIR with the flat timing that flow/liberty_timing.tcl wrote
into FLAT_DIR, mode by mode and corner by corner, and exits 1 on any disagreement, on a missing
arc or port group, and on anything it cannot read."""

import re
import sys
from pathlib import Path

CELL = "dpd"

# Model file and flat timing file of each mode and corner
CASES = [
    ("func", "ss", "dpd_ss.lib"),
    ("func", "tt", "dpd_tt.lib"),
    ("func", "ff", "dpd_ff.lib"),
    ("scan_shift", "ss", "dpd_scan_shift_ss.lib"),
]

# Tolerance in ps, model minus flat
# Checks and clock insertion are read at the first point of their tables, at zero transition, where the
# model holds the flat figure itself. The worst difference seen there was 0.15 ps, from the file's rounding
# and the choice between paths of equal slack. Delays to outputs are interpolated along a load axis whose
# points lie up to 8.6 fF apart around the 5.3 to 6.2 fF that an output drives. The worst seen there was
# 1.07 ps (scan_out[5] in shift mode at SS).
TOLERANCE = {"setup": 0.5, "hold": 0.5, "late": 2.0, "early": 2.0, "insertion": 0.5}

# Port groups of each mode: name, port pattern, direction, figures that must be present
GROUPS = {
    "func": [
        ("tx_in", r"tx_in_", "input", {"setup", "hold"}),
        ("fb_in", r"fb_in_", "input", {"setup", "hold"}),
        ("tx_out", r"tx_out_", "output", {"late", "early"}),
        ("AHB-Lite inputs", r"ahb_", "input", {"setup", "hold"}),
        ("AHB-Lite outputs", r"ahb_", "output", {"late", "early"}),
        ("hresetn", r"hresetn$", "input", {"setup", "hold"}),
        ("rst_core_n", r"rst_core_n$", "input", {"setup"}),
        ("slot_strobe", r"slot_strobe$", "input", {"setup"}),
        ("scan_in", r"scan_in\[", "input", set()),
        ("scan_out", r"scan_out\[", "output", set()),
        ("scan_en, scan_mode", r"scan_(en|mode)$", "input", set()),
        ("clk_div4_out", r"clk_div4_out$", "output", {"late", "early"}),
        ("clk_core", r"clk_core$", "clock", {"insertion"}),
        ("hclk", r"hclk$", "clock", {"insertion"}),
        ("scan_clk", r"scan_clk$", "input", set()),
    ],
    "scan_shift": [
        ("scan_in", r"scan_in\[", "input", {"setup", "hold"}),
        ("scan_out", r"scan_out\[", "output", {"late", "early"}),
        ("tx_in", r"tx_in_", "input", {"setup", "hold"}),
        ("fb_in", r"fb_in_", "input", {"setup", "hold"}),
        ("tx_out", r"tx_out_", "output", {"late", "early"}),
        ("AHB-Lite inputs", r"ahb_", "input", {"setup", "hold"}),
        ("AHB-Lite outputs", r"ahb_", "output", {"late", "early"}),
        ("hresetn", r"hresetn$", "input", {"setup", "hold"}),
        ("rst_core_n", r"rst_core_n$", "input", set()),
        ("slot_strobe", r"slot_strobe$", "input", {"setup", "hold"}),
        ("scan_en, scan_mode", r"scan_(en|mode)$", "input", set()),
        ("clk_div4_out", r"clk_div4_out$", "output", {"late", "early"}),
        ("clk_core, hclk", r"(clk_core|hclk)$", "input", set()),
        ("scan_clk", r"scan_clk$", "clock", {"insertion"}),
    ],
}

CHECK_TYPES = {
    "setup_rising": "setup", "recovery_rising": "setup", "setup_falling": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "removal_rising": "hold", "hold_falling": "hold", "removal_falling": "hold",
}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
TREE_TYPES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period"}


class Unreadable(Exception):
    pass


# Liberty reader
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\r?\n)|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            break
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            found.append(("word", string[1:-1]))
        elif punctuation:
            found.append((punctuation, punctuation))
        else:
            found.append(("word", word))
    return found


def parse_liberty(text):
    tokens = tokenize(text)

    def expect(index, kind):
        if index >= len(tokens) or tokens[index][0] != kind:
            got = tokens[index][1] if index < len(tokens) else "the end"
            raise Unreadable(f"expected {kind!r}, found {got!r}")

    def arguments(index):
        expect(index, "(")
        index += 1
        values = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] == "word":
                values.append(tokens[index][1])
            elif tokens[index][0] != ",":
                raise Unreadable(f"unexpected {tokens[index][1]!r} in a list")
            index += 1
        expect(index, ")")
        return values, index + 1

    def body(group, index):
        while True:
            if index >= len(tokens):
                raise Unreadable(f"group {group.kind} is not closed")
            kind, word = tokens[index]
            if kind == "}":
                return index + 1
            if kind != "word" or index + 1 >= len(tokens):
                raise Unreadable(f"unexpected {word!r} in group {group.kind}")
            following = tokens[index + 1][0]
            if following == ":":
                index += 2
                values = []
                while index < len(tokens) and tokens[index][0] != ";":
                    values.append(tokens[index][1])
                    index += 1
                expect(index, ";")
                group.attributes[word] = " ".join(values)
                index += 1
            elif following == "(":
                values, index = arguments(index + 1)
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(word, values)
                    group.groups.append(child)
                    index = body(child, index + 1)
                else:
                    group.complex.setdefault(word, []).append(values)
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
            else:
                raise Unreadable(f"unexpected {word!r} {tokens[index + 1][1]!r} in group {group.kind}")

    if len(tokens) < 4 or tokens[0][1] != "library":
        raise Unreadable("no library group")
    values, index = arguments(1)
    root = Group("library", values)
    expect(index, "{")
    index = body(root, index + 1)
    if index != len(tokens):
        raise Unreadable("text after the library group")
    return root


def numbers(values):
    text = ",".join(values)
    try:
        return [float(item) for item in text.split(",") if item.strip()]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text[:60]!r}")


class Table:
    """One table of a timing group, with its axes"""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise Unreadable(f"table {group.kind} names no known template ({group.args})")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if not axis:
                raise Unreadable(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis[0]))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"table {group.kind} has no values")
        self.values = [numbers([row]) for row in rows[0]]
        if len(self.axes) == 2:
            if len(self.values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.values):
                raise Unreadable(f"table {group.kind} does not fit its axes")
        else:
            flat = [value for row in self.values for value in row]
            expected = len(self.axes[0]) if self.axes else 1
            if len(flat) != expected:
                raise Unreadable(f"table {group.kind} does not fit its axes")
            self.values = flat

    def at(self, point):
        """Value at a point, interpolated and extrapolated linearly along each axis"""
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise Unreadable(f"no value for table variable {variable}")
            coordinates.append(point[variable])
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def model_pins(cell):
    """Each pin with its attributes, a bus member taking those it lacks from its bus"""
    for group in cell.groups:
        if group.kind == "pin":
            yield group.args[0], group, group.attributes
        elif group.kind == "bus":
            for pin in group.children("pin"):
                yield pin.args[0], pin, {**group.attributes, **pin.attributes}


def read_model(path, load_ff):
    """Figures of each pin, keyed by figure, delay and edge, with their related pins, and the pins' directions"""
    library = parse_liberty(path.read_text())
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = [group for group in library.children("cell") if group.args == [CELL]]
    if len(cells) != 1:
        raise Unreadable(f"{path.name} has no cell {CELL}")
    figures = {}
    directions = {}
    uncompared = set()
    for name, pin, attributes in model_pins(cells[0]):
        name = name.replace("\\", "")
        directions[name] = attributes.get("direction")
        capacitance = attributes.get("capacitance")
        if directions[name] == "output" and capacitance is None:
            raise Unreadable(f"output {name} has no capacitance, which its delays are looked up with")
        capacitance = float(capacitance or 0)
        entries = figures.setdefault(name, {})
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in UNCOMPARED_TYPES:
                uncompared.add(kind)
                continue
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = tables[f"{edge}_constraint"].at(point)
                        add_figure(entries, (check, "-", edge), value, related, max)
            elif kind in DELAY_TYPES:
                if directions[name] != "output":
                    raise Unreadable(f"{name} has a {kind} arc but is no output")
                # The model keeps its early delays in the groups that carry an sdf_cond
                side = "early" if "sdf_cond" in timing.attributes else "late"
                point = {"input_net_transition": 0.0, "total_output_net_capacitance": load_ff + capacitance}
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        value = tables[f"cell_{edge}"].at(point)
                        add_figure(entries, (side, "-", edge), value, related, max if side == "late" else min)
            elif kind in TREE_TYPES:
                delay = TREE_TYPES[kind]
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        value = tables[f"cell_{edge}"].at({"input_net_transition": 0.0})
                        add_figure(entries, ("insertion", delay, edge), value, name, max if delay == "max" else min)
            else:
                raise Unreadable(f"{name} has a {kind} arc, which this check cannot compare")
    return figures, directions, sorted(uncompared)


def add_figure(entries, key, value, related, pick):
    if key in entries:
        old_value, old_related = entries[key]
        value = pick(old_value, value)
        related = related if value != old_value else old_related
    entries[key] = (value, related)


def read_flat(path):
    """Flat figures in the same form as the model's, with the header"""
    header = {}
    figures = {}
    directions = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        where = f"{path.name} line {number}"
        if ended:
            raise Unreadable(f"{where}: text after the end line")
        kind = words[0]
        if kind in ("mode", "corner", "sdc") and len(words) == 2:
            header[kind] = words[1]
        elif kind == "clocks":
            header["clocks"] = words[1:]
        elif kind == "check" and (len(words) == 8 or words[4:] == ["none"]):
            port, check, edge = words[1:4]
            directions[port] = "input"
            entries = figures.setdefault(port, {})
            if words[4] != "none":
                entries[(check, "-", edge)] = (number_of(words[4], where), words[6], words[5])
        elif kind == "output" and len(words) == 5:
            port, delay, edge = words[1:4]
            directions[port] = "output"
            entries = figures.setdefault(port, {})
            if words[4] != "none":
                side = "late" if delay == "max" else "early"
                entries[(side, "-", edge)] = (number_of(words[4], where), "", "")
        elif kind == "insertion" and (len(words) == 7 or words[3:] == ["none"]):
            port = words[1]
            directions[port] = "clock"
            entries = figures.setdefault(port, {})
            if words[3] != "none":
                entries[("insertion", words[3], words[4])] = (number_of(words[5], where), "", words[2])
        elif kind == "error":
            raise Unreadable(f"{where}: {line}")
        elif kind == "end":
            ended = True
        else:
            raise Unreadable(f"{where}: unparsed line {line!r}")
    if not ended:
        raise Unreadable(f"{path.name} has no end line, so the flat run did not finish")
    for key in ("mode", "corner", "sdc", "clocks"):
        if key not in header:
            raise Unreadable(f"{path.name} has no {key} line")
    return header, figures, directions


def number_of(word, where):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{where}: {word!r} is not a number")


def output_load(sdc):
    """The one load that the constraints put on every output, in fF"""
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", sdc.read_text(), re.M)
    others = re.findall(r"^\s*set_load\b", sdc.read_text(), re.M)
    if len(loads) != 1 or len(others) != 1:
        raise Unreadable(f"{sdc} does not put one load on all outputs")
    return float(loads[0])


def compare(mode, corner, model_path, flat_path):
    """Print the comparison of one mode and corner and return its failures"""
    failures = []
    header, flat, flat_directions = read_flat(flat_path)
    if (header["mode"], header["corner"]) != (mode, corner):
        raise Unreadable(f"{flat_path.name} holds {header['mode']} {header['corner']}, not {mode} {corner}")
    sdc = Path(header["sdc"])
    if not sdc.is_file():
        raise Unreadable(f"the constraints of the flat run, {sdc}, are missing")
    load = output_load(sdc)
    model, _, uncompared = read_model(model_path, load)
    clocks = set(header["clocks"])
    print(f"Liberty check: {model_path} against {flat_path} ({mode}, {corner.upper()})")
    print(f"Liberty check: outputs looked up at {load:g} fF plus the pin's own capacitance, inputs at zero transition")
    if uncompared:
        print(f"Liberty check: arcs not compared: {', '.join(uncompared)}")

    # Pair every port with its group
    ports = sorted(set(model) | set(flat))
    members = {}
    for port in ports:
        direction = flat_directions.get(port, "none")
        if direction == "none":
            failures.append(f"{port}: the flat run did not time it")
            continue
        if port not in model:
            failures.append(f"{port}: no pin in the model")
            continue
        matching = [group for group in GROUPS[mode] if re.match(group[1], port) and group[2] == direction]
        if len(matching) != 1:
            failures.append(f"{port}: {len(matching)} port groups match this {direction}")
            continue
        members.setdefault(matching[0][0], []).append(port)

    # Compare each figure of each port
    print()
    columns = ("setup", "hold", "late", "early", "insertion")
    print("Differences are model minus flat in ps. Late and early are the delays from the clock pin to an output.")
    print(f"{'Port group':<20} {'Ports':>5} {'Arcs':>5}" + "".join(f" {column.title():>9}" for column in columns)
          + f"  {'Flat clocks':<27} {'Model pins':<14} Worst")
    for name, pattern, direction, required in GROUPS[mode]:
        group_ports = members.get(name, [])
        if not group_ports:
            failures.append(f"port group {name}: no port in the model and the flat run")
            print(f"{name:<20} {0:>5} {0:>5}" + "".join(f" {'-':>9}" for column in columns) + "  missing")
            continue
        compared = 0
        worst = {}
        flat_clock_names = set()
        model_pins_named = set()
        for port in group_ports:
            model_entries = model.get(port, {})
            flat_entries = flat.get(port, {})
            for key in sorted(set(model_entries) | set(flat_entries)):
                figure, delay, edge = key
                label = f"{figure} {edge}" if figure != "insertion" else f"insertion {delay} {edge}"
                if key not in model_entries:
                    failures.append(f"{port} {label}: missing arc, flat {flat_entries[key][0]:.2f} ps")
                    continue
                if key not in flat_entries:
                    failures.append(f"{port} {label}: model arc {model_entries[key][0]:.2f} ps with no flat path")
                    continue
                model_value, related = model_entries[key]
                flat_value, flat_root, flat_clocks = flat_entries[key]
                if figure in ("setup", "hold") and related != flat_root:
                    failures.append(f"{port} {label}: the model relates it to {related}, the flat run to {flat_root}")
                elif figure in ("late", "early") and related not in clocks:
                    failures.append(f"{port} {label}: related pin {related} is no clock port ({', '.join(sorted(clocks))})")
                difference = model_value - flat_value
                compared += 1
                flat_clock_names.update(name for name in flat_clocks.split(",") if name)
                model_pins_named.add(related)
                if abs(difference) > TOLERANCE[figure]:
                    failures.append(f"{port} {label}: model {model_value:.2f} ps, flat {flat_value:.2f} ps, "
                                    f"difference {difference:+.2f} ps beyond {TOLERANCE[figure]} ps")
                if figure not in worst or abs(difference) > abs(worst[figure][0]):
                    worst[figure] = (difference, f"{port} {label}")
        for figure in sorted(required - set(worst)):
            failures.append(f"port group {name}: no {figure} figure in the model and the flat run")
        cells = "".join(f" {worst[column][0]:>+9.2f}" if column in worst else f" {'-':>9}" for column in columns)
        where = max(worst.values(), key=lambda item: abs(item[0]))[1] if worst else "untimed in both"
        flat_text = ",".join(sorted(flat_clock_names)) or "-"
        model_text = ",".join(sorted(model_pins_named)) or "-"
        print(f"{name:<20} {len(group_ports):>5} {compared:>5}{cells}  {flat_text:<27} {model_text:<14} {where}")
    return failures


def verdict(failures):
    if not failures:
        return "PASS"
    return f"FAIL, {len(failures)} finding{'s' if len(failures) > 1 else ''}"


def main():
    global CELL, CASES
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[2] == "--cell":
        CELL = arguments[3]
        CASES = [(mode, corner, name.replace("dpd_", f"{CELL}_", 1)) for mode, corner, name in CASES]
        arguments = arguments[:2]
    if len(arguments) != 2:
        print(__doc__)
        return 2
    models = Path(arguments[0])
    flat_dir = Path(arguments[1])
    print("Liberty check: tolerance " + ", ".join(f"{figure} {value} ps" for figure, value in TOLERANCE.items()))
    failures = []
    for mode, corner, name in CASES:
        model_path = models / name
        flat_path = flat_dir / f"flat_{mode}_{corner}.txt"
        print()
        try:
            for path in (model_path, flat_path):
                if not path.is_file():
                    raise Unreadable(f"{path} is missing")
            found = compare(mode, corner, model_path, flat_path)
        except (Unreadable, OSError) as error:
            found = [f"cannot compare: {error}"]
        for failure in found:
            print(f"FAIL {mode} {corner}: {failure}")
        print(f"Liberty check: {mode} {corner.upper()} {verdict(found)}")
        failures += [f"{mode} {corner}: {failure}" for failure in found]
    print()
    print(f"Liberty check: {verdict(failures)} over {len(CASES)} models")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
