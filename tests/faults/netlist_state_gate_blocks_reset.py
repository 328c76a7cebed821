# Deliberate test bug: the capture state gate closed in reset
"""Usage: netlist_state_gate_blocks_reset.py NETLIST OUT

Deliberate test bug. Copies a flat netlist and ANDs the enable of the capture state's clock gate
(u_capture.u_gate_state) with the inverted rst_div4, so that the gate stays closed on every edge
that asserts the reset and the capture state keeps whatever it held. The four-state and scan exit
checks must fail."""

import re
import sys
from pathlib import Path

GATE = r"\u_capture.u_gate_state.u_cell"
RESET = re.compile(r"\\u_clock_reset\.rst_div4\$_\w+\s*\((.*?)\)\s*;", re.S)
CELL = "AND2x2_ASAP7_75t_R"
NET = "fault_state_enable"


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source = Path(sys.argv[1])
    text = source.read_text()

    # Find the gate's enable and the reset flop's inverted output
    start = text.find(GATE + " ")
    if start < 0:
        print(f"Fault: {source} has no {GATE}")
        return 1
    start = text.rfind("\n", 0, start) + 1
    end = text.find(";", start) + 1
    gate = text[start:end]
    enable = re.search(r"\.ENA\(\s*([^()\s]+)\s*\)", gate)
    reset = RESET.search(text)
    inverted = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", reset.group(1)) if reset else None
    if not enable or not inverted:
        print(f"Fault: no enable on {GATE} or no QN on the rst_div4 flop in {source}")
        return 1

    # Put an AND in front of the enable
    cut = gate.replace(enable.group(0), f".ENA({NET})")
    added = (f" wire {NET};\n"
             f" {CELL} {NET}_cut (.A({enable.group(1)}),\n"
             f"    .B({inverted.group(1)}),\n"
             f"    .Y({NET}));\n")
    Path(sys.argv[2]).write_text(text[:start] + added + cut + text[end:])
    print(f"Fault: {GATE} enable {enable.group(1)} ANDed with rst_div4 inverted ({inverted.group(1)}) "
          f"in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
