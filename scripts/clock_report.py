# Clock insertion delay and skew

import argparse
import csv
import statistics
import sys


def read_arrivals(path):
    """Return {(clock, corner): [(pin, kind, arrival_ps)]}."""
    arrivals = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            arrival = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            key = (row["clock"], row["corner"])
            arrivals.setdefault(key, []).append((row["pin"], row["kind"], arrival))
    return arrivals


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


def main():
    parser = argparse.ArgumentParser(description="Print insertion delay and skew per clock and corner.")
    parser.add_argument("arrivals", help="table of sink arrivals (TSV)")
    parser.add_argument("--output", help="also write the figures to this file")
    arguments = parser.parse_args()

    print(f"clock_report: reading {arguments.arrivals}", file=sys.stderr)
    arrivals = read_arrivals(arguments.arrivals)
    if not arrivals:
        sys.exit(f"clock_report: no arrivals in {arguments.arrivals}")

    header = (
        f"{'clock':<10} {'corner':<6} {'regs':>6} {'mean':>8} {'min':>8} {'max':>8} {'skew':>7} "
        f"{'ports':>6} {'port_skew':>9} {'macros':>6} {'macro_offset':>15}"
    )
    lines = [header, "-" * len(header)]
    worst_ports = []
    for (clock, corner), sinks in sorted(arrivals.items()):
        try:
            figures = summarize(sinks)
        except ValueError as error:
            sys.exit(f"clock_report: {clock} at {corner}: {error}")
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
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text + "\n")
        print(f"clock_report: wrote {arguments.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
