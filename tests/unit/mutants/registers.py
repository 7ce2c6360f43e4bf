#!/usr/bin/env python3
"""Writes the state-equality assertions of a miter: one per register of an RTL file.

Usage: registers.py RTL_FILE [--skip NAME,...] [--prefix PATH,...] [--instances FIRST,SECOND]

A register is any variable on the left of a nonblocking assignment. The
assertions compare orig.NAME with mutant.NAME (or the two instances given),
with PATH inserted after both when the module sits deeper in the miter. With
several paths, one set of assertions is written for each instance.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("--skip", default="")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--instances", default="orig,mutant")
    args = parser.parse_args()

    text = re.sub(r"//.*", "", args.rtl.read_text())
    names = []
    for name in re.findall(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", text, flags=re.M):
        if name not in names:
            names.append(name)

    skip = [name for name in args.skip.split(",") if name]
    for name in skip:
        if name not in names:
            sys.exit(f"registers.py: {name} is no register of {args.rtl.name}")

    prefixes = [f"{path}." for path in args.prefix.split(",")] if args.prefix else [""]
    first, second = args.instances.split(",")
    print("always_comb begin")
    for prefix in prefixes:
        for name in names:
            if name not in skip:
                print(f"  assert ({first}.{prefix}{name} == {second}.{prefix}{name});")
    print("end")


if __name__ == "__main__":
    main()
