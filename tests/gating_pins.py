#!/usr/bin/env python3
# Clock gate pins of a flat netlist

import argparse
import re
import sys

# Gates in the order of the gating monitor
# Each macro gate is named with the wrapper that holds it, which also holds the macro.
BANK_WRAPPERS = [f"u_datapath.u_layer{layer}.u_bank_{bank}" for layer in (1, 2, 3) for bank in "ab"]
PAIRS = 4096
REGISTER_GATES = [
    "u_control.u_gate_address",
    "u_control.u_gate_rdata",
    "u_control.u_gate_command",
    "u_control.u_gate_swap_slot",
    "u_control.u_gate_slot_copy",
] + [f"u_control.g_line[{k}].u_gate_line" for k in range(8)] + [
    "u_capture.u_gate_state",
    "u_capture.u_gate_slot",
    "u_capture.u_gate_data",
    "u_datapath.u_gate_boundary",
    "u_datapath.u_gate_rdata",
]
# The pipelined grade adds three gates to each layer, after the others
SAMPLE_GATES = [f"u_datapath.u_layer{layer}.g_sample_gates.{gate}" for layer in (1, 2, 3)
                for gate in ("u_gate_bias", "u_gate_resolved", "u_gate_result")]
DIVIDER_GATES = ["u_clock_reset.u_div2_gate", "u_clock_reset.u_div4_gate"]


def capture_gates(pairs_per_word):
    """Return the capture macro wrappers and the staging lane gates of a capture word"""
    macros = PAIRS // (256 * pairs_per_word)
    if pairs_per_word == 2:
        return [f"u_capture.g_macro[{k}].{record}" for k in range(macros) for record in ("u_output", "u_feedback")], []
    wrappers = [f"u_capture.g_wide.g_record_macro[{k}].{record}" for k in range(macros)
                for record in ("u_output", "u_feedback")]
    return wrappers, [f"u_capture.g_wide.g_lane[{lane}].u_gate_lane" for lane in range(pairs_per_word)]


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def read_netlist(path):
    """Return the top's name, instances by name as (cell, pins) and the driver of each net"""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return top.group(1) if top else None, instances, drivers


def clock_pin(pins):
    for pin in ("clk", "CLK", "clk_in"):
        if pin in pins:
            return pin
    return None


def trace_back(net, instances, drivers):
    """Follow a clock net back through buffers and inverters to its source"""
    buffers = 0
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith(("BUF", "HB")) and "A" in pins:
            buffers += 1
            net = pins["A"]
        elif cell.startswith(("INV", "CKINV")) and "A" in pins:
            buffers += 1
            inverted = not inverted
            net = pins["A"]
        else:
            return f"{name}/{pin}", buffers, inverted
    return f"net {net}", buffers, inverted


def tied(source, instances):
    """Return high or low for a source from trace_back that is a constant, else None"""
    if source.startswith("net "):
        value = re.fullmatch(r"net 1'[bBhHdD]([01])", source)
        return None if value is None else ("high" if value.group(1) == "1" else "low")
    cell = instances[source.rsplit("/", 1)[0]][0]
    if cell.startswith("TIEHI"):
        return "high"
    if cell.startswith("TIELO"):
        return "low"
    return None


def reference(scope, instance, pin):
    return f"{scope}.\\{instance} .{pin}"


def main():
    parser = argparse.ArgumentParser(description="Write the clock gate pins of a flat netlist as an include")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--out", required=True, help="SystemVerilog include to write")
    parser.add_argument("--scope", default="dpd_tb.dut", help="hierarchical name of the netlist in the bench")
    parser.add_argument("--pipeline", type=int, required=True, help="PIPELINE parameter of the level")
    parser.add_argument("--pairs-per-word", type=int, default=2, choices=(2, 8),
                        help="PAIRS_PER_WORD parameter of the level's capture, 2 unless told")
    args = parser.parse_args()
    errors = []
    capture_wrappers, lane_gates = capture_gates(args.pairs_per_word)
    macro_wrappers = BANK_WRAPPERS + capture_wrappers
    register_gates = REGISTER_GATES + lane_gates + (SAMPLE_GATES if args.pipeline != 0 else [])

    # Read the netlist
    top, instances, drivers = read_netlist(args.netlist)
    gates = {name: pins for name, (cell, pins) in instances.items() if cell.startswith("ICG")}
    macros = {name: (cell, pins) for name, (cell, pins) in instances.items() if cell.startswith("fakeram")}
    print(f"gating pins: {len(instances)} instances in {args.netlist} (module {top}), "
          f"{len(gates)} clock gates and {len(macros)} macros")

    # Account for every gate and macro of the netlist
    listed = {f"{wrapper}.u_clock_gate.u_cell" for wrapper in macro_wrappers}
    listed |= {f"{gate}.u_cell" for gate in register_gates + DIVIDER_GATES}
    for name in sorted(set(gates) - listed):
        errors.append(f"clock gate {name} is not listed")
    for name in sorted(listed - set(gates)):
        errors.append(f"no clock gate {name}")
    wrappers = {f"{wrapper}.u_macro" for wrapper in macro_wrappers}
    for name in sorted(set(macros) - wrappers):
        errors.append(f"macro {name} has no listed gate")

    rows = []

    # Pair each macro's clock pin with its gate's clock input
    for wrapper in macro_wrappers:
        gate = f"{wrapper}.u_clock_gate.u_cell"
        macro = f"{wrapper}.u_macro"
        if gate not in gates or macro not in macros:
            errors.append(f"no gate or no macro for {wrapper}")
            continue
        cell, pins = macros[macro]
        pin = clock_pin(pins)
        if pin is None or "CLK" not in gates[gate]:
            errors.append(f"no clock pin on {macro} or {gate}")
            continue
        source, buffers, inverted = trace_back(pins[pin], instances, drivers)
        how = "inverted " if inverted else ""
        print(f"  {macro}/{pin} ({cell}): {how}clock from {source} through {buffers} "
              f"buffer{'s' if buffers != 1 else ''}")
        if source != f"{gate}/GCLK" or inverted:
            print(f"  note: {macro}/{pin} is not clocked by {gate}/GCLK")
        rows.append((f"{wrapper}.u_clock_gate", f"{macro}/{pin}", reference(args.scope, gate, "CLK"),
                     reference(args.scope, macro, pin), None))

    # Take each register gate's output and enables
    for name in register_gates:
        gate = f"{name}.u_cell"
        pins = gates.get(gate)
        if pins is None or not {"CLK", "GCLK", "ENA", "SE"} <= set(pins):
            errors.append(f"no clock gate {gate} with CLK, GCLK, ENA and SE")
            continue
        # A constant enable is noted here; the monitor holds the output to the RTL copy's window
        for enable_pin in ("ENA", "SE"):
            driver, _, _ = trace_back(pins[enable_pin], instances, drivers)
            constant = tied(driver, instances)
            if constant is not None:
                print(f"  note: {gate}/{enable_pin} is tied {constant} ({driver})")
        enable = f"{reference(args.scope, gate, 'ENA')} | {reference(args.scope, gate, 'SE')}"
        rows.append((name, f"{gate}/GCLK", reference(args.scope, gate, "CLK"),
                     reference(args.scope, gate, "GCLK"), enable))
    print(f"gating pins: {len(macro_wrappers)} macro clock pins, {len(register_gates)} register gate outputs, "
          f"{len(DIVIDER_GATES)} divider gates left to the divider checks")

    if errors:
        for message in errors[:40]:
            print(f"  ERROR {message}")
        print(f"gating pins: {len(errors)} errors")
        return 1

    # Write the include
    with open(args.out, "w") as target:
        target.write("// Clock gate pins, written by tests/gating_pins.py\n")
        target.write(f'localparam string PIN_NETLIST = "{args.netlist}";\n')
        target.write(f"localparam int PIN_ROWS = {len(rows)};\n")
        gate_names = ",\n".join(f'  "{row[0]}"' for row in rows)
        target.write(f"string pin_gates [PIN_ROWS] = '{{\n{gate_names}\n}};\n")
        pin_names = ",\n".join(f'  "{row[1]}"' for row in rows)
        target.write(f"string pin_names [PIN_ROWS] = '{{\n{pin_names}\n}};\n")
        for index, (_, _, source, gated, enable) in enumerate(rows):
            target.write(f"assign source[{index}] = {source};\n")
            target.write(f"assign gated[{index}] = {gated};\n")
            if enable:
                target.write(f"assign enable[{index}] = {enable};\n")
    print(f"gating pins: {len(rows)} pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
