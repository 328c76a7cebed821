#!/usr/bin/env python3
"""Net splice between two DEF files"""

import argparse
import re
import sys


# Split a DEF into the lines before NETS, the net entries by name, and the lines after
def read_nets(path):
    head, nets, order, tail = [], {}, [], []
    section = "head"
    current = None
    with open(path) as source:
        for line in source:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    tail.append(line)
                    section = "tail"
                elif re.match(r"^\s*- ", line):
                    current = line.split()[1]
                    nets[current] = [line]
                    order.append(current)
                else:
                    nets[current].append(line)
            else:
                tail.append(line)
    if section != "tail":
        sys.exit(f"Splice: {path} has no complete NETS section")
    return head, nets, order, tail


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"^VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and re.match(r"^\s*- ", line):
            names.add(line.split()[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Put the routed changed nets into the held layout")
    parser.add_argument("held", help="DEF with every net but the changed ones routed")
    parser.add_argument("routed", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", help="list of the changed nets, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    changed = [name for name in open(args.nets).read().split() if name]
    head, nets, order, tail = read_nets(args.held)
    routed_head, routed_nets, routed_order, routed_tail = read_nets(args.routed)

    # Refuse vias that the held layout does not define
    missing = via_names(routed_head) - via_names(head)
    if missing:
        sys.exit(f"Splice: the routed layout defines vias that the held one lacks: {', '.join(sorted(missing))}")

    # Replace each changed net's entry, and check that it now has wires
    escaped = {name: name.replace("[", "\\[").replace("]", "\\]") for name in changed}
    for name in changed:
        key = name if name in nets else escaped[name]
        if key not in nets or key not in routed_nets:
            sys.exit(f"Splice: net {name} is missing from one of the layouts")
        pins_before = re.findall(r"\( (\S+) (\S+) \)", nets[key][0] + "".join(nets[key][1:]).split("+")[0])
        pins_after = re.findall(r"\( (\S+) (\S+) \)", routed_nets[key][0] + "".join(routed_nets[key][1:]).split("+")[0])
        if sorted(pins_before) != sorted(pins_after):
            sys.exit(f"Splice: net {name} connects other pins in {args.routed}")

        # A net with two pins or more must have come back routed
        if len(pins_after) > 1 and not any("ROUTED" in line for line in routed_nets[key]):
            sys.exit(f"Splice: net {name} has no wires in {args.routed}")
        if len(pins_after) < 2:
            print(f"Splice: net {name} has {len(pins_after)} pin and no wires")
        nets[key] = routed_nets[key]

    with open(args.output, "w") as output:
        output.writelines(head)
        for name in order:
            output.writelines(nets[name])
        output.writelines(tail)
    print(f"Splice: {len(changed)} routed nets put into {len(order)} nets, written to {args.output}")


if __name__ == "__main__":
    main()
