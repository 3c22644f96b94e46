"""Renders the region of a layout ECO, with the cells that it added marked."""
import argparse
import re

import klayout.db as db

from layout_images import plain_view


def components(def_path):
    """Instance name, master and lower left corner in microns, from COMPONENTS."""
    cells = {}
    units = None
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    text = ""
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text += line
                if line.rstrip().endswith(";"):
                    match = pattern.search(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells[name] = (master, int(x) / units, int(y) / units, orient)
                    text = ""
    if units is None or not cells:
        raise SystemExit(f"no units or no placed component in {def_path}")
    return cells


def sizes(lefs):
    """Width and height in microns of every macro of the LEF files."""
    found = {}
    for path in lefs:
        master = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    found[master] = (float(words[1]), float(words[3]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--image", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--pixels", type=int, default=1200)
    parser.add_argument("--fill-prefix", default="PAUSE_FILL_")
    args = parser.parse_args()

    start = components(args.start_def)
    final = components(args.final_def)
    added = {name: cell for name, cell in final.items() if name not in start and not name.startswith(args.fill_prefix)}
    fills = {name: cell for name, cell in final.items() if name.startswith(args.fill_prefix)}
    if not added:
        raise SystemExit("the ECO added no cell")
    macro = sizes(args.lef)

    # Every placed cell is drawn as a box from its DEF place and LEF size, so
    # the picture shows placement only, without the routing that would hide it.
    design = db.Layout()
    design.dbu = 0.001
    top = design.create_cell("region")
    styles = {"cells": (1, 0xc8ccd4, 1), "macros": (2, 0x909090, 0), "fill": (3, 0xe09020, 0),
              "added": (4, 0xd02020, 0)}
    layers = {kind: design.layer(db.LayerInfo(number, 0, kind)) for kind, (number, _, _) in styles.items()}
    region = None
    for name, (master, x, y, orient) in final.items():
        if master not in macro:
            raise SystemExit(f"no SIZE for {master} in the LEF files")
        width, height = macro[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in added:
            kind = "added"
            region = box if region is None else region + box
        elif name in fills:
            kind = "fill"
        elif width > 10 and height > 10:
            kind = "macros"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(box)
    region = region.enlarged(args.margin, args.margin)

    view = plain_view(design)
    for entry in view.each_layer():
        kind = entry.source.split()[0].split("@")[0]
        if kind in styles:
            entry.fill_color = entry.frame_color = styles[kind][1]
            entry.dither_pattern = styles[kind][2]
    view.zoom_box(region)
    view.save_image(args.image, args.pixels, int(args.pixels * region.height() / region.width()))
    print(f"{len(added)} cells added and {len(fills)} fill cells in {region} um, drawn to {args.image}")


if __name__ == "__main__":
    main()
