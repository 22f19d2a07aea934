#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_partitions.py : partition cells of a top GDS against their own GDS
# ----------------------------------------------------------------------------
# Exit status 1 is a partition that differs, 2 a check that can't run.

import argparse
import sys

import klayout.db as db

CHECK = "gds_partitions"

POLYGON_SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


class CheckError(Exception):
    pass


def pairs(items, option):
    result = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            raise CheckError(f"{option} '{item}' is not NAME=VALUE")
        if name in result:
            raise CheckError(f"{option} {name} is given twice")
        result[name] = value
    return result


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"cannot read {path}: {error}")
    return layout


def instance_count(layout, top, name):
    found = layout.cell(top).begin_instances_rec()
    found.targets = [layout.cell(name).cell_index()]
    return sum(1 for _ in found.each())


# ============================================================================
# Flattened contents of one layer
# ============================================================================
# The merged top repeats every shape of a shared standard cell once for each
# GDS that brought the cell in, so shapes and labels are compared as sets.
# Merged semantics are off to compare the shapes as drawn, not their union.
def layer_shapes(layout, cell, info):
    region = db.Region()
    region.merged_semantics = False
    labels = set()
    index = layout.find_layer(info)
    if index is None:
        return region, labels

    # Region(iterator).count() counts from the layout's top cell when the
    # iterator starts lower down, so the shapes are copied into a flat region.
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = POLYGON_SHAPES
    region.insert(shapes)

    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    labels = {(text.string, str(text.trans)) for text in db.Texts(shapes).each()}
    return region, labels


def layer_differences(top_layout, top_cell, part_layout, part_cell):
    infos = {(info.layer, info.datatype)
             for layout in (top_layout, part_layout)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    differences = []
    layers = 0

    for layer, datatype in sorted(infos):
        name = f"{layer}/{datatype}"
        info = db.LayerInfo(layer, datatype)
        top_region, top_labels = layer_shapes(top_layout, top_cell, info)
        part_region, part_labels = layer_shapes(part_layout, part_cell, info)
        top_empty = top_region.is_empty() and not top_labels
        part_empty = part_region.is_empty() and not part_labels
        if top_empty and part_empty:
            continue
        layers += 1

        if top_empty or part_empty:
            differences.append(f"{name} only in the {'partition' if top_empty else 'top'}")
            continue

        notes = []
        top_only = top_region.not_in(part_region).count()
        part_only = part_region.not_in(top_region).count()
        if top_only or part_only:
            xor_area = (top_region.merged() ^ part_region.merged()).area() * top_layout.dbu ** 2
            notes.append(f"{top_only} shapes only in the top, {part_only} only in the "
                         f"partition, XOR area {xor_area:.4f} um2")
        if top_labels != part_labels:
            notes.append(f"{len(top_labels - part_labels)} labels only in the top, "
                         f"{len(part_labels - top_labels)} only in the partition")
        if notes:
            differences.append(f"{name} " + ", ".join(notes))

    return differences, layers


# ============================================================================
# One partition
# ============================================================================
def check_partition(top_layout, top, name, path, expected):
    top_cell = top_layout.cell(name)
    if top_cell is None:
        return f"no cell {name} in the top GDS"
    count = instance_count(top_layout, top, name)
    if count == 0:
        return f"{name} is not instantiated under {top}"
    if expected is not None and count != expected:
        return f"{count} instances of {name} under {top}, expected {expected}"

    part_layout = read_layout(path)
    part_cell = part_layout.cell(name)
    if part_cell is None:
        return f"no cell {name} in {path}"
    if abs(part_layout.dbu - top_layout.dbu) > 1e-12:
        return f"database unit {part_layout.dbu} in {path}, {top_layout.dbu} in the top"

    differences, layers = layer_differences(top_layout, top_cell, part_layout, part_cell)
    if differences:
        shown = "; ".join(differences[:4])
        if len(differences) > 4:
            shown += f"; and {len(differences) - 4} more"
        return f"{len(differences)} of {layers} layers differ from {path}: {shown}"
    print(f"PASS {CHECK} {name}: instance count {count} under {top}, {layers} layers equal to {path}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=GDS")
    parser.add_argument("--count", action="append", default=[], metavar="NAME=N")
    args = parser.parse_args()

    try:
        partitions = pairs(args.partition, "--partition")
        counts = pairs(args.count, "--count")
        for name, value in counts.items():
            if name not in partitions:
                raise CheckError(f"--count for {name}, which is not a partition")
            if not value.isdigit():
                raise CheckError(f"--count {name}={value} is not a number")

        top_layout = read_layout(args.top)
        if top_layout.cell(args.top_cell) is None:
            raise CheckError(f"no cell {args.top_cell} in {args.top}")

        failures = 0
        for name, path in partitions.items():
            expected = int(counts[name]) if name in counts else None
            reason = check_partition(top_layout, args.top_cell, name, path, expected)
            if reason:
                print(f"FAIL {CHECK} {name}: {reason}")
                failures += 1
    except CheckError as error:
        print(f"FAIL {CHECK}: {error}")
        return 2
    except Exception as error:
        print(f"FAIL {CHECK}: stopped by {type(error).__name__}: {error}")
        return 2

    if failures:
        print(f"{CHECK}: {failures} of {len(partitions)} partitions failed")
        return 1
    print(f"{CHECK}: every partition passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
