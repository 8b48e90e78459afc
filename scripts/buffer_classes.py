#!/usr/bin/env python3
"""Tables of hold and repair buffers from scripts/buffer_trace.tcl's output.

holds:   hold buffers of a final database by endpoint class and by the stage that put them in
slack:   hold slack before repair by endpoint class, and per macro the clock arrivals
repairs: repair buffers, port buffers and tie cells by kind and by the net they sit on
rerepair: cells put in by a hold repair run again (MODE=rerepair), by endpoint class
newholds: the hold buffers that one stage put in, as a REMOVE list for buffer_trace.tcl

A build's stages are given in order as STAGE=NAMES_FILE (MODE=names output); an
instance belongs to the first stage whose database holds its name.
"""
import argparse
import collections
import csv
import re
import statistics
import sys


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_names(path):
    return {row["name"]: row["master"] for row in read_tsv(path)}


def read_chain(items):
    chain = []
    for item in items:
        stage, path = item.split("=", 1)
        chain.append((stage, read_names(path)))
    return chain


def first_stage(chain, name):
    for stage, names in chain:
        if name in names:
            return stage
    return "?"


def group_of(cls, start=""):
    """Reporting group of a buffer_trace class; a path from a host port is host_port first,
    as in scripts/path_classes.tcl."""
    if cls in ("", "-"):
        return "unknown"
    if start.startswith("host_"):
        return "host_port into " + group_of(cls)
    parts = cls.split(":")
    kind = parts[0]
    if kind == "macro_input":
        macro, master = parts[1].split(" ")
        return f"macro_input {macro} {parts[2]}"
    if kind == "shift":
        return "shift SI"
    if kind == "flop":
        return f"flop {parts[2]} {parts[1]}"
    if kind in ("gate_enable", "sram_gate_enable"):
        return f"{kind} {parts[1]}"
    if kind in ("port", "host_port"):
        return f"output port {parts[1]}"
    return kind + " " + parts[1]


def macro_of(endpoint):
    return endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint


def table(rows, columns, out=sys.stdout, title=None):
    if title:
        print(title, file=out)
    widths = [max(len(str(c)), *(len(str(r[i])) for r in rows)) if rows else len(str(c))
              for i, c in enumerate(columns)]
    print("  ".join(str(c).ljust(w) for c, w in zip(columns, widths)), file=out)
    for row in rows:
        print("  ".join(str(v).rjust(w) if isinstance(v, (int, float)) else str(v).ljust(w)
                        for v, w in zip(row, widths)), file=out)
    print(file=out)


def holds(args):
    chain = read_chain(args.chain)
    stages = [stage for stage, _ in chain]
    trace = [row for row in read_tsv(args.trace) if row["kind"] == "hold"]
    counts = collections.Counter()
    macros = collections.Counter()
    mixed = 0
    logic = 0
    for row in trace:
        stage = first_stage(chain, row["name"])
        group = group_of(row["sta_class"], row["sta_startpoint"])
        counts[(group, stage)] += 1
        counts[("total", stage)] += 1
        if group.startswith("macro_input"):
            macros[(macro_of(row["sta_endpoint"]), stage)] += 1
        classes = [c for c in row["classes"].split("|") if c]
        if len({group_of(c) for c in classes}) > 1:
            mixed += 1
        if any(c.startswith("logic") for c in classes):
            logic += 1
    groups = sorted({g for g, _ in counts if g != "total"},
                    key=lambda g: -sum(counts[(g, s)] for s in stages))
    rows = [[g] + [counts[(g, s)] for s in stages] + [sum(counts[(g, s)] for s in stages)]
            for g in groups + ["total"]]
    table(rows, ["class"] + stages + ["all"], title=f"hold buffers of {args.trace} by class and stage")
    names = sorted({m for m, _ in macros})
    rows = [[m] + [macros[(m, s)] for s in stages] + [sum(macros[(m, s)] for s in stages)] for m in names]
    table(rows, ["macro"] + stages + ["all"], title="hold buffers at macro inputs by macro and stage")
    print(f"buffers whose loads through buffers fall in more than one class: {mixed}; "
          f"that reach logic before an endpoint: {logic}\n")
    # Buffers put in and taken out again
    for (stage, names), (next_stage, next_names) in zip(chain, chain[1:]):
        gone = [n for n in names if re.match(r"^hold\d+$", n) and n not in next_names]
        if gone:
            print(f"hold buffers of {stage} gone at {next_stage}: {len(gone)}")


def slack(args):
    rows = read_tsv(args.slack)
    margin = args.margin
    bins = [-1e9, -40, -30, -20, -10, 0, margin, 1e9]
    labels = ["<-40", "-40..-30", "-30..-20", "-20..-10", "-10..0", f"0..{margin:g}"]
    dist = collections.defaultdict(lambda: [0] * (len(bins) - 1))
    deficit = collections.Counter()
    worst = {}
    for row in rows:
        value = float(row["slack"])
        if value >= margin or row["clock"] != "clk_core" and args.core_only:
            continue
        group = group_of(row["class"], row["startpoint"])
        if row["clock"] != "clk_core":
            group += f" ({row['clock']})"
        for i in range(len(bins) - 1):
            if bins[i] <= value < bins[i + 1]:
                dist[group][i] += 1
        deficit[group] += margin - value
        worst[group] = min(worst.get(group, 1e9), value)
    groups = sorted(dist, key=lambda g: -deficit[g])
    out = [[g] + dist[g][:len(labels)] + [sum(dist[g]), round(worst[g], 1), round(deficit[g])] for g in groups]
    out.append(["total"] + [sum(dist[g][i] for g in groups) for i in range(len(labels))]
               + [sum(sum(dist[g]) for g in groups), round(min(worst.values()), 1) if worst else "-",
                  round(sum(deficit.values()))])
    table(out, ["class"] + labels + ["ends", "worst", f"deficit to {margin:g} ps"],
          title=f"hold slack (ps), {args.corner} corner, ends under {margin:g} ps: {args.slack}")

    # Per macro: capture clock arrival at its pin, launch clock arrival of the registers that
    # feed its inputs, and the inputs' slack
    per = collections.defaultdict(list)
    for row in rows:
        if not row["class"].startswith("macro_input") or row["clock"] != "clk_core":
            continue
        per[macro_of(row["endpoint"])].append(row)
    out = []
    for macro in sorted(per):
        items = per[macro]
        late = [float(r["capture_late"]) for r in items if r["capture_late"] not in ("-", "")]
        launch = [float(r["launch_clock_arrival"]) for r in items
                  if r.get("launch_clock_arrival", "-") not in ("-", "")]
        slacks = [float(r["slack"]) for r in items]
        failing = [s for s in slacks if s < margin]
        out.append([macro.replace("u_completion.u_reassembly.", "").replace("u_device.u_splitter.", ""),
                    round(statistics.median(late), 1) if late else "-",
                    round(statistics.median(launch), 1) if launch else "-",
                    round(statistics.median(late) - statistics.median(launch), 1) if late and launch else "-",
                    len(failing), round(min(slacks), 1), round(sum(margin - s for s in failing))])
    table(out, ["macro", "capture clock (late)", "launch clock (early, median)", "difference",
                f"inputs under {margin:g}", "worst", "deficit"],
          title=f"macro inputs: clock arrivals at the {args.corner} corner (ps) and hold slack")


def rerepair(args):
    counts = collections.Counter()
    for path in args.files:
        for row in read_tsv(path):
            counts[(group_of(row["sta_class"], row.get("sta_startpoint", "")), path)] += 1
            counts[("total", path)] += 1
    groups = sorted({g for g, _ in counts if g != "total"}, key=lambda g: -counts[(g, args.files[0])])
    rows = [[g] + [counts[(g, p)] for p in args.files] for g in groups + ["total"]]
    table(rows, ["class"] + [f"run {i + 1}" for i in range(len(args.files))],
          title="cells put in by hold repair run again, by endpoint class\n"
          + "\n".join(f"run {i + 1}: {p}" for i, p in enumerate(args.files)))


def newholds(args):
    """Hold buffers that a stage put in: named in its database's list and not in the one before."""
    before = read_names(args.before)
    after = read_names(args.after)
    names = sorted((n for n in after if re.match(r"^hold\d+$", n) and n not in before),
                   key=lambda n: int(n[4:]))
    with open(args.out, "w") as handle:
        handle.write("".join(n + "\n" for n in names))
    print(f"{len(names)} hold buffers new in {args.after} written to {args.out}")


def repair_kind(name, master, stage, place_ranges):
    match = re.match(r"^([a-z_]+?)(\d+)$", name)
    if not match:
        return "tie cell" if master.startswith("TIE") else "other"
    prefix, number = match.group(1), int(match.group(2))
    if prefix in ("input", "output"):
        return "port buffer (buffer_ports)"
    if stage == "place" and prefix == "rebuffer":
        if number < place_ranges.get("port_first", 1 << 30):
            return "timing-driven global placement (its buffering, kept)"
        if number > place_ranges.get("tie_last", -1):
            return "setup repair at placement"
        return "repair_design at placement"
    if stage == "place" and prefix == "load_slew":
        return "repair_design at placement (slew, cap, fanout)"
    if prefix == "load_slew":
        return f"repair_design at {stage} (slew, cap, fanout)"
    if prefix == "rebuffer":
        return f"setup repair at {stage}"
    return f"{prefix} at {stage}"


def net_class(row):
    """Class of the root net that a buffer sits on: the net above it through buffers."""
    driver = row["root_driver"]
    master = row["root_driver_master"]
    sinks = row["sink_classes"]
    count = int(row["root_sinks"]) if row["root_sinks"].isdigit() else 0
    span = float(row.get("root_span_um") or 0)
    if row["kind"] == "tie":
        return "tie constant"
    if driver.startswith("port:"):
        port = driver[5:]
        if port == "scan_en":
            return "scan_en"
        if port.endswith("rst_n") or port == "hresetn":
            return "reset"
        return "input port " + re.sub(r"\[.*", "", port)
    if "u_rst" in driver or "reset" in driver:
        return "reset"
    if master.startswith("fake"):
        return "SRAM read data"
    if "macro_input" in sinks:
        kinds = re.findall(r"macro_input:\w+ \w+:(\w+)", sinks)
        main = collections.Counter(kinds).most_common(1)[0][0]
        return f"SRAM input bus ({main})"
    if count >= 64:
        return "high-fanout net (64 or more loads)"
    if count >= 16:
        return "net of 16 to 63 loads"
    if span >= 50:
        return "net under 16 loads, 50 um or more across"
    return "net under 16 loads, under 50 um across"


def repairs(args):
    chain = read_chain(args.chain)
    rows = read_tsv(args.trace)
    # Name counter ranges of the placement stage: port buffers and tie cells
    place = dict(chain)[args.place_stage]
    ports = [int(m.group(1)) for n in place for m in [re.match(r"^(?:input|output)(\d+)$", n)] if m]
    ties = [int(m.group(1)) for n, master in place.items() if master.startswith("TIE")
            for m in [re.search(r"_(\d+)$", n)] if m]
    ranges = {}
    if ports:
        ranges["port_first"] = min(ports)
    if ties:
        ranges["tie_last"] = max(ties)
    elif ports:
        ranges["tie_last"] = max(ports)
    kinds = collections.Counter()
    nets = collections.Counter()
    roots = collections.defaultdict(set)
    for row in rows:
        stage = first_stage(chain, row["name"])
        kind = repair_kind(row["name"], row["master"], stage, ranges)
        cls = net_class(row)
        kinds[kind] += 1
        nets[(kind, cls)] += 1
        roots[(kind, cls)].add(row["root_net"])
    out = [[k, v] for k, v in kinds.most_common()]
    table(out, ["kind", "cells"], title=f"repair buffers, port buffers and tie cells of {args.trace} by kind")
    out = [[k, c, v, len(roots[(k, c)])] for (k, c), v in sorted(nets.items(), key=lambda x: -x[1])]
    table(out, ["kind", "net class", "cells", "root nets"], title="by the class of the net they sit on")
    # Drivers of the root nets, by register bus (bit index taken off) or kind of gate
    drivers = collections.Counter()
    for row in rows:
        if row["kind"] != "repair":
            continue
        driver = row["root_driver"]
        if re.match(r"^_\d+_$|^(remap|net|rebuffer|load_slew)\d+", driver):
            name = "logic gate"
        else:
            name = re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", driver))
        drivers[name] += 1
    out = [[k, v] for k, v in drivers.most_common(args.top)]
    table(out, ["root driver (register bus, port or logic gate)", "repair buffers"],
          title=f"repair buffers by the driver of their root net (top {args.top})")
    # Biggest root nets
    per_root = collections.Counter()
    info = {}
    for row in rows:
        if row["kind"] == "repair":
            per_root[row["root_net"]] += 1
            info[row["root_net"]] = (row["root_driver"], row["root_sinks"], row.get("root_span_um", "-"),
                                     row["sink_classes"][:90])
    out = [[net, count, *info[net]] for net, count in per_root.most_common(args.top)]
    table(out, ["root net", "repair buffers", "driver", "sinks", "span um", "sink classes"],
          title=f"root nets with the most repair buffers (top {args.top})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("holds")
    p.add_argument("--chain", nargs="+", required=True, help="STAGE=NAMES_FILE in stage order")
    p.add_argument("--trace", required=True, help="trace mode output of the final database")
    p.set_defaults(func=holds)
    p = sub.add_parser("slack")
    p.add_argument("--slack", required=True, help="slack mode output")
    p.add_argument("--margin", type=float, default=5.0, help="hold margin of the repair (ps)")
    p.add_argument("--core-only", action="store_true", help="count clk_core's endpoints alone")
    p.add_argument("--corner", default="fast", help="corner of the slack file, for the titles")
    p.set_defaults(func=slack)
    p = sub.add_parser("newholds")
    p.add_argument("--before", required=True, help="names of the stage before")
    p.add_argument("--after", required=True, help="names of the stage")
    p.add_argument("--out", required=True, help="list for REMOVE")
    p.set_defaults(func=newholds)
    p = sub.add_parser("rerepair")
    p.add_argument("files", nargs="+", help="rerepair mode outputs")
    p.set_defaults(func=rerepair)
    p = sub.add_parser("repairs")
    p.add_argument("--chain", nargs="+", required=True, help="STAGE=NAMES_FILE in stage order")
    p.add_argument("--trace", required=True, help="trace mode output for repair buffers (_repair file)")
    p.add_argument("--place-stage", default="place")
    p.add_argument("--top", type=int, default=15)
    p.set_defaults(func=repairs)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
