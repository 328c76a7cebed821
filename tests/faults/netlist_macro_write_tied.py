# Deliberate test bug: a capture macro's write enable tied high
"""Usage: netlist_macro_write_tied.py NETLIST OUT [WRAPPER]

Deliberate test bug. Copies a flat netlist and ties the write enable (we_in) of one macro
(WRAPPER.u_macro, u_capture.g_wide.g_record_macro[0].u_output unless told) to the netlist's
tie-high net, the output of its TIEHI cell, or to 1'b1 if it has none, so that every read of the
macro's window writes the word instead. The scan exit check reads the output capture window and
must count those writes."""

import re
import sys
from pathlib import Path

WRAPPER = "u_capture.g_wide.g_record_macro[0].u_output"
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
    wrapper = sys.argv[3] if len(sys.argv) == 4 else WRAPPER
    macro_name = f"{wrapper}.u_macro"
    text = source.read_text()

    # Find the macro's write enable
    span = statement(text, macro_name)
    if span is None:
        print(f"Fault: {source} has no {macro_name}")
        return 1
    macro = text[span[0]:span[1]]
    enable = re.search(r"\.we_in\(\s*([^()\s]+)\s*\)", macro)
    if not macro.lstrip().startswith("fakeram") or not enable:
        print(f"Fault: {macro_name} in {source} is no macro with a we_in pin")
        return 1

    # Take the net that the netlist ties high, as it ties other pins
    tie = TIE_HIGH.search(text)
    high = tie.group(3) if tie else "1'b1"
    how = f"the output of {tie.group(1)} {tie.group(2).strip()}" if tie else "a constant"
    if enable.group(1) == high:
        print(f"Fault: {macro_name}/we_in is already on {high}")
        return 1

    # Tie the write enable high
    tied = macro.replace(enable.group(0), f".we_in({high})")
    Path(sys.argv[2]).write_text(text[:span[0]] + tied + text[span[1]:])
    print(f"Fault: {macro_name}/we_in moved from {enable.group(1)} to {high}, {how}, in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
