# Deliberate test bug: the raw reset reaches a macro gate

import argparse
import re
import sys
from pathlib import Path

GATE = "u_datapath.u_layer2.u_bank_b.u_clock_gate.u_cell"
SYNCHRONIZER = re.compile(r"\\u_clock_reset\.u_core_reset_sync\.\S+\s*\([^;]*?\.SETN\(\s*([^()\s]+)\s*\)")


def statement(text, instance):
    """Return the span of one instance statement, or None"""
    start = text.find("\\" + instance + " ")
    if start < 0:
        return None
    start = text.rfind("\n", 0, start) + 1
    return start, text.find(";", start) + 1


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with one clock gate's enable on the core reset synchronizer's set net.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--gate", default=GATE, help=f"clock gate instance (default {GATE})")
    arguments = parser.parse_args()
    text = arguments.netlist.read_text()

    # Take the net on a synchronizer flop's set pin, which rst_core_n drives through logic alone
    nets = SYNCHRONIZER.findall(text)
    if not nets:
        print(f"Fault: {arguments.netlist} has no SETN pin on u_clock_reset.u_core_reset_sync")
        return 1
    reset_net = nets[0]

    # Find the gate's enable
    span = statement(text, arguments.gate)
    if span is None:
        print(f"Fault: {arguments.netlist} has no {arguments.gate}")
        return 1
    cell = text[span[0]:span[1]]
    enable = re.search(r"\.ENA\(\s*([^()\s]+)\s*\)", cell)
    if not cell.lstrip().startswith("ICG") or not enable:
        print(f"Fault: {arguments.gate} in {arguments.netlist} is no clock gate with an ENA pin")
        return 1

    # Move the enable onto the reset net, with a space that ends the name if it is escaped
    moved = cell.replace(enable.group(0), f".ENA({reset_net} )")
    arguments.out.write_text(text[:span[0]] + moved + text[span[1]:])
    print(f"Fault: {arguments.gate}/ENA moved from {enable.group(1)} to {reset_net}, "
          f"the synchronizer's set net, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
