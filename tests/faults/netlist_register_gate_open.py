# Deliberate test bug: a register gate tied open
"""Usage: netlist_register_gate_open.py NETLIST OUT [GATE]

Deliberate test bug. Copies a flat netlist and ties the enable (ENA) of one register clock gate
(GATE.u_cell, u_datapath.u_gate_boundary unless told) to the netlist's tie-high net, the output of
its TIEHI cell, or to 1'b1 if it has none, so that the gate passes every edge of its domain while
the load condition still guards the register behind it. The bench still passes; the netlist
gating check must fail that gate alone, on edges outside its window."""

import re
import sys
from pathlib import Path

GATE = "u_datapath.u_gate_boundary"
TIE_HIGH = re.compile(r"^\s*(TIEHI\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\.H\(\s*([^()\s]+)\s*\)\s*\)\s*;", re.M)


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
    gate = sys.argv[3] if len(sys.argv) == 4 else GATE
    cell_name = f"{gate}.u_cell"
    text = source.read_text()

    # Find the gate's enable
    span = statement(text, cell_name)
    if span is None:
        print(f"Fault: {source} has no {cell_name}")
        return 1
    cell = text[span[0]:span[1]]
    enable = re.search(r"\.ENA\(\s*([^()\s]+)\s*\)", cell)
    if not cell.lstrip().startswith("ICG") or not enable:
        print(f"Fault: {cell_name} in {source} is no clock gate with an ENA pin")
        return 1

    # Take the net that the netlist ties high, as it ties other pins
    tie = TIE_HIGH.search(text)
    high = tie.group(3) if tie else "1'b1"
    how = f"the output of {tie.group(1)} {tie.group(2).strip()}" if tie else "a constant"
    if enable.group(1) == high:
        print(f"Fault: {cell_name}/ENA is already on {high}")
        return 1

    # Tie the enable open
    tied = cell.replace(enable.group(0), f".ENA({high})")
    Path(sys.argv[2]).write_text(text[:span[0]] + tied + text[span[1]:])
    print(f"Fault: {cell_name}/ENA moved from {enable.group(1)} to {high}, {how}, in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
