#!/usr/bin/env python3
"""Hold a placed layout and the flow settings to the floorplan and scan targets.

Reads the DEF of the placed design (and optionally the floorplan's DEF) and
flow/settings.tcl, prints one line per check and exits 1 if any fails or cannot
run.
"""
import argparse
import glob
import math
import os
import re
import sys
import tomllib

TARGET_UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_sizes():
    root = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = {}
    for path in glob.glob(f"{root}/platforms/asap7/lef/*.lef"):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """The statements of a DEF section, each as one string."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = []
        for x, y, count, _, step, _ in rows:
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units))
        self.components = {}
        for entry in statements(text, "COMPONENTS") or []:
            match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+))?", entry)
            if match:
                name, master, status, x, y, orient = match.groups()
                if status is None:
                    self.components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
                else:
                    self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
        self.pins = {}
        for entry in statements(text, "PINS") or []:
            match = re.match(r"- (\S+) .*?LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                name, layer, x, y = match.groups()
                self.pins[name] = (layer, int(x) / self.units, int(y) / self.units)
        self.blockages = []
        for entry in statements(text, "BLOCKAGES") or []:
            match = re.match(r"- (LAYER (\S+)|PLACEMENT) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                kind = match.group(2) or "PLACEMENT"
                box = [int(value) / self.units for value in match.groups()[2:]]
                self.blockages.append((kind, box))
        self.nets = {}
        for entry in statements(text, "NETS") or []:
            match = re.match(r"- (\S+) (.*)", entry)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        self.special = statements(text, "SPECIALNETS") or []

    def core(self):
        if not self.rows:
            return None
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, _, x, y, orient) in layout.components.items():
        if master.startswith("fake"):
            width, height = sizes.get(master, (0, 0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_outline(report, layout, settings, sizes, floorplan):
    core = floorplan.core() if floorplan else layout.core()
    if core is None:
        report.check("outline", False, "no rows to give the core")
        return None
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    target = float(settings["core_aspect"])
    report.check("aspect", abs(aspect - target) <= ASPECT_TOLERANCE,
                 f"core {width:.1f} x {height:.1f} um, height over width {aspect:.3f} (target {target})")
    if floorplan:
        sync = settings["sync_first_stage"].replace(".", r"\.").replace("*", ".*")
        area = 0.0
        for name, (master, *_rest) in floorplan.components.items():
            if master not in sizes or master.startswith("TAPCELL"):
                continue
            area += sizes[master][0] * sizes[master][1]
            scan = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
            if scan and not re.fullmatch(sync, name.replace("\\", "")):
                twin = f"SDF{scan.group(1)}x{scan.group(2)}_ASAP7_75t_{scan.group(3)}"
                area += (sizes[twin][0] - sizes[master][0]) * sizes[twin][1]
        utilization = area / (width * height)
        target = float(settings["core_utilization"])
        report.check("utilization", abs(utilization - target) <= TARGET_UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.1f} % at the floorplan with scan and macros (target {100 * target:.0f} %)")
    return core


def check_macros(report, layout, settings, boxes, core):
    turned = [f"{name} {orient}" for name, (_, orient, *_rest) in boxes.items() if orient not in ("N", "FN")]
    report.check("macro orientation", bool(boxes) and not turned,
                 f"{len(boxes)} macros, all R0 or MY" if boxes and not turned else f"not R0 or MY: {turned or 'no macros'}")
    fixed = [name for name, (_, status, *_rest) in layout.components.items() if name in boxes and status != "FIXED"]
    report.check("macros fixed", not fixed, f"not fixed: {fixed}" if fixed else "all fixed")
    if core is None:
        return
    halo = float(settings["macro_halo"])
    keepouts = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
    missing = [name for name, (_, _, x0, y0, x1, y1) in boxes.items()
               if not any(b[0] <= x0 - halo + 0.01 and b[1] <= max(y0 - halo, core[1]) + 0.01
                          and b[2] >= x1 + halo - 0.01 and b[3] >= min(y1 + halo, core[3]) - 0.01 for b in keepouts)]
    report.check("keep-outs", bool(boxes) and not missing,
                 f"{halo} um halo around every macro" if not missing else f"no halo around {missing}")


def check_pins(report, layout, boxes, core):
    if not layout.pins or core is None or not boxes:
        report.check("pins", False, "no placed pins, macros or core to judge them by")
        return
    west, south, east, north = layout.die
    middle = (core[1] + core[3]) / 2
    strip = min(box[2] for box in boxes.values())
    shadow_top = max((box[5] for box in boxes.values() if box[0] == "fakeram7_2048x39"), default=core[1])

    def side(name):
        _, x, y = layout.pins[name]
        return {abs(x - west) < 1: "west", abs(x - east) < 1: "east", abs(y - north) < 1: "north",
                abs(y - south) < 1: "south"}.get(True, "inside")

    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width)]

    groups = {
        "host receive": ("west", lambda x, y: y < middle,
                         ["host_rx_valid", "host_rx_ready", "host_rx_sop", "host_rx_eop"] + bus("host_rx_keep", 8) + bus("host_rx_data", 256)),
        "host transmit": ("west", lambda x, y: y >= middle,
                          ["host_tx_valid", "host_tx_ready", "host_tx_sop", "host_tx_eop"] + bus("host_tx_keep", 8) + bus("host_tx_data", 256)),
    }
    north_pins = (["scan_en"] + bus("scan_in", 16) + bus("scan_out", 16) + ["clk_core", "core_rst_n", "hclk", "hresetn",
                  "ahb_hsel"] + bus("ahb_haddr", 14) + bus("ahb_htrans", 2) + ["ahb_hwrite"] + bus("ahb_hsize", 3)
                  + ["ahb_hready"] + bus("ahb_hwdata", 32) + ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 32))
    groups["AHB, clocks and scan"] = ("north", lambda x, y: x < strip, north_pins)
    east_pins = []
    for lane in range(4):
        for way in ("rx", "tx"):
            data = bus(f"{way}_data", 64)[16 * lane:16 * lane + 16]
            east_pins += [f"{way}_frame[{lane}]"] + data[:8] + [f"{way}_fclk[{lane}]"] + data[8:]
        if lane == 1:
            east_pins += ["clk_link", "link_rst_n"]
    groups["link lanes"] = ("east", lambda x, y: y >= shadow_top, east_pins)

    for group, (edge, region, names) in groups.items():
        absent = [name for name in names if name not in layout.pins]
        if absent:
            report.check(f"pins {group}", False, f"missing {absent[:4]}")
            continue
        wrong = [name for name in names if side(name) != edge or not region(*layout.pins[name][1:])]
        along = 1 if edge in ("west", "east") else 0
        positions = [layout.pins[name][1 + along] for name in names]
        ordered = all(a < b for a, b in zip(positions, positions[1:]))
        report.check(f"pins {group}", not wrong and ordered,
                     f"{len(names)} pins on the {edge} edge in order" if not wrong and ordered
                     else f"off side or region: {wrong[:4]}; in order: {ordered}")


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_bands(report, layout, boxes, core):
    bands = [box for kind, box in layout.blockages if kind == "M7"]
    if core is None:
        report.check("M7 bands", False, "no core")
        return
    width = core[2] - core[0]
    reserved = sum(box[2] - box[0] for box in bands)
    report.check("M7 bands", len(bands) == 3 and abs(reserved / width - 1 / 3) < 0.02,
                 f"{len(bands)} bands reserving {reserved:.1f} of {width:.1f} um of M7")

    def in_band(x, margin=0.0):
        return any(band[0] - margin < x < band[2] + margin for band in bands)

    intruders = 0
    stacks = {name: set() for name in boxes}
    for statement in layout.special:
        net = statement.split()[1]
        for layer, x, y, via in re.findall(r"(M\d) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)", statement):
            x, y = int(x) / layout.units, int(y) / layout.units
            layers = via_layers(via)
            if layers and 7 in layers and in_band(x, 0.2):
                intruders += 1
            if layers == (4, 5):
                for name, (_, _, x0, y0, x1, y1) in boxes.items():
                    if x0 < x < x1 and y0 < y < y1 and not in_band(x, 0.2):
                        stacks[name].add(net)
        for layer, x0, y0, x1, y1 in re.findall(r"(M7) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
            if in_band(int(x0) / layout.units):
                intruders += 1
    report.check("bands free of supply", bool(bands) and intruders == 0, f"{intruders} supply shapes or vias on M7 in the bands")
    bare = [name for name, nets in stacks.items() if not {"VDD", "VSS"} <= nets]
    report.check("macro stacks", bool(boxes) and not bare,
                 f"every macro has VDD and VSS stacks outside the bands" if not bare else f"no stacks of both nets on {bare}")


def check_scan(report, layout, settings):
    flops = {name for name, (master, *_rest) in layout.components.items() if master.startswith("SDF")}
    if not flops:
        report.check("scan chains", False, "no scan flops")
        return
    pins_of = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            pins_of[(component, pin)] = net

    def loads(net):
        return [(component, pin) for component, pin in layout.nets.get(net, []) if component != "PIN" and pin not in OUTPUT_PINS]

    def next_stage(net, depth=0):
        """The SI pin or scan_out port that a net reaches through buffers."""
        found = [("PIN", pin) for component, pin in layout.nets.get(net, []) if component == "PIN" and pin.startswith("scan_out")]
        for component, pin in loads(net):
            master = layout.components[component][0]
            if pin == "SI":
                found.append((component, pin))
            elif depth < 8 and re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                found += next_stage(pins_of.get((component, "Y")), depth + 1)
        return found

    def clock_of(component):
        net = pins_of.get((component, "CLK"))
        for _ in range(32):
            for owner, pin in layout.nets.get(net, []):
                if owner == "PIN":
                    return pin
            drivers = [(owner, pin) for owner, pin in layout.nets.get(net, []) if pin in OUTPUT_PINS]
            if not drivers:
                return None
            owner, pin = drivers[0]
            master = layout.components[owner][0]
            if master.startswith("ICG"):
                net = pins_of.get((owner, "CLK"))
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                net = pins_of.get((owner, "A"))
            else:
                return None
        return None

    ports = settings["chain_ports"].split()
    expected = []
    for port, count in zip(ports[0::2], ports[1::2]):
        expected += [port] * int(count)
    sync = settings["sync_first_stage"].replace(".", r"\.").replace("*", ".*")
    chained = 0
    faults = []
    for chain in range(int(settings["scan_chains"])):
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None and len(members) <= len(flops):
            stages = next_stage(net)
            if len(stages) != 1:
                faults.append(f"chain {chain} branches or breaks after {len(members)} flops")
                break
            component, pin = stages[0]
            if component == "PIN":
                break
            members.append(component)
            net = pins_of.get((component, "QN"))
        clocks = {clock_of(member) for member in members}
        if clocks != {expected[chain]}:
            faults.append(f"chain {chain} has clocks {sorted(map(str, clocks))}, not {expected[chain]}")
        if members and re.fullmatch(sync, members[-1].replace("\\", "")):
            faults.append(f"chain {chain} ends on a synchronizer first stage")
        chained += len(members)
    report.check("scan chains", not faults and chained == len(flops),
                 f"{int(settings['scan_chains'])} chains, one clock each, {chained} of {len(flops)} scan flops"
                 if not faults and chained == len(flops) else f"{faults[:4]}, {chained} of {len(flops)} chained")


def check_layers(report, settings):
    layers = []
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        layers += [low, high]
    layers += [settings["pin_layer_horizontal"], settings["pin_layer_vertical"]]
    outside = [layer for layer in layers if layer not in SIGNAL_LAYERS]
    report.check("routing layers", not outside, f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}"
                 if not outside else f"signal layers outside M1 to M7: {outside}")


def check_sources(report, grid_path, signoff_path):
    # Sign-off's supply sources must be the bump points that the grid stage wrote
    # for this grid, or the drop is judged on another feed.
    try:
        with open(grid_path, "rb") as file:
            grid = tomllib.load(file)["power"]
        with open(signoff_path, "rb") as file:
            signoff = tomllib.load(file)["power"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        report.check("supply sources", False, f"cannot read the sources: {error}")
        return
    for net in ("VDD", "VSS"):
        drawn = {tuple(point) for point in grid.get("sources", {}).get(net, [])}
        given = {tuple(point) for point in signoff.get("sources", {}).get(net, [])}
        missing = sorted(drawn - given)
        extra = sorted(given - drawn)
        report.check(f"supply sources {net}", drawn and not missing and not extra,
                     f"{len(given)} points, as the grid's bumps" if drawn and not missing and not extra else
                     f"{len(drawn)} bump points in the grid, {len(given)} in sign-off; "
                     f"missing {missing[:3]}, not in the grid {extra[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the placed design")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow settings; a later file's values replace an earlier one's")
    parser.add_argument("--chains", help="the stitcher's chain list, printed for reference")
    parser.add_argument("--grid-sources", help="bump points written by the grid stage")
    parser.add_argument("--signoff-config", help="sign-off configuration whose power.sources must equal them")
    arguments = parser.parse_args()

    report = Report()
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    sizes = lef_sizes()
    layout = Layout(arguments.layout)
    floorplan = Layout(arguments.floorplan_def) if arguments.floorplan_def else None
    boxes = macro_boxes(layout, sizes)
    core = check_outline(report, layout, settings, sizes, floorplan)
    check_macros(report, layout, settings, boxes, core)
    check_pins(report, layout, boxes, core)
    check_bands(report, layout, boxes, core)
    check_scan(report, layout, settings)
    check_layers(report, settings)
    if arguments.grid_sources or arguments.signoff_config:
        check_sources(report, arguments.grid_sources, arguments.signoff_config)
    if arguments.chains and os.path.exists(arguments.chains):
        print(open(arguments.chains).read().rstrip())
    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
