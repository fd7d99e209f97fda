"""Draw the boxes from layout_boxes.tcl as a small PNG."""

import argparse

import klayout.lay as lay
import numpy

COLOURS = {
    "cell": (150, 170, 200),
    "macro": (40, 80, 160),
    "strap": (230, 160, 50),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=600)
    arguments = parser.parse_args()

    with open(arguments.boxes) as source:
        rows = [line.split() for line in source if line.strip()]
    x0, y0, x1, y1 = (int(value) for value in rows[0][1:])
    scale = arguments.size / max(x1 - x0, y1 - y0)
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Cells first, then macros, with straps drawn thin on top
    for kind in ("cell", "macro", "strap"):
        for row in rows[1:]:
            if row[0] != kind:
                continue
            left, bottom, right, top = (int(value) for value in row[1:])
            column_from = int((left - x0) * scale)
            column_to = max(column_from + 1, int((right - x0) * scale))
            row_from = int((y1 - top) * scale)
            row_to = max(row_from + 1, int((y1 - bottom) * scale))
            image[row_from:row_to, column_from:column_to] = COLOURS[kind]

    # Die outline
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

    pixels = lay.PixelBuffer(width, height)
    for row in range(height):
        for column in range(width):
            red, green, blue = image[row, column]
            pixels.set_pixel(column, row, 0xFF000000 | (int(red) << 16) | (int(green) << 8) | int(blue))
    pixels.write_png(arguments.png)


if __name__ == "__main__":
    main()
