# Deliberate test bug: a macro clocked ahead of its gate
"""Usage: netlist_macro_clock_ungated.py NETLIST OUT [WRAPPER]

Deliberate test bug. Copies a flat netlist and moves the clock pin of one macro (WRAPPER.u_macro,
u_datapath.u_layer2.u_bank_b unless told) from its gate's output net onto the net at the gate's
clock input, so that the macro sees every edge of its domain while its chip enable still selects
the reads and writes. The netlist gating check must fail."""

import re
import sys
from pathlib import Path

WRAPPER = "u_datapath.u_layer2.u_bank_b"


def statement(text, instance):
    """Return the span of one instance statement, or None"""
    start = text.find("\\" + instance + " ")
    if start < 0:
        return None
    start = text.rfind("\n", 0, start) + 1
    return start, text.find(";", start) + 1


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    source = Path(sys.argv[1])
    wrapper = sys.argv[3] if len(sys.argv) == 4 else WRAPPER
    gate_name = f"{wrapper}.u_clock_gate.u_cell"
    macro_name = f"{wrapper}.u_macro"
    text = source.read_text()

    # Find the gate's clock input and the macro's clock pin
    gate_span = statement(text, gate_name)
    macro_span = statement(text, macro_name)
    if gate_span is None or macro_span is None:
        print(f"Fault: {source} has no {gate_name} or no {macro_name}")
        return 1
    clock = re.search(r"\.CLK\(\s*([^()\s]+)\s*\)", text[gate_span[0]:gate_span[1]])
    macro = text[macro_span[0]:macro_span[1]]
    pin = re.search(r"\.(clk|CLK)\(\s*([^()\s]+)\s*\)", macro)
    if not clock or not pin:
        print(f"Fault: no CLK on {gate_name} or no clock pin on {macro_name} in {source}")
        return 1
    if pin.group(2) == clock.group(1):
        print(f"Fault: {macro_name} is already on {clock.group(1)}")
        return 1

    # Move the macro's clock pin onto the ungated net
    moved = macro.replace(pin.group(0), f".{pin.group(1)}({clock.group(1)})")
    Path(sys.argv[2]).write_text(text[:macro_span[0]] + moved + text[macro_span[1]:])
    print(f"Fault: {macro_name}/{pin.group(1)} moved from {pin.group(2)} to {clock.group(1)}, "
          f"the clock input of {gate_name}, in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
