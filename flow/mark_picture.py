#!/usr/bin/env python3
"""Marks cells on a layout picture that covers exactly the die, as red squares."""

import argparse
import struct
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"mark_picture: {path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace != 0:
        raise SystemExit("mark_picture: only 8-bit RGBA pictures without interlace are read")
    raw = zlib.decompress(compressed)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for i in range(stride):
            left = line[i - 4] if i >= 4 else 0
            up = previous[i]
            corner = previous[i - 4] if i >= 4 else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + ((left + up) >> 1)) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if distances[0] <= distances[1] and distances[0] <= distances[2] else \
                    up if distances[1] <= distances[2] else corner
                line[i] = (line[i] + predictor) & 0xFF
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("cells", help="one cell a line: name, master and its place in database units")
    parser.add_argument("output")
    parser.add_argument("--die-um", nargs=2, type=float, required=True, help="die width and height")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    arguments = parser.parse_args()

    width, height, rows = read_png(arguments.picture)
    scale_x = width / arguments.die_um[0]
    scale_y = height / arguments.die_um[1]
    marked = 0
    for line in open(arguments.cells):
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) < 4:
            continue
        x = int(int(words[2]) / arguments.units * scale_x)
        y = int(height - 1 - int(words[3]) / arguments.units * scale_y)
        for row in range(max(0, y - 1), min(height, y + 2)):
            for column in range(max(0, x - 1), min(width, x + 2)):
                rows[row][column * 4:column * 4 + 4] = b"\xff\x20\x20\xff"
        marked += 1
    write_png(arguments.output, width, height, rows)
    print(f"mark_picture: {marked} cells marked on {arguments.output}")


if __name__ == "__main__":
    main()
