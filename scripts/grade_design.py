#!/usr/bin/env python3
"""Design description of a clk_core speed grade, from release 1.2's."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sources", help="folder of a patched copy of the sources, in place of the design's")
parser.add_argument("--plusarg", action="append", default=[], help="added to every bench run")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))

# A patched copy of the sources, with the same files below it
if args.sources:
    old = design["model"][: -len("model/psa_ref_pkg.sv")]
    def moved(name):
        if not name.startswith(old):
            raise SystemExit(f"grade_design: {name} is not below {old}")
        return args.sources.rstrip("/") + "/" + name[len(old):]
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])

# The core clock's period and target
found = False
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
        found = True
if not found:
    raise SystemExit("grade_design: no clk_core in " + args.design)

# Every bench run at the grade's period
runs = design["bench"]["plusargs"]
if any("+period_ns=" in run for run in runs):
    raise SystemExit("grade_design: a bench run already sets its period")
design["bench"]["plusargs"] = [" ".join([run, f"+period_ns={args.period_ns}", *args.plusarg]) for run in runs]

json.dump(design, open(args.output, "w"), indent=2)
