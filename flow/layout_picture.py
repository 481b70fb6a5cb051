#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : floorplan picture of the final block for the README
# ============================================================================
"""Usage: layout_picture.py LAYOUT.txt PICTURE.png [WIDTH]

LAYOUT.txt is the output of flow/layout_export.tcl."""

import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

from place_picture import layout_view

ROWS = 0xE8E8E8
DENSITY = [0xE6EEF8, 0xD2E1F2, 0xB9D0EA, 0x9BBCE0]
DENSITY_LIMITS = [0.25, 0.5, 0.75]
MACRO = 0xC9B8E6
MACRO_EDGE = 0x5B3E96
SPARE = 0xD62728
INK = 0x202020
TILE_ROWS = 16
TEXT_PX = 13


def read_layout(path):
    layout = {"rows": [], "macros": [], "cells": [], "spares": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "block":
                layout["block"], layout["dbu"], layout["database"] = words[1], int(words[2]), words[3]
            elif words[0] == "die":
                layout["die"] = [int(value) for value in words[1:5]]
            elif words[0] == "row":
                layout["rows"].append([int(value) for value in words[1:5]])
            elif words[0] == "macro":
                layout["macros"].append((words[1], words[2], [int(value) for value in words[3:7]]))
            elif words[0] == "cell":
                layout["cells"].append([int(value) for value in words[1:5]])
            elif words[0] == "spare":
                layout["spares"].append((words[1], int(words[2]), [int(value) for value in words[3:7]]))
    if "die" not in layout or not layout["rows"]:
        raise SystemExit(f"layout_picture: FAIL, no die or rows in {path}")
    return layout


def short_name(instance, master):
    found = re.findall(r"g_([a-z]+)\[(\d+)\]", instance)
    if found:
        return f"{found[-1][0]} {found[-1][1]}"
    return master.split("_")[0]


def text(region, words, x, y, height, anchor="left", vertical=False):
    # The stock font has capitals only, and its text is polygons, so that it
    # scales with the picture.
    font = db.TextGenerator.default_generator()
    shapes = font.text(words, 0.001)
    scale = height / font.text("X", 0.001).bbox().height()
    shapes = shapes.transformed(db.ICplxTrans(scale, 0, False, 0, 0))
    box = shapes.bbox()
    if anchor == "centre":
        shapes.move(-box.center().x, -box.center().y)
    else:
        shapes.move(-box.left, -box.bottom)
    if vertical:
        shapes = shapes.transformed(db.Trans(db.Trans.R90))
    region.insert(shapes.moved(int(x), int(y)))
    return shapes.bbox().width()


def density_region(layout, tile):
    x0, y0, x1, y1 = layout["die"]
    columns, rows = (x1 - x0) // tile + 1, (y1 - y0) // tile + 1
    area = np.zeros((columns, rows))
    for cx0, cy0, cx1, cy1 in layout["cells"] + [box for _, _, box in layout["spares"]]:
        area[((cx0 + cx1) // 2 - x0) // tile, ((cy0 + cy1) // 2 - y0) // tile] += (cx1 - cx0) * (cy1 - cy0)
    density = area / (tile * tile)
    levels = np.digitize(density, DENSITY_LIMITS)
    regions = [db.Region() for _ in DENSITY]
    for (column, row), level in np.ndenumerate(levels):
        if area[column, row] > 0:
            regions[level].insert(db.Box(x0 + column * tile, y0 + row * tile,
                                         x0 + (column + 1) * tile, y0 + (row + 1) * tile))
    return [region.merged() for region in regions], density


def main(path, picture, width=1200):
    layout = read_layout(path)
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    margin = (x1 - x0) // 60
    unit = (x1 - x0 + 2 * margin) / width
    text_height = TEXT_PX * unit
    line = int(text_height * 2.0)

    board = db.Layout()
    board.dbu = 1.0 / dbu
    top = board.create_cell(layout["block"])
    shapes = {}

    def layer(key):
        if key not in shapes:
            shapes[key] = db.Region()
        return shapes[key]

    # Die, rows and density
    layer("die").insert(db.Box(x0, y0, x1, y1))
    for box in layout["rows"]:
        layer("rows").insert(db.Box(*box))
    shapes["rows"] = shapes["rows"].merged()
    row_height = layout["rows"][0][3] - layout["rows"][0][1]
    tile = row_height * TILE_ROWS
    levels, density = density_region(layout, tile)
    for index, region in enumerate(levels):
        shapes[f"density{index}"] = region

    # Memories
    for instance, master, box in layout["macros"]:
        outline = db.Box(*box)
        layer("macro").insert(outline)
        name = short_name(instance, master)
        height = text_height
        length = text(db.Region(), name, 0, 0, height)
        vertical = length > 0.9 * outline.width() and outline.height() > outline.width()
        room = 0.9 * (outline.height() if vertical else outline.width())
        if length > room:
            height *= room / length
        text(layer("macro text"), name, outline.center().x, outline.center().y, height, "centre", vertical)

    # Spare-cell groups
    groups = {}
    for _, group, box in layout["spares"]:
        groups.setdefault(group, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    half = int(4.5 * unit)
    for group, centres in sorted(groups.items()):
        cx, cy = (int(sum(values) / len(values)) for values in zip(*centres))
        layer("spare").insert(db.Box(cx - half, cy - half, cx + half, cy + half))
        label = db.Region()
        width_used = text(label, f"g{group:02d}", cx + 2 * half, cy - text_height / 2, text_height)
        pad = int(2 * unit)
        layer("spare ground").insert(db.Box(cx + 2 * half - pad, int(cy - text_height / 2) - pad,
                                            cx + 2 * half + width_used + pad, int(cy + text_height / 2) + pad))
        layer("spare text").insert(label)

    # Title
    micron = float(dbu)
    placed = len(layout["cells"]) + len(layout["spares"])
    title = (f"{layout['block']}  {layout['database']}  die {(x1 - x0) / micron:.1f} x {(y1 - y0) / micron:.1f} um, "
             f"{placed} standard cells, {len(layout['macros'])} memories")
    text(layer("text"), title, x0, y1 + int(text_height * 0.8), text_height * 1.15)

    # Legend
    # Entries run on from left to right and wrap at the die's right edge.
    swatch = int(text_height * 1.3)
    gap = int(text_height)
    if groups:
        spare_words = f"spare-cell group gNN at the centre of its cells ({len(groups)} groups, {len(layout['spares'])} cells)"
    else:
        spare_words = "spare-cell groups: none in this database"
    entries = [(["die legend"], "die outline"), (["rows"], "standard-cell rows"),
               ([f"density{index}" for index in range(len(DENSITY))],
                f"cell area per {tile / micron:.2f} um tile, 0 to 100% in four steps"),
               (["macro"], "memory (bank: replay SRAM, slice: receive register file)"),
               (["spare"], spare_words),
               ([], "Power grid on M8/M9 left out; routing, fill and tap cells not drawn. Drawn by flow/layout_picture.py.")]
    x, y = x0, y0 - line - swatch // 2
    for keys, words in entries:
        length = len(keys) * swatch + gap // 2 + text(db.Region(), words, 0, 0, text_height)
        if x > x0 and (x + length > x1 or not keys):
            x, y = x0, y - line
        for key in keys:
            layer(key).insert(db.Box(x, y, x + swatch, y + swatch))
            x += swatch
        start = x + gap // 2 if keys else x
        x = start + text(layer("text"), words, start, y + (swatch - text_height) / 2, text_height) + 2 * gap
    last_line = y

    styles = {"rows": (ROWS, ROWS, 0), "macro": (MACRO, MACRO_EDGE, 0), "macro text": (MACRO_EDGE, MACRO_EDGE, 0),
              "die": (INK, INK, 1), "die legend": (INK, INK, 1), "spare": (SPARE, 0x7F0000, 0),
              "spare ground": (0xFFFFFF, SPARE, 0), "spare text": (0x7F0000, 0x7F0000, 0), "text": (INK, INK, 0)}
    for index, colour in enumerate(DENSITY):
        styles[f"density{index}"] = (colour, colour, 0)
    order = ["rows"] + [f"density{index}" for index in range(len(DENSITY))] + \
            ["macro", "macro text", "die", "die legend", "spare", "spare ground", "spare text", "text"]
    for number, key in enumerate(order):
        top.shapes(board.layer(number + 1, 0, key)).insert(shapes.get(key, db.Region()))

    view, index = layout_view(board)
    for key in order:
        fill, frame, dither = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(key) + 1}/0@{index + 1}"
        properties.name = key
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 2 if key in ("die", "die legend") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    left, right = x0 - margin, x1 + margin
    bottom = last_line - margin
    upper = y1 + int(text_height * 3)
    height = int(round((upper - bottom) / unit))
    target = db.DBox(left / micron, bottom / micron, right / micron, upper / micron)
    view.save_image_with_options(picture, width, height, 0, 3, 0, target, False)

    covered = density[density > 0]
    median = f"{np.median(covered):.0%}" if covered.size else "-"
    print(f"layout_picture: {picture} written, {width} x {height}; {len(layout['macros'])} memories, "
          f"{placed} cells, tile density median {median}, {len(groups)} spare groups")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], *(int(value) for value in sys.argv[3:]))
