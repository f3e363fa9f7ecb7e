"""Draws where the global router overflowed, as a PNG, with no imaging package.

Usage: congestion_picture.py DIE_W_UM DIE_H_UM OUT.png REPORT [REPORT ...]

Each REPORT is a congestion report of the global router (congestion-N.rpt,
written every fifth round of its overflow iterations by the flow's
-congestion_report_iter_step), with one entry a GCell that overflows: its
direction, box and overflow. The picture shows the die in grey and each
overflowing GCell of the first report (the earliest round) in red for
horizontal and blue for vertical overflow. The script prints the entries
of each report and the ten columns of 5 um that hold the most.
(The router's own congestion heat map needs the GUI and is not written by
a batch session: gui::dump_heatmap answers GUI-0072.)
"""
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) overflow:(\d+)"
                   r".*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_report(path):
    text = open(path).read()
    entries = [(kind, int(cap), int(use), int(over), float(x0), float(y0), float(x1), float(y1))
               for kind, cap, use, over, x0, y0, x1, y1 in ENTRY.findall(text)]
    if text.count("violation type:") != len(entries):
        raise SystemExit(f"congestion_picture: {path}: {text.count('violation type:')} entries, "
                         f"{len(entries)} parsed")
    return entries


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main(die_w, die_h, png_path, reports, width_px=400):
    scale = width_px / die_w
    height_px = int(die_h * scale) + 1
    image = [[(225, 225, 225)] * width_px for _ in range(height_px)]
    for index, path in enumerate(reports):
        entries = read_report(path)
        overflow = sum(entry[3] for entry in entries)
        print(f"{path}: {len(entries)} GCells over capacity, overflow {overflow}")
        columns = {}
        for entry in entries:
            column = int(entry[4] // 5) * 5
            columns[column] = columns.get(column, 0) + entry[3]
        top = sorted(columns.items(), key=lambda item: -item[1])[:10]
        print("  columns (x from, overflow): " + ", ".join(f"{x} um {over}" for x, over in top))
        if index:
            continue
        for kind, _, _, over, x0, y0, x1, y1 in entries:
            colour = (210, 30, 30) if kind == "Horizontal" else (30, 60, 210)
            px0, py0 = int(x0 * scale), int(y0 * scale)
            px1, py1 = max(int(x1 * scale), px0 + 2), max(int(y1 * scale), py0 + 2)
            for y in range(max(py0, 0), min(py1, height_px)):
                for x in range(max(px0, 0), min(px1, width_px)):
                    image[height_px - 1 - y][x] = colour
    write_png(png_path, image)


if __name__ == "__main__":
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    main(float(sys.argv[1]), float(sys.argv[2]), sys.argv[3], sys.argv[4:])
