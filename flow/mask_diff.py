#!/usr/bin/env python3
"""Mask comparison of two layouts"""

import argparse
import re
import sys

import klayout.db as db


# Read the layer names from the platform's layer properties
def layer_names(properties):
    text = open(properties).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    return names


# Flatten each layer of the top cell
# The regions copy their shapes, since they would be lost with the layout that they come from.
def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.flatten()
        regions[(info.layer, info.datatype)] = region
    return layout.dbu, regions, layout


def main():
    parser = argparse.ArgumentParser(description="Count the changed shapes on each mask layer")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="KLayout layer properties that name the layers")
    parser.add_argument("--output", help="table to write")
    parser.add_argument("--command", default="flow/mask_diff.py", help="command named in the table's title")
    args = parser.parse_args()

    names = layer_names(args.layers)
    print(f"Masks: reading {args.before}")
    dbu, before, before_layout = flat_regions(args.before)
    print(f"Masks: reading {args.after}")
    after_dbu, after, after_layout = flat_regions(args.after)
    if after_dbu != dbu:
        sys.exit(f"Masks: database units differ, {dbu} against {after_dbu}")

    # Compare every layer that either layout holds
    rows = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        added = new - old
        removed = old - new
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = (added.area() + removed.area()) * dbu * dbu
        rows.append((name, key, old.count(), new.count(), added.count(), removed.count(), area))

    changed = [row for row in rows if row[4] or row[5]]
    lines = [f"# Written by {args.command}: shapes on each layer of {args.after} against {args.before}",
             "layer\tgds\tshapes_before\tshapes_after\tadded\tremoved\tchanged_area_um2"]
    for name, key, old_count, new_count, added, removed, area in rows:
        lines.append(f"{name}\t{key[0]}/{key[1]}\t{old_count}\t{new_count}\t{added}\t{removed}\t{area:.4f}")
    if args.output:
        with open(args.output, "w") as table:
            table.write("\n".join(lines) + "\n")
    for name, key, old_count, new_count, added, removed, area in changed:
        print(f"Masks: {name} ({key[0]}/{key[1]}) changed, {added} regions added, {removed} removed, {area:.4f} um2")
    unchanged = [row[0] for row in rows if not (row[4] or row[5])]
    print(f"Masks: {len(changed)} layers changed, {len(unchanged)} unchanged")
    print(f"Masks: unchanged {', '.join(unchanged)}")


if __name__ == "__main__":
    main()
