#!/usr/bin/env python3
"""Print the design description of a speed grade: the core clock's period, and the grade's constraints and settings."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("description")
parser.add_argument("--clock", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--config", required=True)
args = parser.parse_args()

design = json.load(open(args.description))
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"grade_design: {args.description} has {len(clocks)} clocks on {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"] = {"config": args.config, "sdc": [args.sdc]}
json.dump(design, sys.stdout, indent=2)
print()
