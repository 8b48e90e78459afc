#!/usr/bin/env python3
"""Share of SLVT cells among the placed cells of a layout (the specification allows 25%)."""
import argparse
import re
import sys

# Cells with no logic are not counted: taps, fillers and decaps, and the macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in match.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            yield words[1], words[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the cells")
    arguments = parser.parse_args()

    counts = {}
    unknown = []
    for name, master in components(arguments.def_file):
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            if not master.startswith("fake"):
                unknown.append(master)
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    cells = sum(counts.values())
    if not cells or unknown:
        print(f"slvt share: FAIL, {cells} cells counted, {len(unknown)} of no known flavour: {sorted(set(unknown))[:5]}")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    print(" ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
    passed = share <= arguments.limit
    print(f"slvt share: {'PASS' if passed else 'FAIL'}, {counts.get('SL', 0)} of {cells} cells are SLVT, "
          f"{share:.1f} % (limit {arguments.limit:g} %)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
