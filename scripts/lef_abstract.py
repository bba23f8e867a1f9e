#!/usr/bin/env python3
import re
import sys

import klayout.db as kdb

M7_GDS = [(70, 0), (70, 251)]
M9_GDS = [(90, 0), (90, 251)]


def read_stripes(path):
    die = None
    stripes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        box = tuple(float(word) for word in words[1:5])
        if words[0] == "die":
            die = box
        elif words[0] == "stripe":
            stripes.append(box)
    if die is None or not stripes:
        sys.exit(f"{path}: no die or no stripe")
    return die, sorted(stripes)


# The spacing that the widest M7 shape needs from a minimum-width wire, the
# largest figure in the layer's rules
def m7_clearance(tech_lef):
    text = open(tech_lef).read()
    layer = re.search(r"^LAYER M7\b(.*?)^END M7\b", text, re.S | re.M)
    if not layer:
        sys.exit(f"{tech_lef}: no layer M7")
    figures = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", layer.group(1), re.M)]
    table = re.search(r"SPACINGTABLE(.*?);", layer.group(1), re.S)
    if table:
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
            figures += [float(value) for value in row.split()[1:]]
    if not figures:
        sys.exit(f"{tech_lef}: no spacing rule on M7")
    return max(figures)


def gds_region(top, layout, layers):
    region = kdb.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def to_box(layout, left, bottom, right, top):
    return kdb.Box(*(round(value / layout.dbu) for value in (left, bottom, right, top)))


def pin_rects(lines, layer):
    rects = []
    inside_pin = False
    current = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            inside_pin = True
        elif inside_pin and words[0] == "END" and len(words) > 1 and words[1] != "PORT":
            inside_pin = False
        elif inside_pin and words[0] == "LAYER":
            current = words[1]
        elif inside_pin and words[0] == "RECT" and current == layer:
            rects.append(tuple(float(word) for word in words[1:5]))
    return rects


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: lef_abstract.py UNSHAPED_LEF STRIPES TECH_LEF GDS LEF")
    unshaped, stripes_path, tech_lef, gds, output = sys.argv[1:]
    die, stripes = read_stripes(stripes_path)
    clearance = m7_clearance(tech_lef)
    lines = open(unshaped).read().splitlines()

    # GDS AGAINST THE OPENINGS
    # The opening around each stripe is only true if the block has no M7
    # shape there. M9's obstruction is dropped only if the power pins hold
    # every M9 shape.
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    m7 = gds_region(top, layout, M7_GDS)
    openings = kdb.Region()
    for left, bottom, right, upper in stripes:
        openings.insert(to_box(layout, left - clearance, die[1], right + clearance, die[3]))
    intruding = m7 & openings
    if not intruding.is_empty():
        sys.exit(f"{gds}: {intruding.count()} M7 shapes within {clearance} um of a stripe, first at "
                 f"{intruding[0].bbox().to_dtype(layout.dbu)}")
    m9 = gds_region(top, layout, M9_GDS)
    pins = kdb.Region()
    for rect in pin_rects(lines, "M9"):
        pins.insert(to_box(layout, *rect))
    outside = m9 - pins
    if not outside.is_empty():
        sys.exit(f"{gds}: {outside.count()} M9 shapes outside the power pins, first at "
                 f"{outside[0].bbox().to_dtype(layout.dbu)}")

    # M7 BETWEEN THE STRIPES
    edges = [die[0]]
    for left, bottom, right, upper in stripes:
        edges += [left - clearance, right + clearance]
    edges.append(die[2])
    m7_rects = [f"     RECT  {edges[i]:.4f} {die[1]:.4f} {edges[i + 1]:.4f} {die[3]:.4f} ;"
                for i in range(0, len(edges), 2) if edges[i + 1] > edges[i]]

    # OBSTRUCTIONS
    shaped = []
    inside_obs = False
    layer = None
    placed = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside_obs = True
        elif inside_obs and words[:1] == ["END"]:
            if not placed:
                shaped += ["    LAYER M7 ;"] + m7_rects
            inside_obs = False
            layer = None
        elif inside_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer == "M7":
                shaped += [line] + m7_rects
                placed = True
            if layer in ("M7", "M9"):
                continue
        elif inside_obs and layer in ("M7", "M9"):
            continue
        shaped.append(line)
    if not placed and not any(line.split()[:1] == ["OBS"] for line in lines):
        sys.exit(f"{unshaped}: no OBS section")
    with open(output, "w") as handle:
        handle.write("\n".join(shaped) + "\n")
    print(f"{output}: M7 open over {len(stripes)} stripes with {clearance} um clearance, "
          f"{len(m7_rects)} M7 obstructions, M9 left to the power pins")


if __name__ == "__main__":
    main()
