#!/usr/bin/env python3
# Capacitance factor of the global route estimate from a routed block

import argparse
import datetime
import os
import re
import shlex
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "scripts"))
import rc_correlation  # noqa: E402

OUT = PROJECT / "flow/tech/route_estimate.txt"
PATHS = 200

# The route stage prices wires from the global routes, by the unit values of
# the layer crowding table and the router's own estimate of each net's route.
# The factor scales that estimate's capacitance so that, over
# the nets on the worst setup paths of a routed block, it totals what the
# extraction of the final layout that the slack correlation times (OpenRCX in
# OpenROAD, whose timing gives sign-off's setup slack) gives. Each routed run
# brings the route stage's estimate (written under the factor then in use) and
# worst extracted paths, from its place and route folder, and that extraction;
# the new factor is the one in use times the ratio of the extracted to the
# estimated capacitance of those nets, and with several runs the mean of their
# factors.


def fail(message):
    print(f"calibrate_route_estimate: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_factor(path):
    """Return the capacitance factor that a route stage wrote that it used."""
    if not path.is_file():
        fail(f"{path} is missing; run the route stage again")
    match = re.fullmatch(r"capacitance_factor (\d+(?:\.\d+)?)\n?", path.read_text())
    if match is None:
        fail(f"{path}: expected one line 'capacitance_factor F'")
    return float(match.group(1))


def read_path_nets(path, count):
    """Return the data nets of the count worst paths of a report_checks -fields net report."""
    if not path.is_file():
        fail(f"{path} is missing; run the route stage again")
    paths = []
    for number, text in enumerate(path.read_text().split("Startpoint: ")[1:], 1):
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", text, re.MULTILINE)
        arrival = text.find("data arrival time")
        if slack is None or arrival < 0:
            fail(f"{path}: path {number} has no slack or data arrival line")
        nets = [name.replace("\\", "") for name in re.findall(r"^\s+(\S+) \(net\)\s*$", text[:arrival], re.MULTILINE)]
        if not nets:
            fail(f"{path}: path {number} names no net; the report needs -fields net")
        paths.append((float(slack.group(1)), nets))
    if len(paths) < count:
        fail(f"{path} holds {len(paths)} paths, fewer than {count}")
    paths.sort(key=lambda item: item[0])
    return {net for _, nets in paths[:count] for net in nets}


def calibrate(pnr, spef):
    """Return (factor, description) from one routed run's folder and its final extraction."""
    reports = pnr / "reports"
    in_use = read_factor(reports / "global_route_factor.txt")
    nets = read_path_nets(reports / "route_worst_paths.rpt", PATHS)
    try:
        estimated = rc_correlation.read_spef(reports / "global_route_estimate_ss.spef")
        extracted = rc_correlation.read_spef(spef)
    except rc_correlation.InputError as error:
        fail(str(error))
    missing = sorted(net for net in nets if net not in estimated or net not in extracted)
    if missing:
        fail(f"{len(missing)} nets of the worst paths lack an estimate or an extraction, such as {missing[0]}")
    estimate = sum(estimated[net][0] for net in nets)
    extraction = sum(extracted[net][0] for net in nets)
    factor = in_use * extraction / estimate
    print(f"calibrate_route_estimate: {pnr}: {len(nets)} nets on the {PATHS} worst paths, "
          f"estimate {estimate:.1f} fF under factor {in_use:g}, extraction {extraction:.1f} fF, factor {factor:.4f}")
    route_def = pnr / "route.def"
    if not route_def.is_file():
        fail(f"{route_def} is missing")
    stamp = datetime.datetime.fromtimestamp(route_def.stat().st_mtime, datetime.timezone.utc)
    return factor, f"{route_def} of {stamp:%Y-%m-%dT%H:%M:%SZ}"


def main():
    parser = argparse.ArgumentParser(description="Write the capacitance factor of the global route estimate.")
    parser.add_argument("--run", required=True, type=Path, nargs=2, action="append", metavar=("PNR_DIR", "SPEF"),
                        help="a routed run's place and route folder and the extraction of its final layout "
                             "that the slack correlation timed; give it once for each run")
    parser.add_argument("--out", default=str(OUT), type=Path)
    arguments = parser.parse_args()
    command = shlex.join(["python3", os.path.relpath(__file__, PROJECT)] + sys.argv[1:])

    results = [calibrate(pnr, spef) for pnr, spef in arguments.run]
    factor = sum(value for value, _ in results) / len(results)
    if not 0.5 <= factor <= 1.5:
        fail(f"the factor {factor:.4f} lies outside 0.5 to 1.5; the estimate or the extraction is broken")
    lines = [f"# Generated by '{command}' from the routed runs {' and '.join(run for _, run in results)}; do not edit",
             "# Factor on the wire capacitance of the global route estimate, judged by the slack correlation",
             f"capacitance_factor {factor:.3f}"]
    arguments.out.write_text("".join(f"{line}\n" for line in lines))
    print(f"calibrate_route_estimate: wrote {arguments.out} with factor {factor:.3f}")


if __name__ == "__main__":
    main()
