# Slack after global route against extracted slack
"""Compare the global-route slack of the worst setup endpoints with extraction.

The route stage reports, with parasitics estimated from the global routes,
the worst max-delay path to each endpoint at the slow corner in the
functional mode. The 200 worst of these endpoints are timed again in an
OpenROAD session that reads the final DEF, its OpenRCX extraction and the
functional SDC once the clock tree is built, with the slow corner alone and
propagated clocks, as sign-off times the layout. The specification asks each
endpoint's two slacks to lie within 4% of the core clock period.
"""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

ENDPOINTS = 200
TOLERANCE = 0.04

SCRIPT = """\
# Written by scripts/slack_correlation.py for one timing run
source {tech_dir}/tech.tcl
source {tech_dir}/corner_ss.tcl
set_thread_count {threads}
foreach lib [concat $corner_lib_files $corner_macro_lib_files] {{
    read_liberty $lib
}}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {{
    read_lef $lef
}}
read_def {def_file}
read_spef {spef}

# Read the constraints as after the clock tree
# The SDC counts port budgets from the clock's mean arrival, which needs the
# parasitics, and a load that it sets is timed right once they are read again.
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}

# Report the worst path to every endpoint
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2 \
    -no_line_splits > {report}
puts "slack_correlation: wrote {report}"
"""


class InputError(Exception):
    pass


def finish(passed, figure, limit):
    print(f"CHECK slack_correlation {'PASS' if passed else 'FAIL'} {figure} {limit}")
    sys.exit(0 if passed else 1)


def read_endpoint_report(path):
    """Return {endpoint: slack} from a report_checks -format end report, the worst slack of each endpoint."""
    if not path.is_file():
        raise InputError(f"missing report {path}")
    slacks = {}
    headers = 0
    row = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")
    for line in path.read_text().splitlines():
        if line.startswith("Endpoint"):
            headers += 1
            continue
        match = row.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif re.search(r"\((MET|VIOLATED)\)", line):
            raise InputError(f"unparsed line in {path}: {line}")
    if headers == 0 or not slacks:
        raise InputError(f"no endpoint table in {path}")
    print(f"slack_correlation: {len(slacks)} endpoints in {path}")
    return slacks


def time_final_design(args, report):
    script = report.with_suffix(".tcl")
    log = report.with_suffix(".log")
    script.write_text(SCRIPT.format(tech_dir=args.tech.resolve(), threads=args.threads,
                                    def_file=args.def_file.resolve(), spef=args.spef.resolve(),
                                    sdc=args.sdc.resolve(), report=report.resolve()))
    report.unlink(missing_ok=True)
    command = [*shlex.split(args.openroad), "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    print(f"slack_correlation: timing {args.def_file} with {args.spef}, log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "[ERROR" in text or not report.is_file():
        print(text[-2000:])
        raise InputError(f"the timing run failed (exit {result.returncode}), log {log}")
    for line in text.splitlines():
        if "[WARNING" in line and ".lib" not in line:
            print(f"slack_correlation: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design description (design.json)")
    parser.add_argument("--global-route", required=True, type=pathlib.Path,
                        help="endpoint report of the route stage after global routing")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="final DEF")
    parser.add_argument("--spef", required=True, type=pathlib.Path, help="its OpenRCX extraction")
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="functional SDC")
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="technology set-up folder")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the timing run")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD command")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--count", type=int, default=ENDPOINTS, help="number of worst endpoints compared")
    args = parser.parse_args()
    limit = f"{100 * TOLERANCE:.0f}%"

    try:
        # Read the period and the global-route endpoints
        design = json.loads(args.design.read_text())
        period_ps = 1000.0 * float(next(item for item in design["clocks"] if item["port"] == "core_clk")["period_ns"])
        print(f"slack_correlation: core_clk period {period_ps:.0f} ps from {args.design}")
        estimated = read_endpoint_report(args.global_route)
        if len(estimated) < args.count:
            raise InputError(f"only {len(estimated)} endpoints in {args.global_route}, {args.count} wanted")
        worst = sorted(estimated, key=estimated.get)[:args.count]

        # Time the final design with its extraction
        for path in (args.def_file, args.spef, args.sdc, args.tech / "corner_ss.tcl"):
            if not path.is_file():
                raise InputError(f"missing file {path}")
        if args.spef.stat().st_mtime < args.def_file.stat().st_mtime:
            raise InputError(f"{args.spef} is older than {args.def_file}; extract the DEF again")
        args.work.mkdir(parents=True, exist_ok=True)
        report = args.work / "slack_correlation_endpoints.rpt"
        time_final_design(args, report)
        extracted = read_endpoint_report(report)
    except (InputError, OSError, KeyError, StopIteration, ValueError) as error:
        print(f"slack_correlation: {error}")
        finish(False, "error", limit)

    # Compare the two slacks of each endpoint
    allowed = TOLERANCE * period_ps
    missing = [name for name in worst if name not in extracted]
    differences = [(extracted[name] - estimated[name], name) for name in worst if name in extracted]
    outside = [item for item in differences if abs(item[0]) > allowed]
    print(f"slack_correlation: {len(worst)} worst endpoints after global route, "
          f"slack {estimated[worst[0]]:.1f} to {estimated[worst[-1]]:.1f} ps")
    print(f"{'endpoint':60} {'global route':>12} {'extracted':>10} {'diff':>8}")
    for difference, name in sorted(differences, key=lambda item: -abs(item[0]))[:20]:
        mark = " <" if abs(difference) > allowed else ""
        print(f"{name[:60]:60} {estimated[name]:12.1f} {extracted[name]:10.1f} {difference:+8.1f}{mark}")
    if missing:
        print(f"slack_correlation: {len(missing)} endpoints not timed in the final design: {missing[:5]}")
    if differences:
        mean = sum(item[0] for item in differences) / len(differences)
        largest = max(differences, key=lambda item: abs(item[0]))
        print(f"slack_correlation: extracted minus global-route slack, mean {mean:+.1f} ps, "
              f"largest {largest[0]:+.1f} ps at {largest[1]}; allowed {allowed:.1f} ps; "
              f"{len(outside)} endpoints outside")
    else:
        largest = (float("inf"), "")
    passed = not missing and not outside and bool(differences)
    figure = "missing_endpoints" if missing else f"{100 * abs(largest[0]) / period_ps:.1f}%"
    finish(passed, figure, limit)


if __name__ == "__main__":
    main()
