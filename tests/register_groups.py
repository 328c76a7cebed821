#!/usr/bin/env python3
# Register groups of the reset and scan testbenches

import argparse
import re
import sys

# Groups that a reset or clear must bring to a known value
# Each entry is a name, the clock gate in front of the group or None, and its
# registers as (hierarchical name, width, value after reset).
RESET_GROUPS = [
    ("capture state", "u_capture.u_gate_state",
     [("u_capture.capture_armed", 1, 0), ("u_capture.capture_running", 1, 0),
      ("u_capture.capture_done", 1, 0), ("u_capture.count", 12, 0)]),
    ("trigger request", None, [("u_control.capture_trigger", 1, 0)]),
    ("trigger synchronizer", None,
     [("u_capture.u_trigger_sync.stage", 1, 0), ("u_capture.u_trigger_sync.q", 1, 0)]),
    ("activation request", None,
     [("u_datapath.activation_pending", 1, 0), ("u_datapath.switch_count", 4, 0),
      ("u_datapath.active_valid", 1, 0), ("u_datapath.active_bank", 1, 0),
      ("u_datapath.active_set", 4, 0)]),
]

# Gates in front of a reset group, with the reset that they must pass
RESET_GATES = [("u_capture.u_gate_state", "rst_div4", "u_clock_reset.rst_div4")]

# Clocks and resets of the divider, as (probe, RTL name, netlist flop or pin)
# A flop is read at QN and inverted, a pin as it is.
CLOCK_PROBES = [
    ("clk_core_tree", "clk_core_tree", "u_clock_reset.u_core_clock_mux.u_cell.Y"),
    ("clk_div2", "clk_div2", "u_clock_reset.u_div2_gate.u_cell.GCLK"),
    ("clk_div4", "clk_div4", "u_clock_reset.u_div4_gate.u_cell.GCLK"),
    ("phase_0", "phase[0]", "u_clock_reset.phase[0]"),
    ("phase_1", "phase[1]", "u_clock_reset.phase[1]"),
    ("rst_core", "rst_core", "u_clock_reset.rst_core"),
    ("rst_div2", "rst_div2", "u_clock_reset.rst_div2"),
    ("rst_div4", "rst_div4", "u_clock_reset.rst_div4"),
    ("core_reset_request", "u_clock_reset.core_reset_request", "u_clock_reset.u_core_reset_sync.reset_out"),
    ("hclk_scan_reset", "u_clock_reset.hclk_scan_reset", "u_clock_reset.u_hclk_reset_sync.reset_out"),
]

# Gated groups without a reset, with what may leave them unknown
FREE_GROUPS = [
    ("address phase", "u_control.u_gate_address",
     [("u_control.address", 16), ("u_control.write", 1), ("u_control.size", 3)],
     "internal, loaded by the first access"),
    ("bus read data", "u_control.u_gate_rdata", [("u_control.ahb_hrdata", 32)],
     "ahb_hrdata, defined only in the data phase of a read"),
    ("command fields", "u_control.u_gate_command", [("u_control.command_fields", 15)],
     "COMMAND, the last command written"),
    ("swap slot", "u_control.u_gate_swap_slot", [("u_control.swap_slot", 16)],
     "SWAP_SLOT, the boundary of the last accepted activation"),
    ("capture slot copy", "u_control.u_gate_slot_copy", [("u_control.capture_slot_copy", 16)],
     "CAPTURE_SLOT, the slot of the last capture"),
] + [
    (f"line word {k}", f"u_control.g_line[{k}].u_gate_line", [(f"u_control.g_line[{k}].word", 32)],
     f"LINE{k}, kept through every reset")
    for k in range(8)
] + [
    ("capture start slot", "u_capture.u_gate_slot", [("u_capture.capture_slot", 16)],
     "CAPTURE_SLOT source, loaded by a capture start"),
    ("capture read word", "u_capture.u_gate_data", [("u_capture.capture_data", 32)],
     "capture window data, loaded by a window read"),
    ("boundary slot", "u_datapath.u_gate_boundary", [("u_datapath.boundary_slot", 16)],
     "SWAP_SLOT source, kept through a core reset"),
    ("coefficient read word", "u_datapath.u_gate_rdata", [("u_datapath.coef_rdata", 256)],
     "LINE source, loaded by a read line command"),
]

REGISTER_GATES = 18


def use_wide_capture(pairs_per_word, flat):
    """Add the staging lanes of a capture with more than two pairs to a word

    The lanes are packed arrays, which a netlist names bit by bit from the low lane on
    (output_lane[32 x lane + bit]), where the RTL names them output_lane[lane][bit]."""
    global FREE_GROUPS, REGISTER_GATES

    def lane_bits(name, lane):
        if flat:
            return [(f"{name}[{32 * lane + bit}]", 1) for bit in range(32)]
        return [(f"{name}[{lane}]", 32)]

    FREE_GROUPS = FREE_GROUPS + [
        (f"capture lane {lane}", f"u_capture.g_wide.g_lane[{lane}].u_gate_lane",
         lane_bits("u_capture.g_wide.output_lane", lane) + lane_bits("u_capture.g_wide.feedback_lane", lane),
         f"staged pair of lane {lane}, loaded while a capture runs")
        for lane in range(pairs_per_word)
    ]
    REGISTER_GATES += pairs_per_word

# Release 1.2 (revision A with its metal-only change) has no register gates and
# one 256-bit line buffer, and its trigger request and synchronizer are spare flops.
RELEASE_1_2_SPARE_FLOPS = {
    "u_control.capture_trigger": "spare_control_02_flop_0",
    "u_capture.u_trigger_sync.stage": "spare_capture_02_flop_0",
    "u_capture.u_trigger_sync.q": "spare_capture_02_flop_1",
}

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def read_netlist(path):
    """Return instances by name as (cell, pins) and the input pins on each net"""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def trace_gates(instances, loads):
    """Follow each clock gate's output through clock buffers to the flops it clocks"""
    flops_by_gate = {}
    strays = []
    for name, (cell, pins) in instances.items():
        if not cell.startswith("ICG"):
            continue
        reached = []
        todo = [(pins.get("GCLK"), False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                load_cell, load_pins = instances[load]
                if is_flop(load_cell) and pin == "CLK":
                    reached.append(load)
                    if inverted:
                        strays.append(f"{load} is clocked through an inverter from {name}")
                elif load_cell.startswith(("BUF", "HB")) and pin == "A":
                    todo.append((load_pins.get("Y"), inverted))
                elif load_cell.startswith(("INV", "CKINV")) and pin == "A":
                    todo.append((load_pins.get("Y"), not inverted))
                elif load_cell.startswith("fakeram") or load_cell.startswith("ICG"):
                    reached.append(load)
                else:
                    strays.append(f"{name} drives {load_cell} {load}.{pin}")
        flops_by_gate[name] = reached
    return flops_by_gate, strays


def use_release_1_2():
    """Replace the group tables with release 1.2's"""
    global RESET_GROUPS, FREE_GROUPS, RESET_GATES, REGISTER_GATES
    RESET_GROUPS = [(group, None, registers) for group, _, registers in RESET_GROUPS]
    FREE_GROUPS = [(group, None, registers, reason) for group, _, registers, reason in FREE_GROUPS
                   if not group.startswith("line word")]
    FREE_GROUPS.append(("line buffer", None, [("u_control.line", 256)], "LINE0 to LINE7, kept through every reset"))
    RESET_GATES = []
    REGISTER_GATES = 0


def main():
    parser = argparse.ArgumentParser(description="Write the register groups and divider probes as an include")
    parser.add_argument("--netlist", help="flat netlist; without it the RTL names are used")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--release", choices=("2.0", "1.2"), default="2.0",
                        help="release whose netlist is read, 2.0 unless told")
    parser.add_argument("--pairs-per-word", type=int, default=2, choices=(2, 8),
                        help="PAIRS_PER_WORD parameter of the level's capture, 2 unless told")
    args = parser.parse_args()
    if args.release == "1.2":
        use_release_1_2()
    if args.pairs_per_word != 2:
        if args.release == "1.2":
            parser.error("release 1.2 has two pairs to a capture word")
        use_wide_capture(args.pairs_per_word, flat=bool(args.netlist))
    errors = []

    # Index the netlist's flops by register bit
    netlist = None
    gate_of_flop = {}
    if args.netlist:
        instances, loads = read_netlist(args.netlist)
        netlist = {}
        for name, (cell, _) in instances.items():
            match = SUFFIX.match(name)
            if is_flop(cell) and match:
                netlist[match.group(1)] = name
        if args.release == "1.2":
            for register, cell in RELEASE_1_2_SPARE_FLOPS.items():
                if cell in instances:
                    netlist[register] = cell
        print(f"register groups: {len(instances)} instances and {len(netlist)} flops in {args.netlist}")

        # Trace the register gates
        flops_by_gate, strays = trace_gates(instances, loads)
        for message in strays:
            print(f"  note: {message}")
        named_gates = {gate for _, gate, *_ in RESET_GROUPS + FREE_GROUPS if gate}
        for gate in sorted(flops_by_gate):
            base = gate.removesuffix(".u_cell")
            if base in named_gates:
                for flop in flops_by_gate[gate]:
                    gate_of_flop[flop] = base
        print(f"register groups: {len(flops_by_gate)} clock gates, {len(named_gates)} of them register gates")
        if len(named_gates) != REGISTER_GATES:
            errors.append(f"{len(named_gates)} register gates listed, not {REGISTER_GATES}")
        for gate in sorted(named_gates):
            if gate + ".u_cell" not in flops_by_gate:
                errors.append(f"clock gate {gate} not found")

    # Collect every listed bit
    rows = []
    groups = []
    for index, (group, gate, registers) in enumerate(RESET_GROUPS):
        groups.append((group, gate, 1, "reset or cleared"))
        for register, width, value in registers:
            for bit_index, bit in enumerate(bits(register, width)):
                rows.append((index, bit, (value >> bit_index) & 1))
    for index, (group, gate, registers, reason) in enumerate(FREE_GROUPS, start=len(RESET_GROUPS)):
        groups.append((group, gate, 0, reason))
        for register, width in registers:
            for bit in bits(register, width):
                rows.append((index, bit, 0))

    # Find each bit's flop and check that its gate clocks it
    probes = []
    counts = [0] * len(groups)
    traced = [0] * len(groups)
    for index, bit, value in rows:
        gate = groups[index][1]
        if netlist is None:
            probes.append((index, bit, bit, f"dut.{bit}", value))
            counts[index] += 1
            continue
        cell = netlist.get(bit)
        if cell is None:
            errors.append(f"no flop for {bit} ({groups[index][0]})")
            continue
        counts[index] += 1
        if gate:
            if gate_of_flop.get(cell) == gate:
                traced[index] += 1
            else:
                errors.append(f"{cell} is not clocked by {gate}")
        probes.append((index, bit, cell, f"~dut.\\{cell} .QN", value))

    # Flops behind a register gate that no group lists
    listed = {cell for _, _, cell, _, _ in probes}
    for cell, gate in sorted(gate_of_flop.items()):
        if cell not in listed:
            errors.append(f"{cell} sits behind {gate} but is in no group")

    # Report the groups
    for index, (group, gate, reset, reason) in enumerate(groups):
        found = f"{counts[index]} flop{'s' if counts[index] != 1 else ''}"
        if netlist is not None and gate:
            found += f", {traced[index]} traced from {gate}"
        elif gate:
            found += f", behind {gate}"
        print(f"  {group}: {found} ({reason})")
        if counts[index] == 0:
            errors.append(f"group {group} has no flops")

    # Scan flops take unknown values from a shift, plain flops do not
    scan_flops = netlist is not None and all(instances[row[2]][0].startswith("SDF") for row in probes)
    if netlist is not None:
        print(f"register groups: listed flops are {'scan' if scan_flops else 'plain'} flops")

    # Probe each reset gate's clock, enables and reset
    gate_probes = []
    for gate, reset, flop in RESET_GATES:
        if netlist is None:
            cell = f"dut.{gate}.u_cell"
            gate_probes.append((gate, reset, f"{cell}.CLK", f"{cell}.ENA | {cell}.SE", f"dut.{reset}"))
            continue
        if gate + ".u_cell" not in instances:
            errors.append(f"clock gate {gate} not found")
            continue
        if flop not in netlist:
            errors.append(f"no flop for {flop}")
            continue
        cell = f"dut.\\{gate}.u_cell "
        gate_probes.append((gate, reset, f"{cell}.CLK", f"{cell}.ENA | {cell}.SE", f"~dut.\\{netlist[flop]} .QN"))
        print(f"  {gate}: passes {reset}, read at {netlist[flop]}")

    # Probe the divider's clocks and resets
    # A flop without loads is dropped by synthesis, and its probe reads unknown.
    clock_probes = []
    for probe, rtl, place in CLOCK_PROBES:
        if netlist is None:
            clock_probes.append((probe, f"dut.{rtl}", 1, ""))
            continue
        cell, _, pin = place.rpartition(".")
        if place in netlist:
            clock_probes.append((probe, f"~dut.\\{netlist[place]} .QN", 1, f"flop {netlist[place]}"))
        elif cell in instances and pin in instances[cell][1]:
            clock_probes.append((probe, f"dut.\\{cell} .{pin}", 1, f"pin {cell}.{pin}"))
        else:
            clock_probes.append((probe, "1'bx", 0, "absent"))
    if netlist is not None:
        for probe, _, _, where in clock_probes:
            print(f"  probe {probe}: {where}")

    # Write the include
    with open(args.out, "w") as target:
        target.write("// Register groups, written by tests/register_groups.py\n")
        target.write(f"localparam int GROUPS = {len(groups)};\n")
        target.write(f"localparam int FLOPS = {len(probes)};\n")
        target.write(f"localparam bit SCAN_FLOPS = 1'b{int(scan_flops)};\n")
        names = ", ".join(f'"{group}"' for group, *_ in groups)
        target.write(f"string group_names [GROUPS] = '{{{names}}};\n")
        gates = ", ".join(f'"{gate or ""}"' for _, gate, *_ in groups)
        target.write(f"string group_gates [GROUPS] = '{{{gates}}};\n")
        resets = ", ".join(f"1'b{reset}" for _, _, reset, _ in groups)
        target.write(f"bit group_reset [GROUPS] = '{{{resets}}};\n")
        reasons = ", ".join(f'"{reason}"' for *_, reason in groups)
        target.write(f"string group_reasons [GROUPS] = '{{{reasons}}};\n")
        target.write(f"int flop_group [FLOPS] = '{{{', '.join(str(row[0]) for row in probes)}}};\n")
        target.write(f"bit flop_reset_value [FLOPS] = '{{{', '.join(str(row[4]) for row in probes)}}};\n")
        target.write("string flop_names [FLOPS] = '{\n")
        target.write(",\n".join(f'  "{row[1]}"' for row in probes))
        target.write("\n};\n")
        target.write("string flop_cells [FLOPS] = '{\n")
        target.write(",\n".join(f'  "{row[2]}"' for row in probes))
        target.write("\n};\n")
        target.write("wire [FLOPS-1:0] flop_value;\n")
        for position, (_, _, _, reference, _) in enumerate(probes):
            target.write(f"assign flop_value[{position}] = {reference};\n")
        target.write(f"localparam int RESET_GATES = {len(gate_probes)};\n")
        names = ", ".join(f'"{gate} ({reset})"' for gate, reset, *_ in gate_probes)
        if gate_probes:
            target.write(f"string reset_gate_names [RESET_GATES] = '{{{names}}};\n")
            target.write("wire [RESET_GATES-1:0] reset_gate_clock;\n")
            target.write("wire [RESET_GATES-1:0] reset_gate_open;\n")
            target.write("wire [RESET_GATES-1:0] reset_gate_reset;\n")
        for position, (_, _, clock, enable, reset) in enumerate(gate_probes):
            target.write(f"assign reset_gate_clock[{position}] = {clock};\n")
            target.write(f"assign reset_gate_open[{position}] = {enable};\n")
            target.write(f"assign reset_gate_reset[{position}] = {reset};\n")
        for probe, reference, present, _ in clock_probes:
            target.write(f"wire probe_{probe} = {reference};\n")
            target.write(f"localparam bit PROBE_{probe.upper()} = 1'b{present};\n")
        for probe, _, place in CLOCK_PROBES:
            if netlist is not None and place in netlist and instances[netlist[place]][0].startswith("SDF"):
                target.write(f"`define SCAN_IN_{probe.upper()} dut.\\{netlist[place]} .SI\n")
    gate_count = f"{len(gate_probes)} reset gate{'s' if len(gate_probes) != 1 else ''}"
    print(f"register groups: {len(probes)} flops in {len(groups)} groups and {gate_count} written to {args.out}")

    if errors:
        for message in errors[:40]:
            print(f"  ERROR {message}")
        print(f"register groups: {len(errors)} errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
