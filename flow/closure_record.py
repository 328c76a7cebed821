#!/usr/bin/env python3
# Closure record by class

import argparse
import sys
from pathlib import Path

RELATED = ("clk_core", "clk_div2", "clk_div4")
JUDGED = {"setup": ("ss",), "hold": ("ss", "ff")}
CORNER_NAMES = {"ss": "SS", "ff": "FF", "tt": "TT"}
NEAR_LIMIT_PS = 10.0

# Field names of each line type, and the fields that hold numbers
LAYOUTS = {
    "session": ("mode", "corner", "sdc", "spef"),
    "exception": ("number", "command", "location", "delay", "scope", "count", "related", "pairs"),
    "related": ("launch", "capture", "check", "before", "timed", "lost", "not_ordinary", "shifted",
                "relation", "example"),
    "pair": ("launch", "capture", "check", "kind", "endpoints", "wns", "tns", "failing", "start", "end"),
    "port": ("group", "check", "kind", "endpoints", "wns", "tns", "failing", "clocks", "start", "end"),
    "mean": ("clock", "arrival"),
    "forward": ("registers", "port_early", "port_late", "mean_early", "mean_late", "register_early",
                "register_late", "offset_early", "offset_late"),
    "sram": ("use", "group", "check", "macros", "kind", "endpoints", "wns", "tns", "failing", "clocks", "start",
             "end"),
    "gate": ("group", "check", "gates", "ena_low", "ena_high", "se_low", "se_high", "kind", "endpoints", "wns",
             "tns", "failing", "clocks", "start", "end"),
    "risk": ("name", "check", "from_count", "to_count", "endpoints", "slack", "start", "end", "launch",
             "launch_edge", "launch_arrival", "capture", "capture_edge", "capture_arrival", "arrival",
             "required", "uncertainty", "margin", "crpr"),
    "stage": ("name", "check", "pin", "cell", "increment", "time"),
    "electrical": ("check", "kind", "slack", "limit", "violations"),
    "end": ("seconds",),
}
INTEGERS = {"number", "count", "related", "before", "timed", "lost", "not_ordinary", "shifted", "endpoints",
            "failing", "registers", "macros", "gates", "ena_low", "ena_high", "se_low", "se_high", "from_count",
            "to_count", "violations", "seconds"}
FLOATS = {"relation", "wns", "tns", "port_early", "port_late", "mean_early", "mean_late", "register_early",
          "register_late", "offset_early", "offset_late", "slack", "launch_edge", "launch_arrival",
          "capture_edge", "capture_arrival", "arrival", "required", "uncertainty", "margin", "crpr",
          "increment", "time", "limit"}

# Where paths must exist, by mode
REQUIRED_PAIRS = {
    "func": {
        "setup": [("clk_core", "clk_core"), ("clk_core", "clk_div2"), ("clk_div2", "clk_core"),
                  ("clk_core", "clk_div4"), ("clk_div4", "clk_core"), ("clk_div2", "clk_div2"),
                  ("clk_div4", "clk_div4"), ("hclk", "hclk"), ("hclk", "clk_core"), ("clk_core", "hclk"),
                  ("hclk", "clk_div4"), ("clk_div4", "hclk")],
        "hold": [("clk_core", "clk_core"), ("clk_core", "clk_div2"), ("clk_div2", "clk_core"),
                 ("clk_core", "clk_div4"), ("clk_div4", "clk_core"), ("clk_div2", "clk_div2"),
                 ("clk_div4", "clk_div4"), ("hclk", "hclk")],
    },
    "scan_shift": {
        "setup": [("scan_clk", "scan_clk")],
        "hold": [("scan_clk", "scan_clk")],
    },
}
PORT_GROUPS = ("tx_in", "fb_in", "tx_out", "ahb_inputs", "ahb_outputs", "hresetn", "rst_core_n", "slot_strobe",
               "scan_in", "scan_out", "scan_controls", "clk_div4_out")
REQUIRED_PORTS = {
    "func": {
        "setup": ("tx_in", "fb_in", "tx_out", "ahb_inputs", "ahb_outputs", "hresetn", "rst_core_n",
                  "slot_strobe", "scan_in"),
        "hold": ("tx_in", "fb_in", "tx_out", "ahb_inputs", "ahb_outputs", "hresetn", "scan_in"),
    },
    "scan_shift": {
        "setup": ("tx_in", "fb_in", "tx_out", "ahb_inputs", "ahb_outputs", "hresetn", "slot_strobe", "scan_in",
                  "scan_out", "clk_div4_out"),
        "hold": ("tx_in", "fb_in", "tx_out", "ahb_inputs", "ahb_outputs", "hresetn", "slot_strobe", "scan_in",
                 "scan_out", "clk_div4_out"),
    },
}
SRAM_GROUPS = ("read_data", "write_data", "address", "write_enable", "chip_enable")
REQUIRED_SRAM = {
    "func": {
        "setup": [(use, group) for use in ("coefficient", "capture") for group in SRAM_GROUPS],
        "hold": [(use, group) for use in ("coefficient", "capture") for group in SRAM_GROUPS
                 if (use, group) != ("coefficient", "write_data")],
    },
    "scan_shift": {
        "setup": [(use, group) for use in ("coefficient", "capture") for group in SRAM_GROUPS[:4]],
        "hold": [(use, group) for use in ("coefficient", "capture") for group in SRAM_GROUPS[:4]],
    },
}
GATE_GROUPS = ("divider", "macro", "register")
GATE_TITLES = {"divider": "divider", "macro": "macro", "register": "register-group"}
REQUIRED_GATES = {
    "func": {"setup": GATE_GROUPS, "hold": GATE_GROUPS},
    "scan_shift": {"setup": ("divider", "register"), "hold": ("divider", "register")},
}
RISKS = (
    ("weight_read", "setup", "Weight path: coefficient macro read into the pin-edge register"),
    ("weight_wire", "setup", "Weight path: pin-edge register to the multiplier weight registers"),
    ("transfer_div2", "setup", "Transfer into clk_div2: layer 1 and 2 results to the activation registers"),
    ("transfer_div4", "setup", "Transfer into clk_div4: layer 3 result to the output port registers"),
    ("same_edge_features", "hold", "Same-edge hold: feature register to the layer 1 operand registers"),
    ("same_edge_activation1", "hold", "Same-edge hold: activation 1 to the layer 2 operand registers"),
    ("same_edge_activation2", "hold", "Same-edge hold: activation 2 to the layer 3 operand registers"),
    ("accumulator_result", "setup", "Accumulator result: layer accumulator sums to the layer output registers"),
    ("coefficient_read_word", "setup", "Coefficient read word: coefficient macro read into u_datapath.coef_rdata"),
)

# Risks outside the specification form classes of their own
RISK_CLASSES = {"accumulator_result": "Risk accumulator_result",
                "coefficient_read_word": "Risk coefficient_read_word"}
CLASSES = (("pair", "Clock pairs"), ("port", "Ports"), ("sram", "SRAM pins"), ("gate", "Clock gate enables"),
           ("risk", "Risks"), *(("risk", title) for title in RISK_CLASSES.values()))

# Classes that release 1.1 and earlier did not record, shown as "-" where a baseline lacks them
NEW_CLASSES = {"Clock gate enables", *RISK_CLASSES.values()}
CHECKS = ("setup", "hold")


class RecordError(Exception):
    pass


# Parse one session's output strictly
def read_session(path, mode, corner):
    if not path.is_file():
        raise RecordError(f"no output from the {mode} {corner} session ({path})")
    rows = {kind: [] for kind in LAYOUTS}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in LAYOUTS:
            raise RecordError(f"{path}:{number}: unparsed line: {line[:80]}")
        names = LAYOUTS[kind]
        values = fields[1:]
        if kind == "risk" and len(values) == 5 and values[4] == "-":
            values = values[:4] + ["0"] + ["-"] * (len(names) - 5)
        if len(values) != len(names):
            raise RecordError(f"{path}:{number}: {kind} line has {len(values)} fields, {len(names)} expected")
        row = dict(zip(names, values))
        for name, value in row.items():
            try:
                if name == "failing" and value == "-":
                    row[name] = None
                elif name in INTEGERS:
                    row[name] = int(value)
                elif name in FLOATS:
                    row[name] = None if value == "-" else float(value)
            except ValueError:
                raise RecordError(f"{path}:{number}: {kind} field {name} is not a number: {value}") from None
        rows[kind].append(row)
    if not rows["session"] or lines[0].split("\t")[0] != "session":
        raise RecordError(f"{path}: no session line at the top")
    if not rows["end"] or lines[-1].split("\t")[0] != "end":
        raise RecordError(f"{path}: the session did not finish (no end line)")
    session = rows["session"][0]
    if (session["mode"], session["corner"]) != (mode, corner):
        raise RecordError(f"{path}: holds {session['mode']} {session['corner']}, not {mode} {corner}")
    return rows


# Check that a row with endpoints carries figures, and one without carries none
def check_figures(path, row, label):
    figures = (row["wns"], row["tns"], row["failing"])
    if row["endpoints"] > 0 and None in figures:
        raise RecordError(f"{path}: {label} has {row['endpoints']} endpoints but no figures")
    if row["endpoints"] == 0 and figures != (None, None, None):
        raise RecordError(f"{path}: {label} has figures but no endpoints")


def class_title(kind, row):
    if kind == "risk":
        return RISK_CLASSES.get(row["name"], "Risks")
    return dict(CLASSES)[kind]


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


def figures_text(row):
    if row is None:
        return "not run"
    if row["endpoints"] == 0:
        return "no paths"
    return f"{row['wns']:+.1f} / {row['tns']:.1f} / {row['failing']}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


class Record:
    def __init__(self, folder, modes, corners, capture_macro="fakeram_256x64"):
        self.capture_macro = capture_macro
        self.folder = folder
        self.modes = modes
        self.corners = corners
        self.sessions = {}
        self.failures = []
        self.worst = {}
        self.baseline = None
        self.baseline_file = None

    def fail(self, text):
        if text not in self.failures:
            self.failures.append(text)

    # Read a baseline: a line 'release NAME', then one line a class: class, check, slack, reason
    def read_baseline(self, path):
        name, rows = None, []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "release" and len(fields) == 2:
                name = fields[1]
            elif len(fields) == 4:
                try:
                    rows.append((fields[0], fields[1], float(fields[2]), fields[3].strip()))
                except ValueError:
                    raise RecordError(f"{path}:{number}: slack {fields[2]!r} is not a number")
            else:
                raise RecordError(f"{path}:{number}: expected 4 tab-separated fields, found {len(fields)}")
        if not name or not rows:
            raise RecordError(f"{path}: no release line or no class")
        self.baseline = (name, rows)
        self.baseline_file = path

    def load(self):
        for mode in self.modes:
            for corner in self.corners:
                path = self.folder / f"{mode}_{corner}.tsv"
                try:
                    rows = read_session(path, mode, corner)
                    self.check_sections(path, mode, rows)
                except RecordError as error:
                    self.fail(str(error))
                    continue
                self.sessions[mode, corner] = rows
                print(f"Closure: read {path.name}, {sum(len(value) for value in rows.values())} lines")

    # Check that every section a mode needs is there and whole
    def check_sections(self, path, mode, rows):
        needed = {"exception": 1, "pair": 2, "port": 2 * len(PORT_GROUPS), "sram": 20,
                  "gate": 2 * len(GATE_GROUPS), "electrical": 3}
        if mode == "func":
            needed.update({"related": 2 * len(RELATED) ** 2, "risk": 2 * len(RISKS), "forward": 1})
        for kind, count in needed.items():
            if len(rows[kind]) < count:
                raise RecordError(f"{path}: section {kind} has {len(rows[kind])} lines, at least {count} expected")
        for row in rows["pair"]:
            check_figures(path, row, f"pair {row['launch']} -> {row['capture']} {row['check']}")
        for row in rows["port"]:
            check_figures(path, row, f"port {row['group']} {row['check']}")
        for row in rows["sram"]:
            check_figures(path, row, f"SRAM {row['use']} {row['group']} {row['check']}")
        for group in GATE_GROUPS:
            for check in CHECKS:
                found = [row for row in rows["gate"] if row["group"] == group and row["check"] == check]
                if len(found) != 1:
                    raise RecordError(f"{path}: {len(found)} records of the {group} clock gates' {check}, "
                                      "1 expected")
                row = found[0]
                if row["gates"] == 0:
                    raise RecordError(f"{path}: no {group} clock gates found")
                if row["ena_low"] + row["ena_high"] > row["gates"] or row["se_low"] + row["se_high"] > row["gates"]:
                    raise RecordError(f"{path}: more held pins than {group} clock gates")
                check_figures(path, row, f"clock gates {group} {check}")
        groups = {row["group"] for row in rows["port"]}
        if groups != set(PORT_GROUPS):
            raise RecordError(f"{path}: port groups {sorted(set(PORT_GROUPS) - groups)} missing")
        for name, check, _ in RISKS if mode == "func" else ():
            if not any(row["name"] == name and row["check"] == check for row in rows["risk"]):
                raise RecordError(f"{path}: risk {name} {check} missing")

    def find(self, mode, corner, kind, **keys):
        for row in self.sessions.get((mode, corner), {}).get(kind, []):
            if all(row[key] == value for key, value in keys.items()):
                return row
        return None

    # Judge every session
    def judge(self):
        for (mode, corner), rows in self.sessions.items():
            where = f"{mode} {CORNER_NAMES[corner]}"
            for check, pairs in REQUIRED_PAIRS[mode].items():
                for launch, capture in pairs:
                    row = self.find(mode, corner, "pair", launch=launch, capture=capture, check=check)
                    if row is None or row["endpoints"] == 0:
                        self.fail(f"{where}: no {check} paths from {launch} to {capture}, where paths must exist")
            for check, groups in REQUIRED_PORTS[mode].items():
                for group in groups:
                    row = self.find(mode, corner, "port", group=group, check=check)
                    if row is None or row["endpoints"] == 0:
                        self.fail(f"{where}: no {check} paths at the {group} ports, where paths must exist")
            # A session whose macro gates are all held closed clocks no macro, so its macro pins have no paths
            macro_gates = self.find(mode, corner, "gate", group="macro", check="setup")
            macros_stopped = (macro_gates is not None and macro_gates["ena_low"] == macro_gates["gates"]
                              and macro_gates["se_low"] == macro_gates["gates"])
            for check, groups in REQUIRED_SRAM[mode].items():
                if macros_stopped:
                    break
                for use, group in groups:
                    row = self.find(mode, corner, "sram", use=use, group=group, check=check)
                    if row is None or row["endpoints"] == 0:
                        self.fail(f"{where}: no {check} paths at the {use} macros' {group}, where paths must exist")
            for check, groups in REQUIRED_GATES[mode].items():
                for group in groups:
                    row = self.find(mode, corner, "gate", group=group, check=check)
                    if row is None or row["endpoints"] == 0:
                        self.fail(f"{where}: no {check} paths at the {group} clock gates' enables, "
                                  "where paths must exist")

            # Enables without paths must be held constant
            for row in rows["gate"]:
                loose = 2 * row["gates"] - row["ena_low"] - row["ena_high"] - row["se_low"] - row["se_high"]
                if row["endpoints"] == 0 and loose > 0:
                    self.fail(f"{where}: no {row['check']} paths at the {row['group']} clock gates, though "
                              f"{loose} of their ENA and SE pins are not held constant")
            for row in rows["risk"]:
                if row["endpoints"] == 0:
                    self.fail(f"{where}: risk {row['name']} {row['check']} has no paths "
                              f"({row['from_count']} start and {row['to_count']} end registers found)")

            # Exceptions must leave the related clocks alone
            for row in rows["exception"]:
                if row["related"] > 0:
                    self.fail(f"{row['command']} in {mode} touches the related clocks: {row['location']} takes "
                              f"{row['related']} endpoints out of ordinary timing ({row['pairs']}) at {where}")
            for row in rows["related"]:
                pair = f"{row['launch']} -> {row['capture']} {row['check']}"
                if row["lost"] > 0:
                    self.fail(f"{where}: {row['lost']} of {row['before']} endpoints of {pair} lose their check "
                              "to an exception among the related clocks")
                if row["not_ordinary"] > 0:
                    self.fail(f"{where}: {row['not_ordinary']} endpoints of {pair} end in a check other than "
                              f"the ordinary one, such as {row['example']}")
                if row["shifted"] > 0:
                    self.fail(f"{where}: {row['shifted']} endpoints of {pair} are checked against other edges "
                              f"than the default {row['relation']:.1f} ps, such as {row['example']} "
                              "(a multicycle path among the related clocks)")

            # Slack and electrical limits
            for kind, label in (("pair", "{launch} -> {capture}"), ("port", "ports {group}"),
                                ("sram", "{use} macros {group}"), ("gate", "{group} clock gates"),
                                ("risk", "risk {name}")):
                for row in rows[kind]:
                    slack = row["slack"] if kind == "risk" else row["wns"]
                    if slack is not None and slack < 0:
                        self.fail(f"{where}: negative {row['check']} slack {slack:+.1f} ps at "
                                  + label.format(**row))
            for row in rows["electrical"]:
                if row["violations"] > 0 or (row["slack"] is not None and row["slack"] < 0):
                    self.fail(f"{where}: {row['violations']} max {row['check']} violations, "
                              f"worst slack {row['slack']}")

    # Write the record
    def write(self, command, brief, note=None):
        lines = [f"# Written by: {command}", ""]
        lines += [
            "Closure record of the routed block",
            "==================================",
            "",
            "Each mode was timed at each corner in a session of its own, from the routed database and its extracted",
            "parasitics. SS and FF read their own SPEF. TT reads the kit's TT Liberty with the SS SPEF, because the",
            "kit has one set of extraction rules. Setup is judged at SS, hold at SS and FF. The other figures are",
            "for reference. Figures are WNS / TNS / failing endpoints in ps, worst path per endpoint.",
            "",
        ]
        sessions = [f"{mode} {CORNER_NAMES[corner]} ({rows['session'][0]['sdc']}, {rows['session'][0]['spef']})"
                    for (mode, corner), rows in self.sessions.items()]
        lines += ["Sessions: " + ", ".join(sessions) + ".", ""]
        lines += self.summary_section()
        for mode in self.modes:
            lines += self.pair_section(mode)
        for mode in self.modes:
            lines += self.port_section(mode)
        lines += self.forward_section()
        for mode in self.modes:
            lines += self.sram_section(mode)
        for mode in self.modes:
            lines += self.gate_section(mode)
        lines += self.risk_section(brief)
        lines += self.exception_section()
        lines += self.electrical_section()
        lines += self.near_section()
        lines += self.baseline_section()
        if note:
            lines += note.rstrip("\n").split("\n") + [""]
        if self.failures:
            lines += ["Failures", "--------", ""] + [f"- {text}" for text in self.failures] + [""]
        else:
            lines += ["Verdict: every class passes.", ""]
        return "\n".join(lines)

    def corner_columns(self):
        return [CORNER_NAMES[corner] for corner in self.corners]

    def pair_section(self, mode):
        lines = [f"1. Clock pairs between registers and macros, {mode}", "-" * 60, ""]
        keys = []
        for corner in self.corners:
            for row in self.sessions.get((mode, corner), {}).get("pair", []):
                key = (row["launch"], row["capture"], row["check"])
                if key not in keys:
                    keys.append(key)
        rows = []
        for launch, capture, check in keys:
            cells = [self.find(mode, corner, "pair", launch=launch, capture=capture, check=check)
                     for corner in self.corners]
            first = next(cell for cell in cells if cell)
            kind = first["kind"].replace("max_delay", "max delay") if first["endpoints"] else "-"
            rows.append([launch, capture, check, kind, first["endpoints"]] + [figures_text(cell) for cell in cells])
        lines += table(["Launch", "Capture", "Check", "Kind", "Endpoints"] + self.corner_columns(), rows) + [""]
        if mode == "func":
            empty = [f"{launch} -> {capture}" for launch in RELATED for capture in RELATED
                     if all(row is None or row["endpoints"] == 0
                            for row in (self.find(mode, corner, "pair", launch=launch, capture=capture, check=check)
                                        for corner in self.corners for check in CHECKS))]
            lines.append("Of the nine pairs among clk_core, clk_div2 and clk_div4, "
                         + (f"{', '.join(empty)} {'has' if len(empty) == 1 else 'have'} no paths."
                            if empty else "every pair has paths."))
            lines.append("The pairs between hclk and the core clocks are bounded by set_max_delay and have no hold "
                         "check. Pairs not listed have no paths.")
            lines += [""] + self.related_lines(mode) + [""]
        return lines

    def related_lines(self, mode):
        lines = []
        for corner in self.corners:
            rows = self.sessions.get((mode, corner), {}).get("related", [])
            if not rows:
                continue
            timed = sum(row["timed"] for row in rows)
            lost = sum(row["lost"] for row in rows)
            odd = sum(row["not_ordinary"] + row["shifted"] for row in rows)
            lines.append(f"Related clocks at {CORNER_NAMES[corner]}: {timed} endpoint checks among the three clocks, "
                         f"{lost} lost to an exception, {odd} with another check or other edges than the default.")
        return lines

    def port_section(self, mode):
        lines = [f"2. Ports by interface, {mode}", "-" * 60, ""]
        rows = []
        for group in PORT_GROUPS:
            for check in CHECKS:
                cells = [self.find(mode, corner, "port", group=group, check=check) for corner in self.corners]
                first = next((cell for cell in cells if cell), None)
                if first is None:
                    continue
                kind = first["kind"].replace("_", " ") if first["endpoints"] else "-"
                clocks = first["clocks"] if first["endpoints"] else "-"
                rows.append([group, check, kind, first["endpoints"]] + [figures_text(cell) for cell in cells]
                            + [clocks])
        lines += table(["Ports", "Check", "Kind", "Endpoints"] + self.corner_columns() + ["Clocks"], rows) + [""]
        means = []
        for corner in self.corners:
            for row in self.sessions.get((mode, corner), {}).get("mean", []):
                means.append(f"{row['clock']} {row['arrival']:.1f} ps at {CORNER_NAMES[corner]}")
        if means:
            lines += ["Output delays count from the mean clock arrival at the registers, as the *Campobasso-DPD "
                      "integration notes* (section Port timing) give them, and not from the reference register that "
                      "the constraints name. The means are " + ", ".join(means) + ".", ""]
        return lines

    def forward_section(self):
        lines = ["2a. Forwarded clock clk_div4_out against clk_div4", "-" * 60, ""]
        rows = []
        for corner in self.corners:
            row = self.find("func", corner, "forward")
            if row is None:
                continue
            rows.append([CORNER_NAMES[corner], f"{row['port_early']:.1f} to {row['port_late']:.1f}",
                         f"{row['mean_early']:.1f} to {row['mean_late']:.1f}",
                         f"{row['register_early']:.1f} to {row['register_late']:.1f}",
                         f"{row['offset_early']:+.1f}", f"{row['offset_late']:+.1f}"])
        if rows:
            count = self.find("func", self.corners[0], "forward") or {"registers": "the"}
            lines += table(["Corner", "Port edge, early to late", "Register mean", "Register range",
                            "Early port - late mean", "Late port - early mean"], rows)
            lines += ["", f"Registers: the {count['registers']} clk_div4 registers at tx_in, fb_in and tx_out, "
                      "rising edge, functional mode. The early port edge trails the late mean register edge by the "
                      "offset in the fifth column.", ""]
        else:
            lines += ["Not measured: no functional session.", ""]
        return lines

    def sram_section(self, mode):
        lines = [f"3. SRAM macro pins, {mode}", "-" * 60, ""]
        rows = []
        for use in ("coefficient", "capture"):
            for group in SRAM_GROUPS:
                for check in CHECKS:
                    cells = [self.find(mode, corner, "sram", use=use, group=group, check=check)
                             for corner in self.corners]
                    first = next((cell for cell in cells if cell), None)
                    if first is None:
                        continue
                    kind = first["kind"].replace("max_delay", "max delay") if first["endpoints"] else "-"
                    rows.append([use, group.replace("_", " "), check, kind, first["endpoints"]]
                                + [figures_text(cell) for cell in cells])
        lines += table(["Macros", "Pins", "Check", "Kind", "Endpoints"] + self.corner_columns(), rows)
        lines += ["", "Read data counts paths out of the macros' clock pins, the other rows paths into their input "
                  f"pins. Coefficient macros are fakeram7_64x256, capture macros {self.capture_macro}.", ""]
        return lines

    def gate_section(self, mode):
        lines = [f"3a. Clock gate enables, {mode}", "-" * 60, ""]
        rows = []
        empty = []
        for group in GATE_GROUPS:
            for check in CHECKS:
                cells = [self.find(mode, corner, "gate", group=group, check=check) for corner in self.corners]
                first = next((cell for cell in cells if cell), None)
                if first is None:
                    continue
                kind = first["kind"].replace("max_delay", "max delay") if first["endpoints"] else "-"
                clocks = first["clocks"] if first["endpoints"] else "-"
                held = [f"{pin}={value}" + ("" if count == first["gates"] else f" on {count}")
                        for pin, value, count in (("ENA", 0, first["ena_low"]), ("ENA", 1, first["ena_high"]),
                                                  ("SE", 0, first["se_low"]), ("SE", 1, first["se_high"])) if count]
                rows.append([GATE_TITLES[group], check, first["gates"], ", ".join(held) or "-", kind,
                             first["endpoints"]] + [figures_text(cell) for cell in cells] + [clocks])
                if all(cell is None or cell["endpoints"] == 0 for cell in cells) and check == "setup":
                    empty.append(GATE_TITLES[group])
        lines += table(["Gates", "Check", "Count", "Held", "Kind", "Endpoints"] + self.corner_columns() + ["Clocks"],
                       rows)
        lines += ["", "Endpoints are the ENA and SE pins of the integrated clock gates, checked against each gate's "
                  "CLK. Divider gates are the two in u_clock_reset, macro gates the u_clock_gate.u_cell ahead of each "
                  "macro's clock pin, and register-group gates the u_gate_* cells. Held gives the pins that the timer "
                  "holds constant, by a tie or by case analysis, on every gate of the group unless a count follows.",
                  ""]
        if mode == "scan_shift":
            lines += ["Case analysis sets scan_mode and scan_en to 1 in scan_shift, which closes the macro gates and "
                      "opens the divider and register-group gates through SE.", ""]
        if empty:
            lines += [f"The timer reports no paths at the {' and '.join(empty)} gates in {mode}, because every one "
                      "of their ENA and SE pins is held. No figure is given for them.", ""]
        return lines

    def risk_section(self, brief):
        lines = ["4. Risks", "-" * 60, ""]
        rows = []
        for name, check, title in RISKS:
            for each in CHECKS:
                cells = [self.find("func", corner, "risk", name=name, check=each) for corner in self.corners]
                rows.append([name, each] + [slack_text(cell["slack"]) if cell else "not run" for cell in cells]
                            + [cells[0]["endpoints"] if cells[0] else "-"])
        lines += table(["Risk", "Check", *self.corner_columns(), "Endpoints"], rows) + [""]
        lines += ["The first seven are the specification's risks. accumulator_result and coefficient_read_word are "
                  "watched beyond them and form classes of their own in the worst of each class.", ""]
        for name, check, title in RISKS:
            corners = [corner for corner in ("ss", "ff") if corner in self.corners]
            if brief:
                corners = ["ss" if check == "setup" else "ff"]
            for corner in corners:
                for each in ([check] if brief else CHECKS):
                    lines += self.risk_path(name, each, corner, title)
        return lines

    def risk_path(self, name, check, corner, title):
        row = self.find("func", corner, "risk", name=name, check=check)
        heading = f"{title}, {check} at {CORNER_NAMES[corner]}"
        lines = [heading, "~" * len(heading), ""]
        if row is None or row["endpoints"] == 0:
            return lines + ["No path.", ""]
        lines.append(f"Start {row['start']}, end {row['end']}, slack {row['slack']:+.1f} ps, worst of "
                     f"{row['endpoints']} endpoints.")
        lines.append(f"Launch {row['launch']} edge {row['launch_edge']:.1f} ps, clock arrival at the start register "
                     f"{row['launch_arrival']:.1f} ps. Capture {row['capture']} edge {row['capture_edge']:.1f} ps, "
                     f"clock arrival at the end register {row['capture_arrival']:.1f} ps.")
        lines.append("")
        stages = [[stage["pin"], stage["cell"], f"{stage['increment']:.1f}", f"{stage['time']:.1f}"]
                  for stage in self.sessions["func", corner]["stage"]
                  if stage["name"] == name and stage["check"] == check]
        lines += table(["Pin", "Cell", "Delay", "Time"], stages)
        sign = "-" if check == "setup" else "+"
        lines += ["", f"Data arrival {row['arrival']:.1f} ps. Required {row['required']:.1f} ps = capture edge "
                  f"{row['capture_edge']:.1f} + clock arrival {row['capture_arrival']:.1f} {sign} uncertainty "
                  f"{row['uncertainty']:.1f} {sign} {check} time {row['margin']:.1f}, with "
                  f"{abs(row['crpr']):.1f} of reconvergence pessimism given back.", ""]
        return lines

    def exception_section(self):
        lines = ["5. Exceptions", "-" * 60, ""]
        total = 0
        summed = 0
        for mode in self.modes:
            corner = "ss" if (mode, "ss") in self.sessions else next(
                (corner for corner in self.corners if (mode, corner) in self.sessions), None)
            if corner is None:
                continue
            rows = self.sessions[mode, corner]["exception"]
            table_rows = [[row["number"], row["command"], row["location"], row["delay"].replace("min_max", "both"),
                           row["scope"], row["count"], row["related"], row["pairs"] or "-"] for row in rows]
            lines += [f"{mode}, counted at {CORNER_NAMES[corner]}:", ""]
            lines += table(["#", "Command", "Line", "Paths", "Covers", "Endpoints", "Related", "Clocks"],
                           table_rows) + [""]
            total += len(rows)
            summed += sum(row["count"] for row in rows if row["delay"] != "graph")
            graph = sum(row["count"] for row in rows if row["delay"] == "graph")
            taken = sum(row["count"] for row in rows if row["delay"] != "graph")
            lines.append(f"{mode}: {len(rows)} {'exception' if len(rows) == 1 else 'exceptions'}. Path exceptions "
                         f"take {taken} endpoints, summed over the exceptions. Case analysis and disabled arcs "
                         f"take {graph} more.")
            lines.append("")
        lines += [f"Both modes: {total} exceptions, and {summed} endpoints taken by path exceptions, counted once for "
                  "each exception that takes them. An endpoint counts where the exception matches at least one of "
                  "its paths in the timing without the held exceptions (unconstrained paths included). Case "
                  "analysis counts the endpoints that lose every check when it is set.", ""]
        related = sum(row["related"] for rows in self.sessions.values() for row in rows["exception"])
        lines += [f"Endpoints among clk_core, clk_div2 and clk_div4 that an exception takes, over all sessions: "
                  f"{related}.", ""]
        return lines

    def electrical_section(self):
        lines = ["6. Slew, capacitance and fanout", "-" * 60, ""]
        rows = []
        for mode in self.modes:
            for corner in self.corners:
                for row in self.sessions.get((mode, corner), {}).get("electrical", []):
                    if row["kind"] == "none":
                        margin = "no limit set"
                    else:
                        unit = "ps" if row["check"] == "slew" else "fF"
                        margin = f"{row['slack']:.2f} {unit} of {row['limit']:.2f}"
                    rows.append([mode, CORNER_NAMES[corner], row["check"], margin, row["violations"]])
        lines += table(["Mode", "Corner", "Limit", "Worst margin", "Violations"], rows) + [""]
        return lines

    # Collect the judged figures of one class
    def judged(self, kind):
        label = {"pair": "{launch} -> {capture}", "port": "ports {group}", "sram": "{use} macros, {group}",
                 "gate": "{group} clock gates", "risk": "risk {name}"}[kind]
        for (mode, corner), rows in self.sessions.items():
            for row in rows[kind]:
                slack = row["slack"] if kind == "risk" else row["wns"]
                if slack is None or corner not in JUDGED[row["check"]]:
                    continue
                if kind == "sram":
                    name = label.format(**row).replace("_", " ")
                elif kind == "gate":
                    name = label.format(group=GATE_TITLES[row["group"]])
                else:
                    name = label.format(**row)
                yield slack, mode, corner, row, name

    # Give the worst judged figure of each class
    def summary_section(self):
        lines = ["Worst of each class", "-" * 60, ""]
        rows = []
        for kind, title in CLASSES:
            for check in CHECKS:
                figures = [entry for entry in self.judged(kind)
                           if entry[3]["check"] == check and class_title(kind, entry[3]) == title]
                if not figures:
                    rows.append([title, check, "-", "-", "no figure"])
                    continue
                slack, mode, corner, row, name = min(figures, key=lambda entry: entry[0])
                self.worst[(title, check)] = slack
                rows.append([title, check, f"{mode} {CORNER_NAMES[corner]}", f"{slack:+.1f}",
                             f"{name}: {row['start']} to {row['end']}"])
        for check in ("slew", "capacitance"):
            figures = [(row["slack"], mode, corner, row) for (mode, corner), session in self.sessions.items()
                       for row in session["electrical"] if row["check"] == check and row["slack"] is not None]
            if figures:
                slack, mode, corner, row = min(figures, key=lambda entry: entry[0])
                self.worst[("Electrical", check)] = slack
                unit = "ps" if check == "slew" else "fF"
                rows.append(["Electrical", check, f"{mode} {CORNER_NAMES[corner]}", f"{slack:+.2f}",
                             f"margin in {unit} against a limit of {row['limit']:.2f}"])
        lines += table(["Class", "Check", "Session", "Slack", "Worst item"], rows)
        lines += ["", "Setup is judged at SS and hold at SS and FF. Slack in ps unless given otherwise. Risks covers "
                  "the specification's seven risks, as in earlier records.", ""]
        return lines

    # Compare the worst of each class with a baseline release, whose figures and reasons a file gives
    def baseline_section(self):
        if not self.baseline:
            return []
        name, rows_in = self.baseline
        lines = [f"Against {name}", "-" * 60, "",
                 f"The worst of each class against {name}. A class that lost margin gives its reason, from "
                 f"{self.baseline_file}. A class that {name} did not record shows a dash.", ""]
        before_figures = {(title, check): (before, reason) for title, check, before, reason in rows_in}
        for title, check in before_figures:
            if (title, check) not in self.worst:
                self.fail(f"against {name}: no class {title} {check} in this record")
        rows = []
        for (title, check), now in self.worst.items():
            digits = 2 if title == "Electrical" else 1
            if (title, check) not in before_figures:
                if title not in NEW_CLASSES:
                    self.fail(f"against {name}: class {title} {check} has no baseline figure")
                rows.append([title, check, "-", f"{now:+.{digits}f}", "-", "-"])
                continue
            before, reason = before_figures[title, check]
            change = now - before
            if change < -0.05 and not reason:
                self.fail(f"against {name}: {title} {check} lost {-change:.{digits}f} without a reason")
            rows.append([title, check, f"{before:+.{digits}f}", f"{now:+.{digits}f}", f"{change:+.{digits}f}",
                         reason if change < -0.05 else "-"])
        lines += table(["Class", "Check", name, "Now", "Change", "Why it lost margin"], rows)
        return lines + [""]

    # List every judged figure within 10 ps of its limit
    def near_section(self):
        lines = [f"Margins within {NEAR_LIMIT_PS:.0f} ps", "-" * 60, ""]
        found = set()
        for kind in ("pair", "port", "sram", "gate", "risk"):
            for slack, mode, corner, row, name in self.judged(kind):
                if slack < NEAR_LIMIT_PS:
                    found.add(f"- {mode} {CORNER_NAMES[corner]} {row['check']}, {name}: {slack:+.1f} ps, "
                              f"{row['start']} to {row['end']}")
        lines += sorted(found) or ["None."]
        return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Collect the closure sessions into one record")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff", "tt"])
    parser.add_argument("--out", type=Path)
    parser.add_argument("--excerpt", type=Path)
    parser.add_argument("--against", type=Path, help="worst figures and reasons of a baseline release (TSV)")
    parser.add_argument("--note", type=Path, help="text that the record carries as a section of its own")
    parser.add_argument("--capture-macro", default="fakeram_256x64", help="the capture macro's master")
    arguments = parser.parse_args()
    note = arguments.note.read_text() if arguments.note else None

    record = Record(arguments.folder, arguments.modes, arguments.corners, arguments.capture_macro)
    if arguments.against:
        record.read_baseline(arguments.against)
    record.load()
    record.judge()
    command = "python3 flow/closure_record.py " + " ".join(sys.argv[1:])
    out = arguments.out or arguments.folder / "closure-record.txt"
    if record.sessions:
        out.write_text(record.write(command, brief=False, note=note))
        print(f"Closure: record written to {out}")
        if arguments.excerpt:
            arguments.excerpt.write_text(record.write(command, brief=True, note=note))
            print(f"Closure: excerpt written to {arguments.excerpt}")
    for text in record.failures:
        print(f"Closure FAIL: {text}")
    if record.failures:
        print(f"Closure: {len(record.failures)} failures")
        return 1
    print(f"Closure: PASS, {len(record.sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
