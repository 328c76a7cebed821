# Clock table

import argparse
import hashlib
import sys

DOMAINS = ["clk_core", "clk_div2", "clk_div4", "hclk"]
RELATED = ["clk_core", "clk_div2", "clk_div4"]
CROSSINGS = [(a, b) for a in RELATED for b in RELATED if a != b]
FIELDS = {"source": 5, "insertion": 10, "domain": 13, "crossing": 13, "worst": 8, "verdict": 4}
KINDS = ["capture_derated", "launch_derated", "capture_plain", "launch_plain"]


class TableError(Exception):
    pass


def read_corner(path):
    rows = {"insertion": {}, "domain": {}, "crossing": {}, "worst": {}}
    source = verdict = None
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            section = fields[0]
            if FIELDS.get(section) != len(fields):
                raise TableError(f"{path}:{number}: cannot read line: {line.strip()}")
            if corner is None:
                corner = fields[1]
            elif fields[1] != corner:
                raise TableError(f"{path}:{number}: corner {fields[1]} in a {corner} report")
            if section == "source":
                source = fields[2:]
            elif section == "verdict":
                verdict = fields[2:]
            elif section == "insertion":
                rows[section][fields[2]] = fields[3:]
            elif section in ("domain", "crossing"):
                rows[section][(fields[2], fields[3])] = fields[4:]
            else:
                rows[section][(fields[2], fields[3], fields[4])] = fields[5:]
    if source is None or verdict is None:
        raise TableError(f"{path}: no source or verdict line, so the report stopped early")
    for clock in DOMAINS:
        if clock not in rows["insertion"] or (clock, clock) not in rows["domain"]:
            raise TableError(f"{path}: nothing reported for {clock}")
    for pair in CROSSINGS:
        if pair not in rows["crossing"]:
            raise TableError(f"{path}: nothing reported for {pair[0]} -> {pair[1]}")
    failed = [key for key, row in list(rows["insertion"].items()) + list(rows["domain"].items())
              + list(rows["crossing"].items()) if row[-1] == "FAIL"]
    if verdict[0] != "PASS" or failed:
        raise TableError(f"{path}: {corner} fails ({verdict[1]} failures: {failed})")
    return corner, source, rows


SCAN_FIELDS = {"source": 5, "pins": 10, "insertion": 12, "latch": 9, "group": 10, "worst": 7, "verdict": 4}
SCAN_GROUPS = ["chain", "lockup_in", "lockup_out", "other"]
SCAN_LABELS = {"chain": "chain neighbours", "lockup_in": "flop to lockup latch",
               "lockup_out": "lockup latch to flop", "other": "other pairs"}


def read_scan_corner(path):
    rows = {"pins": None, "insertion": None, "latch": [], "group": {}, "worst": {}}
    source = verdict = corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            section = fields[0]
            if SCAN_FIELDS.get(section) != len(fields):
                raise TableError(f"{path}:{number}: cannot read line: {line.strip()}")
            if corner is None:
                corner = fields[1]
            elif fields[1] != corner:
                raise TableError(f"{path}:{number}: corner {fields[1]} in a {corner} report")
            if section == "source":
                source = fields[2:]
            elif section == "verdict":
                verdict = fields[2:]
            elif section in ("pins", "insertion"):
                rows[section] = fields[2:]
            elif section == "latch":
                rows[section].append(fields[2:])
            elif section == "group":
                rows[section][fields[2]] = fields[3:]
            else:
                rows[section][(fields[2], fields[3])] = fields[4:]
    if source is None or verdict is None or rows["pins"] is None or rows["insertion"] is None:
        raise TableError(f"{path}: no source, pin count, insertion or verdict line, so the report stopped early")
    for group in SCAN_GROUPS:
        if group not in rows["group"]:
            raise TableError(f"{path}: nothing reported for the {SCAN_LABELS[group]}")
    failed = [group for group, row in rows["group"].items() if row[-1] == "FAIL"]
    if verdict[0] != "PASS" or failed:
        raise TableError(f"{path}: scan shift at {corner} fails ({verdict[1]} failures: {failed})")
    return corner, source, rows


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def scan_section(scan_corners):
    out = ["", "Scan shift", "==========", ""]
    out += [
        "scan_clk is the only clock. It drives the core tree, both divided trees and the hclk tree",
        "through the two clock muxes, so every register is in one domain. Derated and plain figures",
        "are taken as above. Pairs are those that a timed path joins: chain neighbours through SI",
        "(also where a functional path joins them), a flop into a lockup latch, a lockup latch into",
        "the next flop, and every other register pair, which the shift constraints time through the",
        "functional data inputs. A lockup latch is open while its clock is low. Its hold check is at",
        "the closing (rising) edge, so a pair into the latch takes the latch's rising arrival. It",
        "launches when it opens, at the falling edge, so a pair out of the latch takes the latch's",
        "falling arrival less half the period. The limit holds on every group. The spread from the",
        "earliest to the latest clock pin is given and not judged, since no timed path joins them.",
        "",
        "Clock pins",
        "",
    ]
    rows = []
    for corner, _, data in scan_corners:
        clock, total, flops, latches, macros, spares, closed, others = data["pins"]
        rows.append([corner.upper(), total, flops, latches, macros, spares, closed, others])
    out += table(["Corner", "On scan_clk", "Flops", "Lockup latches", "Macros", "Spare flops, tied clock",
                  "Macros, gate closed", "Others without scan_clk"], rows)
    out += ["", "Insertion delay, scan_clk port to every clocked register and latch clock pin, rising edge", ""]
    rows = []
    for corner, _, data in scan_corners:
        clock, pins, early, mean, late, plain_early, plain_mean, plain_late, spread_plain, spread = data["insertion"]
        rows.append([corner.upper(), pins, early, mean, late, plain_early, plain_mean, plain_late, spread_plain, spread])
    out += table(["Corner", "Pins", "Earliest", "Mean of late", "Latest", "Earliest plain", "Mean plain",
                  "Latest plain", "Spread plain", "Spread derated"], rows)
    latch_rows = []
    for corner, _, data in scan_corners:
        for name, early, late, fall_early, fall_late, plain, plain_fall in data["latch"]:
            latch_rows.append([name, corner.upper(), early, late, fall_early, fall_late, plain, plain_fall])
    if latch_rows:
        out += ["", "Lockup latch clock pins, falling arrivals less half the period", ""]
        out += table(["Latch", "Corner", "Rising earliest", "Rising latest", "Falling earliest",
                      "Falling latest", "Rising plain", "Falling plain"], latch_rows)
    out += ["", "Skew over the pairs that scan shift times", ""]
    rows = []
    empty = []
    for group in SCAN_GROUPS:
        for corner, _, data in scan_corners:
            row = data["group"][group]
            if row[-1] == "none":
                empty.append(f"{SCAN_LABELS[group]} at {corner.upper()}")
                continue
            rows.append([SCAN_LABELS[group], corner.upper()] + row)
    out += table(["Group", "Corner", "Pairs", "Capture later", "Launch later", "Capture later plain",
                  "Launch later plain", "Limit", "Verdict"], rows)
    if empty:
        out += ["", f"No pairs: {', '.join(empty)}."]
    out += ["", "Worst pairs, launch clock pin then capture clock pin", ""]
    rows = []
    for corner, _, data in scan_corners:
        for (group, kind), (value, launch_pin, capture_pin) in data["worst"].items():
            if kind.endswith("derated"):
                rows.append([SCAN_LABELS[group], corner.upper(), kind.replace("_derated", " later"), value,
                             launch_pin, capture_pin])
    out += table(["Group", "Corner", "Skew", "ps", "Launch", "Capture"], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description="Join the clock reports of each corner into one table.")
    parser.add_argument("reports", nargs="+", help="one report a corner, from flow/clock_table.tcl")
    parser.add_argument("--scan", nargs="+", required=True,
                        help="one scan shift report a corner, from flow/clock_table.tcl in scan shift")
    parser.add_argument("--command", required=True, help="the command that runs this script, for the first line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    corners = []
    try:
        for path in args.reports:
            print(f"Clock table: reading {path}")
            corners.append(read_corner(path))
        scan_corners = []
        for path in args.scan:
            print(f"Clock table: reading {path}")
            scan_corners.append(read_scan_corner(path))
        if [c for c, _, _ in scan_corners] != [c for c, _, _ in corners]:
            raise TableError("the scan shift reports cover other corners than the functional ones")
        layouts = {source[0] for _, source, _ in corners + scan_corners}
        if len(layouts) != 1:
            raise TableError(f"the corners come from different layouts: {sorted(layouts)}")
        layout = layouts.pop()
        layout_md5 = digest(layout)
    except (OSError, TableError) as error:
        print(f"Clock table: {error}")
        return 1

    names = [corner.upper() for corner, _, _ in corners]
    out = [f"# Written by {args.command} (flow/clock_table.py), from flow/clock_table.tcl at {' and '.join(names)}, functional mode and scan shift", ""]
    out.append(f"Layout {layout}, md5 {layout_md5}")
    for corner, source, _ in corners:
        out.append(f"{corner.upper()}: parasitics {source[1]}, constraints {source[2]}")
    for corner, source, _ in scan_corners:
        out.append(f"{corner.upper()} scan shift: parasitics {source[1]}, constraints {source[2]}")
    out += ["", "Functional mode", "==============="]
    out += [
        "",
        "Times are in ps. Derated figures carry the constraints' 5% OCV derates (10% on the macros) as",
        "static timing applies them, with the clock reconvergence pessimism taken back at the last",
        "shared pin of both clock paths. Plain figures carry no derate. Skew is taken over every",
        "pair of launch and capture registers that a timed path joins. Capture later is the late",
        "capture clock less the early launch clock, which hold sees. Launch later is the late launch",
        "clock less the early capture clock, which setup sees. A negative figure means that no pair",
        "leans that way. Scan pairs are those joined only through a scan input (SI).",
        "",
        "Insertion delay, clock source to register and macro clock pins",
        "",
    ]
    rows = []
    for clock in DOMAINS:
        for corner, _, data in corners:
            sinks, early, late, plain_early, plain_late, limit, verdict = data["insertion"][clock]
            rows.append([clock, corner.upper(), sinks, early, late, plain_early, plain_late, limit, verdict])
    out += table(["Clock", "Corner", "Sinks", "Earliest", "Latest", "Earliest plain", "Latest plain",
                  "Limit", "Verdict"], rows)
    out += ["", "Skew within each domain", ""]
    rows = []
    for clock in DOMAINS:
        for corner, _, data in corners:
            rows.append([clock, corner.upper()] + data["domain"][(clock, clock)])
    header = ["Pairs", "Scan", "Capture later", "Launch later", "Capture later plain", "Launch later plain"]
    out += table(["Domain", "Corner"] + header + ["Spread plain", "Limit", "Verdict"], rows)
    out += ["", "Skew across the crossings among the related clocks", ""]
    rows = []
    empty = []
    for launch, capture in CROSSINGS:
        found = [(corner, data["crossing"][(launch, capture)]) for corner, _, data in corners
                 if data["crossing"][(launch, capture)][-1] != "none"]
        if not found:
            empty.append(f"{launch} -> {capture}")
            continue
        for corner, row in found:
            rows.append([f"{launch} -> {capture}", corner.upper()] + row[:6] + row[7:])
    out += table(["Crossing", "Corner"] + header + ["Limit", "Verdict"], rows)
    if empty:
        out += ["", f"No timed path joins a register pair in these directions: {', '.join(empty)}."]
    out += ["", "Worst pairs, launch clock pin then capture clock pin", ""]
    rows = []
    for corner, _, data in corners:
        for (launch, capture, kind), (value, launch_pin, capture_pin) in data["worst"].items():
            if kind.endswith("derated"):
                group = launch if launch == capture else f"{launch} -> {capture}"
                rows.append([group, corner.upper(), kind.replace("_derated", " later"), value,
                             launch_pin, capture_pin])
    out += table(["Group", "Corner", "Skew", "ps", "Launch", "Capture"], rows)

    out += scan_section(scan_corners)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"Clock table: wrote {args.output}, {' and '.join(names)}, both modes, all within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
