#!/usr/bin/env python3
"""Hand-off LEF of the block, from the layout tool's abstract of the final database."""
import argparse
import collections
import re
import sys

CLOCKS = {"clk_core", "hclk", "clk_link"} | {f"{way}_fclk[{lane}]" for way in ("rx", "tx") for lane in range(4)}
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def pin_order():
    """Signal pins by edge, each edge's list running south to north or west to east."""
    host = {}
    for way in ("rx", "tx"):
        host[way] = [f"host_{way}_valid", f"host_{way}_ready", f"host_{way}_sop", f"host_{way}_eop",
                     *bus(f"host_{way}_keep", 0, 7), *bus(f"host_{way}_data", 0, 255)]
    north = ["scan_en", *bus("scan_in", 0, 15), *bus("scan_out", 0, 15), "clk_core", "core_rst_n", "hclk",
             "hresetn", "ahb_hsel", *bus("ahb_haddr", 0, 13), *bus("ahb_htrans", 0, 1), "ahb_hwrite",
             *bus("ahb_hsize", 0, 2), "ahb_hready", *bus("ahb_hwdata", 0, 31), "ahb_hreadyout", "ahb_hresp",
             *bus("ahb_hrdata", 0, 31)]
    east = []
    lanes = {}
    for lane in range(4):
        first = 16 * lane
        for way in ("rx", "tx"):
            pins = [f"{way}_frame[{lane}]", *bus(f"{way}_data", first, first + 7), f"{way}_fclk[{lane}]",
                    *bus(f"{way}_data", first + 8, first + 15)]
            lanes[f"{way} lane {lane}"] = pins
            east += pins
        if lane == 1:
            east += ["clk_link", "link_rst_n"]
    return {"west": host["rx"] + host["tx"], "north": north, "east": east}, host, lanes


def read_abstract(path):
    text = open(path).read()
    head = text[:text.index("  PIN ")]
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        rects = [(layer, tuple(map(float, numbers.split())))
                 for layer, block in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body)
                 for numbers in re.findall(r"RECT\s+([^;]+);", block)]
        pins[name] = {"body": body, "rects": rects}
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    return head, pins, (float(size.group(1)), float(size.group(2)))


def read_shapes(path):
    shapes = {"band": [], "strap": collections.defaultdict(list), "via": collections.defaultdict(list), "spacing": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "die":
            shapes["die"] = tuple(map(float, words[1:5]))
        elif words[0] == "spacing":
            shapes["spacing"][words[1]] = float(words[2])
        elif words[0] == "band":
            shapes["band"].append((words[1], tuple(map(float, words[2:6]))))
        elif words[0] in ("strap", "via"):
            shapes[words[0]][(words[1], words[2])].append(tuple(map(float, words[3:7])))
        else:
            raise ValueError(f"{path}: line of unknown kind: {line.strip()}")
    return shapes


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def pin_edge(rects, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in rects:
        if x0 == 0:
            edges.add("west")
        if x1 == width:
            edges.add("east")
        if y1 == height:
            edges.add("north")
        if y0 == 0:
            edges.add("south")
    return edges


def centre(rects, edge):
    _, (x0, y0, x1, y1) = rects[0]
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def check_order(pins, width, height):
    """Faults of the pins against the floorplan's order, as lines of text."""
    edges, host, lanes = pin_order()
    faults = []
    listed = [name for names in edges.values() for name in names]
    missing = [name for name in listed if name not in pins]
    unknown = [name for name in pins if name not in listed and name not in ("VDD", "VSS")]
    if missing:
        faults.append(f"{len(missing)} pins of the floorplan order are not in the abstract: {' '.join(missing[:5])}")
    if unknown:
        faults.append(f"{len(unknown)} pins are in no edge's order: {' '.join(unknown[:5])}")
    place = {}
    for edge, names in edges.items():
        last = None
        for name in names:
            if name not in pins:
                continue
            found = pin_edge(pins[name]["rects"], width, height)
            if found != {edge}:
                faults.append(f"{name} is on the {' and '.join(sorted(found)) or 'no'} edge, not the {edge} edge")
                continue
            place[name] = centre(pins[name]["rects"], edge)
            if last is not None and place[name] <= place[last]:
                faults.append(f"{name} at {place[name]:.3f} um is not past {last} at {place[last]:.3f} um "
                              f"on the {edge} edge")
            last = name
    for way, half in (("rx", "south"), ("tx", "north")):
        wrong = [name for name in host[way] if name in place and (place[name] < height / 2) != (half == "south")]
        if wrong:
            faults.append(f"{len(wrong)} host_{way} pins are outside the {half} half of the west edge: {wrong[0]}")
    for lane, names in lanes.items():
        clock = names[9]
        if clock not in place or any(name not in place for name in names):
            continue
        below = sum(place[name] < place[clock] for name in names if name != clock)
        if abs(2 * below - (len(names) - 1)) > 1:
            faults.append(f"{clock} has {below} of its lane's {len(names) - 1} data and frame pins below it")
    return listed, faults


def merged_columns(rects):
    """Pieces that stand in one column, as one box from the lowest to the highest."""
    columns = collections.defaultdict(list)
    for rect in rects:
        columns[(rect[0], rect[2])].append(rect)
    return [(x0, min(r[1] for r in group), x1, max(r[3] for r in group)) for (x0, x1), group in sorted(columns.items())]


def openings(pins, layer, width, height, spacing):
    """The layer closed over the die, but for an opening around each of its pins.

    An opening is as deep as the pins of its edge and leaves the layer's spacing
    beside the pin, so the top can reach each pin from outside the die."""
    by_edge = collections.defaultdict(list)
    for pin in pins.values():
        for rect_layer, rect in pin["rects"]:
            if rect_layer != layer:
                continue
            for edge in pin_edge([(rect_layer, rect)], width, height):
                by_edge[edge].append(rect)
    depth = {edge: max((r[2] - r[0]) if edge in ("west", "east") else (r[3] - r[1]) for r in rects)
             for edge, rects in by_edge.items()}
    left, bottom = depth.get("west", 0), depth.get("south", 0)
    right, top = width - depth.get("east", 0), height - depth.get("north", 0)
    boxes = [(left, bottom, right, top)]
    for edge, rects in sorted(by_edge.items()):
        if edge in ("west", "east"):
            spans = sorted((r[1] - spacing, r[3] + spacing) for r in rects)
            low, high = (0, left) if edge == "west" else (right, width)
            start = 0
            for first, last in spans + [(height, height)]:
                if first > start:
                    boxes.append((low, start, high, first))
                start = max(start, last)
        else:
            spans = sorted((r[0] - spacing, r[2] + spacing) for r in rects)
            low, high = (top, height) if edge == "north" else (0, bottom)
            start = 0
            for first, last in spans + [(width, width)]:
                if first > start:
                    boxes.append((start, low, first, high))
                start = max(start, last)
    return boxes


def rect_line(rect):
    return "        RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the layout tool's abstract")
    parser.add_argument("--shapes", required=True, help="die, spacings, M7 bands and supply shapes")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    head, pins, (width, height) = read_abstract(arguments.abstract)
    shapes = read_shapes(arguments.shapes)
    if shapes.get("die") != (0.0, 0.0, width, height):
        print(f"FAIL die {shapes.get('die')} is not the abstract's outline 0 0 {width} {height}")
        return 1
    order, faults = check_order(pins, width, height)
    if len(shapes["band"]) != 3 or any(layer != "M7" for layer, _ in shapes["band"]):
        faults.append(f"expected three M7 bands, found {[layer for layer, _ in shapes['band']]}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    # Supply pins and the via stack metal
    supply = {}
    stacks = []
    for net in ("VDD", "VSS"):
        supply[net] = {}
        for layer in ("M9", "M8"):
            rects = shapes["strap"].get((net, layer), [])
            straps = [rect for rect in rects if max(rect[2] - rect[0], rect[3] - rect[1]) > 1.0]
            pieces = [rect for rect in rects if rect not in straps and not any(inside(rect, strap) for strap in straps)]
            vias = [rect for rect in shapes["via"].get((net, layer), [])
                    if not any(inside(rect, strap) for strap in straps)]
            supply[net][layer] = straps
            stacks += pieces + vias
        if not supply[net]["M8"] or not supply[net]["M9"]:
            print(f"FAIL {net} has no straps on M8 or M9")
            return 1

    # M7: closed but for the bands
    bands = sorted(rect for _, rect in shapes["band"])
    m7 = []
    start = 0.0
    for x0, _, x1, _ in bands + [(width, 0, width, 0)]:
        if x0 > start:
            m7.append((start, 0.0, x0, height))
        start = x1

    lines = [f"# Perentie-PSA abstract for chip integration, made by scripts/handoff_lef.py from the layout",
             f"# tool's abstract of the final database. Pins are listed west, north, then east, in pin order.",
             *[line for line in head.splitlines() if not line.startswith("#")]]
    for name in order:
        body = pins[name]["body"]
        if name in CLOCKS:
            body = body.replace("USE SIGNAL ;", "USE CLOCK ;")
        lines += [f"  PIN {name}", body.rstrip("\n"), f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in ("M9", "M8"):
            lines.append(f"      LAYER {layer} ;")
            lines += [rect_line(rect) for rect in sorted(supply[net][layer])]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in CLOSED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        if layer in shapes["spacing"]:
            boxes = openings(pins, layer, width, height, shapes["spacing"][layer])
        else:
            boxes = [(0.0, 0.0, width, height)]
        lines += [rect_line(box) for box in boxes]
    lines.append("    LAYER M7 ;")
    lines += [rect_line(box) for box in m7]
    if stacks:
        lines.append("    LAYER M8 ;")
        lines += [rect_line(box) for box in merged_columns(stacks)]
    lines += ["  END", "END perentie_psa", "", "END LIBRARY", ""]
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))

    counts = collections.Counter(edge for edge, names in pin_order()[0].items() for _ in names)
    print(f"handoff lef: {len(order)} signal pins (west {counts['west']}, north {counts['north']}, "
          f"east {counts['east']}) in pin order; VDD {sum(map(len, supply['VDD'].values()))} and "
          f"VSS {sum(map(len, supply['VSS'].values()))} strap shapes; M7 open over {len(bands)} bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
