#!/usr/bin/env python3
#==============================================================================
# lef_summary.py  Pin sides, layers and obstructions of the LEF view
#==============================================================================

import re
import sys

# Floorplan sides and layers of the signal ports, by port name without its
# index; every other signal port is on the north edge.
EDGES = {
    "eq_data":   ("west", "M4"),
    "eq_valid":  ("west", "M4"),
    "fec_data":  ("east", "M4"),
    "fec_valid": ("east", "M4"),
}
NORTH = ("north", "M5")

# Buses placed lane by lane from the south edge, so bit order is height order
ORDERED = ["eq_data", "fec_data"]


def parse(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(word) for word in words[-4:])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    sys.exit(f"lef_summary: {path}:{number}: rectangle outside a pin or OBS")
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword == "END" and len(words) > 1 and words[1] == "LIBRARY":
                macro["complete"] = True
    if "size" not in macro or not macro["pins"] or "complete" not in macro:
        sys.exit(f"lef_summary: {path}: no SIZE, no PIN or no END LIBRARY found")
    return macro


def side(box, width, height):
    x1, y1, x2, y2 = box
    sides = []
    if x1 <= 0.0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    if y1 <= 0.0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    return "/".join(sides) if sides else "inside"


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


# Union area of rectangles, by sweeping over the distinct x intervals
def covered_area(boxes):
    edges = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        length = 0.0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        area += length * (right - left)
    return area


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_summary.py LEF")
    macro = parse(sys.argv[1])
    width, height = macro["size"]
    misses = 0

    print(f"Outline {width:.3f} by {height:.3f} um, {len(macro['pins'])} pins")
    print()

    # Signal ports by group
    groups = {}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups.setdefault(base_name(pin["name"]), []).append(pin)
    print(f"{'Group':<14}{'Pins':>6}  {'Side':<11}{'Layer':<7}{'Along the edge (um)':<22}{'Expected':<12}Verdict")
    for group in sorted(groups):
        pins = groups[group]
        sides = sorted({side(box, width, height) for pin in pins for layer, box in pin["shapes"]})
        layers = sorted({layer for pin in pins for layer, box in pin["shapes"]})
        along = [(box[1] + box[3]) / 2 if sides[0] in ("west", "east") else (box[0] + box[2]) / 2
                 for pin in pins for layer, box in pin["shapes"]]
        expected = EDGES.get(group, NORTH)
        problems = []
        if sides != [expected[0]] or layers != [expected[1]]:
            problems.append("side or layer")
        if any(not pin["shapes"] for pin in pins):
            problems.append("pin without shape")
        if group in ORDERED:
            heights = [min(box[1] for layer, box in pin["shapes"]) for pin in sorted(pins, key=lambda p: index(p["name"]))]
            if any(lower >= upper for lower, upper in zip(heights, heights[1:])):
                problems.append("bit order")
        verdict = "MISS " + ", ".join(problems) if problems else "ok"
        misses += len(problems)
        span = f"{min(along):8.3f} to {max(along):8.3f}"
        print(f"{group:<14}{len(pins):>6}  {'/'.join(sides):<11}{'/'.join(layers):<7}{span:<22}"
              f"{expected[0] + ' ' + expected[1]:<12}{verdict}")
    print()

    # Supply pins
    print(f"{'Supply':<8}{'Layer':<7}{'Shapes':>7}  {'Width (um)':<12}{'Pitch (um)':<12}Extent in y (um)")
    for pin in macro["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, box in pin["shapes"]:
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in sorted(by_layer.items()):
            widths = sorted({round(box[2] - box[0], 3) for box in boxes})
            lefts = sorted(box[0] for box in boxes)
            pitches = sorted({round(right - left, 3) for left, right in zip(lefts, lefts[1:])})
            extent = f"{min(box[1] for box in boxes):.3f} to {max(box[3] for box in boxes):.3f}"
            print(f"{pin['name']:<8}{layer:<7}{len(boxes):>7}  {'/'.join(map(str, widths)):<12}"
                  f"{'/'.join(map(str, pitches)):<12}{extent}")
    print()

    # Obstructions
    # A layer is open over the block only outside its obstructions' bounding
    # box, or in gaps inside it that the coverage shows.
    print(f"{'Layer':<8}{'Covered':>8}  {'Open strips at the edges (um)':<36}Gaps inside")
    for layer, boxes in macro["obstructions"].items():
        area = covered_area(boxes)
        left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
        right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
        strips = [f"{name} {size:.3f}" for name, size in
                  (("west", left), ("south", bottom), ("east", width - right), ("north", height - top)) if size > 0.0005]
        gaps = (right - left) * (top - bottom) - area
        print(f"{layer:<8}{100 * area / (width * height):7.1f}%  {', '.join(strips) or 'none':<36}"
              f"{'none' if gaps < 0.001 else f'{gaps:.3f} um2'}")
    print()

    print(f"lef_summary: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
