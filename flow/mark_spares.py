# ------------------------------------------------------------
# mark_spares.py : spare clusters marked on a layout picture
# ------------------------------------------------------------

"""Marks each spare cell of a routed DEF on a picture of the die that
flow/routed_picture.tcl saved (its area is the die, so pixels map
linearly), and draws a frame round each cluster."""

import re
import struct
import sys
import zlib

MARK = (255, 0, 255, 255)
FRAME = (255, 255, 0, 255)
USED = (0, 255, 255, 255)


def read_def(path):
    units = 1000.0
    die = None
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif line.lstrip().startswith("- spare_"):
                found = re.search(r"- (spare_(c\d+)_\S+) \S+ .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    spares.append((found.group(2), int(found.group(4)) / units, int(found.group(5)) / units,
                                   found.group(1)))
    if die is None:
        sys.exit("mark_spares: no DIEAREA in %s" % path)
    if not spares:
        sys.exit("mark_spares: no spare cell in %s" % path)
    return die, spares


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("mark_spares: %s is not a PNG" % path)
    position, chunks, header = 8, [], None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit("mark_spares: only 8-bit RGB or RGBA pictures without interlace")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows, previous = [], bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                near = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up),
                           (abs(estimate - corner), 2, corner))[2]
                line[i] = (line[i] + near) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: mark_spares.py ROUTED.def IN.png OUT.png [USED_LIST]")
    used = set()
    if len(sys.argv) == 5:
        used = set(re.findall(r"\bspare_c\d+_\w+", open(sys.argv[4]).read()))
    die, spares = read_def(sys.argv[1])
    width, height, channels, rows = read_png(sys.argv[2])

    def pixel(x, y):
        return (int((x - die[0]) / (die[2] - die[0]) * (width - 1)),
                int((die[3] - y) / (die[3] - die[1]) * (height - 1)))

    def paint(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            rows[py][px * channels:(px + 1) * channels] = bytes(colour[:channels])

    clusters = {}
    for cluster, x, y, name in sorted(spares, key=lambda spare: spare[3] in used):
        clusters.setdefault(cluster, []).append((x, y))
        px, py = pixel(x, y)
        size, colour = (4, USED) if name in used else (1, MARK)
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                paint(px + dx, py + dy, colour)
    for places in clusters.values():
        left, right = pixel(min(p[0] for p in places) - 15, 0)[0], pixel(max(p[0] for p in places) + 15, 0)[0]
        top, bottom = pixel(0, max(p[1] for p in places) + 15)[1], pixel(0, min(p[1] for p in places) - 15)[1]
        for px in range(left, right + 1):
            paint(px, top, FRAME)
            paint(px, bottom, FRAME)
        for py in range(top, bottom + 1):
            paint(left, py, FRAME)
            paint(right, py, FRAME)
    write_png(sys.argv[3], width, height, channels, rows)
    marked = sum(1 for spare in spares if spare[3] in used)
    if used and marked != len(used):
        sys.exit("mark_spares: %d used spares listed, %d found" % (len(used), marked))
    print("mark_spares: %d spares in %d clusters marked, %d of them used" % (len(spares), len(clusters), marked))


if __name__ == "__main__":
    main()
