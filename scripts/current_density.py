#!/usr/bin/env python3
"""Supply current density of every solved segment against the technology LEF's DC limit."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
BIN_UM = 50.0
SLACK_UM = 1e-3
KINDS = {
    "wire": "grid wires",
    "via": "grid vias",
    "viametal": "via landings",
    "cell": "cell supply pins",
    "sram": "SRAM supply pins",
    "pad": "pad ring pins",
    "joint": "two touching shapes",
}
JOINT_LABELS = {"pad": "pad ring pins", "sram": "SRAM pins", "cell": "cell pins", "wire": "grid wires",
                "viametal": "via landings"}


def dc_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", line)
        if match and layer:
            limits[layer] = float(match.group(1))
    return limits


def pin_kind(master):
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad"
    return "cell"


def inside(rect, point):
    return (rect[0] - SLACK_UM <= point[0] <= rect[2] + SLACK_UM
            and rect[1] - SLACK_UM <= point[1] <= rect[3] + SLACK_UM)


def touching(first, second):
    return (first[0] <= second[2] + SLACK_UM and second[0] <= first[2] + SLACK_UM
            and first[1] <= second[3] + SLACK_UM and second[1] <= first[3] + SLACK_UM)


def width_across(rect, horizontal):
    return rect[3] - rect[1] if horizontal else rect[2] - rect[0]


class Shapes:
    """Grid wires, vias, via landings and instance supply pins of one net, binned by layer and place."""

    def __init__(self, grid_file, pin_file, net):
        self.bins = defaultdict(list)
        with open(grid_file) as stream:
            for row in csv.DictReader(stream):
                if row["net"] == net:
                    self.add(row["layer"], row, row["kind"], int(row["cuts"]))
        with open(pin_file) as stream:
            for row in csv.DictReader(stream):
                if row["net"] == net:
                    self.add(row["layer"], row, pin_kind(row["master"]), 0)

    def add(self, layer, row, kind, cuts):
        rect = (float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]), cuts, kind)
        for bx in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
            for by in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                self.bins[(layer, bx, by)].append(rect)

    def containing(self, layer, points):
        """Shapes on the layer that hold every point."""
        x, y = points[0]
        return [rect for rect in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), [])
                if all(inside(rect, point) for point in points)]


def wire_width(shapes, layer, start, end):
    """Width that carries a segment and the kind of shape it lies on, or None."""
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])

    # One shape holds the whole segment
    rects = shapes.containing(layer, [start, end])
    for kind in ("wire", "viametal", "sram", "pad", "cell"):
        widths = [width_across(rect, horizontal) for rect in rects if rect[5] == kind]
        if widths:
            return max(widths), kind

    # The segment runs from one shape into another that touches it, so the
    # narrower of the two is taken.
    best = None
    for first in shapes.containing(layer, [start]):
        for second in shapes.containing(layer, [end]):
            if touching(first, second):
                width = min(width_across(first, horizontal), width_across(second, horizontal))
                if best is None or width > best[0]:
                    best = (width, "joint", sorted({first[5], second[5]}))
    return best


def check_net(net, current_file, shapes, limits, derate, scale):
    worst = {}
    worst_kind = {}
    counts = defaultdict(int)
    layers = defaultdict(lambda: defaultdict(int))
    joints = defaultdict(int)
    unmatched = []
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != 7:
            raise ValueError(f"{current_file}: no segment header")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise ValueError(f"{current_file}:{number}: {len(row)} fields")
            layer0, x0, y0, layer1, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                float(row[5]), abs(float(row[6]))
            milliamps = amps * 1e3 * scale
            if layer0 == layer1:
                found = wire_width(shapes, layer0, (x0, y0), (x1, y1))
                if found is None or found[0] <= 0.0:
                    unmatched.append(row)
                    continue
                width, kind = found[:2]
                if kind == "joint":
                    joints[" and ".join(JOINT_LABELS.get(part, part) for part in found[2])] += 1
                items = [(layer0, kind, milliamps / width, f"{width:.2f} um wide")]
            else:
                low, high = sorted([LAYERS.index(layer0), LAYERS.index(layer1)])
                items = []
                for cut in CUTS[low:high]:
                    rects = shapes.containing(cut, [(x0, y0)])
                    cuts = max((rect[4] for rect in rects), default=0)
                    if cuts == 0:
                        unmatched.append(row)
                        items = []
                        break
                    items.append((cut, "via", milliamps / cuts, f"{cuts} cuts"))
                if not items:
                    continue
            counts[items[0][1]] += 1
            layers[items[0][1]][layer0 if layer0 == layer1 else "cuts"] += 1
            for layer, kind, density, size in items:
                ratio = density / (limits[layer] * derate)
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, size, x0, y0, milliamps)
                if kind not in worst_kind or ratio > worst_kind[kind][0]:
                    worst_kind[kind] = (ratio, layer, x0, y0)
    return worst, worst_kind, counts, layers, joints, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder with NET.current.csv, grid_shapes.csv and pin_shapes.csv")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--derate", type=float, default=0.7, help="share of the DC limit allowed")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the solved currents (peak margin)")
    parser.add_argument("--workload", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limits = dc_limits(args.lef)
    folder = Path(args.dir)
    failures = []
    lines = [f"{'net':5}{'layer':11}{'worst':>10}{'limit':>9}{'use of limit':>14}  unit     at (um)"]
    for net in ("VDD", "VSS"):
        current_file = folder / f"{net}.current.csv"
        try:
            shapes = Shapes(folder / "grid_shapes.csv", folder / "pin_shapes.csv", net)
            worst, worst_kind, counts, layers, joints, unmatched = check_net(net, current_file, shapes, limits, args.derate,
                                                             args.scale)
        except (OSError, KeyError, ValueError) as error:
            failures.append(f"{net}: {error}")
            continue
        if not worst:
            failures.append(f"{net}: no segment with current")
        for layer in LAYERS + CUTS:
            if layer not in worst:
                continue
            ratio, density, size, x, y, milliamps = worst[layer]
            unit = "mA/um" if layer in LAYERS else "mA/cut"
            allowed = limits[layer] * args.derate
            lines.append(f"{net:5}{layer:11}{density:>10.4f}{allowed:>9.3f}{100 * ratio:>13.1f}%  {unit:8} "
                         f"({x:.1f}, {y:.1f}) {milliamps:.3f} mA over {size}")
            if ratio > 1.0:
                failures.append(f"{net} {layer}: {density:.4f} {unit} at ({x:.1f}, {y:.1f}), over {allowed:.3f}")

        # Segments by the shape that carries them
        total = sum(counts.values()) + len(unmatched)
        lines.append(f"{net}: {total} segments")
        for kind, label in KINDS.items():
            if kind in counts:
                ratio, layer, x, y = worst_kind[kind]
                spread = ", ".join(f"{name} {count}" for name, count in sorted(layers[kind].items()))
                lines.append(f"  {counts[kind]:>7} on {label}, worst {100 * ratio:.1f}% of the limit "
                             f"({layer} at {x:.1f}, {y:.1f}); {spread}")
                if kind == "joint":
                    for pair, count in sorted(joints.items()):
                        lines.append(f"  {'':>7}   {count} between {pair}")
        lines.append(f"  {len(unmatched):>7} on no shape of the net")
        for row in unmatched[:10]:
            failures.append(f"{net}: segment {','.join(row)} lies on no wire, via or pin of the net")
        if len(unmatched) > 10:
            failures.append(f"{net}: {len(unmatched) - 10} more segments on no shape of the net")

    text = "\n".join(lines)
    print(text)
    for failure in failures:
        print(f"EM FAIL {args.workload}: {failure}")
    Path(args.out).write_text(text + "\n" + "\n".join(failures) + "\n")
    if failures:
        return 1
    print(f"EM PASS {args.workload}: every segment under {args.derate:.0%} of the DC limit at {args.scale} x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
