#!/usr/bin/env python3
"""Design description of an ECO's patched copy, with paths from the project's root."""

import argparse
import json
import os


def moved(path, prefix):
    return os.path.normpath(os.path.join(prefix, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as stream:
        design = json.load(stream)

    # Sources and bench of the copy; the specification and the model stay the project's
    design["files"] = [moved(path, args.copy) for path in design["files"]]
    design["inc"] = [moved(path, args.copy) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.copy) for path in bench[key]]

    with open(args.out + ".new", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(args.out + ".new", args.out)


if __name__ == "__main__":
    main()
