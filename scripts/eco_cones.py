#!/usr/bin/env python3
"""Functional ECO: the register cones that a new netlist changes, as edits to the routed database.

Each net of the released synthesis netlist and of the new one is given a key from the cells and
pins of its whole fan-in cone, down to registers, ports and macros. For each named or new
register the new D cone is copied, and a cone net whose key a released net also has is taken
from the database instead, where that net still stands there with its released driver.
"""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# Cone keys are interned as numbers, shared by every netlist read
KEY_IDS = {}


# Output functions of the cells, as Python expressions over bit masks
FUNCTIONS = {}
SUPPORT_LIMIT = 6
CONE_LIMIT = 48


def intern(key):
    return KEY_IDS.setdefault(key, len(KEY_IDS))

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base(register):
    return register.split("$")[0]


def read_directions(liberty_files):
    """Output pins of every cell, from the Liberty files."""
    outputs = defaultdict(set)
    FUNCTIONS.clear()
    for path in liberty_files:
        cell = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    FUNCTIONS[(cell, pin)] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return outputs


class Netlist:
    def __init__(self, path, outputs, macros):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for direction, bus, names in PORT_RE.findall(body):
            for name in names.split(","):
                name = clean(name)
                if bus:
                    high, low = map(int, bus.strip()[1:-1].split(":"))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            match = CELL_RE.match(statement)
            if not match or match.group(1) in ("wire", "input", "output", "module", "assign"):
                continue
            master = match.group(1)
            inst = clean(match.group(2))
            pins = {}
            for pin, net in PIN_RE.findall(statement[match.end():]):
                if net:
                    pins[pin] = clean(net)
            self.cells[inst] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.macros = {inst for inst, (master, _) in self.cells.items() if master in macros}
        self.registers = {}
        for inst, (master, pins) in self.cells.items():
            if inst not in self.macros and "CLK" in pins and "D" in pins:
                self.registers[base(inst)] = inst
        self.keys = {}
        self.kinds = {}
        self.open_nets = set()
        self.outputs = outputs
        self.signatures = {}

    def key(self, net):
        """Key of a net's whole fan-in cone, worked out without recursion."""
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current not in self.driver:
                result = ("port", current) if current in self.ports else ("open", current)
                self.kinds[current] = result
            else:
                inst, pin = self.driver[current]
                master, pins = self.cells[inst]
                if inst in self.macros:
                    result = ("macro", inst, pin)
                    self.kinds[current] = result
                elif base(inst) in self.registers and self.registers[base(inst)] == inst:
                    result = ("register", base(inst), pin)
                    self.kinds[current] = result
                else:
                    inputs = [(p, n) for p, n in pins.items() if p not in self.outputs.get(master, ())]
                    waiting = [n for p, n in inputs if n not in self.keys]
                    if waiting:
                        if current in self.open_nets:
                            raise SystemExit(f"eco cones: FAIL loop through {current}")
                        self.open_nets.add(current)
                        stack.extend(waiting)
                        continue
                    result = (master, pin, tuple(sorted((p, self.keys[n]) for p, n in inputs)))
            self.keys[current] = intern(result)
            self.open_nets.discard(current)
            stack.pop()
        return self.keys[net]

    def signature(self, net):
        """Truth table of a small cone over its boundary signals, or None."""
        if net in self.signatures:
            return self.signatures[net]
        order = []
        support = set()
        seen = set()
        stack = [(net, False)]
        result = None
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            kind = self.kind(current)
            if kind:
                support.add(current)
                if len(support) > SUPPORT_LIMIT:
                    break
                continue
            inst, pin = self.driver[current]
            master, pins = self.cells[inst]
            if (master, pin) not in FUNCTIONS or len(order) > CONE_LIMIT:
                break
            stack.append((current, True))
            for other_pin, other_net in pins.items():
                if other_pin not in self.outputs.get(master, ()):
                    stack.append((other_net, False))
        else:
            names = sorted(support, key=lambda n: repr(self.kinds[n]))
            size = 1 << len(names)
            mask = (1 << size) - 1
            values = {}
            for index, name in enumerate(names):
                values[name] = sum(1 << row for row in range(size) if row >> index & 1)
            for current in order:
                inst, pin = self.driver[current]
                master, pins = self.cells[inst]
                inputs = {p: values[n] for p, n in pins.items() if n in values and p != pin}
                values[current] = eval(FUNCTIONS[(master, pin)], {}, inputs) & mask
            result = (tuple(repr(self.kinds[n]) for n in names), values[net])
        self.signatures[net] = result
        return result

    def kind(self, net):
        """Boundary of a cone, or None for a gate's net."""
        self.key(net)
        return self.kinds.get(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--new", required=True, help="synthesis netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state the change alters")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="edits for the layout stage")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    released = Netlist(args.released, outputs, set(args.macros))
    new = Netlist(args.new, outputs, set(args.macros))
    layout = Netlist(args.layout, outputs, set(args.macros))

    # Changed and new registers
    # Synthesis of the new RTL also restructures cones that the change does not reach, so the
    # changed registers are the ones named; equivalence proves every other register unchanged.
    added = sorted(set(new.registers) - set(released.registers))
    removed = sorted(set(released.registers) - set(new.registers))
    changed = sorted(name for name in new.registers
                     if name not in added and any(fnmatch.fnmatchcase(name, p) for p in args.registers))
    if removed:
        raise SystemExit(f"eco cones: FAIL registers removed: {' '.join(removed)}")
    unmatched = [p for p in args.registers if not any(fnmatch.fnmatchcase(n, p) for n in changed)]
    if unmatched or not changed:
        raise SystemExit(f"eco cones: FAIL no register matches {' '.join(unmatched) or 'the list'}")
    differing = 0
    for name, inst in new.registers.items():
        if name in added or name in changed:
            continue
        old = released.cells[released.registers[name]][1]
        if released.key(old["D"]) != new.key(new.cells[inst][1]["D"]):
            differing += 1
    print(f"eco cones: {differing} other registers have cones that synthesis built otherwise, "
          "left as released")

    # Released nets by key, where the database still has them with the same driver
    reusable = {}
    for net, (inst, pin) in released.driver.items():
        if inst in released.registers.values() or inst in released.macros:
            continue
        if layout.driver.get(net) == (inst, pin):
            reusable.setdefault(released.key(net), net)

    # Released nets that compute a small cone's function from the same registers and ports,
    # looked for a few gates downstream of the boundary signals that the new cones read
    def boundary_nets(netlist):
        found = set()
        for name in changed + added:
            stack = [netlist.cells[netlist.registers[name]][1]["D"]] if name in netlist.registers else []
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                kind = netlist.kind(current)
                if kind:
                    found.add(repr(kind))
                    continue
                inst, pin = netlist.driver[current]
                for other_pin, other_net in netlist.cells[inst][1].items():
                    if other_pin not in outputs.get(netlist.cells[inst][0], ()):
                        stack.append(other_net)
        return found

    wanted = boundary_nets(new)
    frontier = [net for net in released.driver if released.kind(net) and repr(released.kind(net)) in wanted]
    frontier += [net for net in released.ports if repr(("port", net)) in wanted]
    candidates = set()
    for depth in range(8):
        following = []
        for net in frontier:
            for inst, pin in released.loads.get(net, ()):
                master, pins = released.cells[inst]
                if inst in released.macros or base(inst) in released.registers:
                    continue
                for out_pin in outputs.get(master, ()):
                    out_net = pins.get(out_pin)
                    if out_net and out_net not in candidates:
                        candidates.add(out_net)
                        following.append(out_net)
        frontier = following
    same_function = {}
    for net in sorted(candidates):
        if layout.driver.get(net) != released.driver.get(net):
            continue
        signature = released.signature(net)
        if signature:
            same_function.setdefault(signature, net)

    def register_output(name, pin):
        inst = layout.registers.get(name)
        if inst is None:
            return None
        return layout.cells[inst][1].get(pin)

    # Copy of each changed cone
    gates = {}
    nets = {}
    connections = []
    edits = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def net_in_layout(net):
        if net in nets:
            return nets[net]
        key = new.key(net)
        kind = new.kind(net)
        if kind and kind[0] == "register":
            found = register_output(kind[1], kind[2]) if kind[1] not in added else None
            if found:
                nets[net] = ("old", found)
                return nets[net]
        elif kind and kind[0] == "port":
            nets[net] = ("old", net)
            return nets[net]
        elif kind:
            raise SystemExit(f"eco cones: FAIL cone reaches {kind[0]} {kind[1]}")
        elif key in reusable:
            nets[net] = ("old", reusable[key])
            return nets[net]
        elif new.signature(net) and new.signature(net) in same_function:
            nets[net] = ("old", same_function[new.signature(net)])
            return nets[net]
        nets[net] = ("new", new_name("net"))
        inst, pin = new.driver[net]
        master, pins = new.cells[inst]
        if base(inst) in added and new.registers.get(base(inst)) == inst:
            return nets[net]
        gate = new_name("cell")
        gates[gate] = master
        connections.append((gate, pin, nets[net]))
        for other_pin, other_net in sorted(pins.items()):
            if other_pin == pin:
                continue
            if other_pin in outputs.get(master, ()):
                nets.setdefault(other_net, ("new", new_name("net")))
                connections.append((gate, other_pin, nets[other_net]))
            else:
                connections.append((gate, other_pin, net_in_layout(other_net)))
        return nets[net]

    for name in added:
        inst = new.registers[name]
        master, pins = new.cells[inst]
        gates[inst] = master
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin in outputs.get(master, ()):
                if net not in nets:
                    nets[net] = ("new", new_name("net"))
                connections.append((inst, pin, nets[net]))
    for name in added:
        inst = new.registers[name]
        _, pins = new.cells[inst]
        connections.append((inst, "D", net_in_layout(pins["D"])))
        # The new flop takes the clock net of the released register nearest it by name
        candidates = [r for r in layout.registers
                      if r in new.registers and r not in added
                      and new.key(new.cells[new.registers[r]][1]["CLK"]) == new.key(pins["CLK"])]
        nearest = max(candidates, key=lambda r: (len(common_prefix(r, name)), r))
        clock_net = layout.cells[layout.registers[nearest]][1]["CLK"]
        connections.append((inst, "CLK", ("old", clock_net)))
        edits.append(("clock", inst, nearest, clock_net))
    # A changed register keeps its placed D driver where the new cone ends in a gate of the same
    # cell that drives the register alone: only that gate's inputs move
    kept = []
    for name in changed:
        inst = new.registers[name]
        d_net = new.cells[inst][1]["D"]
        old_d = layout.cells[layout.registers[name]][1]["D"]
        old_driver = layout.driver.get(old_d)
        root = new.driver.get(d_net)
        if (d_net not in nets and root and old_driver and not new.kind(d_net)
                and len(layout.loads[old_d]) == 1
                and layout.cells[old_driver[0]][0] == new.cells[root[0]][0]
                and old_driver[1] == root[1] and len(outputs.get(new.cells[root[0]][0], ())) == 1):
            nets[d_net] = ("old", old_d)
            kept.append(old_driver[0])
            for other_pin, other_net in sorted(new.cells[root[0]][1].items()):
                if other_pin != root[1]:
                    connections.append((old_driver[0], other_pin, net_in_layout(other_net)))
            continue
        net = net_in_layout(d_net)
        edits.append(("rewire", layout.registers[name], "D", net))

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.new}\n")
        out.write("set eco_cells {\n")
        for gate, master in gates.items():
            out.write(f"    {{{gate}}} {master}\n")
        out.write("}\n")
        out.write("set eco_nets {\n")
        for kind, name in sorted(set(nets.values())):
            if kind == "new":
                out.write(f"    {{{name}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for gate, pin, (kind, net) in connections:
            out.write(f"    {{{gate}}} {pin} {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_rewired {\n")
        for edit in edits:
            if edit[0] == "rewire":
                out.write(f"    {{{edit[1]}}} {edit[2]} {{{edit[3][1]}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(changed)} registers changed: {' '.join(changed)}")
    print(f"eco cones: {len(added)} registers added: {' '.join(added)}")
    print(f"eco cones: {len(gates) - len(added)} gates and {len(added)} flops to add, "
          f"{sum(1 for k, _ in set(nets.values()) if k == 'new')} new nets, "
          f"{sum(1 for k, _ in set(nets.values()) if k == 'old')} released nets reused")
    for gate in kept:
        print(f"eco cones: {gate} kept as its register's D driver, with new inputs")
    for edit in edits:
        if edit[0] == "clock":
            print(f"eco cones: {edit[1]} clocked from {edit[3]}, the net of {edit[2]}")


def common_prefix(left, right):
    size = 0
    for a, b in zip(left, right):
        if a != b:
            break
        size += 1
    return left[:size]


if __name__ == "__main__":
    main()
