#!/usr/bin/env python3
# Raw core reset paths

import argparse
import fnmatch
import gzip
import os
import re
import sys
from collections import Counter, deque
from pathlib import Path

NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = ("LVT", "RVT", "SLVT")
PREFIX = "reset paths:"

GROUP = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
NAME = re.compile(r"[A-Za-z_]\w*")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|[()\[\]{}.,;:=#]|\S")
PUNCTUATION = set("()[]{}.,;:=#")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

# Liberty groups whose simple attributes the check reads
READ_GROUPS = {"cell", "pin", "bus", "ff", "latch", "type"}


class Problem(Exception):
    pass


def say(text):
    print(f"{PREFIX} {text}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def default_liberty():
    files = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(NLDM.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise Problem(f"expected one {group} {flavour} SS Liberty in {NLDM}, found {len(found)}")
            files += found
    macros = sorted(NLDM.glob("fakeram*.lib"))
    if not macros:
        raise Problem(f"no fakeram Liberty in {NLDM}")
    return files + macros


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.power_pins = set()
        self.sequential = []
        self.statetable = False
        self.gating = False


def read_liberty(path, cells):
    """Add the cells of one Liberty file: pin directions and roles, flops, latches and buses"""
    types = {}
    stack = []
    cell = None
    pin = None
    pending = ""
    added = []
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if pending:
                pending += " " + text
                if pending.count('"') % 2:
                    continue
                text, pending = pending, ""
            if "/*" in text:
                text = re.sub(r"/\*.*?\*/", "", text).strip()
            opens = text.count("{")
            closes = text.count("}")
            if opens:
                group = GROUP.match(text)
                kind, name = (group.group(1), group.group(2)) if group else ("?", "")
                stack.append(kind)
                stack.extend("?" * (opens - 1))
                if kind == "type":
                    types[name] = {}
                    pin = types[name]
                elif kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                elif cell is not None and len(stack) == 3:
                    if kind in ("pin", "bus"):
                        pin = {"kind": kind, "name": name}
                        cell.pins[name] = pin
                    elif kind == "pg_pin":
                        cell.power_pins.add(name)
                    elif kind in ("ff", "latch"):
                        cell.sequential.append({"kind": kind})
                    elif kind == "statetable":
                        cell.statetable = True
            for _ in range(closes):
                if not stack:
                    raise Problem(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cells[cell.name] = cell
                    added.append(cell)
                    cell = None
                elif kind == "type" or (kind in ("pin", "bus") and len(stack) == 2):
                    pin = None
            if opens or closes or not stack or stack[-1] not in READ_GROUPS:
                continue
            attribute = ATTRIBUTE.match(text)
            if not attribute:
                if re.match(r'^\w+\s*:\s*"', text):
                    pending = text
                continue
            key, value = attribute.group(1), attribute.group(2).strip('"').strip()
            top = stack[-1]
            if top == "type" or (top in ("pin", "bus") and len(stack) == 3):
                if pin is not None:
                    pin[key] = value
            elif top in ("ff", "latch") and cell is not None:
                cell.sequential[-1][key] = value
            elif top == "cell" and cell is not None and key == "clock_gating_integrated_cell":
                cell.gating = True
    if stack or pending:
        raise Problem(f"unbalanced braces or quotes in {path}")

    # Expand the buses into their bits, left index first as a concatenation fills them
    for cell in added:
        for pin in cell.pins.values():
            if pin["kind"] == "bus":
                bus_type = types.get(pin.get("bus_type"))
                if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    raise Problem(f"{cell.name} bus {pin['name']} has no readable type in {path}")
                left, right = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = -1 if left > right else 1
                pin["bits"] = [f"{pin['name']}[{bit}]" for bit in range(left, right + step, step)]
    return len(added)


def pin_roles(cell, macro_pattern):
    """Map each input pin of a cell to (action, reason): through, stop, target or unknown"""
    inputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin.get("direction") == "output"]
    roles = {}

    # Take every input of a macro as a finding
    if fnmatch.fnmatch(cell.name, macro_pattern):
        return {name: ("target", "macro input") for name in inputs}

    # Clock gate: the enables are findings, the clock runs through to the gated clock
    if cell.gating:
        for name in inputs:
            pin = cell.pins[name]
            if pin.get("clock_gate_enable_pin") == "true":
                roles[name] = ("target", "clock-gate enable")
            elif pin.get("clock_gate_test_pin") == "true":
                roles[name] = ("target", "clock-gate test enable")
            elif pin.get("clock_gate_clock_pin") == "true":
                roles[name] = ("through", "clock-gate clock")
            else:
                roles[name] = ("unknown", "clock-gate pin of no known role")
        return roles

    # Flops and latches: asynchronous set and reset run through, data and clock stop
    # A latch's enable is walked on, because an open latch passes its data at once.
    if cell.sequential or cell.statetable:
        if cell.statetable:
            return {name: ("unknown", "state table cell that is no clock gate") for name in inputs}
        # A pin in both a data and an asynchronous function is walked on, which can only add findings
        for group in cell.sequential:
            if group["kind"] == "ff":
                uses = {"clocked_on": ("stop", "flop clock"), "clocked_on_also": ("stop", "flop clock"),
                        "next_state": ("stop", "flop data"), "clear": ("through", "asynchronous set/reset"),
                        "preset": ("through", "asynchronous set/reset")}
            else:
                uses = {"data_in": ("stop", "latch data"), "enable": ("through", "latch enable"),
                        "enable_also": ("through", "latch enable"), "clear": ("through", "asynchronous set/reset"),
                        "preset": ("through", "asynchronous set/reset")}
            for key, role in uses.items():
                for name in NAME.findall(group.get(key, "")):
                    if name in inputs and (name not in roles or role[0] == "through"):
                        roles[name] = role
        for name in inputs:
            roles.setdefault(name, ("unknown", "sequential pin in no flop or latch function"))
        return roles

    # Combinational: every input reaches every output
    if outputs and all("function" in cell.pins[name] for name in outputs):
        return {name: ("through", "logic") for name in inputs}
    return {name: ("unknown", "output without a function") for name in inputs}


def tokens_of(path):
    """Yield the statements of a netlist as (line, tokens), comments removed"""
    statement = []
    start = 0
    comment = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if comment or "/*" in line:
                text = line
                out = ""
                while text:
                    if comment:
                        end = text.find("*/")
                        if end < 0:
                            text = ""
                        else:
                            comment = False
                            text = text[end + 2:]
                    else:
                        begin = text.find("/*")
                        if begin < 0:
                            out += text
                            text = ""
                        else:
                            out += text[:begin] + " "
                            comment = True
                            text = text[begin + 2:]
                line = out
            if "//" in line:
                line = line.split("//", 1)[0]
            for token in TOKEN.findall(line):
                if not statement:
                    start = number
                if len(token) == 1 and not token.isalnum() and token not in PUNCTUATION and token != "_":
                    raise Problem(f"{path}:{number}: cannot read '{token}'")
                statement.append(token)
                if token == ";" or (token == "endmodule" and len(statement) == 1):
                    yield start, statement
                    statement = []
    if statement:
        raise Problem(f"{path}:{start}: statement without an end")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(tokens, i):
    if i < len(tokens) and tokens[i] == "[":
        if tokens[i + 2] != ":" or tokens[i + 4] != "]":
            raise Problem("unreadable range")
        return (int(tokens[i + 1]), int(tokens[i + 3])), i + 5
    return None, i


def constant_width(token):
    if "'" in token:
        size = token.split("'")[0]
        return int(size) if size else 32
    return 32


def parse_expression(netlist, tokens, i):
    """Return the bits of an expression, left first, None for a constant bit"""
    token = tokens[i]
    if token == "{":
        if tokens[i + 1][0].isdigit() and tokens[i + 2] == "{":
            times = int(tokens[i + 1])
            bits, i = parse_expression(netlist, tokens, i + 2)
            if tokens[i] != "}":
                raise Problem("unreadable replication")
            return bits * times, i + 1
        bits = []
        i += 1
        while True:
            part, i = parse_expression(netlist, tokens, i)
            bits += part
            if tokens[i] == "}":
                return bits, i + 1
            if tokens[i] != ",":
                raise Problem(f"unexpected '{tokens[i]}' in a concatenation")
            i += 1
    if token[0].isdigit() or token[0] == "'":
        return [None] * constant_width(token), i + 1
    if token[0] != "\\" and not (token[0].isalpha() or token[0] == "_"):
        raise Problem(f"unexpected '{token}' in an expression")
    name = net_name(token)
    i += 1
    if i < len(tokens) and tokens[i] == "[":
        if tokens[i + 2] == "]":
            return [f"{name}[{int(tokens[i + 1])}]"], i + 3
        if tokens[i + 2] == ":" and tokens[i + 4] == "]":
            left, right = int(tokens[i + 1]), int(tokens[i + 3])
        else:
            raise Problem(f"unreadable select of {name}")
        i += 5
    elif name in netlist.ranges:
        left, right = netlist.ranges[name]
    else:
        return [name], i
    step = -1 if left > right else 1
    return [f"{name}[{bit}]" for bit in range(left, right + step, step)], i


def read_netlist(path):
    netlist = Netlist()
    modules = 0
    for line, tokens in tokens_of(path):
        try:
            head = tokens[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise Problem("more than one module; the check takes a flat netlist")
                netlist.module = net_name(tokens[1])
            elif head == "endmodule":
                pass
            elif head in DECLARATIONS:
                width, i = parse_range(tokens, 1 + (tokens[1] in ("wire", "reg")))
                names = [net_name(token) for token in tokens[i:-1] if token != ","]
                if any(token in ("=", "[") for token in tokens[i:-1]) or not names:
                    raise Problem(f"unreadable {head} declaration")
                for name in names:
                    if width:
                        netlist.ranges[name] = width
                    if head in ("input", "output", "inout"):
                        netlist.ports[name] = head
            elif head == "assign":
                i = 1
                while True:
                    left, i = parse_expression(netlist, tokens, i)
                    if tokens[i] != "=":
                        raise Problem("unreadable assignment")
                    right, i = parse_expression(netlist, tokens, i + 1)
                    if len(left) != len(right):
                        raise Problem(f"assignment of {len(right)} bits to {len(left)}")
                    netlist.assigns += [(source, sink) for source, sink in zip(right, left) if source and sink]
                    if tokens[i] == ";":
                        break
                    if tokens[i] != ",":
                        raise Problem("unreadable assignment")
                    i += 1
            elif head[0] == "\\" or head[0].isalpha() or head[0] == "_":
                if tokens[1] == "#":
                    raise Problem(f"parameters on an instance of {head}")
                name = net_name(tokens[1])
                if tokens[2] != "(":
                    raise Problem(f"unreadable instance {name}")
                connections = {}
                i = 3
                while tokens[i] != ")":
                    if tokens[i] != "." or tokens[i + 2] != "(":
                        raise Problem(f"instance {name} connects by position or is unreadable")
                    pin = net_name(tokens[i + 1])
                    if tokens[i + 3] == ")":
                        bits, i = [], i + 4
                    else:
                        bits, i = parse_expression(netlist, tokens, i + 3)
                        if tokens[i] != ")":
                            raise Problem(f"unreadable connection {name}/{pin}")
                        i += 1
                    connections[pin] = bits
                    if tokens[i] == ",":
                        i += 1
                if tokens[i + 1] != ";":
                    raise Problem(f"unreadable instance {name}")
                netlist.instances.append((head, name, connections))
            else:
                raise Problem(f"unreadable statement beginning '{head}'")
        except IndexError:
            raise Problem(f"{path}:{line}: statement ends early") from None
        except (Problem, ValueError) as error:
            raise Problem(f"{path}:{line}: {error}") from None
    if modules != 1:
        raise Problem(f"{path} holds no module")
    return netlist


def build_graph(netlist, cells, macro_pattern):
    """Return the loads of each net, the output nets of each instance, the roles and the cells left out"""
    loads = {}
    outputs = []
    roles = {}
    physical = Counter()
    missing = Counter()
    for index, (cell_name, name, connections) in enumerate(netlist.instances):
        outputs.append([])
        cell = cells.get(cell_name)
        if cell is None:
            if any(connections.values()):
                missing[cell_name] += 1
            else:
                physical[cell_name] += 1
            continue
        if cell_name not in roles:
            roles[cell_name] = pin_roles(cell, macro_pattern)
        for pin_name, bits in connections.items():
            if pin_name in cell.power_pins:
                continue
            pin = cell.pins.get(pin_name)
            if pin is None:
                raise Problem(f"{name} connects pin {pin_name}, which {cell_name} does not have")
            pin_bits = pin.get("bits", [pin_name])
            if bits and len(bits) != len(pin_bits):
                raise Problem(f"{name}/{pin_name} connects {len(bits)} bits to a pin of {len(pin_bits)}")
            direction = pin.get("direction")
            for pin_bit, net in zip(pin_bits, bits):
                if net is None:
                    continue
                if direction == "output":
                    outputs[index].append((pin_bit, net))
                elif direction == "input":
                    loads.setdefault(net, []).append((index, pin_name, pin_bit))
                else:
                    raise Problem(f"{name}/{pin_bit} of {cell_name} has direction {direction}")
    for source, sink in netlist.assigns:
        loads.setdefault(source, []).append((None, None, sink))
    return loads, outputs, roles, physical, missing


def path_text(netlist, parent, net, finding):
    hops = [finding]
    while net is not None:
        hops.append(f"net {net}")
        step = parent[net]
        if step is None:
            break
        net, index, pin_in, pin_out = step
        if index is None:
            hops.append("assign")
        else:
            name = netlist.instances[index][1]
            hops.append(f"pin {name}/{pin_out}")
            hops.append(f"pin {name}/{pin_in}")
    return " > ".join(reversed(hops))


def main():
    parser = argparse.ArgumentParser(
        description="Check that a reset port reaches no clock-gate enable and no macro input without a flop.")
    parser.add_argument("netlist", type=Path, help="flat gate-level netlist")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="Liberty file (repeatable; default the kit's SS libraries and its fakeram macros)")
    parser.add_argument("--port", default="rst_core_n", help="reset port (default rst_core_n)")
    parser.add_argument("--macro", default="fakeram*", help="cell name pattern of the macros (default fakeram*)")
    arguments = parser.parse_args()

    # Read the cells
    liberty = arguments.liberty or default_liberty()
    cells = {}
    for path in liberty:
        if not path.is_file():
            raise Problem(f"no Liberty file {path}")
        count = read_liberty(path, cells)
        say(f"read {count} cells from {path.name}")
    say(f"{len(cells)} cells in {len(liberty)} Liberty files")

    # Read the netlist
    if not arguments.netlist.is_file():
        raise Problem(f"no netlist {arguments.netlist}")
    say(f"reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    say(f"module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} ports, "
        f"{len(netlist.assigns)} assigned bits")
    loads, outputs, roles, physical, missing = build_graph(netlist, cells, arguments.macro)
    for cell_name, count in sorted(physical.items()):
        say(f"left out {count} {cell_name} without Liberty and without connections")
    if missing:
        listed = ", ".join(f"{count} {name}" for name, count in sorted(missing.items()))
        raise Problem(f"cells not in the Liberty: {listed}")
    if netlist.ports.get(arguments.port) != "input" or arguments.port in netlist.ranges:
        raise Problem(f"{netlist.module} has no one-bit input port {arguments.port}")
    if not loads.get(arguments.port):
        raise Problem(f"port {arguments.port} drives no pin")

    # Walk forward from the port
    parent = {arguments.port: None}
    queue = deque([arguments.port])
    findings = []
    unknown = []
    stops = Counter()
    crossed = []
    pins_reached = 0
    walked = 0
    while queue:
        net = queue.popleft()
        walked += 1
        for index, pin_name, pin_bit in loads.get(net, ()):
            pins_reached += 1
            if index is None:
                if pin_bit not in parent:
                    parent[pin_bit] = (net, None, None, None)
                    queue.append(pin_bit)
                continue
            cell_name, name, _ = netlist.instances[index]
            action, reason = roles[cell_name].get(pin_name, ("unknown", "pin of no direction"))
            if action == "target":
                findings.append((net, f"pin {name}/{pin_bit}", f"{name}/{pin_bit} ({cell_name}, {reason})"))
            elif action == "stop":
                stops[reason] += 1
            elif action == "unknown":
                unknown.append(f"{name}/{pin_bit} ({cell_name}): {reason}")
            else:
                if reason == "asynchronous set/reset":
                    crossed.append(f"{name}/{pin_bit}")
                for pin_out, out_net in outputs[index]:
                    if out_net not in parent:
                        parent[out_net] = (net, index, pin_bit, pin_out)
                        queue.append(out_net)
        if walked % 2000 == 0:
            say(f"walked {walked} nets, reached {pins_reached} pins")
    say(f"walked {walked} nets from {arguments.port}, reached {pins_reached} pins")
    for reason, count in sorted(stops.items()):
        say(f"stopped at {count} {reason} pins")
    say(f"crossed {len(crossed)} asynchronous set/reset pins: {', '.join(crossed[:8])}"
        f"{' and more' if len(crossed) > 8 else ''}")

    # Report
    for text in unknown:
        say(f"FAIL cannot decide {text}")
    kinds = Counter()
    for net, finding, text in findings:
        kinds[text.rsplit(", ", 1)[1].rstrip(")")] += 1
        say(f"FAIL {arguments.port} reaches {text} without a flop")
        print(f"  {path_text(netlist, parent, net, finding)}", flush=True)
    if findings or unknown:
        summary = ", ".join(f"{count} {kind} pins" for kind, count in sorted(kinds.items()))
        say(f"FAIL {len(findings)} paths from {arguments.port} without a flop"
            f"{' (' + summary + ')' if summary else ''}, {len(unknown)} pins undecided")
        return 1
    say(f"PASS {arguments.port} reaches no clock-gate enable and no {arguments.macro} input without a flop")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Problem as error:
        say(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
