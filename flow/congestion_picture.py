"""Draws the global router's congestion map as a PNG, with no imaging package.

Usage: congestion_picture.py MAP.csv OUT.png [WIDTH_PX]

MAP.csv is what groute_post.tcl writes with gui::dump_heatmap Routing: one row
a GCell, its box in um and its usage in percent. White is unused, yellow 50%,
red 100% and black over 100%. The script prints the share of GCells over 80%
and 100%, and the most used GCells.
"""
import csv
import struct
import sys
import zlib


def read_map(path):
    cells = []
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            try:
                values = [float(value) for value in row]
            except ValueError:
                continue
            if len(values) < 5:
                raise SystemExit(f"congestion_picture: row with {len(values)} fields in {path}: {row}")
            cells.append((values[0], values[1], values[2], values[3], values[-1]))
    if not cells:
        raise SystemExit(f"congestion_picture: no GCell rows in {path}")
    return cells


def colour(usage):
    if usage > 100.0:
        return (0, 0, 0)
    if usage <= 50.0:
        shade = usage / 50.0
        return (255, 255, int(255 * (1 - shade)))
    shade = (usage - 50.0) / 50.0
    return (255, int(255 * (1 - shade)), 0)


def main(map_path, png_path, width_px=560):
    cells = read_map(map_path)
    x0 = min(cell[0] for cell in cells)
    y0 = min(cell[1] for cell in cells)
    x1 = max(cell[2] for cell in cells)
    y1 = max(cell[3] for cell in cells)
    scale = width_px / (x1 - x0)
    width = width_px
    height = int((y1 - y0) * scale) + 1
    image = [[(200, 200, 255)] * width for _ in range(height)]
    for cx0, cy0, cx1, cy1, usage in cells:
        px0, px1 = int((cx0 - x0) * scale), max(int((cx1 - x0) * scale), int((cx0 - x0) * scale) + 1)
        py0, py1 = int((cy0 - y0) * scale), max(int((cy1 - y0) * scale), int((cy0 - y0) * scale) + 1)
        paint = colour(usage)
        for y in range(max(py0, 0), min(py1, height)):
            row = image[height - 1 - y]
            for x in range(max(px0, 0), min(px1, width)):
                row[x] = paint
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))

    over_80 = sum(1 for cell in cells if cell[4] > 80.0)
    over_100 = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"congestion: {len(cells)} GCells, {over_80} over 80% ({100.0 * over_80 / len(cells):.1f}%), "
          f"{over_100} over 100%")
    for cell in sorted(cells, key=lambda cell: -cell[4])[:10]:
        print(f"  {cell[4]:6.1f}% at ({cell[0]:.1f}, {cell[1]:.1f}) to ({cell[2]:.1f}, {cell[3]:.1f}) um")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], *(int(value) for value in sys.argv[3:]))
