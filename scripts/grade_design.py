#!/usr/bin/env python3
"""Design description of a clk_core speed grade, from release 1.2's."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))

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
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns}" for run in runs]

json.dump(design, open(args.output, "w"), indent=2)
