#!/usr/bin/env python3
"""Outline and utilization of a layout against the specification's 3:2 rectangle and starting 52%."""
import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                kind, name = words[0], words[1]
            elif words[:1] == ["SIZE"] and name:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
    return sizes, sites


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
        self.rows = [(site, int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for site, x, y, count, step in
                     re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
        match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        self.components = []
        for entry in (match.group(1).split(";") if match else []):
            words = entry.split()
            if len(words) >= 3 and words[0] == "-":
                self.components.append((words[1], words[2]))

    def die_box(self):
        xs = sorted({x for x, _ in self.die})
        ys = sorted({y for _, y in self.die})
        rectangle = len(self.die) == 2 or (len(self.die) == 4 and len(xs) == 2 and len(ys) == 2)
        return rectangle, (xs[0], ys[0], xs[-1], ys[-1])

    def core_box(self, sites):
        if not self.rows:
            return None
        height = sites[self.rows[0][0]][1]
        return (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                max(row[1] + row[3] * row[4] for row in self.rows), max(row[2] for row in self.rows) + height)


def cell_area(layout, sizes, scan):
    """Area of the cells and macros, fill left out; with scan, flops count as their scan twins."""
    total = 0.0
    missing = set()
    for name, master in layout.components:
        if FILL.match(master):
            continue
        match = FLOP.match(master)
        if scan and match and ".stage1_q" not in name:
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        total += width * height
    return total, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--floorplan-def", help="the floorplan, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aspect", type=float, default=1.5, help="core height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="share of the aspect")
    parser.add_argument("--utilization", type=float, default=52.0, help="percent, at the floorplan")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0, help="percentage points")
    arguments = parser.parse_args()

    sizes, sites = lef_sizes(arguments.lef)
    failed = 0

    def check(name, passed, detail):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed

    layout = Layout(arguments.def_file)
    rectangle, die = layout.die_box()
    check("die", rectangle, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
          + ("" if rectangle else f", not a rectangle: {layout.die}"))
    core = layout.core_box(sites)
    if core is None:
        check("core", False, "no rows")
        return 1
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    check("outline aspect", abs(aspect - arguments.aspect) <= arguments.aspect_tolerance * arguments.aspect,
          f"core {width:.3f} x {height:.3f} um, height over width {aspect:.3f} "
          f"(target {arguments.aspect:g} within {100 * arguments.aspect_tolerance:g} %)")
    area, missing = cell_area(layout, sizes, scan=False)
    check("final utilization", not missing and area <= width * height,
          f"{100 * area / (width * height):.1f} % of the core, cells, taps and macros"
          + (f"; no LEF size for {sorted(missing)[:5]}" if missing else ""))

    if arguments.floorplan_def:
        floorplan = Layout(arguments.floorplan_def)
        fp_core = floorplan.core_box(sites)
        area, missing = cell_area(floorplan, sizes, scan=True)
        utilization = 100 * area / ((fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1]))
        check("starting utilization", not missing
              and abs(utilization - arguments.utilization) <= arguments.utilization_tolerance,
              f"{utilization:.1f} % at the floorplan with scan flops (target {arguments.utilization:g} % "
              f"within {arguments.utilization_tolerance:g} points)"
              + (f"; no LEF size for {sorted(missing)[:5]}" if missing else ""))
    print(f"outline check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
