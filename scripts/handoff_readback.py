#!/usr/bin/env python3
"""Summary of the hand-off read-back: what was read, what was found, and whether each reading passed."""
import argparse
import collections
import hashlib
import os
import re
import sys

# Model against netlist, in ps: the model may be no more optimistic than this, and
# its setup and hold values no more pessimistic than the second figure.
ARC_TOLERANCE = 1.0
CHECK_OPTIMISM = 1.0
CHECK_PESSIMISM = 15.0
# Hand-off SDC against the flow's, in ps, beyond the difference of the reference
# registers' clock arrivals; the figures are written to 0.001 ps.
SLACK_TOLERANCE = 0.01


class Readback:
    def __init__(self):
        self.lines = []
        self.faults = 0

    def note(self, text):
        self.lines.append(text)

    def fail(self, section, text):
        self.lines.append(f"FAIL {section}: {text}")
        self.faults += 1


def read_log(path):
    try:
        return open(path).read().splitlines()
    except OSError:
        return None


def tool_check(readback, section, path, prefix):
    """A check that prints '<prefix>: ...' lines and ends with '<prefix>: PASS'."""
    lines = read_log(path)
    if lines is None:
        readback.fail(section, f"no log {path}")
        return
    for line in lines:
        if line.startswith(f"{prefix}: ") and not line.startswith(f"{prefix}: PASS") \
                and not line.startswith(f"{prefix}: FAIL"):
            readback.note(f"  {line[len(prefix) + 2:]}")
        elif line.startswith("FAIL "):
            readback.fail(section, line[5:])
    if not any(line.startswith(f"{prefix}: PASS") for line in lines):
        if not any(line.startswith("FAIL ") for line in lines):
            readback.fail(section, f"the check did not finish; last line: {lines[-1] if lines else '(empty)'}")


def figures(path):
    """Lines 'KIND NAME ... VALUE' of a probe, keyed by all but the value."""
    found = {}
    try:
        for line in open(path):
            words = line.split()
            if len(words) >= 2:
                found[tuple(words[:-1])] = words[-1]
    except OSError:
        return None
    return found


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def liberty(readback, work, corner):
    section = f"liberty {corner}"
    block = figures(os.path.join(work, f"probe_block_{corner}.txt"))
    model = figures(os.path.join(work, f"probe_model_{corner}.txt"))
    if not block or not model:
        readback.fail(section, f"no figures from the {'netlist' if not block else 'model'} session")
        return
    if block.get(("ports",)) != model.get(("ports",)):
        readback.fail(section, f"{model.get(('ports',))} ports on the model, {block.get(('ports',))} on the netlist")
    worst = {"arc": 0.0, "setup": 0.0, "hold": 0.0}
    pessimism = {"setup": 0.0, "hold": 0.0}
    counts = {"arc": 0, "setup": 0, "hold": 0}
    for key, text in sorted(block.items()):
        if key == ("ports",):
            continue
        name = " ".join(key)
        value, modelled = number(text), number(model.get(key))
        if value is None or modelled is None:
            readback.fail(section, f"{name}: {model.get(key, 'missing')} on the model, {text} on the netlist")
            continue
        difference = modelled - value
        kind = key[0] if key[0] in ("setup", "hold") else "arc"
        counts[kind] += 1
        if kind == "arc":
            worst["arc"] = max(worst["arc"], abs(difference))
            if abs(difference) > ARC_TOLERANCE:
                readback.fail(section, f"{name}: {modelled:.2f} ps on the model, {value:.2f} ps on the netlist")
        else:
            worst[kind] = max(worst[kind], difference)
            pessimism[kind] = max(pessimism[kind], -difference)
            if difference > CHECK_OPTIMISM or -difference > CHECK_PESSIMISM:
                readback.fail(section, f"{name} slack: {modelled:.2f} ps on the model, {value:.2f} ps on the netlist")
    readback.note(f"  {counts['arc']} output arrivals (clock to output, early and late, rise and fall) within "
                  f"{worst['arc']:.2f} ps of the netlist's (limit {ARC_TOLERANCE:g})")
    for kind in ("setup", "hold"):
        readback.note(f"  {counts[kind]} {kind} slacks of input ports: the model at most {pessimism[kind]:.2f} ps "
                      f"below the netlist and {max(worst[kind], 0):.2f} ps above it "
                      f"(limits {CHECK_PESSIMISM:g} and {CHECK_OPTIMISM:g})")


def normalised_sdc(path):
    """Constraints as written back by the timer, without the reference registers."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    return [re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line) for line in lines if not line.startswith("#")]


def references(path):
    """Early and late clock arrival at each reference register of a probe."""
    found = {}
    try:
        for line in open(path):
            words = line.split()
            if words and words[0] == "reference":
                clock, pin, early, late = words[1:5]
                found[clock] = (pin, None if "none" in (early, late) else (float(early), float(late)))
    except OSError:
        pass
    return found


def budget_clocks(path):
    """Clocks whose port budgets count from a reference register, by port, from the SDC as written back.

    A clock's own port carries the slack of that clock's paths, so it takes every clock."""
    clocks = {}
    sources = set()
    budget = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*-reference_pin .*\[get_ports \{([^}]*)\}\]")
    source = re.compile(r"^create_(?:generated_)?clock .*\[get_ports \{([^}]*)\}\]\s*$")
    try:
        for line in open(path):
            match = budget.search(line)
            if match:
                clocks.setdefault(match.group(2), set()).add(match.group(1))
            match = source.search(line)
            if match:
                sources.add(match.group(1))
    except OSError:
        pass
    every = set().union(*clocks.values()) if clocks else set()
    for port in sources:
        clocks[port] = every
    return clocks


def sdc(readback, work, mode, corner):
    section = f"sdc {mode} {corner}"
    flow_path = os.path.join(work, f"sdc_flow_{mode}_{corner}.txt")
    handoff_path = os.path.join(work, f"sdc_handoff_{mode}_{corner}.txt")
    flow, handoff = figures(flow_path), figures(handoff_path)
    if not flow or not handoff:
        readback.fail(section, f"no figures from the session with the {'flow' if not flow else 'hand-off'} SDC")
        return

    # Names that match nothing
    log = read_log(os.path.join(work, f"sdc_handoff_{mode}_{corner}.log")) or []
    unmatched = [line for line in log if re.search(r"not found|no match|matches nothing", line, re.I)]
    errors = [line for line in log if line.startswith("Error")]
    for line in unmatched[:5] + errors[:5]:
        readback.fail(section, f"unmatched name or error: {line.strip()}")
    if not unmatched and not errors:
        readback.note("  no unmatched name and no error in the timer's log")

    # Reference registers
    # The flow's constraints pick their register in this single-corner session, the hand-off
    # file names one for both corners, so a budget may move by the difference of
    # their clock arrivals and by nothing else.
    flow_references, handoff_references = references(flow_path), references(handoff_path)
    shift = {}
    for clock, (pin, arrival) in sorted(handoff_references.items()):
        flow_pin, flow_arrival = flow_references.get(clock, (None, None))
        if arrival is None or flow_arrival is None:
            readback.fail(section, f"reference register {pin if arrival is None else flow_pin} of {clock} "
                                   f"has no rising clock arrival in the timer")
            continue
        shift[clock] = max(abs(arrival[0] - flow_arrival[0]), abs(arrival[1] - flow_arrival[1]))
    if set(flow_references) != set(handoff_references):
        readback.fail(section, f"budgets on {' '.join(sorted(set(flow_references) ^ set(handoff_references)))} "
                               f"count from a register in one SDC only")
    readback.note(f"  reference registers of {len(shift)} clocks; their clock arrivals differ from those of the "
                  f"flow's registers by up to {max(shift.values(), default=0):.3f} ps")

    # Slacks
    port_clocks = budget_clocks(handoff_path + ".sdc")
    worst = 0.0
    compared = 0
    for key in sorted(set(flow) | set(handoff)):
        if key[0] == "reference":
            continue
        name = " ".join(key)
        first, second = flow.get(key), handoff.get(key)
        if first == "none" and second == "none":
            continue
        a, b = number(first), number(second)
        if a is None or b is None:
            readback.fail(section, f"{name}: {second} with the hand-off SDC, {first} with the flow's")
            continue
        compared += 1
        if key[0] == "port":
            allowed = max((shift.get(clock, 0.0) for clock in port_clocks.get(key[2], ())), default=0.0)
        else:
            allowed = max(shift.values(), default=0.0)
        excess = abs(a - b) - allowed
        worst = max(worst, excess)
        if excess > SLACK_TOLERANCE:
            readback.fail(section, f"{name}: {b:.3f} ps with the hand-off SDC, {a:.3f} ps with the flow's")
    groups = [key for key in flow if key[0] == "group" and number(flow[key]) is not None]
    setup = min((number(flow[key]) for key in groups if key[1] == "setup"), default=None)
    hold = min((number(flow[key]) for key in groups if key[1] == "hold"), default=None)
    readback.note(f"  {compared} slacks (worst of each clock, setup and hold at every port) equal to the flow's "
                  f"within {max(worst, 0):.3f} ps beyond the move of their reference register "
                  f"(limit {SLACK_TOLERANCE:g}); worst setup {setup} ps, worst hold {hold} ps")

    # Constraints as the timer holds them
    first = normalised_sdc(flow_path + ".sdc")
    second = normalised_sdc(handoff_path + ".sdc")
    if first is None or second is None:
        readback.fail(section, "the timer wrote no constraints back")
    elif sorted(first) != sorted(second):
        # The timer writes independent lines, such as the derates of several macros, in
        # an order of its own, so the lines are compared as a set with repeats.
        only_first = collections.Counter(first) - collections.Counter(second)
        only_second = collections.Counter(second) - collections.Counter(first)
        differing = max(sum(only_first.values()), sum(only_second.values()))
        readback.fail(section, f"{differing} of {len(first)} constraint lines differ from the flow's as the timer "
                               f"writes them back")
    else:
        readback.note(f"  the {len(first)} constraint lines that the timer writes back equal the flow's, "
                      f"reference registers aside")


def spef_totals(path):
    nets = 0
    total = 0.0
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for line in file:
            digest.update(line)
            if line.startswith(b"*D_NET"):
                nets += 1
                total += float(line.split()[2])
    return nets, total, digest.hexdigest()


def spef(readback, folder, top, final_spef, corners):
    section = "spef"
    try:
        reference = spef_totals(final_spef)
    except OSError:
        readback.fail(section, f"no final extraction {final_spef}")
        return
    digests = set()
    for corner in corners:
        path = os.path.join(folder, f"{top}_{corner}.spef")
        try:
            nets, total, digest = spef_totals(path)
        except OSError:
            readback.fail(section, f"no {path}")
            continue
        digests.add(digest)
        if nets != reference[0] or abs(total - reference[1]) > 1e-6 * max(reference[1], 1):
            readback.fail(section, f"{corner}: {nets} nets, {total:.3f} pF; the final extraction has "
                                   f"{reference[0]} nets, {reference[1]:.3f} pF")
        else:
            readback.note(f"  {corner}: {nets} nets, {total:.3f} pF of net capacitance, as the final extraction")
    if len(digests) == 1 and len(corners) > 1:
        readback.note("  the corners' files are the same: the kit's extraction rules hold one RC model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the reading's logs and figures")
    parser.add_argument("--folder", help="hand-off folder, for the SPEF reading")
    parser.add_argument("--top", default="perentie_psa")
    parser.add_argument("--final-spef", help="the flow's own extraction")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    readback = Readback()
    readback.note("Perentie-PSA hand-off read-back, written by scripts/handoff_readback.py")
    readback.note("")
    readback.note("LEF in the layout tool, against the final database and placed as an instance:")
    tool_check(readback, "lef", os.path.join(arguments.work, "lef_check.log"), "lef check")
    readback.note("LEF in KLayout, against the GDS:")
    tool_check(readback, "gds", os.path.join(arguments.work, "gds_check.log"), "gds check")
    for corner in arguments.corners:
        readback.note(f"Liberty, {corner} corner, in the timer against the routed netlist's port timing:")
        liberty(readback, arguments.work, corner)
    for mode in arguments.modes:
        for corner in arguments.corners:
            readback.note(f"SDC, mode {mode}, {corner} corner, on the final netlist against the flow's constraints:")
            sdc(readback, arguments.work, mode, corner)
    if arguments.folder and arguments.final_spef:
        readback.note("SPEF against the flow's final extraction:")
        spef(readback, arguments.folder, arguments.top, arguments.final_spef, arguments.corners)
    readback.note("")
    readback.note(f"handoff readback: {'FAIL' if readback.faults else 'PASS'} ({readback.faults} faults)")
    with open(arguments.output, "w") as file:
        file.write("\n".join(readback.lines) + "\n")
    return 1 if readback.faults else 0


if __name__ == "__main__":
    sys.exit(main())
