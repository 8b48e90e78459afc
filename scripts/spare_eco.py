#!/usr/bin/env python3
"""Metal-only ECO: the registers that a new synthesis netlist changes, mapped onto spare cells.

A register's reset value is part of its name in a synthesis netlist (the type after '$', such as
_SDFFE_PP0P_, whose third letter is the value). Registers whose type differs from the released
netlist's in the reset value alone are changed, and each such bit is made in spare cells on the
routed database: the bit's old D net and its reset, active high or low, into an OR2 or AND2, or
an inverter and a NAND2 or NOR2, whose output takes over the register's D pin. Any other
difference between the netlists cannot be made by this script and stops it.
"""

import argparse
import re
import sys
from collections import defaultdict

SPARE_RE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9_]+?)_(\d+)$")
TYPE_RE = re.compile(r"^(.*?)\$_(S?DFF[A-Z]*)_([PN]+)([01])?([PN]?)_$")

# Gates that pass a signal unchanged or inverted, on the way from the reset register
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")

# Pins of the spare gates
INPUTS = {"or2": ("A", "B"), "and2": ("A", "B"), "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",)}

# A second cell for a bit costs this much wire, in um, to favour one-cell fixes.
EXTRA_CELL_UM = 5.0


def clean(name):
    return name.replace("\\", "")


def registers(netlist):
    """Register types by name, from a synthesis netlist."""
    found = {}
    for match in re.finditer(r"^\s*\w+\s+\\(\S+)\s*\(", open(netlist).read(), re.M):
        name = match.group(1)
        typed = TYPE_RE.match(name)
        if typed:
            found[typed.group(1)] = name[len(typed.group(1)):]
    if not found:
        raise SystemExit(f"spare eco: no registers found in {netlist}")
    return found


def read_lef(files):
    sizes = {}
    directions = defaultdict(dict)
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def read_def(path):
    """Components (master, centre in um) and net connections of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        components[match.group(1)] = [match.group(2), int(match.group(3)) / units,
                                      int(match.group(4)) / units, match.group(5)]
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    pins_of = defaultdict(dict)
    for entry in text[start:end].split(";"):
        match = re.match(r"\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", entry)
        if not match:
            continue
        net = match.group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[net] = pins
        for inst, pin in pins:
            if inst != "PIN":
                pins_of[inst][pin] = net
    return components, nets, pins_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis netlist of the base")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reset", required=True, help="register whose output is the changed bits' reset")
    parser.add_argument("--prefix", required=True, help="name of the new nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="nets that the edits touch, one a line")
    parser.add_argument("--used", required=True, help="spares taken, one a line")
    args = parser.parse_args()

    # Changed registers
    released = registers(args.released)
    new = registers(args.new)
    problems = []
    for name in sorted(set(released) ^ set(new)):
        problems.append(f"register {name} is only in the {'released' if name in released else 'new'} netlist")
    changed = {}
    for name in sorted(set(released) & set(new)):
        if released[name] == new[name]:
            continue
        old_type = TYPE_RE.match(name + released[name])
        new_type = TYPE_RE.match(name + new[name])
        same = [old_type.group(i) for i in (2, 3, 5)] == [new_type.group(i) for i in (2, 3, 5)]
        if not same or old_type.group(4) is None:
            problems.append(f"register {name} changes from {released[name]} to {new[name]}, not in its reset value alone")
            continue
        changed[name] = (int(old_type.group(4)), int(new_type.group(4)))
    for problem in problems:
        print(f"spare eco: FAIL {problem}")
    if problems:
        return 1
    if not changed:
        print("spare eco: FAIL the netlists differ in no register")
        return 1
    print(f"spare eco: {len(released)} registers compared, {len(changed)} with a new reset value")

    # Layout
    sizes, directions = read_lef(args.lef)
    components, nets, pins_of = read_def(args.def_file)
    names = {clean(name): name for name in components}

    def centre(inst):
        master, x, y, orient = components[inst]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def driver(net):
        for inst, pin in nets[net]:
            if inst != "PIN" and directions[components[inst][0]].get(pin) == "OUTPUT":
                return inst
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # The reset and its copies, by polarity (1 where the net is high in reset)
    reset_flop = next((names[name] for name in names if name.split("$")[0] == args.reset), None)
    if reset_flop is None:
        print(f"spare eco: FAIL no register {args.reset} in the layout")
        return 1
    output_pin = "QN" if "QN" in pins_of[reset_flop] else "Q"
    start = pins_of[reset_flop][output_pin]
    polarity = {start: 0 if output_pin == "QN" else 1}
    queue = [start]
    while queue:
        net = queue.pop()
        for inst, pin in nets[net]:
            if inst == "PIN" or directions[components[inst][0]].get(pin) != "INPUT":
                continue
            master = components[inst][0]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                continue
            for out_pin, out_net in pins_of[inst].items():
                if directions[master].get(out_pin) == "OUTPUT" and out_net not in polarity:
                    polarity[out_net] = polarity[net] ^ (1 if INVERTERS.match(master) else 0)
                    queue.append(out_net)
    reset_points = {0: [], 1: []}
    for net, level in polarity.items():
        for inst, pin in nets[net]:
            if inst != "PIN":
                reset_points[level].append((centre(inst), net))
    print(f"spare eco: reset {args.reset} reaches {sum(1 for level in polarity.values() if level)} active-high "
          f"and {sum(1 for level in polarity.values() if not level)} active-low nets through buffers and inverters")

    # The changed flops, each with its reset in its D cone
    bits = []
    for name in sorted(changed):
        flop = next((names[inst] for inst in names if inst.split("$")[0] == name), None)
        if flop is None:
            print(f"spare eco: FAIL register {name} is not in the layout")
            return 1
        d_net = pins_of[flop].get("D")
        seen = set()
        frontier = [d_net]
        reaches = False
        for _ in range(8):
            following = []
            for net in frontier:
                if net in polarity:
                    reaches = True
                inst = driver(net)
                if inst is None or inst in seen:
                    continue
                seen.add(inst)
                for pin, input_net in pins_of[inst].items():
                    if directions[components[inst][0]].get(pin) == "INPUT":
                        following.append(input_net)
            frontier = following
        if not reaches:
            print(f"spare eco: FAIL the D cone of {name} does not hold the reset {args.reset}")
            return 1
        bits.append((name, flop, d_net, changed[name]))

    # Free spares by function
    spares = defaultdict(list)
    for inst, (master, x, y, orient) in components.items():
        match = SPARE_RE.match(inst)
        if not match or match.group(3) not in INPUTS:
            continue
        tied = all(net.startswith("spare_") and net.endswith("_tie_lo") for net in pins_of[inst].values()
                   if net) and not any(directions[master].get(pin) == "OUTPUT" for pin in pins_of[inst])
        if tied:
            spares[match.group(3)].append(inst)

    def nearest_reset(point, level):
        return min(((distance(point, place), net) for place, net in reset_points[level]), default=(None, None))

    # Assignment, one bit at a time, the cheapest wire first
    used = set()
    edits = []
    touched = set()
    report = []
    for name, flop, d_net, (old_value, new_value) in bits:
        flop_place = centre(flop)
        d_driver = driver(d_net)
        d_place = centre(d_driver) if d_driver else flop_place
        options = []
        gate = "or2" if new_value else "and2"
        level = 1 if new_value else 0
        for spare in spares[gate]:
            if spare in used:
                continue
            place = centre(spare)
            reset_wire, reset_net = nearest_reset(place, level)
            if reset_net is None:
                continue
            cost = distance(place, d_place) + distance(place, flop_place) + reset_wire
            options.append((cost, [(gate, spare)], reset_net, reset_wire))
        gate = "nand2" if new_value else "nor2"
        level = 0 if new_value else 1
        for spare in spares[gate]:
            if spare in used:
                continue
            group = spare.rsplit("_", 2)[0]
            inverters = [inv for inv in spares["inv"] if inv not in used and inv.startswith(group + "_inv_")]
            if not inverters:
                continue
            place = centre(spare)
            reset_wire, reset_net = nearest_reset(place, level)
            if reset_net is None:
                continue
            cost = distance(place, d_place) + distance(place, flop_place) + reset_wire + EXTRA_CELL_UM
            options.append((cost, [("inv", inverters[0]), (gate, spare)], reset_net, reset_wire))
        if not options:
            print(f"spare eco: FAIL no free spare can make the reset value of {name}")
            return 1
        cost, cells, reset_net, reset_wire = min(options)
        out_net = f"{args.prefix}_{len(edits)}"
        touched.update([d_net, out_net, reset_net])
        steps = []
        if len(cells) == 1:
            gate, spare = cells[0]
            steps.append((spare, {"A": d_net, "B": reset_net, "Y": out_net}))
        else:
            (_, inverter), (gate, spare) = cells
            inverted = f"{args.prefix}_{len(edits)}_inverted"
            touched.add(inverted)
            steps.append((inverter, {"A": d_net, "Y": inverted}))
            steps.append((spare, {"A": inverted, "B": reset_net, "Y": out_net}))
        for spare, pins in steps:
            used.add(spare)
            for pin, net in pins_of[spare].items():
                touched.add(net)
        edits.append((name, flop, d_net, out_net, steps))
        for spare, pins in steps:
            place = centre(spare)
            report.append(f"{name:40s} {old_value}->{new_value}  {spare:26s} {components[spare][0]:22s} "
                          f"at {place[0]:6.1f} {place[1]:6.1f} um, {distance(place, flop_place):5.1f} um from "
                          f"the register, reset {reset_net} {reset_wire:.1f} um away")

    # Edits for the layout tool
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/spare_eco.py: spare cells that take the changed reset values\n")
        out.write("set block [ord::get_db_block]\n")
        for name, flop, d_net, out_net, steps in edits:
            out.write(f"\n# {name}\n")
            created = {out_net} | {pins["Y"] for _, pins in steps}
            for net in sorted(created):
                out.write(f"odb::dbNet_create $block {{{net}}}\n")
            for spare, pins in steps:
                out.write(f"set cell [$block findInst {{{spare}}}]\n")
                out.write("$cell setDoNotTouch 0\n")
                for net in sorted(set(pins_of[spare].values())):
                    out.write(f"[$block findNet {{{net}}}] setDoNotTouch 0\n")
                for pin, net in pins.items():
                    out.write(f"[$cell findITerm {pin}] disconnect\n")
                    out.write(f"[$cell findITerm {pin}] connect [$block findNet {{{net}}}]\n")
            out.write(f"set flop [$block findInst {{{flop}}}]\n")
            out.write("[$flop findITerm D] disconnect\n")
            out.write(f"[$flop findITerm D] connect [$block findNet {{{out_net}}}]\n")
    with open(args.nets, "w") as out:
        out.write("".join(f"{net}\n" for net in sorted(touched)))
    with open(args.used, "w") as out:
        out.write("# Generated by scripts/spare_eco.py: spares that the ECO takes into the logic\n")
        out.write("".join(f"{spare}\n" for spare in sorted(used)))

    print("spare eco: register, reset value, spare, master, place, wire")
    for line in report:
        print(f"spare eco: {line}")
    by_master = defaultdict(int)
    for spare in used:
        by_master[components[spare][0]] += 1
    print(f"spare eco: {len(bits)} bits in {len(used)} spares ("
          + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items()))
          + f"), {len(touched)} nets touched, 0 cells added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
