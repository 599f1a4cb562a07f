"""Die and core outlines of rxeq_slice for ORFS, from the die height.

The die is a 1.6:1 rectangle less its northeast corner (35% of the width by
40% of the height). The core is the die inset by the margin on every edge,
the notch's inner edges included. Coordinates are snapped to the placement
grid (0.054 um sites, 0.27 um rows).

usage: outline.py die|core HEIGHT MARGIN
       outline.py height AREA MARGIN UTILIZATION   (the die height that gives
       AREA um2 of cells and macros that utilization of the L core)
"""
import math
import sys

ASPECT = 1.6
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
SITE = 0.054
ROW = 0.27


def snap(value, step):
    return round(round(value / step) * step, 3)


def outline(kind, height, margin):
    height = snap(height, ROW)
    width = snap(ASPECT * height, SITE)
    notch_x = snap((1 - NOTCH_WIDTH) * width, SITE)
    notch_y = snap((1 - NOTCH_HEIGHT) * height, ROW)
    inset = margin if kind == "core" else 0.0
    points = [
        (inset, inset),
        (width - inset, inset),
        (width - inset, notch_y - inset),
        (notch_x - inset, notch_y - inset),
        (notch_x - inset, height - inset),
        (inset, height - inset),
    ]
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def core_area(height, margin):
    width = ASPECT * height
    return (width - 2 * margin) * (height - 2 * margin) - NOTCH_WIDTH * width * NOTCH_HEIGHT * height


def height_for(area, margin, utilization):
    # core_area(h) = a h^2 + b h + c, solved for core_area = area / utilization
    a = ASPECT - NOTCH_WIDTH * ASPECT * NOTCH_HEIGHT
    b = -2 * margin * (ASPECT + 1)
    c = 4 * margin * margin - area / utilization
    return (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] in ("die", "core"):
        print(outline(sys.argv[1], float(sys.argv[2]), float(sys.argv[3])))
    elif len(sys.argv) == 5 and sys.argv[1] == "height":
        area, margin, utilization = (float(value) for value in sys.argv[2:])
        height = height_for(area, margin, utilization)
        print(f"{height:.3f} (snapped {snap(height, ROW):.3f}, core {core_area(snap(height, ROW), margin):.0f} um2)")
    else:
        sys.exit(__doc__)
