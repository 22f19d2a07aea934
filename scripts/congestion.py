# ----------------------------------------------------------------------------
# congestion.py : overflow summary and heat map of the top
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np
import klayout.db as db

# Write no byte-code cache into scripts/ when picture.py is imported
sys.dont_write_bytecode = True
from picture import (LEGEND_PX, MARGIN_PX, TEXT_PX, Canvas, label_service_channel, labels_below,
                     top_regions)

USAGE_BINS = [
    ("below 50%",          0.50, 0xf5f5f5),
    ("50 to 75%",          0.75, 0xd6d6d6),
    ("75 to 90%",          0.90, 0xa8a8a8),
    ("90 to 100%",         1.00, 0x6e6e6e),
]
BLOCKED = ("blocked by partition", (0x9aa7b4, 0x9aa7b4, 5, 0))
OVERFLOW_COLOURS = {
    "M2": 0xe41a1c, "M3": 0xff7f00, "M4": 0x984ea3,
    "M5": 0xa65628, "M6": 0xf781bf, "M7": 0x377eb8,
}
OTHER_OVERFLOW = 0x000000


class TableError(Exception):
    pass


# ============================================================================
# Table
# ============================================================================
# Every line must parse and every gcell must appear exactly once, because a
# short table would show as a quiet region.
def read_table(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} does not exist")
    table = {"layers": [], "blocks": [], "obstructions": {}}
    cells = None
    seen = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split(",")
            kind = fields[0]
            try:
                if kind in ("design", "source") and len(fields) == 2:
                    table[kind] = fields[1]
                elif kind == "units" and len(fields) == 2:
                    table["unit"] = float(fields[1])
                elif kind == "die" and len(fields) == 5:
                    table["die"] = [int(value) for value in fields[1:]]
                elif kind == "layer" and len(fields) == 3 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                    table["layers"].append((fields[1], fields[2]))
                elif kind == "block" and len(fields) == 7:
                    table["blocks"].append((fields[1], fields[2], [int(value) for value in fields[3:]]))
                elif kind == "obstruction" and len(fields) >= 2:
                    table["obstructions"][fields[1]] = set(fields[2:])
                elif kind == "grid_x" and len(fields) > 2:
                    table["grid_x"] = np.array([int(value) for value in fields[1:]])
                elif kind == "grid_y" and len(fields) > 2:
                    table["grid_y"] = np.array([int(value) for value in fields[1:]])
                elif kind == "gcell" and len(fields) == 3 + 2 * len(table["layers"]):
                    if cells is None:
                        if "grid_x" not in table or "grid_y" not in table or not table["layers"]:
                            raise TableError(f"{path}:{number}: gcell before grid and layers")
                        shape = (len(table["layers"]), len(table["grid_y"]), len(table["grid_x"]))
                        cells = np.zeros((2,) + shape, dtype=np.int64)
                        seen = np.zeros(shape[1:], dtype=bool)
                    column, row = int(fields[1]), int(fields[2])
                    if seen[row, column]:
                        raise TableError(f"{path}:{number}: gcell {column} {row} repeats")
                    seen[row, column] = True
                    values = np.array([int(value) for value in fields[3:]])
                    cells[0, :, row, column] = values[0::2]
                    cells[1, :, row, column] = values[1::2]
                else:
                    raise TableError(f"{path}:{number}: cannot read the line: {line.strip()[:80]}")
            except (ValueError, IndexError) as error:
                raise TableError(f"{path}:{number}: cannot read the line ({error})")

    for key in ("design", "unit", "die", "grid_x", "grid_y"):
        if key not in table:
            raise TableError(f"{path} has no {key} line")
    if cells is None:
        raise TableError(f"{path} holds no gcells")
    if not seen.all():
        raise TableError(f"{path} lacks {int((~seen).sum())} of {seen.size} gcells")
    table["capacity"], table["usage"] = cells
    if table["capacity"].sum() <= 0:
        raise TableError(f"{path} holds no routing capacity")
    return table


# ============================================================================
# Regions
# ============================================================================
def gcell_boxes(table):
    unit = table["unit"]
    die = table["die"]
    x0 = table["grid_x"] / unit
    y0 = table["grid_y"] / unit
    x1 = np.append(x0[1:], die[2] / unit)
    y1 = np.append(y0[1:], die[3] / unit)
    return x0, y0, x1, y1


# Region of each gcell by its centre, the first region listed winning
def classify(table, regions):
    x0, y0, x1, y1 = gcell_boxes(table)
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    index = np.full((len(y0), len(x0)), -1)
    for number in reversed(range(len(regions))):
        for box in regions[number][2]:
            columns = (centre_x >= box.left) & (centre_x < box.right)
            rows = (centre_y >= box.bottom) & (centre_y < box.top)
            index[np.ix_(rows, columns)] = number
    if (index < 0).any():
        raise TableError(f"{int((index < 0).sum())} gcells lie in no region")
    return index


# Layers that a partition's view blocks, by gcell
def blocked_mask(table, partitions):
    x0, y0, x1, y1 = gcell_boxes(table)
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    mask = np.zeros(table["capacity"].shape, dtype=bool)
    for _, master, box in partitions:
        blocked = table["obstructions"].get(master, set())
        columns = (centre_x >= box.left) & (centre_x < box.right)
        rows = (centre_y >= box.bottom) & (centre_y < box.top)
        for layer_number, (layer, _) in enumerate(table["layers"]):
            if layer in blocked:
                mask[layer_number][np.ix_(rows, columns)] = True
    return mask


# ============================================================================
# Summary
# ============================================================================
def summary(table, regions, region_index, blocked, used_layers):
    capacity, usage = table["capacity"], table["usage"]
    over = np.clip(usage - capacity, 0, None)
    edges = over > 0
    names = [layer for layer, _ in table["layers"]]
    lines = []
    x0, y0, x1, y1 = gcell_boxes(table)

    lines.append(f"congestion: {table['design']}, {len(x0)} x {len(y0)} gcells of "
                 f"{x1[0] - x0[0]:.2f} x {y1[0] - y0[0]:.2f} um, from {table.get('source', '?')}")
    lines.append(f"congestion: {int(edges.sum())} gcell edges over capacity by {int(over.sum())} tracks")
    lines.append("")

    lines.append("Overflow edges by region and layer")
    header = f"{'region':<17}" + "".join(f"{names[n]:>6}" for n in used_layers) + f"{'edges':>8}{'tracks':>8}"
    lines.append(header)
    lines.append("-" * len(header))
    for number, (name, _, _) in enumerate(regions):
        inside = region_index == number
        counts = [int(edges[n][inside].sum()) for n in used_layers]
        tracks = int(sum(over[n][inside].sum() for n in used_layers))
        lines.append(f"{name:<17}" + "".join(f"{count:>6}" for count in counts)
                     + f"{sum(counts):>8}{tracks:>8}")
    lines.append("-" * len(header))
    counts = [int(edges[n].sum()) for n in used_layers]
    lines.append(f"{'total':<17}" + "".join(f"{count:>6}" for count in counts)
                 + f"{sum(counts):>8}{int(over.sum()):>8}")
    lines.append("")

    lines.append("Usage by region and layer, blocked gcells left out (%)")
    header = f"{'region':<17}" + "".join(f"{names[n]:>6}" for n in used_layers)
    lines.append(header)
    lines.append("-" * len(header))
    for number, (name, _, _) in enumerate(regions):
        inside = region_index == number
        shares = []
        for n in used_layers:
            free = inside & ~blocked[n]
            total = capacity[n][free].sum()
            shares.append(f"{100.0 * usage[n][free].sum() / total:>6.0f}" if total > 0 else f"{'-':>6}")
        lines.append(f"{name:<17}" + "".join(shares))
    lines.append("")

    lines.append("Layers")
    header = f"{'layer':<7}{'direction':<12}{'capacity':>10}{'usage':>10}{'used':>7}{'edges':>7}{'tracks':>8}  worst gcell"
    lines.append(header)
    lines.append("-" * len(header))
    totals = {}
    for n in used_layers:
        layer, direction = table["layers"][n]
        row, column = np.unravel_index(np.argmax(over[n]), over[n].shape)
        worst = (f"+{int(over[n][row, column])} at ({x0[column]:.2f}, {y0[row]:.2f}) um, "
                 f"{regions[region_index[row, column]][0]}") if over[n].any() else "none"
        lines.append(f"{layer:<7}{direction.lower():<12}{int(capacity[n].sum()):>10}{int(usage[n].sum()):>10}"
                     f"{100.0 * usage[n].sum() / capacity[n].sum():>6.1f}%{int(edges[n].sum()):>7}"
                     f"{int(over[n].sum()):>8}  {worst}")
        total = totals.setdefault(direction.lower(), [0, 0])
        total[0] += int(edges[n].sum())
        total[1] += int(over[n].sum())
    lines.append("-" * len(header))
    for direction, (count, tracks) in sorted(totals.items()):
        lines.append(f"{'all':<7}{direction:<12}{'':>10}{'':>10}{'':>7}{count:>7}{tracks:>8}")
    lines.append("")
    lines.append("Usage counts the tracks taken by wires and by blockages, power straps and")
    lines.append("partition views included.")
    return lines


# ============================================================================
# Heat map
# ============================================================================
def draw(table, regions, partitions, blocked, used_layers, path, width):
    unit = table["unit"]
    die = db.DBox(*(value / unit for value in table["die"]))
    capacity, usage = table["capacity"], table["usage"]
    x0, y0, x1, y1 = gcell_boxes(table)
    directions = [("horizontal", "HORIZONTAL"), ("vertical", "VERTICAL")]

    # Two panels of the die, horizontal layers above vertical ones
    title_px = TEXT_PX + 10
    gap = (title_px + 8) * die.width() / (width - 2 * MARGIN_PX)
    shift = die.height() + gap
    frame = db.DBox(die.left, die.bottom - shift, die.right, die.top)
    canvas = Canvas(frame, width, title_px, 2 * (TEXT_PX + 4) + 2 * (LEGEND_PX + 8) + 24)

    for panel, (word, direction) in enumerate(directions):
        offset = -panel * shift
        layers = [n for n in used_layers if table["layers"][n][1] == direction]
        names = [table["layers"][n][0] for n in layers]
        ratio = np.where(blocked[layers], -1.0, usage[layers] / np.maximum(capacity[layers], 1))
        worst = ratio.max(axis=0)
        over = np.clip(usage[layers] - capacity[layers], 0, None)
        hottest = over.argmax(axis=0)
        overflowing = over.max(axis=0) > 0

        def boxes(mask):
            rows, columns = np.nonzero(mask)
            return [db.DBox(x0[c], y0[r] + offset, x1[c], y1[r] + offset) for r, c in zip(rows, columns)]

        canvas.boxes(BLOCKED[0], boxes((worst < 0) & ~overflowing), BLOCKED[1])
        low = 0.0
        for name, high, colour in USAGE_BINS:
            high = np.inf if high >= 1.0 else high
            mask = (worst >= low) & (worst < high) & ~overflowing
            canvas.boxes(name, boxes(mask), (colour, colour, 0, 0))
            low = high
        for number, layer in enumerate(names):
            colour = OVERFLOW_COLOURS.get(layer, OTHER_OVERFLOW)
            canvas.boxes(f"over {layer}", boxes(overflowing & (hottest == number)), (colour, colour, 0, 3))

        outlines = [box.moved(0, offset) for _, kind, region_boxes in regions
                    if kind != "partition" for box in region_boxes]
        canvas.boxes("region", outlines, (0x000000, 0x5a5a5a, 1, 1))
        canvas.boxes("partition outline", [box.moved(0, offset) for _, _, box in partitions],
                     (0x000000, 0x000000, 1, 2))
        canvas.boxes("outline", [die.moved(0, offset)])
        for name, _, box in partitions:
            canvas.text(name, box.center().x, box.center().y + offset, halign="center", valign="center")
        total = int(over.sum())
        canvas.text(f"{word} layers {' '.join(names)}: {int(overflowing.sum())} gcells over capacity "
                    f"on {int((over > 0).sum())} layer edges, {total} tracks",
                    die.left, die.top + offset + canvas.px(6))

    below = [(name, boxes[0]) for name, kind, boxes in regions
             if kind in ("crossbar", "port strip", "other channel")]
    labels_below(canvas, below, die.bottom - shift)
    label_service_channel(canvas, regions, die)

    legend_y = canvas.world.bottom + canvas.px(MARGIN_PX)
    overflow_entries = []
    for n in used_layers:
        layer = table["layers"][n][0]
        colour = OVERFLOW_COLOURS.get(layer, OTHER_OVERFLOW)
        overflow_entries.append((f"over {layer}", (colour, colour, 0, 3), layer))
    canvas.legend(overflow_entries, legend_y, "over capacity, by the layer with most overflow:")
    usage_entries = [(name, (colour, colour, 0, 0)) for name, _, colour in USAGE_BINS]
    usage_entries.append(BLOCKED)
    canvas.legend(usage_entries, legend_y + canvas.px(LEGEND_PX + 8),
                  "usage of the fullest free layer:")
    canvas.save(path)


# ============================================================================
# Main
# ============================================================================
def main():
    table_file = os.environ.get("CONGESTION_TABLE", "")
    picture = os.environ.get("CONGESTION_PNG", "")
    summary_file = os.environ.get("CONGESTION_SUMMARY", "")
    width = int(os.environ.get("PICTURE_WIDTH", "1200"))
    if not table_file or not picture:
        sys.exit("ERROR congestion: CONGESTION_TABLE and CONGESTION_PNG must be set")
    for path in (picture, summary_file):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        table = read_table(table_file)
        unit = table["unit"]
        partitions = [(name, master, db.DBox(*(value / unit for value in box)))
                      for name, master, box in table["blocks"]]
        die = db.DBox(*(value / unit for value in table["die"]))
        regions = top_regions(die, partitions)
        region_index = classify(table, regions)
    except (TableError, ValueError) as error:
        sys.exit(f"ERROR congestion: {error}")

    used_layers = [n for n in range(len(table["layers"])) if table["capacity"][n].sum() > 0]
    blocked = blocked_mask(table, partitions)
    lines = summary(table, regions, region_index, blocked, used_layers)
    print("\n".join(lines))
    if summary_file:
        with open(summary_file, "w") as out:
            out.write("\n".join(lines) + "\n")

    draw(table, regions, partitions, blocked, used_layers, picture, width)
    print(f"congestion: heat map {picture}")


if __name__ == "__main__":
    main()
