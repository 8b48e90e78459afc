#!/usr/bin/env python3
"""Splice the routed nets of one DEF into another: their NETS entries and the vias that they use."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"def splice: no {name} section")
    return match


def entries(body):
    """Entries of a section by name, each up to its closing ' ;'."""
    found = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = entry.split()[1]
        found[name] = entry
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the DEF that takes the nets")
    parser.add_argument("--routed", required=True, help="the DEF that routed them")
    parser.add_argument("--nets", required=True, help="names of the nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]

    # Nets
    base_nets = section(base, "NETS")
    base_entries, order = entries(base_nets.group(2))
    routed_entries, _ = entries(section(routed, "NETS").group(2))
    for name in names:
        if name not in base_entries or name not in routed_entries:
            raise SystemExit(f"def splice: net {name} is missing from one of the DEFs")
        if "+ ROUTED" not in routed_entries[name]:
            raise SystemExit(f"def splice: net {name} has no routing in {args.routed}")
        base_entries[name] = routed_entries[name]
    nets = "".join(base_entries[name] + "\n" for name in order)
    text = base[:base_nets.start()] + f"NETS {len(order)} ;\n{nets}END NETS\n" + base[base_nets.end():]

    # Vias that the router made for these nets
    used = set()
    for name in names:
        used.update(re.findall(r"\b(\S+)\s*(?:\n|\s)", routed_entries[name]))
    routed_vias, _ = entries(section(routed, "VIAS").group(2)) if re.search(r"^VIAS ", routed, re.M) else ({}, [])
    if re.search(r"^VIAS ", text, re.M):
        base_vias_match = section(text, "VIAS")
        base_vias, via_order = entries(base_vias_match.group(2))
    else:
        base_vias_match = None
        base_vias, via_order = {}, []
    added = 0
    for via, entry in routed_vias.items():
        if via not in used:
            continue
        if via in base_vias:
            if base_vias[via].split() != entry.split():
                raise SystemExit(f"def splice: via {via} differs between the DEFs")
            continue
        base_vias[via] = entry
        via_order.append(via)
        added += 1
    if added:
        vias = "".join(base_vias[via] + "\n" for via in via_order)
        block = f"VIAS {len(via_order)} ;\n{vias}END VIAS\n"
        if base_vias_match:
            text = text[:base_vias_match.start()] + block + text[base_vias_match.end():]
        else:
            anchor = re.search(r"^COMPONENTS ", text, re.M)
            text = text[:anchor.start()] + block + "\n" + text[anchor.start():]

    open(args.output, "w").write(text)
    print(f"def splice: {len(names)} nets and {added} vias taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
