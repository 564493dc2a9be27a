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
args = parser.parse_args()

with open(args.record) as handle:
    native = json.load(handle).get("native") or ""
match = re.search(r"the clock of ([0-9.]+) ps is (met with|missed by) (-?[0-9.]+) ps", native)
if not match:
    sys.exit(f"synth_margin: no clock slack in the run record's FLOW-040 text: {native!r}")
period = float(match.group(1))
slack = float(match.group(3))
if match.group(2) == "missed by":
    slack = -slack

# Write the figure in the flow's stage margin form
with open(args.margin, "w") as handle:
    handle.write("stage synthesis\n")
    handle.write(f"period_ps {period:.3f}\n")
    handle.write(f"setup_wns_ps {slack:.2f}\n")
print(f"synth_margin: setup slack {slack:.2f} ps at {period:.3f} ps by the layout estimate")
