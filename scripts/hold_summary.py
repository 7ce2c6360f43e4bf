#!/usr/bin/env python3
"""Worst hold slacks of a sign-off run, by mode and corner, overall and at the SRAM inputs."""

import argparse
import csv
import sys
from pathlib import Path


def endpoints(table):
    with open(table) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if len(row) >= 7 and row[0] == "slack" and row[1] == "min":
                yield float(row[4]), row[5], row[6]


def kind(endpoint):
    if ".macro/" in endpoint:
        return "macro input"
    if endpoint.endswith("/SCD"):
        return "scan data"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run (holds timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--paths", type=int, default=1, help="worst paths listed for each kind")
    args = parser.parse_args()

    tables = sorted(Path(args.run, "timing").glob("*/*/sta.tsv"))
    if not tables:
        print(f"HOLD ERROR: no timing tables under {args.run}")
        return 1

    writer = csv.writer(sys.stdout)
    writer.writerow(["mode", "corner", "kind", "slack_ns", "endpoint", "startpoint"])
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        worst = {}
        for slack, endpoint, startpoint in endpoints(table):
            worst.setdefault(kind(endpoint), []).append((slack, endpoint, startpoint))
        if "macro input" not in worst:
            print(f"HOLD ERROR: {mode} {corner} has no hold check at an SRAM input")
            return 1
        for name in sorted(worst):
            for slack, endpoint, startpoint in sorted(worst[name])[:args.paths]:
                writer.writerow([mode, corner, name, f"{slack:.3f}", endpoint, startpoint])
    return 0


if __name__ == "__main__":
    sys.exit(main())
