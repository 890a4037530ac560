"""Draws a placed design as a small PNG, cells coloured by unit."""
import argparse
import struct
import sys
import zlib

UNITS = [
    ("u_ingress_fifo", (230, 159, 0)),
    ("u_packet_parser", (240, 228, 66)),
    ("u_despreader", (86, 180, 233)),
    ("u_port_detector", (0, 114, 178)),
    ("u_delay_spread", (0, 158, 115)),
    ("u_lane_sequencer", (204, 121, 167)),
    ("g_lane[0]", (213, 94, 0)),
    ("g_lane[1]", (170, 60, 0)),
    ("g_lane[2]", (120, 40, 0)),
    ("u_estimate_writer", (150, 100, 200)),
    ("u_egress", (120, 200, 120)),
]
OTHER = (190, 190, 190)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    name = name.replace("\\", "")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("text")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    arguments = parser.parse_args()

    die = None
    shapes = []
    with open(arguments.text) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("cell", "macro"):
                box = [float(value) for value in fields[2:6]]
                shapes.append((fields[0], fields[1], box))
            else:
                sys.exit(f"plot_placement: unreadable line: {line.strip()}")
    if die is None or not shapes:
        sys.exit("plot_placement: no die or no instances")

    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)

    # Macros first, cells on top
    for kind, name, box in shapes:
        if kind == "macro":
            fill(box, MACRO)
    for kind, name, box in shapes:
        if kind == "cell" and not name.startswith(("TAP", "PHY", "FILLER")):
            fill(box, colour_of(name))
    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
