"""Heat map of one layer's global-route use, from the CSV that flow/spm_group/m5_map.tcl writes."""
import csv
import struct
import sys
import zlib


def colour(share):
    # green under 50%, yellow to 80%, red beyond, black at overflow
    if share > 1.0:
        return (0, 0, 0)
    if share > 0.8:
        return (220, 40, 40)
    if share > 0.5:
        return (230, 200, 40)
    level = int(80 + 150 * share / 0.5)
    return (40, level, 60)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(csv_path, png_path, scale=3):
    cells = {}
    macros = []
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            if row["kind"] == "gcell":
                cells[(int(row["i"]), int(row["j"]))] = (float(row["usage"]), float(row["capacity"]))
            else:
                macros.append(tuple(int(row[key]) for key in ("i", "j", "usage", "capacity")))
    if not cells:
        sys.exit("no gcells in " + csv_path)
    columns = max(i for i, _ in cells) + 1
    rows = max(j for _, j in cells) + 1
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for (i, j), (usage, capacity) in cells.items():
        pixel = colour(usage / capacity if capacity > 0 else (2.0 if usage > 0 else 0.0))
        for dy in range(scale):
            for dx in range(scale):
                pixels[(rows - 1 - j) * scale + dy][i * scale + dx] = pixel
    for x_low, y_low, x_high, y_high in macros:
        for i in range(x_low * scale, (x_high + 1) * scale):
            for j in (y_low, y_high):
                pixels[(rows - 1 - j) * scale][i] = (0, 0, 200)
        for j in range(y_low, y_high + 1):
            for i in (x_low, x_high):
                for dy in range(scale):
                    pixels[(rows - 1 - j) * scale + dy][i * scale] = (0, 0, 200)
    write_png(png_path, pixels, columns * scale, rows * scale)
    shares = [usage / capacity for usage, capacity in cells.values() if capacity > 0]
    print(f"{png_path}: {columns} x {rows} gcells, worst {max(shares):.0%}, "
          f"{sum(share > 0.8 for share in shares)} gcells over 80%, {sum(share > 1.0 for share in shares)} over 100%")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
