# Deliberate test bug: scan_mode no longer asserts the core reset
"""Usage: netlist_scan_skips_core_reset.py NETLIST OUT

Deliberate test bug. Copies a flat netlist and sets both flops of the core reset synchronizer
(u_clock_reset.u_core_reset_sync) from rst_core_n alone, so that leaving scan shift neither resets
the core nor loads the divider phase. The divider phase check on the netlist must fail."""

import re
import sys
from pathlib import Path

FLOP = re.compile(r"(\\u_clock_reset\.u_core_reset_sync\.\w+\$_\w+\s*\([^;]*?\.SETN\()\s*([^()\s]+)\s*(\))")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source = Path(sys.argv[1])
    text, count = FLOP.subn(lambda match: match.group(1) + "rst_core_n" + match.group(3), source.read_text())
    if count != 2:
        print(f"Fault: found {count} synchronizer flops with SETN in {source}, not 2")
        return 1
    Path(sys.argv[2]).write_text(text)
    print(f"Fault: the core reset synchronizer set from rst_core_n alone in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
