#!/usr/bin/env python3
"""README of the hand-off folder: its files, their sizes and checksums, and notes on their use."""
import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

VIEWS = [
    ("{top}.gds", "routed layout, standard cells merged"),
    ("{top}.lef", "abstract: outline, pins in pin order, supply straps, obstructions"),
    ("{top}.v", "final netlist, with scan"),
    ("{top}_slow.lib", "timing model, mode func, slow corner (SS)"),
    ("{top}_fast.lib", "timing model, mode func, fast corner (FF)"),
    ("{top}_slow.spef", "parasitics for the slow corner"),
    ("{top}_fast.spef", "parasitics for the fast corner"),
    ("{top}_func.sdc", "constraints, mode func"),
    ("{top}_shift.sdc", "constraints, mode shift"),
    ("lane_skew.txt", "receive mismatch and transmit skew of each lane at both corners"),
]

NOTES = """\
The pins are on M4 (west and east edges) and M5 (north edge), at the die edge, and
are reached from outside the die. M1 to M6 are obstructed over the whole block but
for the pin openings. M7 is obstructed except in three bands that are left to the
top for the controller's buses: {bands}. No metal of the block lies in them.
VDD and VSS are the M9 straps and the M8 straps; the supply is fed at bump points
on M9. The M8 metal of the via stacks between the straps is an obstruction.

The timing models hold the block's delays without on-chip variation: time them
with propagated clocks and the block's derates (set_timing_derate -early 0.95
-late 1.05). Their setup and hold values already hold the block's own derates.
The hold values can be some ps pessimistic; readback.txt gives the figures.

The kit's extraction rules hold one RC model, so the slow and the fast SPEF are
the same extraction. The corners differ in their Liberty only.

The SDC files are in ps and fF. Each port budget counts from the clock at a
named register of the block (-reference_pin), the one nearest the mean clock
arrival at both corners; the files give the mean arrivals.
"""


def digest(path):
    value = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def size(path):
    count = os.path.getsize(path)
    for unit in ("bytes", "KB", "MB", "GB"):
        if count < 1024 or unit == "GB":
            return f"{count:.0f} {unit}" if unit == "bytes" else f"{count:.1f} {unit}"
        count /= 1024


def bands(shapes):
    found = []
    for line in open(shapes):
        words = line.split()
        if words and words[0] == "band":
            found.append(f"x {float(words[2]):.3f} to {float(words[4]):.3f} um")
    return ", ".join(found) if found else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", default="perentie_psa")
    parser.add_argument("--shapes", required=True, help="shapes listed with the abstract")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
    lines = ["Perentie-PSA hand-off views", "",
             f"Made by 'make handoff' from the final database of the layout, at commit {commit or 'unknown'}.", "",
             f"{'file':<24} {'size':>10}  {'md5':<32}  view"]
    missing = []
    for name, view in VIEWS:
        name = name.format(top=arguments.top)
        path = os.path.join(arguments.folder, name)
        if not os.path.exists(path):
            missing.append(name)
            continue
        lines.append(f"{name:<24} {size(path):>10}  {digest(path)}  {view}")
    notes = NOTES.format(bands=bands(arguments.shapes)).split("\n\n")
    lines += ["", "Notes", ""] + ["\n".join(textwrap.wrap(" ".join(note.split()), 84)) + "\n" for note in notes]
    if missing:
        print(f"handoff: missing views {' '.join(missing)}")
        return 1
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"handoff: {len(VIEWS)} views in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
