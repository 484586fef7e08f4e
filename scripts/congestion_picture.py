import argparse
import struct
import sys
import zlib

import numpy

# colour scale of routing use in percent, from free to full
SCALE = [(0, (20, 20, 90)), (40, (30, 110, 200)), (60, (40, 170, 90)), (75, (230, 210, 40)),
         (90, (240, 130, 20)), (100, (210, 20, 20))]


def fail(message):
    print(f"congestion_picture: {message}")
    sys.exit(1)


def read_table(path):
    grid = {}
    cells = []
    macros = []
    regions = []
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "gcell":
                cells.append([int(word) for word in words[1:]])
            elif words[0] == "macro":
                macros.append([int(word) for word in words[1:]])
            elif words[0] == "region":
                regions.append([int(word) for word in words[2:]])
            elif words[0] == "layers":
                grid["layers"] = list(zip(words[1::2], words[2::2]))
            elif words[0] in ("grid_x", "grid_y"):
                grid[words[0]] = [int(word) for word in words[1:]]
            elif words[0] == "units":
                grid["units"] = int(words[1])
            else:
                fail(f"{path}: unparsed line '{line.strip()}'")
    for key in ("layers", "grid_x", "grid_y", "units"):
        if key not in grid:
            fail(f"{path}: no {key} line")
    if not cells:
        fail(f"{path}: no gcells")
    return grid, numpy.array(cells), macros, regions


def colour(percent):
    result = numpy.zeros(percent.shape + (3,))
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        share = numpy.clip((percent - low) / (high - low), 0, 1)[..., None]
        inside = ((percent >= low) & (percent < high))[..., None]
        result = numpy.where(inside, numpy.array(low_colour) + share * (numpy.array(high_colour) - numpy.array(low_colour)), result)
    result = numpy.where((percent >= SCALE[-1][0])[..., None], numpy.array(SCALE[-1][1]), result)
    return result.astype(numpy.uint8)


def outline(image, box, grid_x, grid_y, scale, value):
    height = image.shape[0]
    x0, x1 = [numpy.searchsorted(grid_x, edge, side="right") - 1 for edge in (box[0], box[2])]
    y0, y1 = [numpy.searchsorted(grid_y, edge, side="right") - 1 for edge in (box[1], box[3])]
    left, right = x0 * scale, min(x1 * scale, image.shape[1] - 1)
    top, bottom = height - 1 - min(y1 * scale, height - 1), height - 1 - y0 * scale
    image[top:bottom + 1, left] = value
    image[top:bottom + 1, right] = value
    image[top, left:right + 1] = value
    image[bottom, left:right + 1] = value


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    note = chunk(b"tEXt", b"Software\x00scripts/congestion_picture.py")
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + note + chunk(b"IDAT", zlib.compress(rows, 6))
                      + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="heat map of global routing use per gcell")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    arguments = parser.parse_args()

    grid, cells, macros, regions = read_table(arguments.table)
    columns = len(grid["grid_x"]) - 1
    rows = len(grid["grid_y"]) - 1
    if len(cells) != columns * rows:
        fail(f"{arguments.table}: {len(cells)} gcells, not {columns} by {rows}")
    capacity = cells[:, 2::2]
    usage = cells[:, 3::2]
    directions = [direction for _, direction in grid["layers"]]
    if capacity.shape[1] != len(directions):
        fail(f"{arguments.table}: {capacity.shape[1]} layers in a gcell line, {len(directions)} named")

    # each direction's use over its layers, and the gcell's fuller direction
    percent = numpy.zeros(len(cells))
    for direction in ("horizontal", "vertical"):
        chosen = [index for index, name in enumerate(directions) if name == direction]
        total = capacity[:, chosen].sum(axis=1)
        used = usage[:, chosen].sum(axis=1)
        share = numpy.where(total > 0, 100.0 * used / numpy.maximum(total, 1), 0.0)
        percent = numpy.maximum(percent, share)
    over = (usage > capacity).any(axis=1)
    heat = numpy.zeros((rows, columns))
    heat[cells[:, 1], cells[:, 0]] = percent
    overflow = numpy.zeros((rows, columns), dtype=bool)
    overflow[cells[:, 1], cells[:, 0]] = over

    # macros dimmed, since their obstructions count as use on the layers below their top
    image = colour(heat)
    grid_x = numpy.array(grid["grid_x"])
    grid_y = numpy.array(grid["grid_y"])
    centre_x = (grid_x[:-1] + grid_x[1:]) / 2
    centre_y = (grid_y[:-1] + grid_y[1:]) / 2
    under_macros = numpy.zeros((rows, columns), dtype=bool)
    for box in macros:
        under_macros |= numpy.outer((centre_y > box[1]) & (centre_y < box[3]), (centre_x > box[0]) & (centre_x < box[2]))
    image[under_macros] = (image[under_macros] * 0.45).astype(numpy.uint8)
    image[overflow] = (255, 255, 255)
    image = numpy.repeat(numpy.repeat(image[::-1], arguments.scale, axis=0), arguments.scale, axis=1)
    for box in regions:
        outline(image, box, grid_x, grid_y, arguments.scale, (0, 0, 0))
    for box in macros:
        outline(image, box, grid_x, grid_y, arguments.scale, (255, 255, 255))

    # the colour scale below the map, 0 to 110%
    legend = colour(numpy.tile(numpy.linspace(0, 110, image.shape[1]), (12, 1)))
    gap = numpy.full((4, image.shape[1], 3), 255, dtype=numpy.uint8)
    write_png(arguments.out, numpy.ascontiguousarray(numpy.concatenate([image, gap, legend])))

    free = heat[~under_macros]
    levels = ", ".join(f"{(free >= level).mean() * 100:.1f}% at {level}% or more" for level in (75, 90, 100))
    print(f"congestion_picture: {arguments.out}, {columns} by {rows} gcells; the fuller direction's use outside "
          f"the macros: mean {free.mean():.1f}%, highest {free.max():.1f}%, gcells {levels}; "
          f"{int(over.sum())} gcells over a layer's capacity")


if __name__ == "__main__":
    main()
