# Setup margin of each flow stage
"""Hold each stage's worst setup slack at the slow corner to its margin.

Each stage's setup WNS in the functional mode at SS must reach its margin,
a fraction of the core clock period, which the flow's margin table gives.
Each stage's report is read as the flow writes it, in ps. Where a report
covers the slow and fast corners, only paths of the slow corner count.
"""

import argparse
import json
import pathlib
import re
import sys

# Read the margin table with the technology set-up's own reader, leaving no byte code in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "flow" / "tech"))
import make_tech  # noqa: E402

STAGES = ("synthesis", "placement", "clock_tree", "global_route")


class ReportError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    return path.read_text()


def single_corner_wns(path):
    """Read 'worst slack [max] VALUE' from a report of a session with the slow corner alone."""
    text = read_text(path)
    match = re.search(r"^worst slack (?:max )?(-?[0-9.]+)\s*$", text, re.M)
    if match is None:
        raise ReportError(f"no 'worst slack' line in {path}")
    line = match.group(0).strip()
    print(f"stage_margins:   {path}: '{line}'")
    return float(match.group(1))


def estimate_wns(path):
    """Read 'setup_wns_ps VALUE' from the synthesis margin report, the layout estimate's slack."""
    text = read_text(path)
    match = re.search(r"^setup_wns_ps (-?[0-9.]+)\s*$", text, re.M)
    if match is None:
        raise ReportError(f"no setup_wns_ps line in {path}")
    print(f"stage_margins:   {path}: '{match.group(0).strip()}'")
    return float(match.group(1))


def slow_corner_wns(path):
    """Read the worst slack of the max paths of corner ss in a stage timing report.

    The report's setup_wns_ps line is the worst over both corners, so it
    bounds the slow corner's figure from below; it is read as a cross-check.
    """
    text = read_text(path)
    summary = re.search(r"^setup_wns_ps (-?[0-9.]+)\s*$", text, re.M)
    if summary is None:
        raise ReportError(f"no setup_wns_ps line in {path}")
    slacks = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        path_type = re.search(r"^Path Type: (\w+)", block, re.M)
        corner = re.search(r"^(?:Corner|Scene): (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if path_type is None or corner is None or slack is None:
            raise ReportError(f"unparsed path in {path}: {block.splitlines()[0]}")
        if path_type.group(1) == "max" and corner.group(1) == "ss":
            slacks.append(float(slack.group(1)))
    if not slacks:
        raise ReportError(f"no max path of corner ss in {path}")
    worst = min(slacks)
    both_corners = float(summary.group(1))
    print(f"stage_margins:   {path}: {len(slacks)} max paths at ss, worst {worst:.2f} ps; "
          f"setup_wns_ps over both corners {both_corners:.2f} ps")
    if both_corners > worst + 0.01:
        raise ReportError(f"setup_wns_ps {both_corners} in {path} lies above the worst ss path {worst}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design description (design.json)")
    parser.add_argument("--synthesis", required=True, type=pathlib.Path, help="synthesis margin report, the slack of its layout estimate")
    parser.add_argument("--placement", required=True, type=pathlib.Path, help="placement WNS report")
    parser.add_argument("--clock-tree", required=True, type=pathlib.Path, help="clock tree stage timing report")
    parser.add_argument("--global-route", required=True, type=pathlib.Path, help="global route stage timing report")
    parser.add_argument("--margins", default=make_tech.MARGINS, type=pathlib.Path, help="the flow's stage margin table")
    args = parser.parse_args()

    # Read the core clock period
    try:
        design = json.loads(read_text(args.design))
        clock = next(item for item in design["clocks"] if item["port"] == "core_clk")
        period_ps = 1000.0 * float(clock["period_ns"])
    except (ReportError, KeyError, StopIteration, ValueError) as error:
        print(f"stage_margins: no core_clk period in {args.design}: {error}")
        print("CHECK stage_margins FAIL error 0")
        sys.exit(1)
    print(f"stage_margins: core_clk period {period_ps:.0f} ps from {args.design}")
    try:
        margins = make_tech.read_stage_margins(args.margins)
    except SystemExit:
        print("CHECK stage_margins FAIL error 0")
        sys.exit(1)
    print(f"stage_margins: margins from {args.margins}")

    # Read each stage's WNS and compare it with its margin
    readers = {
        "synthesis": (estimate_wns, args.synthesis),
        "placement": (single_corner_wns, args.placement),
        "clock_tree": (slow_corner_wns, args.clock_tree),
        "global_route": (slow_corner_wns, args.global_route),
    }
    results = []
    for stage in STAGES:
        fraction = margins[stage][0]
        reader, path = readers[stage]
        print(f"stage_margins: {stage}")
        required = fraction * period_ps
        try:
            wns = reader(path)
        except ReportError as error:
            print(f"stage_margins: {stage}: FAIL, {error}")
            results.append((float("-inf"), stage, fraction, None))
            continue
        met = wns >= required
        print(f"stage_margins: {stage}: WNS {wns:.2f} ps = {100 * wns / period_ps:.1f}% of the period, "
              f"margin {required:.2f} ps = {100 * fraction:.0f}%: {'met' if met else 'MISSED'}")
        results.append((wns - required, stage, fraction, wns))

    # Report the stage furthest from its margin
    shortfall, stage, fraction, wns = min(results)
    figure = f"{stage}:missing" if wns is None else f"{stage}:{100 * wns / period_ps:.1f}%"
    passed = shortfall >= 0
    print(f"CHECK stage_margins {'PASS' if passed else 'FAIL'} {figure} {stage}:{100 * fraction:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
