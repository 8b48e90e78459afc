#!/usr/bin/env python3
"""Metal gaps at short edges and corners, where no pair of facing edges spans the gap."""
import argparse
import re
import sys

import klayout.db as db


def layer_numbers(technology):
    text = open(technology).read()
    numbers = {}
    for name, layer, purpose in re.findall(r"'(M\d)(?:\.PIN)? : (\d+)/(\d+)'", text):
        numbers.setdefault(name, []).append((int(layer), int(purpose)))
    return numbers


def minimum_spacing(lef):
    spacing = {}
    layer = None
    table = False
    for line in open(lef):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, table = words[1], False
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["SPACING"] and len(words) == 3 and words[2] == ";":
            spacing.setdefault(layer, float(words[1]))
        elif layer and words[:1] == ["SPACINGTABLE"]:
            table = True
        elif layer and table and words[:1] == ["WIDTH"] and len(words) >= 3 and float(words[1]) == 0.0:
            spacing.setdefault(layer, float(words[2]))
            table = False
    return spacing


def overlap(first, second):
    """Length over which two edges face each other, measured along the first one."""
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high - low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high - low
    return 0


def nearest(point, edge):
    """The point of an axis-parallel edge nearest to a point."""
    x = min(max(point.x, min(edge.p1.x, edge.p2.x)), max(edge.p1.x, edge.p2.x))
    y = min(max(point.y, min(edge.p1.y, edge.p2.y)), max(edge.p1.y, edge.p2.y))
    return db.Point(x, y)


def closest(first, second):
    """The two nearest points of two edges that do not face each other, and their distance."""
    candidates = []
    for point in (first.p1, first.p2):
        other = nearest(point, second)
        candidates.append((point.distance(other), (point.x, point.y), (other.x, other.y)))
    for point in (second.p1, second.p2):
        other = nearest(point, first)
        candidates.append((point.distance(other), (other.x, other.y), (point.x, point.y)))
    distance, one, two = min(candidates)
    return distance, tuple(sorted((one, two)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--lef", required=True, help="the kit's technology LEF, for each layer's minimum spacing")
    parser.add_argument("--layers", nargs="+", default=[f"M{n}" for n in range(1, 10)])
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.tech)
    spacing = minimum_spacing(arguments.lef)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL no cell {arguments.top} in {arguments.gds}")
        return 1

    failed = False
    for name in arguments.layers:
        if name not in numbers or name not in spacing:
            print(f"FAIL {name}: no layer number or no minimum spacing found")
            failed = True
            continue
        metal = db.Region()
        for layer, purpose in numbers[name]:
            index = layout.find_layer(layer, purpose)
            if index is not None:
                metal.insert(top.begin_shapes_rec(index))
        if metal.is_empty():
            print(f"FAIL {name}: no shapes")
            failed = True
            continue
        metal.merge()

        # Gaps up to twice the spacing by the true distance, less those where two edges face each other
        limit = round(spacing[name] / layout.dbu)
        pairs = metal.space_check(2 * limit, False, db.Metrics.Euclidian)
        gaps = {}
        for pair in pairs.each():
            if overlap(pair.first, pair.second) > 0:
                continue
            distance, ends = closest(pair.first, pair.second)
            gaps[ends] = distance
        gaps = sorted((distance, db.Point((ends[0][0] + ends[1][0]) // 2, (ends[0][1] + ends[1][1]) // 2))
                      for ends, distance in gaps.items())
        narrow = [gap for gap in gaps if gap[0] < limit]
        smallest = f"smallest {gaps[0][0] * layout.dbu * 1000:.0f} nm" if gaps else f"none within {2 * spacing[name] * 1000:.0f} nm"
        if narrow:
            failed = True
            places = "; ".join(f"({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f}) {distance * layout.dbu * 1000:.0f} nm"
                               for distance, point in narrow[:arguments.show])
            print(f"FAIL {name}: {len(narrow)} gap{'s' * (len(narrow) != 1)} below {spacing[name] * 1000:.0f} nm at corners or short edges, "
                  f"{smallest}: {places}")
        else:
            print(f"PASS {name}: no gap below {spacing[name] * 1000:.0f} nm at corners or short edges, {smallest} "
                  f"({len(gaps)} within {2 * spacing[name] * 1000:.0f} nm, {metal.count()} shapes)")
    print("short gaps: FAIL" if failed else "short gaps: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
