#!/usr/bin/env python3
"""Mask layers that differ between two GDS"""

import argparse
import os
import sys
import time

import klayout.db as kdb

NAMES = {(64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon",
         (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
         (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5"}
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
PIN, LABEL = 16, 5
ROUTING = ({key for key, name in NAMES.items() if key[0] in METALS}
           | {(layer, datatype) for layer in METALS for datatype in (PIN, LABEL)})
SHAPE_KINDS = ("polygon", "path", "box", "text", "edge", "edge_pair")
FLAGS = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.BoxesAsPolygons | kdb.LayoutDiff.PathsAsPolygons
         | kdb.LayoutDiff.FlattenArrayInsts | kdb.LayoutDiff.DontSummarizeMissingLayers)


def layer_name(key):
    if key in NAMES:
        return NAMES[key]
    layer, datatype = key
    if layer in METALS and datatype in (PIN, LABEL):
        return METALS[layer] + (".pin" if datatype == PIN else ".label")
    return f"{layer}/{datatype}"


def parse_layer(text):
    """A layer given by name or as layer/datatype."""
    for key in set(NAMES) | ROUTING:
        if layer_name(key) == text:
            return key
    try:
        layer, datatype = text.split("/")
        return int(layer), int(datatype)
    except ValueError:
        return None


def read_layout(path):
    started = time.time()
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print(f"mask layers: read {path} in {time.time() - started:.1f} s, {layout.cells()} cells, "
          f"top {' '.join(cell.name for cell in tops)}")
    return layout


def hierarchy_layers(layout, cell_index, cache):
    """Layers with shapes in a cell or below it."""
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        cache[cell_index] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                             for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    return cache[cell_index]


def local_texts(cell, index):
    if index < 0:
        return []
    return sorted((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each(kdb.Shapes.STexts))


def local_region(cell, index):
    return kdb.Region(cell.shapes(index)) if index >= 0 else kdb.Region()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--allowed", help="comma-separated layers that may differ (names such as met1, or 68/20)")
    parser.add_argument("--report", help="copy of the printed report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish():
        for failure in failures:
            say(f"FAIL {failure}")
        say("mask layers: " + ("FAIL" if failures else "PASS"))
        if args.report:
            os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
            with open(args.report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    # Allowed layers
    allowed = set()
    for text in (args.allowed or "").split(","):
        if not text.strip():
            continue
        key = parse_layer(text.strip())
        if key is None:
            failures.append(f"--allowed names an unknown layer '{text}'")
        allowed.add(key)
    if failures:
        finish()

    # Read both layouts
    started = time.time()
    try:
        before = read_layout(args.before)
        after = read_layout(args.after)
    except (OSError, RuntimeError) as error:
        failures.append(f"cannot read the layouts: {error}")
        finish()
    say(f"mask layers: {args.before} against {args.after}")
    tops = ([cell.name for cell in before.top_cells()], [cell.name for cell in after.top_cells()])
    if len(tops[0]) != 1 or tops[0] != tops[1]:
        failures.append(f"top cells differ or are not single: {tops[0]} before, {tops[1]} after")
    if abs(before.dbu - after.dbu) > 1e-9:
        failures.append(f"database units differ: {before.dbu} before, {after.dbu} after")
    if failures:
        finish()

    # Compare cell by cell, collecting what differs
    diff = kdb.LayoutDiff()
    shape_cells = {}
    instances = {}
    only = {"before": [], "after": []}
    errors = []

    # Keep each callback's errors to fail on, because the diff only prints a warning for
    # an exception and carries on. It also passes a callback only as many arguments as
    # the callback declares, so each wrapper keeps the argument count of its function.
    def guarded(function):
        def report(error):
            errors.append(f"{type(error).__name__}: {error}")

        def one(first):
            try:
                function(first)
            except Exception as error:
                report(error)

        def two(first, second):
            try:
                function(first, second)
            except Exception as error:
                report(error)

        return one if function.__code__.co_argcount == 1 else two

    def on_shape(_shape, _property):
        info = diff.layer_info_a() if diff.layer_index_a() >= 0 else diff.layer_info_b()
        cell = diff.cell_a() or diff.cell_b()
        key = (cell.name, (info.layer, info.datatype))
        shape_cells[key] = (diff.layer_index_a(), diff.layer_index_b())

    def on_instance(side, layout, cell_method):
        def record(array, property_id):
            parent = cell_method().name
            names = tuple(tuple(pair) for pair in layout.properties_array(property_id)) if property_id else ()
            child = layout.cell(array.cell_index)
            instances.setdefault((parent, child.name), {"before": [], "after": []})[side].append(
                (names, str(array.trans), array.cell_index))
        return record

    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", guarded(on_shape))
        setattr(diff, f"on_{kind}_in_b_only", guarded(on_shape))
    diff.on_instance_in_a_only = guarded(on_instance("before", before, diff.cell_a))
    diff.on_instance_in_b_only = guarded(on_instance("after", after, diff.cell_b))
    diff.on_cell_in_a_only = guarded(lambda cell: only["before"].append(cell.name))
    diff.on_cell_in_b_only = guarded(lambda cell: only["after"].append(cell.name))
    compare_started = time.time()
    equal = diff.compare(before, after, FLAGS)
    compare_time = time.time() - compare_started
    if errors:
        failures.append(f"the comparison stopped on {errors[0]}")
        finish()

    # Confirm each shape difference on the merged shapes of that cell and layer
    layers = {}
    representation = 0
    for (cell_name, key), (index_before, index_after) in sorted(shape_cells.items()):
        cell_before, cell_after = before.cell(cell_name), after.cell(cell_name)
        xor = local_region(cell_before, index_before) ^ local_region(cell_after, index_after)
        if xor.is_empty() and local_texts(cell_before, index_before) == local_texts(cell_after, index_after):
            representation += 1
            continue
        layers.setdefault(key, {"shapes": [], "instances": []})["shapes"].append(cell_name)

    # Pair instances that moved, and give each change the layers of its cell's hierarchy
    cache = {"before": {}, "after": {}}
    instance_rows = []
    paired_by_count = False
    for (parent, child), sides in sorted(instances.items()):
        removed, added = sides["before"], sides["after"]
        paired_removed, paired_added = set(), set()
        renamed = moved = 0
        by_place = {}
        for index, entry in enumerate(added):
            by_place.setdefault(entry[1], []).append(index)
        for index, entry in enumerate(removed):
            if by_place.get(entry[1]):
                paired_added.add(by_place[entry[1]].pop())
                paired_removed.add(index)
                renamed += 1
        by_name = {entry[0]: index for index, entry in enumerate(added) if entry[0] and index not in paired_added}
        for index, entry in enumerate(removed):
            if index not in paired_removed and entry[0] in by_name:
                paired_added.add(by_name.pop(entry[0]))
                paired_removed.add(index)
                moved += 1
        left_removed = [entry for index, entry in enumerate(removed) if index not in paired_removed]
        left_added = [entry for index, entry in enumerate(added) if index not in paired_added]
        unnamed = min(sum(1 for entry in left_removed if not entry[0]), sum(1 for entry in left_added if not entry[0]))
        moved += unnamed
        paired_by_count = paired_by_count or unnamed > 0
        example = next((entry[0][0][1] for entry in added + removed if entry[0]), "")
        instance_rows.append((parent, child, len(left_added) - unnamed, len(left_removed) - unnamed, moved, renamed,
                              example))
        touched = set()
        if moved or left_added:
            touched |= hierarchy_layers(after, after.cell(child).cell_index(), cache["after"])
        if moved or left_removed:
            touched |= hierarchy_layers(before, before.cell(child).cell_index(), cache["before"])
        for key in touched:
            entry = layers.setdefault(key, {"shapes": [], "instances": []})
            if parent not in entry["instances"]:
                entry["instances"].append(parent)

    # Layer table
    say(f"mask layers: compared in {compare_time:.1f} s, {time.time() - started:.1f} s in all")
    say()
    if not layers:
        say("No layer differs." + (" The layouts are equal." if equal else ""))
    else:
        rule = f"{'=' * 10}  {'=' * 7}  {'=' * 11}  {'=' * 48}"
        say(rule)
        say(f"{'Layer':10}  {'GDS':7}  {'Verdict':11}  Cells whose shapes or instances differ")
        say(rule)
        base, refused = [], []
        for key in sorted(layers):
            name = layer_name(key)
            number = f"{key[0]}/{key[1]}"
            label = name if name == number else f"{name} {number}"
            if key not in ROUTING:
                verdict = "base layer"
                base.append(label)
            elif args.allowed is not None and key not in allowed:
                verdict = "not allowed"
                refused.append(label)
            else:
                verdict = "allowed" if args.allowed is not None else "routing"
            where = [f"{cell} (shapes)" for cell in layers[key]["shapes"]]
            where += [f"{cell} (instances)" for cell in layers[key]["instances"]]
            shown = ", ".join(where[:3]) + (f" and {len(where) - 3} more" if len(where) > 3 else "")
            say(f"{name if name != number else '-':10}  {key[0]:>3}/{key[1]:<3}  {verdict:11}  {shown}")
        say(rule)
        if base:
            failures.append(f"base layers differ: {', '.join(base)}")
        if refused:
            failures.append(f"layers outside the allowed list differ: {', '.join(refused)}")
    if representation:
        say(f"{representation} cell layers differ only in how their shapes are written, not in area or text.")

    # Instance table
    if instance_rows:
        say()
        rule = f"{'=' * 24}  {'=' * 32}  {'=' * 5}  {'=' * 7}  {'=' * 5}  {'=' * 7}  {'=' * 20}"
        say(rule)
        say(f"{'Cell':24}  {'Instances of':32}  {'Added':>5}  {'Removed':>7}  {'Moved':>5}  {'Renamed':>7}  Example")
        say(rule)
        for parent, child, added_count, removed_count, moved_count, renamed_count, example in instance_rows:
            say(f"{parent:24}  {child:32}  {added_count:5d}  {removed_count:7d}  {moved_count:5d}  "
                f"{renamed_count:7d}  {example}")
        say(rule)
        if paired_by_count:
            say("Instances without a name are paired by count, so Moved counts pairs of an old and a new place.")
    for side in ("before", "after"):
        if only[side]:
            say(f"cells only {side}: {', '.join(sorted(only[side])[:10])}"
                + (f" and {len(only[side]) - 10} more" if len(only[side]) > 10 else ""))
    finish()


if __name__ == "__main__":
    main()
