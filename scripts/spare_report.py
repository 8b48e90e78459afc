#!/usr/bin/env python3
"""Spare cell groups of a final layout: where they sit, how far the logic is from them, and that they stay idle."""
import argparse
import re
import sys

import numpy

# Spare mix and planned masters
MIX = {
    "inv": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "xnor2": "XNOR2x1", "buf": "BUFx4",
    "flop": "SDFHx1", "tie_hi": "TIEHIx1", "tie_lo": "TIELOx1",
}
LIBRARY = "_ASAP7_75t_L"

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ESCAPE = re.compile(r"\\(.)")
SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(\+|$)")
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)")
GROUP = re.compile(r"(spare_\d+_\d+)_")
SWAPPED = {"E", "W", "FE", "FW"}
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
# Repair may buffer a long scan link with buffers or inverter pairs.
BUFFER = re.compile(r"^(BUF|HB|INV)")
FIX_ITEM = re.compile(r"([a-z0-9_]+):([1-9]\d*)")
# Cell and spare pairs in one block of distances, 16 MB of float64
CHUNK = 2_000_000


class InputError(Exception):
    pass


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_text(path, kind):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {kind} {path}: {error.strerror}")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        properties = False
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if master is None:
                if key == "MACRO":
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: MACRO without a name")
                    master = masters[words[1]] = Master(words[1])
                continue
            try:
                if pin is None:
                    if key == "PIN":
                        pin = words[1]
                        master.pins[pin] = [None, "SIGNAL"]
                    elif key == "CLASS":
                        master.kind = words[1]
                    elif key == "SIZE":
                        master.size = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [master.name]:
                        master = None
                elif key == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif key == "USE":
                    master.pins[pin][1] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        if master is not None:
            raise InputError(f"{path}: MACRO {master.name} has no END")
    if not masters:
        raise InputError("the LEF files define no MACRO")
    return masters


def section(text, path, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise InputError(f"{path} has no {name} section")
    header_end = text.find("\n", start + 1)
    match = re.fullmatch(rf"{name} (\d+) ;\s*", text[start + 1:header_end])
    if not match:
        raise InputError(f"{path}: cannot read '{text[start + 1:header_end]}'")
    end = text.find(f"\nEND {name}", header_end)
    if end < 0:
        raise InputError(f"{path}: {name} has no END")
    return int(match.group(1)), text[header_end:end]


class Component:
    __slots__ = ("name", "raw", "master", "placed", "x", "y", "orient", "group", "spare", "used")

    def __init__(self, raw, master):
        self.raw = raw
        self.name = unescape(raw)
        self.master = master
        self.placed = False
        self.spare = None
        self.used = False
        match = GROUP.match(self.name) if self.name.startswith("spare_") else None
        self.group = match.group(1) if match else None


def read_def(path):
    text = read_text(path, "DEF")
    # Whole-line comments only: a '#' elsewhere may belong to an escaped name.
    if "#" in text:
        text = re.sub(r"(?m)^[ \t]*#.*$", "", text)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")

    declared, body = section(text, path, "COMPONENTS")
    components = {}
    physical = set()
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: cannot read component '{' '.join(words)[:100]}'")
        # Fillers are most of the components and need no more than their names.
        if PHYSICAL.match(words[2]):
            physical.add(words[1])
            continue
        component = components[words[1]] = Component(words[1], words[2])
        if "UNPLACED" in words or "+" not in words:
            continue
        match = PLACEMENT.search(statement)
        if not match:
            raise InputError(f"{path}: cannot read the placement of '{' '.join(words)[:100]}'")
        component.placed = True
        component.x, component.y, component.orient = int(match.group(2)), int(match.group(3)), match.group(4)
    if len(components) + len(physical) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and lists {len(components) + len(physical)}")

    declared, body = section(text, path, "NETS")
    nets = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = NET_HEAD.match(statement)
        if not match:
            raise InputError(f"{path}: cannot read net '{' '.join(statement.split()[:8])[:100]}'")
        members = MEMBER.findall(match.group(2))
        for instance, _ in members:
            if instance != "PIN" and instance not in components and instance not in physical:
                raise InputError(f"{path}: net {unescape(match.group(1))} names no component {unescape(instance)}")
        nets.append((match.group(1), members))
    if len(nets) != declared:
        raise InputError(f"{path}: NETS declares {declared} and lists {len(nets)}")
    return int(units.group(1)), components, len(physical), nets


def read_used(path):
    names = []
    for line in read_text(path, "list of used spares").splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            if len(line.split()) != 1:
                raise InputError(f"{path}: one instance name a line, not '{line}'")
            names.append(unescape(line))
    return names


def nearest(cells, spares):
    """Worst over the cells of the distance to the nearest spare: Manhattan with its cell and spare, and Euclidean."""
    worst = (-1.0, 0, 0)
    worst_euclidean = 0.0
    step = max(1, CHUNK // len(spares))
    for start in range(0, len(cells), step):
        chunk = cells[start:start + step]
        dx = numpy.abs(numpy.subtract.outer(chunk[:, 0], spares[:, 0]))
        dy = numpy.abs(numpy.subtract.outer(chunk[:, 1], spares[:, 1]))
        squares = dx * dx
        squares += dy * dy
        worst_euclidean = max(worst_euclidean, float(numpy.sqrt(squares.min(axis=1).max())))
        dx += dy
        closest = dx.argmin(axis=1)
        distances = dx[numpy.arange(len(chunk)), closest]
        farthest = int(distances.argmax())
        if distances[farthest] > worst[0]:
            worst = (float(distances[farthest]), start + farthest, int(closest[farthest]))
    return worst, worst_euclidean


def nearest_few(cells, spares, count):
    """Per cell, its count nearest spares by Manhattan distance, nearest first: distances and spare indices."""
    count = min(count, len(spares))
    distances = numpy.empty((len(cells), count))
    indices = numpy.empty((len(cells), count), dtype=numpy.intp)
    step = max(1, CHUNK // len(spares))
    for start in range(0, len(cells), step):
        chunk = cells[start:start + step]
        block = numpy.abs(numpy.subtract.outer(chunk[:, 0], spares[:, 0]))
        block += numpy.abs(numpy.subtract.outer(chunk[:, 1], spares[:, 1]))
        if count < len(spares):
            few = numpy.argpartition(block, count - 1, axis=1)[:, :count]
        else:
            few = numpy.broadcast_to(numpy.arange(len(spares)), block.shape)
        values = numpy.take_along_axis(block, few, axis=1)
        # Equal distances go to the lower spare index, as in nearest().
        order = numpy.lexsort((few, values), axis=1)
        distances[start:start + step] = numpy.take_along_axis(values, order, axis=1)
        indices[start:start + step] = numpy.take_along_axis(few, order, axis=1)
    return distances, indices


def fix_counts(text):
    counts = {}
    for item in text.split(","):
        match = FIX_ITEM.fullmatch(item.strip())
        if not match:
            raise argparse.ArgumentTypeError(f"'{item}' does not read function:count, e.g. or2:6")
        if match.group(1) in counts:
            raise argparse.ArgumentTypeError(f"{match.group(1)} is given twice")
        counts[match.group(1)] = int(match.group(2))
    return counts


def apart(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def reach_after_fix(arguments, fix, logic, positions, spares, order, centres, fail):
    listed = ", ".join(f"{function} {count}" for function, count in fix.items())
    print()
    print(f"reach after a fix of {listed}, taken in turn around each of the {len(order)} groups: from the group "
          f"itself, then from the nearest groups")
    print(f"{'function':<9} {'taken':>5} {'left':>5} {'manhattan':>10}  {'site':<12} farthest logic cell (x, y um) "
          f"-> nearest spare left; groups taken")
    for function, count in fix.items():
        pool = [component for component in spares if component.spare[1] == function and not component.used]
        if len(pool) <= count:
            print(f"{function:<9} {count:>5} {0:>5} {'-':>10}")
            if len(pool) < count:
                fail(f"reach after a fix, {function}: a fix of {count} finds only {len(pool)} idle spares")
            else:
                fail(f"reach after a fix, {function}: a fix of {count} leaves none of the {len(pool)} idle spares")
            continue
        distances, indices = nearest_few(
            positions, numpy.array([(component.x, component.y) for component in pool], dtype=float), count + 1)
        by_group = {}
        for index, component in enumerate(pool):
            by_group.setdefault(component.spare[0], []).append(index)
        rows = numpy.arange(len(logic))
        worst = None
        for site in order:
            centre = centres[site]
            taken = []
            groups_taken = []
            for group in sorted(order, key=lambda group: apart(centres[group], centre)):
                if len(taken) == count:
                    break
                members = sorted(by_group.get(group, []),
                                 key=lambda index: (apart((pool[index].x, pool[index].y), centre), pool[index].name))
                if members:
                    taken += members[:count - len(taken)]
                    groups_taken.append(group)
            hidden = numpy.zeros(len(pool), dtype=bool)
            hidden[taken] = True
            column = hidden[indices].argmin(axis=1)
            reach = distances[rows, column]
            cell = int(reach.argmax())
            if worst is None or reach[cell] > worst[0]:
                worst = (float(reach[cell]), site, cell, int(indices[cell, column[cell]]), groups_taken)
        distance, site, cell, spare, groups_taken = worst
        far = logic[cell]
        print(f"{function:<9} {count:>5} {len(pool) - count:>5} {distance:>10.2f}  {site:<12} {far.name} "
              f"({far.x:.2f}, {far.y:.2f}) -> {pool[spare].name}; {' '.join(groups_taken)}")
        if distance > arguments.fix_distance:
            fail(f"reach after a fix at {site}, {function}: {distance:.2f} um from {far.name} to {pool[spare].name}, "
                 f"over {arguments.fix_distance:g} um")
    print(f"groups are ordered by the distance between their centres; within a group the spares nearest the site "
          f"go first; the limit is {arguments.fix_distance:g} um Manhattan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--functions", nargs="+", default=list(MIX),
                        help="functions every group must hold, by name or comma-separated")
    parser.add_argument("--max-distance", type=float, default=30.0, help="um, Manhattan")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of the placed cells")
    parser.add_argument("--used", help="spares taken into the logic by an ECO, one instance a line")
    parser.add_argument("--reach-unjudged", action="store_true",
                        help="print the reach of the idle spares without the limit, as after an ECO")
    parser.add_argument("--fix", type=fix_counts, metavar="FUNCTION:COUNT,...",
                        help="spares a metal-only fix takes, e.g. or2:6,inv:4,nand2:4; reports the reach left "
                             "after such a fix taken around each group in turn")
    parser.add_argument("--fix-distance", type=float, help="um, Manhattan: the limit on the reach after a fix")
    parser.add_argument("--flop-in-chain", action="store_true",
                        help="idle spare flops may sit in scan chains: D tied in the group, SI from a scan output, "
                             "QN to scan inputs only")
    arguments = parser.parse_args()
    if arguments.fix and arguments.fix_distance is None:
        parser.error("--fix needs --fix-distance")
    if arguments.fix_distance is not None and not arguments.fix:
        parser.error("--fix-distance needs --fix")
    try:
        return report(arguments)
    except InputError as error:
        print(f"spare report: ERROR {error}")
        return 2


def report(arguments):
    functions = [word for item in arguments.functions for word in item.split(",") if word]
    known = list(MIX) + [function for function in functions if function not in MIX]
    alternatives = "|".join(re.escape(function) for function in sorted(known, key=len, reverse=True))
    spare_name = re.compile(rf"spare_(\d+)_(\d+)_({alternatives})_(\d+)")
    fix = arguments.fix or {}
    unknown = [function for function in fix if function not in known]
    if unknown:
        raise InputError(f"--fix names {' '.join(unknown)}, which is no spare function of: {' '.join(known)}")
    masters = read_lefs(arguments.lef)
    units, components, physical, nets = read_def(arguments.def_file)
    used_names = read_used(arguments.used) if arguments.used else []
    problems = []

    def fail(message):
        print(f"FAIL {message}")
        problems.append(message)

    print(f"spare report of {arguments.def_file}: {len(components) + physical} components "
          f"({physical} taps, fillers and decaps), {len(nets)} nets")

    # Classify the components
    missing = sorted({component.master for component in components.values() if component.master not in masters})
    if missing:
        raise InputError(f"no LEF MACRO for {len(missing)} masters: {' '.join(missing[:5])}")
    unsized = sorted({component.master for component in components.values() if masters[component.master].size is None})
    if unsized:
        raise InputError(f"no LEF SIZE for {' '.join(unsized[:5])}")
    by_name = {component.name: component for component in components.values()}
    cells = []
    unplaced = []
    malformed = []
    for component in components.values():
        if masters[component.master].kind == "BLOCK":
            continue
        if not component.placed:
            unplaced.append(component.name)
            continue
        cells.append(component)
        if component.name.startswith("spare_"):
            match = spare_name.fullmatch(component.name)
            if match:
                component.spare = (f"spare_{match.group(1)}_{match.group(2)}", match.group(3))
            else:
                malformed.append(component.name)
    spare_unplaced = [name for name in unplaced if name.startswith("spare_")]
    if unplaced:
        fail(f"{len(unplaced)} standard cells have no placement ({len(spare_unplaced)} of them spares), "
             f"e.g. {' '.join(unplaced[:3])}")
    for name in malformed:
        fail(f"{name} is named like a spare but does not read spare_<column>_<row>_<function>_<index> "
             f"with a function of: {' '.join(known)}")

    for name in used_names:
        component = by_name.get(name)
        if component is None:
            fail(f"used spare {name} is not in the layout")
        elif component.spare is None:
            fail(f"used instance {name} is not a placed spare")
        else:
            component.used = True

    for component in cells:
        width, height = masters[component.master].size
        if component.orient in SWAPPED:
            width, height = height, width
        component.x = component.x / units + width / 2
        component.y = component.y / units + height / 2

    # Groups
    spares = [component for component in cells if component.spare]
    groups = {}
    for component in spares:
        groups.setdefault(component.spare[0], []).append(component)
    order = sorted(groups, key=lambda group: tuple(int(part) for part in group.split("_")[1:]))
    rank = {function: index for index, function in enumerate(known)}
    centres = {}
    print()
    print(f"{'group':<14} {'x um':>8} {'y um':>8} {'cells':>5}  masters (function order, * used)")
    for group in order:
        members = sorted(groups[group], key=lambda component: (rank[component.spare[1]], component.name))
        x = sum(component.x for component in members) / len(members)
        y = sum(component.y for component in members) / len(members)
        centres[group] = (x, y)
        names = " ".join(SUFFIX.sub("", component.master) + ("*" if component.used else "") for component in members)
        print(f"{group:<14} {x:>8.2f} {y:>8.2f} {len(members):>5}  {names}")
    if not groups:
        fail("no spare groups: no placed instance is named spare_<column>_<row>_<function>_<index>")
    for group in order:
        held = {component.spare[1] for component in groups[group]}
        lacking = [function for function in functions if function not in held]
        if lacking:
            fail(f"group {group} lacks {' '.join(lacking)}")

    print()
    print(f"{'function':<9} {'spares':>6} {'used':>5}  {'planned':<9} masters")
    for function in known:
        members = [component for component in spares if component.spare[1] == function]
        if not members and function not in functions:
            continue
        counts = {}
        for component in members:
            counts[component.master] = counts.get(component.master, 0) + 1
        used = sum(component.used for component in members)
        planned = MIX.get(function, "-")
        listed = ", ".join(f"{master} {count}" for master, count in sorted(counts.items())) or "-"
        print(f"{function:<9} {len(members):>6} {used:>5}  {planned:<9} {listed}")
        others = sorted(master for master in counts if master != planned + LIBRARY)
        if others and function in MIX:
            print(f"    note: {function} spares of {' '.join(others)}, not the planned {planned + LIBRARY}")

    # Reach of the logic
    logic = [component for component in cells if not component.spare]
    positions = numpy.array([(component.x, component.y) for component in logic], dtype=float).reshape(-1, 2)
    print()
    print(f"reach: {len(logic)} logic cells (placed standard cells other than spares, idle or used, taps, "
          f"fillers and decaps)")
    print(f"{'function':<9} {'spares':>6} {'manhattan':>10} {'euclidean':>10}  farthest logic cell (x, y um) "
          f"-> nearest spare")
    if not logic:
        fail("no logic cells to measure the reach from")
    for function in functions:
        pool = [component for component in spares if component.spare[1] == function and not component.used]
        if not pool:
            print(f"{function:<9} {0:>6} {'-':>10} {'-':>10}")
            fail(f"reach {function}: no idle spare of this function")
            continue
        if not logic:
            continue
        (distance, cell, spare), euclidean = nearest(
            positions, numpy.array([(component.x, component.y) for component in pool], dtype=float))
        far = logic[cell]
        print(f"{function:<9} {len(pool):>6} {distance:>10.2f} {euclidean:>10.2f}  {far.name} "
              f"({far.x:.2f}, {far.y:.2f}) -> {pool[spare].name}")
        if distance > arguments.max_distance and not arguments.reach_unjudged:
            fail(f"reach {function}: {distance:.2f} um from {far.name} to {pool[spare].name}, "
                 f"over {arguments.max_distance:g} um")
    if arguments.reach_unjudged:
        print(f"distances are between cell centres, to the idle spares that are left; the limit of "
              f"{arguments.max_distance:g} um holds for the base, before any spare is taken, and is not judged here")
    else:
        print(f"distances are between cell centres; the limit is {arguments.max_distance:g} um Manhattan, "
              f"Euclidean is for information")

    # Reach after a fix
    if fix and logic:
        reach_after_fix(arguments, fix, logic, positions, spares, order, centres, fail)

    # Ties: nets that reach an idle spare
    spare_raw = {component.raw: component for component in spares}
    pins_of = {}
    for net, members in nets:
        for instance, pin in members:
            component = spare_raw.get(instance)
            if component is not None:
                if pin not in masters[component.master].pins:
                    raise InputError(f"net {unescape(net)} names pin {pin} that {component.master} lacks")
                pins_of.setdefault(component.name, {})[pin] = (unescape(net), members)

    def direction(component, pin):
        return (masters[component.master].pins[pin][0] or "unknown").lower()

    def outsiders(component, members):
        """Members of a net other than the spares of the component's own group: names, and whether any is logic."""
        found = []
        logic_found = False
        for instance, pin in members:
            other = components.get(instance) if instance != "PIN" else None
            if other is component:
                continue
            # Spares named wrongly or left unplaced have failed already; by their group they still tie.
            if other is not None and other.group == component.spare[0]:
                if not other.used or direction(other, pin) == "input":
                    continue
            found.append(f"PIN {pin}" if instance == "PIN" else f"{unescape(instance)}/{pin}")
            logic_found = logic_found or other is None or other.group is None or other.used
        return found, logic_found

    def listing(names):
        return ", ".join(names[:3]) + (f" and {len(names) - 3} more" if len(names) > 3 else "")

    # Scan chains through the spare flops
    chain = arguments.flop_in_chain
    net_of = {}
    if chain:
        for net, members in nets:
            for member in members:
                net_of[member] = (unescape(net), members)

    def chain_flop(component):
        pins = masters[component.master].pins
        return chain and component.spare[1] == "flop" and all(pin in pins for pin in ("D", "SI", "QN", "CLK", "SE"))

    def member_name(instance, pin):
        return f"PIN {unescape(pin)}" if instance == "PIN" else f"{unescape(instance)}/{pin}"

    def is_output(instance, pin):
        if instance == "PIN":
            return not SCAN_OUT.match(unescape(pin))
        other = components.get(instance)
        return other is not None and masters[other.master].pins.get(pin, [None])[0] == "OUTPUT"

    def non_scan_loads(component, members, depth=0):
        """Loads of a flop's QN net, followed through buffers, other than scan flop SI pins and scan-out ports."""
        found = []
        for instance, pin in members:
            other = components.get(instance) if instance != "PIN" else None
            if other is component and pin == "QN" or is_output(instance, pin):
                continue
            if instance == "PIN" and SCAN_OUT.match(unescape(pin)):
                continue
            if other is not None and other.master.startswith("SDF") and pin == "SI":
                continue
            # Hold buffers on the shift path and the scan-out port buffers are part of the chain.
            if other is not None and BUFFER.match(other.master) and depth < 16:
                outputs = [name for name, (kind, *_) in masters[other.master].pins.items() if kind == "OUTPUT"]
                if len(outputs) == 1 and (other.raw, outputs[0]) in net_of:
                    found += non_scan_loads(other, net_of[(other.raw, outputs[0])][1], depth + 1)
                    continue
            found.append(member_name(instance, pin))
        return found

    def scan_source(members):
        """Drivers of a net, followed back through buffers, and the number of buffers passed."""
        buffers = 0
        while True:
            drivers = [(instance, pin) for instance, pin in members if is_output(instance, pin)]
            # A ring of buffers stops here and shows as driven by a buffer.
            if len(drivers) != 1 or drivers[0][0] == "PIN" or buffers == 16:
                return drivers, buffers
            driver = components[drivers[0][0]]
            inputs = masters[driver.master].inputs()
            if not BUFFER.match(driver.master) or len(inputs) != 1 or (driver.raw, inputs[0]) not in net_of:
                return drivers, buffers
            members = net_of[(driver.raw, inputs[0])][1]
            buffers += 1

    def check_chained(component, connected):
        """Judges the scan connections of an idle spare flop: the pins judged, in a chain, SI through buffers."""
        group = component.spare[0]
        name = component.name
        outside = [pin for pin in ("SI", "QN", "CLK", "SE")
                   if pin in connected and outsiders(component, connected[pin][1])[0]]
        judged = set(outside)

        if "D" in connected:
            judged.add("D")
            net, members = connected["D"]
            others, functional = outsiders(component, members)
            ties = [instance for instance, pin in members
                    if instance in spare_raw and spare_raw[instance].spare[0] == group
                    and spare_raw[instance].spare[1] in ("tie_lo", "tie_hi")
                    and direction(spare_raw[instance], pin) == "output"]
            if others:
                kind = "functional net" if functional else "net shared with another group"
                fail(f"spare flop {name} pin D is on {kind} {net} with {listing(others)}, not on a tie net of {group}")
            elif not ties:
                fail(f"spare flop {name} pin D is on {net}, which no tie cell of {group} drives")

        buffered = False
        if "SI" in outside:
            net, members = connected["SI"]
            drivers, buffers = scan_source(members)
            buffered = buffers > 0
            through = f" through {buffers} buffer{'s' if buffers > 1 else ''}" if buffers else ""
            names = [member_name(instance, pin) for instance, pin in drivers]
            if not drivers:
                fail(f"spare flop {name} SI is on {net}, which nothing drives{through}")
            elif len(drivers) > 1:
                fail(f"spare flop {name} SI is on {net}, which {listing(names)} drive together{through}")
            else:
                instance, pin = drivers[0]
                if instance == "PIN":
                    scan = bool(SCAN_IN.match(unescape(pin)))
                else:
                    scan = components[instance].master.startswith("SDF") and pin == "QN"
                if not scan:
                    fail(f"spare flop {name} SI is driven by {names[0]}{through}, not a scan output")

        if "QN" in outside:
            loads = non_scan_loads(component, connected["QN"][1])
            if loads:
                fail(f"spare flop {name} QN drives {listing(loads)}, not a scan input")

        chained = "SI" in outside or "QN" in outside
        if chained:
            for pin in ("SI", "QN", "CLK", "SE"):
                if pin in outside:
                    continue
                where = f"is on {connected[pin][0]}, within {group}" if pin in connected else "is not connected"
                fail(f"spare flop {name} is in a scan chain, but its {pin} {where}")
        return judged, chained, buffered

    print()
    idle = [component for component in spares if not component.used]
    failed_before = len(problems)
    flops = in_chains = through_buffers = outside_group = 0
    for component in idle:
        connected = pins_of.get(component.name, {})
        judged = set()
        if chain_flop(component):
            judged, chained, buffered = check_chained(component, connected)
            flops += 1
            in_chains += chained
            through_buffers += buffered
            outside_group += bool(judged - {"D"})
        for pin, (net, members) in sorted(connected.items()):
            others, functional = outsiders(component, members)
            if not others or pin in judged:
                continue
            kind = "functional net" if functional else "net shared with another group"
            fail(f"spare {component.name} pin {pin} ({direction(component, pin)}) is on {kind} {net} "
                 f"with {listing(others)}")
        for pin in masters[component.master].inputs():
            if pin in judged:
                continue
            if pin not in connected:
                fail(f"spare {component.name} pin {pin} (input) is not tied")
                continue
            net, members = connected[pin]
            drivers = [instance for instance, member_pin in members
                       if instance in spare_raw and spare_raw[instance].spare[0] == component.spare[0]
                       and direction(spare_raw[instance], member_pin) == "output"]
            if not drivers and not outsiders(component, members)[0]:
                fail(f"spare {component.name} pin {pin} (input) is on {net}, which no tie cell of "
                     f"{component.spare[0]} drives")
    if not idle:
        print("ties: no idle spares")
    elif len(problems) == failed_before:
        print(f"ties: the {len(idle)} idle spares connect only to their own group's nets"
              + (", but for the scan, clock and scan enable pins of spare flops" if outside_group else ""))
    if chain:
        print(f"scan chains: {in_chains} of {flops} idle spare flops are in a chain"
              + (f", {through_buffers} of them with SI through buffers" if through_buffers else ""))

    def scan_pin(component, pin, members):
        if not chain_flop(component):
            return False
        return pin in ("SI", "CLK", "SE") or pin == "QN" and not non_scan_loads(component, members)

    for component in spares:
        if not component.used:
            continue
        connected = pins_of.get(component.name, {})
        functional = sorted({net for pin, (net, members) in connected.items()
                             if outsiders(component, members)[0] and not scan_pin(component, pin, members)})
        if functional:
            print(f"used: {component.name} ({component.master}) on {' '.join(functional)}")
        else:
            fail(f"used spare {component.name} is still only tied")

    # Share
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    area = sum(masters[component.master].size[0] * masters[component.master].size[1] for component in cells)
    spare_area = sum(masters[component.master].size[0] * masters[component.master].size[1] for component in spares)
    print()
    print("share: placed cells are the placed standard cells, spares included, without taps (TAPCELL*), "
          "fillers (FILLER*), decaps (DECAP*) and macros")
    print(f"share: {len(spares)} spares ({len(idle)} idle) of {len(cells)} placed cells, {share:.2f} % "
          f"(minimum {arguments.min_share:g} %); {spare_area:.2f} of {area:.2f} um2 of their area, "
          f"{100.0 * spare_area / area if area else 0.0:.2f} %")
    if share < arguments.min_share:
        fail(f"share: spares are {share:.2f} % of the placed cells, under {arguments.min_share:g} %")

    print(f"spare report: {'FAIL (%d problems)' % len(problems) if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
