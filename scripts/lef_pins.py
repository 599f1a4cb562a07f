#!/usr/bin/env python3
"""Compare a LEF abstract's pin shapes with a reference DEF's PINS section.

usage: lef_pins.py REFERENCE.def BLOCK.lef

Sign-off's frozen check compares the signal pins' shapes but not the supply
pins', and the chip's grid joins the M9 straps at their pitch and offset, so
every shape of every pin, VDD and VSS included, must match to the nanometre.
"""

import re
import sys


def fail(message):
    print(f"LEF PINS FAIL ({message})")
    sys.exit(1)


def def_pins(path):
    text = open(path).read()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"no PINS section in {path}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    scale = int(units.group(1))
    count = int(section.group(1))
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(places) != 1 or not shapes:
            fail(f"pin {name} in {path}: {len(places)} placements and {len(shapes)} shapes, one placement expected")
        x, y, orientation = places[0]
        if orientation != "N":
            fail(f"pin {name} in {path}: orientation {orientation} is not read")
        x, y = int(x), int(y)
        rects = set()
        for layer, x1, y1, x2, y2 in shapes:
            rects.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        pins[name] = rects
    if len(pins) != count:
        fail(f"{path} declares {count} pins and holds {len(pins)}")
    return pins, scale


def lef_pins(path, scale):
    pins = {}
    name = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name, layer = words[1], None
            pins[name] = set()
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name is None:
            continue
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"{path}:{number}: unreadable RECT")
            coords = [round(float(value) * scale) for value in words[1:5]]
            pins[name].add((layer, *coords))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {words[0]} in pin {name} is not read")
    if not pins:
        fail(f"no PIN in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_pins.py REFERENCE.def BLOCK.lef")
    reference, scale = def_pins(sys.argv[1])
    block = lef_pins(sys.argv[2], scale)
    problems = []
    for name in sorted(set(reference) | set(block)):
        if name not in block:
            problems.append(f"{name} missing from the LEF")
        elif name not in reference:
            problems.append(f"{name} not in the reference")
        elif reference[name] != block[name]:
            moved = sorted(reference[name] - block[name])[:2]
            added = sorted(block[name] - reference[name])[:2]
            problems.append(f"{name}: reference shapes {moved} not in the LEF, LEF shapes {added} not in the reference")
    shapes = sum(len(rects) for rects in reference.values())
    supply = sum(len(reference.get(pin, ())) for pin in ("VDD", "VSS"))
    if problems:
        for problem in problems[:20]:
            print(problem)
        fail(f"{len(problems)} of {len(reference)} pins differ")
    print(f"LEF PINS PASS ({len(reference)} pins, {shapes} shapes, {supply} of them VDD and VSS straps, equal to the nanometre)")


if __name__ == "__main__":
    main()
