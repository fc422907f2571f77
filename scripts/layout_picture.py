#!/usr/bin/env python3
# Layout picture

import argparse
import os
import re
import struct
import zlib

import numpy
import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the routed layout as a PNG for the README.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder with MASTER.lef for each macro that is an empty cell in the GDS")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def rgb(code):
    return numpy.array([int(code[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def blend(image, paint, amount):
    # Round each share to a sixteenth, which keeps the colors few and the file small
    share = numpy.rint(numpy.clip(amount, 0.0, 1.0) * 16) / 16
    image += (rgb(paint) - image) * share[..., None]


class Raster:
    """Area share of a region in each pixel of a window, top row first"""

    def __init__(self, window, pixel):
        self.window = window
        self.pixel = pixel
        self.columns = (window.width() + pixel - 1) // pixel
        self.rows = (window.height() + pixel - 1) // pixel

    def share(self, region):
        area = region.rasterize(kdb.Point(self.window.left, self.window.bottom),
                                kdb.Vector(self.pixel, self.pixel), self.columns, self.rows)
        return numpy.flipud(numpy.array(area, dtype=float)) / self.pixel ** 2

    def position(self, point):
        return ((point.x - self.window.left) / self.pixel, (self.window.top - point.y) / self.pixel)


def top_shapes(layout, layer):
    index = layout.find_layer(layer, 0)
    if index is None:
        raise SystemExit(f"picture: the GDS has no layer {layer}/0")
    return layout.top_cell().shapes(index)


def signal_wires(layout, layer, width, window=None, drawn_width=None):
    # Take paths of the layer's own width alone, because the power grid's
    # straps, via stacks and patches are wider or drawn as boxes.
    shapes = top_shapes(layout, layer)
    paths = shapes.each_overlapping(kdb.Shapes.SPaths, window) if window else shapes.each(kdb.Shapes.SPaths)
    region = kdb.Region()
    for shape in paths:
        if shape.path_width == width:
            path = shape.path
            if drawn_width:
                path.width = drawn_width
            region.insert(path)
    return region


def macro_size(lef_dir, master, dbu):
    with open(os.path.join(lef_dir, master + ".lef")) as lef:
        match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return kdb.Box(0, 0, round(float(match.group(1)) / dbu), round(float(match.group(2)) / dbu))


def text_mask(string, height):
    generator = kdb.TextGenerator.default_generator()
    glyphs = generator.text(string, generator.dbu())
    step = generator.height() // height
    frame = glyphs.bbox().enlarged(step, step)
    return Raster(frame, step).share(glyphs)


def paste(image, mask, paint, left, top):
    rows, columns = mask.shape
    blend(image[top:top + rows, left:left + columns], paint, mask)


def write_png(path, image):
    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.int64)
    rows, columns, _ = pixels.shape
    packed = (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
    colors, indices, counts = numpy.unique(packed, return_inverse=True, return_counts=True)

    # Keep the 256 most used colors and map every other color to the nearest of them
    keep = numpy.argsort(-counts)[:256]
    channels = numpy.stack([(colors >> 16) & 255, (colors >> 8) & 255, colors & 255], axis=1)
    distance = ((channels[:, None, :] - channels[None, keep, :]) ** 2).sum(axis=2)
    nearest = numpy.argmin(distance, axis=1).astype(numpy.uint8)
    lines = nearest[indices.reshape(rows, columns)]
    palette = b"".join(struct.pack(">BBB", *channels[index]) for index in keep)
    raw = b"".join(b"\x00" + lines[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    return len(colors)


def main():
    args = parse_arguments()

    # Read the layout
    print(f"picture: reading {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.top_cell()

    # Take the die outline from layer 235, the DIEAREA layer of the kit's map
    outline = kdb.Region(top_shapes(layout, 235))
    die = outline.bbox()

    # Sort the instances into macros and standard cells
    # The SRAMs are empty cells in the GDS, so their extent comes from their LEF.
    macros = kdb.Region()
    logic = kdb.Region()
    support = ("VIA", "DECAP", "FILLER", "TAPCELL")
    sizes = {}
    placed = {}
    for instance in top.each_inst():
        master = instance.cell
        if master.is_empty():
            if master.name not in sizes:
                sizes[master.name] = macro_size(args.lef_dir, master.name, dbu)
            box = sizes[master.name].transformed(instance.trans)
            placed.setdefault(master.name, []).append(box)
            macros.insert(box)
        elif not master.name.startswith(support):
            logic.insert(instance.bbox())
    print(f"picture: {macros.count()} macros, {logic.count()} logic cells")
    banks = sorted(max(placed.values(), key=len, default=[]), key=lambda box: (box.bottom, box.left))
    if len(banks) != 16:
        raise SystemExit(f"picture: {len(banks)} window banks found, 16 expected")

    # Collect the signal wires of M4 to M7 (GDS layer, drawn width in database units)
    layers = {"M4": (40, 96), "M5": (50, 96), "M6": (60, 128), "M7": (70, 128)}
    wires = {name: signal_wires(layout, layer, width) for name, (layer, width) in layers.items()}

    # Draw the whole block
    # A wire is far below a pixel here, so each layer is drawn as the number of
    # wires that cross a pixel, every wire taking 5% of the wire color.
    main_pixel = round(0.38 / dbu)
    main = Raster(die, main_pixel)
    core = main.share(outline)
    view = numpy.empty((main.rows, main.columns, 3))
    view[:] = rgb("#ffffff")
    blend(view, "#e6e2d6", core)
    blend(view, "#86b96e", main.share(logic))
    blend(view, "#2c3b57", main.share(macros))
    crossings = sum(main.share(wires[name]) * main_pixel / layers[name][1] for name in layers)
    blend(view, "#d62839", (1 - 0.95 ** crossings) * core)
    blend(view, "#3a3a3a", core - main.share(outline.sized(-main_pixel)))
    print("picture: block drawn")

    # Place the inset in the middle of the spine, between the second and third
    # rows of window banks
    inset_centre = kdb.Point((banks[1].right + banks[2].left) // 2, (banks[5].top + banks[9].bottom) // 2)
    inset_microns = 4
    inset_size = round(inset_microns / dbu)
    inset_window = kdb.Box(inset_centre, inset_centre).enlarged(inset_size // 2, inset_size // 2)
    inset_pixel = inset_size // 400
    inset = Raster(inset_window, inset_pixel)
    clip = kdb.Region(inset_window)

    # Draw the inset's logic cells with their outlines
    cells = kdb.Region()
    edges = kdb.Region()
    for instance in top.each_overlapping_inst(inset_window):
        master = instance.cell
        if master.is_empty() or master.name.startswith(support):
            continue
        box = instance.bbox()
        cells.insert(box)
        edges += kdb.Region(box) - kdb.Region(box.enlarged(-inset_pixel, -inset_pixel))
    zoom = numpy.empty((inset.rows, inset.columns, 3))
    zoom[:] = rgb("#e6e2d6")
    blend(zoom, "#86b96e", inset.share(cells))
    blend(zoom, "#5b7a4c", inset.share(edges & clip))
    blend(zoom, "#2c3b57", inset.share(macros & clip))

    # Draw the inset's wires one pixel wide, because at their true width the
    # wires of four layers hide the cells.
    for name, (layer, width) in layers.items():
        thin = signal_wires(layout, layer, width, inset_window, inset_pixel)
        blend(zoom, "#d62839", 0.7 * inset.share(thin & clip))
    print("picture: inset drawn")

    # Frame the inset's place in the block
    left, top_row = main.position(kdb.Point(inset_window.left, inset_window.top))
    right, bottom = main.position(kdb.Point(inset_window.right, inset_window.bottom))
    left, top_row, right, bottom = int(left) - 2, int(top_row) - 2, int(right) + 2, int(bottom) + 2
    view[top_row:bottom + 1, [left, right]] = rgb("#000000")
    view[[top_row, bottom], left:right + 1] = rgb("#000000")

    # Lay out the block, the inset and the legend
    margin = 16
    picture = numpy.empty((main.rows + 2 * margin, main.columns + inset.columns + 3 * margin, 3))
    picture[:] = rgb("#ffffff")
    picture[margin:margin + main.rows, margin:margin + main.columns] = view
    panel = main.columns + 2 * margin
    picture[margin - 2:margin + inset.rows + 2, panel - 2:panel + inset.columns + 2] = rgb("#000000")
    picture[margin:margin + inset.rows, panel:panel + inset.columns] = zoom
    row = margin + inset.rows + 10
    paste(picture, text_mask(f"INSET: {inset_microns} X {inset_microns} UM AT THE BLACK FRAME", 14), "#202020", panel, row)
    row += 40
    entries = (("#2c3b57", "SRAM MACROS"), ("#86b96e", "STANDARD CELLS (LOGIC)"),
               ("#e6e2d6", "FILLER, DECAP AND TAP CELLS"), ("#d62839", "SIGNAL WIRES, M4 TO M7"))
    for paint, label in entries:
        picture[row:row + 18, panel:panel + 28] = rgb("#3a3a3a")
        picture[row + 1:row + 17, panel + 1:panel + 27] = rgb(paint)
        paste(picture, text_mask(label, 16), "#202020", panel + 38, row)
        row += 30

    # Draw a scale bar of the block
    bar = round(50.0 / dbu / main_pixel)
    row += 14
    picture[row:row + 4, panel:panel + bar] = rgb("#202020")
    paste(picture, text_mask("50 UM", 16), "#202020", panel + bar + 10, row - 7)

    colors = write_png(args.out, picture)
    print(f"picture: wrote {args.out}, {picture.shape[1]} x {picture.shape[0]} pixels from {colors} colors, "
          f"{os.path.getsize(args.out) // 1024} KB")


if __name__ == "__main__":
    main()
