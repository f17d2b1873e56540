# =============================================================================
# layout_picture.py   draw cell boxes by class into a PNG
# =============================================================================
import struct
import sys
import zlib

import numpy

COLOURS = {
    "die":    (255, 255, 255),
    "fill":   (235, 235, 235),
    "tap":    (200, 200, 200),
    "logic":  (120, 150, 200),
    "buffer": (240, 170, 60),
    "flop":   (60, 150, 90),
    "gate":   (200, 40, 160),
    "clock":  (220, 30, 30),
    "macro":  (40, 40, 90),
}
ORDER = ["fill", "tap", "logic", "buffer", "flop", "gate", "clock", "macro"]

def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))

def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py BOXES PNG WIDTH")
    box_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    boxes = {name: [] for name in ORDER}
    die = None
    with open(box_file) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in COLOURS:
                sys.exit("layout_picture: line %d not understood: %s" % (number, line.strip()))
            box = [float(value) for value in fields[1:]]
            if fields[0] == "die":
                die = box
            else:
                boxes[fields[0]].append(box)
    if die is None or not any(boxes.values()):
        sys.exit("layout_picture: no die or no cells in " + box_file)

    # Pixels per um from the die width, y upward
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, width, 3), COLOURS["die"], dtype=numpy.uint8)
    for name in ORDER:
        for x0, y0, x1, y1 in boxes[name]:
            left = int((x0 - die[0]) * scale)
            right = max(left + 1, int((x1 - die[0]) * scale))
            top = height - max(1, int((y1 - die[1]) * scale))
            bottom = max(top + 1, height - int((y0 - die[1]) * scale))
            image[max(0, top):bottom, max(0, left):right] = COLOURS[name]
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    write_png(png_file, image)
    counts = ", ".join("%s %d" % (name, len(boxes[name])) for name in ORDER)
    print("layout_picture: wrote %s (%d x %d): %s" % (png_file, width, height, counts))

main()
