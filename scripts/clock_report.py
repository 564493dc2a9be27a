# Clock insertion delay and skew

import argparse
import math
import statistics
import sys

COLUMNS = ["clock", "corner", "pin", "kind", "early_ps", "late_ps"]
KINDS = ("register", "port", "macro")
FIGURES = (("insertion", "insertion_mean_ps"), ("skew", "skew_ps"), ("port_skew", "port_skew_ps"))


class InputError(Exception):
    pass


def read_arrivals(path):
    """Return {(clock, corner): [(pin, kind, arrival_ps)]}.

    Every line must hold the six columns of the header, so that a file cut
    off in the middle of a line fails rather than losing sinks.
    """
    arrivals = {}
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header {header} is not {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(COLUMNS) or fields[3] not in KINDS:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            clock, corner, pin, kind, early, late = fields
            try:
                arrival = (float(early) + float(late)) / 2
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed arrival: {line.rstrip()}")
            if not math.isfinite(arrival) or not clock or not corner or not pin:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if (clock, corner, pin) in seen:
                raise InputError(f"{path}:{number}: {pin} repeated for {clock} at {corner}")
            seen.add((clock, corner, pin))
            arrivals.setdefault((clock, corner), []).append((pin, kind, arrival))
    return arrivals


def read_targets(path):
    """Return {(clock, corner): {figure: bound_ps}} from a table of targets."""
    targets = {}
    names = [name for name, _ in FIGURES]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields == ["clock", "corner"] + names:
            continue
        try:
            if len(fields) != 2 + len(names):
                raise ValueError
            bounds = {name: float(value) for name, value in zip(names, fields[2:])}
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        key = (fields[0], fields[1])
        if key in targets:
            raise InputError(f"{path}:{number}: {key[0]} at {key[1]} repeated")
        targets[key] = bounds
    if not targets:
        raise InputError(f"no targets in {path}")
    return targets


def summarize(sinks):
    """Return the figures of one clock at one corner.

    The insertion delay is the registers' mean arrival, the skew their spread,
    and the port skew the largest distance of a port register from the mean.
    """
    registers = [(pin, arrival) for pin, kind, arrival in sinks if kind in ("register", "port")]
    ports = [(pin, arrival) for pin, kind, arrival in sinks if kind == "port"]
    macros = [(pin, arrival) for pin, kind, arrival in sinks if kind == "macro"]
    if not registers:
        raise ValueError("no register sinks")
    times = [arrival for _, arrival in registers]
    mean = statistics.fmean(times)
    figures = {
        "registers": len(registers),
        "insertion_mean_ps": mean,
        "insertion_min_ps": min(times),
        "insertion_max_ps": max(times),
        "skew_ps": max(times) - min(times),
        "port_registers": len(ports),
        "port_skew_ps": 0.0,
        "port_worst": "",
        "macros": len(macros),
        "macro_offset_min_ps": 0.0,
        "macro_offset_max_ps": 0.0,
    }
    if ports:
        worst_pin, worst_arrival = max(ports, key=lambda item: abs(item[1] - mean))
        figures["port_skew_ps"] = abs(worst_arrival - mean)
        figures["port_worst"] = worst_pin
    if macros:
        offsets = [arrival - mean for _, arrival in macros]
        figures["macro_offset_min_ps"] = min(offsets)
        figures["macro_offset_max_ps"] = max(offsets)
    return figures


def report(summaries):
    """Return the table of figures as text."""
    header = (
        f"{'clock':<10} {'corner':<6} {'regs':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>7} "
        f"{'ports':>6} {'port_skew':>9} {'macros':>6} {'macro_offset':>15}"
    )
    lines = [header, "-" * len(header)]
    worst_ports = []
    for (clock, corner), figures in sorted(summaries.items()):
        offsets = f"{figures['macro_offset_min_ps']:+.1f}..{figures['macro_offset_max_ps']:+.1f}"
        lines.append(
            f"{clock:<10} {corner:<6} {figures['registers']:>6} {figures['insertion_mean_ps']:>8.1f} "
            f"{figures['insertion_min_ps']:>8.1f} {figures['insertion_max_ps']:>8.1f} {figures['skew_ps']:>7.1f} "
            f"{figures['port_registers']:>6} {figures['port_skew_ps']:>9.1f} {figures['macros']:>6} {offsets:>15}"
        )
        if figures["port_worst"]:
            worst_ports.append(f"{clock} {corner}: farthest port register {figures['port_worst']}")
    lines.append("")
    lines.append("Times in ps, each sink midway between its early and late arrival.")
    lines.append("skew is the spread of the registers, port_skew the largest distance of a port register")
    lines.append("from their mean, macro_offset the SRAM clock pins' distance from it.")
    lines.extend(worst_ports)
    return "\n".join(lines)


def check(arrivals, summaries, targets):
    """Compare the figures with their targets and return (passed, figure, limit)."""
    failures = 0
    worst = (-1.0, "", "")

    # Hold every clock to the same sinks at each corner
    # A table cut off at a line's end loses sinks of its last corner only.
    clocks = {clock for clock, _ in list(arrivals) + list(targets)}
    for clock in sorted(clocks):
        sinks = {corner: {pin for pin, _, _ in arrivals[(name, corner)]} for name, corner in arrivals if name == clock}
        counts = {corner: len(pins) for corner, pins in sinks.items()}
        if len(set(map(frozenset, sinks.values()))) > 1:
            print(f"clock_report: FAIL {clock} has different sinks by corner: {counts}")
            failures += 1
            worst = (math.inf, f"{clock}:sinks", "same_sinks")

    # Find a target for each clock and corner, and each target's figures
    for key in sorted(set(arrivals) | set(targets)):
        clock, corner = key
        if key not in targets:
            print(f"clock_report: FAIL {clock} at {corner} has no target")
            failures += 1
            worst = (math.inf, f"{clock}.{corner}:no_target", "targets")
            continue
        if key not in summaries:
            print(f"clock_report: FAIL {clock} at {corner} is missing from the arrivals")
            failures += 1
            worst = (math.inf, f"{clock}.{corner}:missing", "targets")
            continue
        figures = summaries[key]
        if figures["port_registers"] == 0:
            print(f"clock_report: FAIL {clock} at {corner} has no port registers")
            failures += 1
            worst = (math.inf, f"{clock}.{corner}:no_port_registers", "targets")
        for name, field in FIGURES:
            value = figures[field]
            bound = targets[key][name]
            met = value <= bound
            print(f"clock_report: {'ok  ' if met else 'FAIL'} {clock} {corner} {name} {value:.1f} ps, at most {bound:g} ps")
            if not met:
                failures += 1
            share = value / bound if bound > 0 else math.inf
            if share > worst[0]:
                worst = (share, f"{clock}.{corner}.{name}:{value:.1f}ps", f"{clock}.{corner}.{name}:{bound:g}ps")
    return failures == 0, worst[1], worst[2]


def main():
    parser = argparse.ArgumentParser(description="Print insertion delay and skew per clock and corner.")
    parser.add_argument("arrivals", help="table of sink arrivals (TSV)")
    parser.add_argument("--output", help="also write the figures to this file")
    parser.add_argument("--targets", help="check the figures against this table of targets")
    arguments = parser.parse_args()

    def fail(text):
        if arguments.targets:
            print(f"clock_report: {text}")
            print(f"CHECK clock_tree FAIL error {arguments.targets}")
            sys.exit(1)
        sys.exit(f"clock_report: {text}")

    # Read the arrivals and the targets
    print(f"clock_report: reading {arguments.arrivals}", file=sys.stderr)
    try:
        arrivals = read_arrivals(arguments.arrivals)
        targets = read_targets(arguments.targets) if arguments.targets else None
    except InputError as error:
        fail(str(error))
    if not arrivals:
        fail(f"no arrivals in {arguments.arrivals}")

    # Sum up each clock at each corner
    summaries = {}
    for (clock, corner), sinks in arrivals.items():
        try:
            summaries[(clock, corner)] = summarize(sinks)
        except ValueError as error:
            fail(f"{clock} at {corner}: {error}")
    text = report(summaries)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text + "\n")
        print(f"clock_report: wrote {arguments.output}", file=sys.stderr)

    # Compare with the targets
    if targets is not None:
        print(f"clock_report: checking against {arguments.targets}")
        passed, figure, limit = check(arrivals, summaries, targets)
        print(f"CHECK clock_tree {'PASS' if passed else 'FAIL'} {figure} {limit}")
        sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
