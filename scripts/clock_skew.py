#!/usr/bin/env python3
"""Spread of clock arrival at the port registers against the specification's clocks target."""

import argparse
import csv
import sys
from collections import defaultdict

PERIODS_NS = {"core_clk": 11.428, "rc_clk": 15.151, "ring_clk": 40.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="CSV of corner, clock, side, register and latency")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must each give every clock")
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    # One arrival per register, the latest of the paths that found it
    groups = defaultdict(dict)
    for name in args.arrivals:
        with open(name) as stream:
            for row in csv.DictReader(stream):
                arrivals = groups[(row["corner"], row["clock"])]
                latency = float(row["latency_ns"])
                arrivals[row["register"]] = max(latency, arrivals.get(row["register"], latency))

    failures = []
    for corner in args.corners:
        for clock in PERIODS_NS:
            if (corner, clock) not in groups:
                failures.append(f"{corner} {clock}: no port register found")
    print(f"{'corner':7}{'clock':10}{'regs':>5}{'mean ns':>9}{'min ns':>8}{'max ns':>8}{'worst off mean':>16}"
          f"{'bar ns':>8}{'bar with macros':>17}")
    for (corner, clock), arrivals in sorted(groups.items()):
        period = PERIODS_NS[clock]
        values = list(arrivals.values())
        mean = sum(values) / len(values)
        worst = max(abs(value - mean) for value in values)
        plain_bar = max(0.02 * period, 0.3)
        macro_bar = max(0.03 * period, 0.5)
        print(f"{corner:7}{clock:10}{len(values):>5}{mean:>9.3f}{min(values):>8.3f}{max(values):>8.3f}{worst:>16.3f}"
              f"{plain_bar:>8.3f}{macro_bar:>17.3f}")
        if mean <= 0.0:
            failures.append(f"{corner} {clock}: no insertion delay, so no tree")
        if worst > macro_bar:
            register = max(arrivals, key=lambda name: abs(arrivals[name] - mean))
            failures.append(f"{corner} {clock}: {register} arrives {arrivals[register]:.3f} ns, "
                            f"{worst:.3f} ns off the mean of {mean:.3f}, over {macro_bar:.3f}")

    for failure in failures:
        print(f"SKEW FAIL {args.stage}: {failure}")
    if failures:
        return 1
    print(f"SKEW PASS {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
