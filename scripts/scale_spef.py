#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled, for the min and max extraction corners."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from utilization import SETTINGS, read_settings  # noqa: E402


def scale(source, target, factor):
    in_cap = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if not words:
                writer.write(line)
                continue
            if words[0] == "*D_NET" and len(words) == 3:
                in_cap = False
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            elif words[0] == "*CAP":
                in_cap = True
            elif words[0].startswith("*"):
                in_cap = False
            elif in_cap and len(words) in (3, 4):
                line = " ".join(words[:-1]) + f" {float(words[-1]) * factor:.6g}\n"
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="nominal SPEF")
    parser.add_argument("target")
    parser.add_argument("--rc", required=True, help="extraction corner of the settings' extraction_spread")
    parser.add_argument("--settings", default=str(SETTINGS))
    arguments = parser.parse_args()

    value, _, dictionary = read_settings(arguments.settings)
    spread = dictionary(value("extraction_spread"))
    if arguments.rc not in spread:
        raise SystemExit(f"no extraction corner {arguments.rc} in the settings ({', '.join(spread)})")
    factor = float(spread[arguments.rc])
    scale(arguments.source, arguments.target, factor)
    print(f"{arguments.target}: capacitance x {factor} of {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
