# Hand-off constraints clock check

import argparse
import re
import sys
from pathlib import Path

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}
CLOCK_COMMANDS = ("create_clock", "create_generated_clock")

failures = []


class Unreadable(Exception):
    pass


def check(condition, text):
    print(f"{'PASS' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def commands(path):
    """Yield the commands of an SDC file as (line, words), continued and braced lines joined"""
    pending = []
    depth = 0
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not pending:
                start = number
                if text.lstrip().startswith("#"):
                    continue
            depth += sum(text.count(character) for character in "{[") - sum(text.count(character) for character in "}]")
            if text.endswith("\\"):
                pending.append(text[:-1])
                continue
            pending.append(text)
            if depth > 0:
                continue
            joined = " ".join(pending)
            pending = []
            depth = 0
            if joined.strip():
                yield start, words_of(joined, path, start)
    if pending:
        raise Unreadable(f"{path}:{start}: command without an end")


def words_of(text, path, line):
    """Split one command into words, braces and brackets kept whole"""
    words = []
    word = ""
    depth = 0
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"{path}:{line}: unbalanced '{character}'")
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise Unreadable(f"{path}:{line}: unbalanced braces or brackets")
    if word:
        words.append(word)
    return words


def object_names(word):
    """Names in an object word such as [get_clocks {clk_core}] or [get_pins u_x/GCLK]"""
    inner = re.fullmatch(r"\[\s*get_\w+\s+(.*)\]", word)
    text = inner.group(1) if inner else word
    return text.replace("{", " ").replace("}", " ").split()


def number(word, path, line):
    try:
        return float(word.strip("{}"))
    except ValueError:
        raise Unreadable(f"{path}:{line}: '{word}' is no number") from None


def decimals(word):
    found = re.search(r"\.(\d+)", word)
    return len(found.group(1)) if found else 0


def read_clocks(path):
    """Return the time unit set in the file (or None) and each clock's period with its rounding"""
    unit = None
    clocks = {}
    generated = {}
    targets = {}
    for line, words in commands(path):
        if words[0] == "set_units":
            if "-time" in words:
                value = words[words.index("-time") + 1]
                found = re.fullmatch(r"([0-9.]*)\s*([a-z]+)", value)
                if not found or found.group(2) not in UNITS:
                    raise Unreadable(f"{path}:{line}: time unit '{value}'")
                unit = float(found.group(1) or 1) * UNITS[found.group(2)]
            continue
        if words[0] not in CLOCK_COMMANDS:
            continue
        options = {}
        i = 1
        while i < len(words):
            if words[i] in ("-add", "-invert", "-combinational"):
                options[words[i]] = True
                i += 1
            elif words[i].startswith("-"):
                if i + 1 >= len(words):
                    raise Unreadable(f"{path}:{line}: {words[i]} without a value")
                options[words[i]] = words[i + 1]
                i += 2
            else:
                options.setdefault("objects", []).extend(object_names(words[i]))
                i += 1
        if "-name" not in options:
            raise Unreadable(f"{path}:{line}: {words[0]} without -name")
        name = options["-name"].strip("{}")
        if name in clocks or name in generated:
            raise Unreadable(f"{path}:{line}: clock {name} defined twice")
        if words[0] == "create_clock":
            if "-period" not in options:
                raise Unreadable(f"{path}:{line}: clock {name} without -period")
            period = number(options["-period"], path, line)
            clocks[name] = (period, 0.5 * 10 ** -decimals(options["-period"]))
            for target in options.get("objects", []):
                targets[target] = name
        else:
            generated[name] = (line, options)

    # Derive the generated clocks from their masters
    while generated:
        progress = False
        for name, (line, options) in list(generated.items()):
            if "-master_clock" in options:
                master = object_names(options["-master_clock"])
                master = master[0] if len(master) == 1 else None
            else:
                sources = object_names(options.get("-source", ""))
                master = targets.get(sources[0]) if len(sources) == 1 else None
            if master is None:
                raise Unreadable(f"{path}:{line}: no master clock for {name}")
            if master in generated:
                continue
            if master not in clocks:
                raise Unreadable(f"{path}:{line}: master clock {master} of {name} is not defined")
            factor = 1.0
            if "-edges" in options:
                edges = [number(edge, path, line) for edge in options["-edges"].strip("{}").split()]
                if len(edges) != 3:
                    raise Unreadable(f"{path}:{line}: {name} has {len(edges)} edges, not 3")
                factor = (edges[2] - edges[0]) / 2
            elif "-divide_by" in options:
                factor = number(options["-divide_by"], path, line)
            elif "-multiply_by" in options:
                factor = 1 / number(options["-multiply_by"], path, line)
            elif "-combinational" not in options:
                raise Unreadable(f"{path}:{line}: {name} has no -edges, -divide_by or -multiply_by")
            period, rounding = clocks[master]
            clocks[name] = (period * factor, rounding * factor)
            for target in options.get("objects", []):
                targets[target] = name
            del generated[name]
            progress = True
        if not progress:
            raise Unreadable(f"{path}: generated clocks {', '.join(sorted(generated))} have no master")
    return unit, clocks


def main():
    parser = argparse.ArgumentParser(description="Check the clocks of a written constraints view against its source.")
    parser.add_argument("view", type=Path, help="constraints as written for the hand-off")
    parser.add_argument("constraints", type=Path, help="the level's constraints that the view was written from")
    arguments = parser.parse_args()
    print(f"View clocks: checking {arguments.view} against {arguments.constraints}", flush=True)

    # Read both files
    for path in (arguments.view, arguments.constraints):
        check(path.is_file() and path.stat().st_size > 0, f"{path} exists and is not empty")
    if failures:
        print(f"View clocks: FAIL, {len(failures)} failed")
        return 1
    try:
        view_unit, view_clocks = read_clocks(arguments.view)
        source_unit, source_clocks = read_clocks(arguments.constraints)
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        print("View clocks: FAIL, the constraints could not be read")
        return 1

    # Bring the view into the source's time unit
    # Neither file sets a unit when both take the libraries', which is then the same.
    scale = 1.0
    if (view_unit is None) != (source_unit is None):
        check(False, f"both files set a time unit or neither does (view {view_unit}, constraints {source_unit})")
    elif view_unit is not None:
        scale = view_unit / source_unit
    check(bool(source_clocks), f"{arguments.constraints.name} defines clocks ({', '.join(sorted(source_clocks))})")

    # Compare every clock's period
    for name in sorted(set(source_clocks) | set(view_clocks)):
        if name not in view_clocks:
            check(False, f"clock {name} of {arguments.constraints.name} is in the view")
            continue
        if name not in source_clocks:
            check(False, f"clock {name} of the view is in {arguments.constraints.name}")
            continue
        period, rounding = view_clocks[name]
        expected, expected_rounding = source_clocks[name]
        period *= scale
        rounding *= scale
        check(abs(period - expected) <= rounding + expected_rounding + 1e-9 * expected,
              f"clock {name} period {period:.4f} in the view, {expected:.4f} in {arguments.constraints.name}")

    print(f"View clocks: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'all PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
