#!/usr/bin/env python3
"""Fail when a hand-off view is missing, empty or not what its name says."""

import argparse
import pathlib
import re
import sys

# What each kind of file must contain, looked for in its first and last few
# megabytes so that a cut-off file fails too
MARKERS = {
    ".lef": [rb"MACRO {top}\b", rb"PIN ", rb"END {top}\b"],
    ".lib": [rb"library \(", rb'cell \("?{top}"?\)', rb"timing_type"],
    ".v": [rb"module {top}\b", rb"endmodule"],
    ".spef": [rb'\*DESIGN "{top}"', rb"\*D_NET", rb"\*END"],
    ".sdc": [rb"create_clock"],
    ".csv": [rb"^pad,side"],
}
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"
WINDOW = 4 << 20


def problems(path, top):
    if not path.exists():
        return ["missing"]
    size = path.stat().st_size
    if size == 0:
        return ["empty"]
    with open(path, "rb") as stream:
        head = stream.read(WINDOW)
        stream.seek(max(0, size - WINDOW))
        tail = stream.read(WINDOW)
    found = []
    if path.suffix == ".gds":
        if not head.startswith(GDS_HEADER):
            found.append("no GDS header")
        if GDS_END not in tail[-2052:]:
            found.append("no end of library")
        return found
    text = head + tail
    for marker in MARKERS.get(path.suffix, []):
        marker = marker.replace(b"{top}", re.escape(top).encode())
        if not re.search(marker, text, re.M):
            label = marker.decode().replace("\\b", "").replace('"?', "").replace("\\", "").lstrip("^")
            found.append(f"no '{label}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="file names expected in the folder")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    failed = 0
    for name in arguments.views:
        path = folder / name
        found = problems(path, arguments.top)
        size = path.stat().st_size if path.exists() else 0
        print(f"{'FAIL' if found else 'ok':4s} {name:28s} {size:>12,d} bytes  {', '.join(found)}")
        failed += bool(found)
    if failed:
        print(f"VIEWS FAIL: {failed} of {len(arguments.views)} views", file=sys.stderr)
        return 1
    print(f"VIEWS PASS: {len(arguments.views)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
