#!/usr/bin/env python3
"""Synthesis setup margin from the run record"""

import argparse
import json
import re
import sys

# Read the slack of the layout estimate from the record's FLOW-040 text
parser = argparse.ArgumentParser()
parser.add_argument("record")
parser.add_argument("margin")
parser.add_argument("--held", required=True, help="file with the clock, its period and the setup time held in hand")
args = parser.parse_args()

# Read the time that synthesis held in hand on the core clock
with open(args.held) as handle:
    fields = handle.read().split()
if len(fields) != 3:
    sys.exit(f"synth_margin: {args.held} does not hold a clock, its period and the held time: {fields}")
held_clock = fields[0]
held_period = float(fields[1])
held = float(fields[2])

with open(args.record) as handle:
    native = json.load(handle).get("native") or ""
match = re.search(r"the clock of ([0-9.]+) ps is (met with|missed by) (-?[0-9.]+) ps", native)
if not match:
    sys.exit(f"synth_margin: no clock slack in the run record's FLOW-040 text: {native!r}")
period = float(match.group(1))
slack = float(match.group(3))
if match.group(2) == "missed by":
    slack = -slack

# Add the held time back, which holds only where the figure is the core clock's
if abs(period - held_period) > 1e-6:
    sys.exit(f"synth_margin: the run record's figure is for a clock of {period} ps, not {held_clock} at {held_period} ps")
slack_held = slack
slack = slack_held + held

# Write the figure in the flow's stage margin form
with open(args.margin, "w") as handle:
    handle.write("stage synthesis\n")
    handle.write(f"period_ps {period:.3f}\n")
    handle.write(f"setup_wns_ps {slack:.2f}\n")
print(f"synth_margin: setup slack {slack:.2f} ps at {period:.3f} ps by the layout estimate, "
      f"{slack_held:.2f} ps with {held:.2f} ps held in hand")
