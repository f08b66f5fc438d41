#!/usr/bin/env python3
# Layout and drop pictures

import argparse
import struct
import zlib

import numpy as np

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
    (148, 103, 189), (140, 86, 75), (227, 119, 194), (188, 189, 34),
    (23, 190, 207), (120, 150, 60), (200, 160, 40), (90, 90, 200),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_rects(path):
    die = None
    rects = []
    with open(path) as file:
        for line in file:
            kind, unit, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            else:
                rects.append((kind, unit, box))
    return die, rects


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.height = max(1, int(round((die[3] - die[1]) * self.scale)))
        self.image = np.full((self.height, width, 3), 255, dtype=np.uint8)

    def span(self, box):
        x0 = int((box[0] - self.die[0]) * self.scale)
        x1 = max(x0 + 1, int((box[2] - self.die[0]) * self.scale))
        top = self.height - int((box[3] - self.die[1]) * self.scale)
        bottom = max(top + 1, self.height - int((box[1] - self.die[1]) * self.scale))
        return max(0, top), bottom, max(0, x0), x1

    def fill(self, box, colour):
        top, bottom, left, right = self.span(box)
        self.image[top:bottom, left:right] = colour

    def frame(self, box, colour):
        top, bottom, left, right = self.span(box)
        self.image[top, left:right] = colour
        self.image[bottom - 1, left:right] = colour
        self.image[top:bottom, left] = colour
        self.image[top:bottom, right - 1] = colour


def drop_colour(fraction):
    # Blue at no drop, through green and yellow, to red at the top of the scale
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low, high))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rects")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--voltages", help="OpenROAD voltage file of one net")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--ground", action="store_true", help="the net is a ground")
    parser.add_argument("--scale-pct", type=float, default=3.0)
    parser.add_argument("--bumps", help="feed points, one x,y,... a line")
    args = parser.parse_args()

    die, rects = read_rects(args.rects)
    canvas = Canvas(die, args.width)
    print(f"Plotting {len(rects)} instances on {canvas.image.shape[1]} x {canvas.height} pixels")

    # Draw the cells by unit, or faintly under a drop map
    units = sorted({unit for kind, unit, _ in rects if kind == "cell" and unit != "top"})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    for kind, unit, box in rects:
        if kind == "cell":
            colour = (225, 225, 225) if args.voltages else colours.get(unit, (150, 150, 150))
            canvas.fill(box, colour)
        elif kind == "tap":
            canvas.fill(box, (200, 200, 200))
    for kind, unit, box in rects:
        if kind == "macro":
            if not args.voltages:
                canvas.fill(box, (110, 110, 120))
            canvas.frame(box, (40, 40, 40))

    # Colour each supply pin by its drop
    if args.voltages:
        worst = 0.0
        with open(args.voltages) as file:
            next(file)
            points = []
            for line in file:
                fields = line.rstrip().split(",")
                x, y, volts = float(fields[-3]), float(fields[-2]), float(fields[-1])
                drop = volts if args.ground else args.supply - volts
                percent = 100.0 * drop / args.supply
                worst = max(worst, percent)
                points.append((percent, x, y))
        points.sort()
        size = 1.5 / canvas.scale
        for percent, x, y in points:
            canvas.fill((x - size, y - size, x + size, y + size), drop_colour(percent / args.scale_pct))
        print(f"Worst drop {worst:.2f}% of {args.supply} V, scale 0 to {args.scale_pct}%")

    # Mark the feed points
    if args.bumps:
        with open(args.bumps) as file:
            for line in file:
                x, y = (float(value) for value in line.split(",")[:2])
                size = 3.0 / canvas.scale
                canvas.frame((x - size, y - size, x + size, y + size), (0, 0, 0))

    write_png(args.out, canvas.image)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
