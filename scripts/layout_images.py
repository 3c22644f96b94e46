"""Renders the placed layout and its estimated routing demand as PNG files."""
import argparse
import csv
import os
import struct
import zlib

import klayout.db as db
import klayout.lay as lay


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue below half the tracks, through green and yellow to red at all of them."""
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 90, 200)), (0.7, (40, 180, 80)), (0.85, (230, 210, 40)), (1.0, (220, 40, 30))]
    ratio = max(0.0, min(1.2, ratio))
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return (255, 255, 255)


def congestion(maps, path, scale):
    with open(os.path.join(maps, "rudy.csv")) as table:
        lines = list(csv.reader(table))
    columns, rows, bin_um, supply = int(lines[1][0]), int(lines[1][1]), float(lines[1][2]), float(lines[1][3])
    demand = [[float(value) for value in line] for line in lines[2:]]
    with open(os.path.join(maps, "macros.csv")) as table:
        macros = [[float(value) for value in line[1:]] for line in csv.reader(table)]
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    peak = 0.0
    for row in range(rows):
        for column in range(columns):
            ratio = demand[row][column] / (supply * bin_um)
            peak = max(peak, ratio)
            shade = colour(ratio)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    x = column * scale + dx
                    pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(shade)
    for x0, y0, x1, y1 in macros:
        left, right = int(x0 / bin_um * scale), min(width - 1, int(x1 / bin_um * scale))
        bottom, top = int(y0 / bin_um * scale), min(height - 1, int(y1 / bin_um * scale))
        for x in range(left, right + 1):
            for y in (bottom, top):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"
        for y in range(bottom, top + 1):
            for x in (left, right):
                pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"
    write_png(path, pixels, width, height)
    return peak


def plain_view(design):
    """A view of every layer on white, without grid or texts."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(design, False)
    view.add_missing_layers()
    view.max_hier()
    return view


def layout(def_path, lefs, path, pixels_wide):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    design = db.Layout()
    design.read(def_path, options)
    # cell pins and rails, the macros' M4 and the M9 supply straps, flat so
    # that no instance frame covers them
    styles = {"M1": 0x6080a0, "M4": 0xa0a0a0, "M9": 0xd09030}
    top = design.top_cell()
    top.flatten(-1, True)
    for info in design.layer_infos():
        if info.name not in styles:
            design.clear_layer(design.layer(info))
    view = plain_view(design)
    for layers in view.each_layer():
        name = layers.source.split()[0]
        layers.visible = name in styles
        if layers.visible:
            layers.fill_color = layers.frame_color = styles[name]
            layers.dither_pattern = 0 if name != "M9" else 1
    view.zoom_fit()
    box = view.box()
    view.save_image(path, pixels_wide, int(pixels_wide * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--maps", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--congestion", required=True)
    arguments = parser.parse_args()
    layout(os.path.join(arguments.maps, "placed.def"), arguments.lef, arguments.layout, 600)
    peak = congestion(arguments.maps, arguments.congestion, 5)
    print(f"peak estimated demand {peak:.2f} of the M2 to M7 tracks")


if __name__ == "__main__":
    main()
