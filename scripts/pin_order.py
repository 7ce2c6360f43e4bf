#!/usr/bin/env python3
"""Bond-pad order of the routed die, checked against the pad table of the flow settings."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from utilization import SETTINGS, Design, read_lef_sizes, read_settings, section, statements, unescape  # noqa: E402

# Pad positions are compared on the manufacturing grid
GRID = 0.005

# Pads are numbered counter-clockwise, seen from above, from the west end of the south side
SIDES = ("south", "east", "north", "west")

DOC_BEGIN = ".. pin order begin"
DOC_END = ".. pin order end"


def read_ports(path, units):
    """Every port shape of the DEF: name, net, direction, use and centre in microns."""
    text = pathlib.Path(path).read_text()
    ports = []
    for statement in statements(section(text, "PINS")):
        name = unescape(statement.split()[0])
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        for found in re.finditer(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            ports.append({
                "name": name,
                "net": unescape(net.group(1)) if net else name,
                "direction": direction.group(1).lower() if direction else "",
                "use": use.group(1).lower() if use else "signal",
                "x": int(found.group(1)) / units,
                "y": int(found.group(2)) / units,
            })
    return ports


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def placed_pads(design, value, split, dictionary):
    """One row per bond pad, with the pad cell that it belongs to."""
    sizes = read_lef_sizes([value("tech_lef")] + split(value("cell_lefs")))
    supply_masters = set(dictionary(value("supply_pad_masters")).values())
    ports = read_ports(design.path, design.units)

    # Pad cells: supply pads by master, signal pads by their pin on a port's net. The bond
    # pads hang on the same nets by a pin of the same name, so they are left out by master.
    bondpad = value("io_bondpad")
    pad_cells = {}
    for name, entry in design.components.items():
        if entry["master"] in supply_masters:
            pad_cells[name] = design.outline(name, sizes)
    for net in {port["net"] for port in ports}:
        for instance, pin in design.nets.get(net, []):
            master = design.components.get(instance, {}).get("master")
            if pin == "pad" and master in sizes and master != bondpad:
                pad_cells.setdefault(instance, design.outline(instance, sizes))

    left, bottom, right, top = design.die
    rows = []
    errors = []
    for port in ports:
        x, y = port["x"], port["y"]
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distance, key=distance.get)
        if not pad_cells:
            errors.append("no pad cells in the DEF")
            break
        cell = min(pad_cells, key=lambda name: box_distance(pad_cells[name], x, y))
        box = pad_cells[cell]
        if port["use"] == "signal" and (cell, "pad") not in design.nets.get(port["net"], []):
            errors.append(f"bond pad of {port['name']} at ({x:.2f}, {y:.2f}) lies at {unescape(cell)}, "
                          "which is not on its net")
        rows.append({
            "side": side,
            "along": box[0] if side in ("south", "north") else box[1],
            "x": x,
            "y": y,
            "net": port["net"],
            "direction": port["use"] if port["use"] in ("power", "ground") else port["direction"],
            "cell": design.components[cell]["master"],
            "instance": unescape(cell),
        })

    # Counter-clockwise order: south and east by rising position, north and west by falling
    ordered = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"],
                         reverse=side in ("north", "west"))
        ordered.extend(on_side)
    for number, row in enumerate(ordered, start=1):
        row["pad"] = number
    used = [row["instance"] for row in ordered]
    for instance in sorted({name for name in used if used.count(name) > 1}):
        errors.append(f"pad cell {instance} has more than one bond pad")
    for instance in sorted(set(map(unescape, pad_cells)) - set(used)):
        errors.append(f"pad cell {instance} has no bond pad")
    return ordered, errors


def compare(ordered, value, split, dictionary):
    """Differences between the placed pads and the pad table of the settings."""
    differences = []
    layout = dictionary(value("pad_sides"))
    for side, text in layout.items():
        plan = dictionary(text)
        start, pitch = float(plan["start"]), float(plan["pitch"])
        planned = [(name, start + index * pitch) for index, name in enumerate(split(plan["pads"]))]
        placed = sorted(((row["net"], row["along"]) for row in ordered if row["side"] == side), key=lambda item: item[1])
        for index in range(max(len(planned), len(placed))):
            want = planned[index] if index < len(planned) else None
            have = placed[index] if index < len(placed) else None
            if want is None:
                differences.append(f"{side} pad {index + 1}: {have[0]} at {have[1]:.2f} is not in the settings")
            elif have is None:
                differences.append(f"{side} pad {index + 1}: {want[0]} at {want[1]:.2f} is missing from the layout")
            elif want[0] != have[0] or abs(want[1] - have[1]) > GRID:
                differences.append(f"{side} pad {index + 1}: layout has {have[0]} at {have[1]:.2f}, "
                                   f"settings {want[0]} at {want[1]:.2f}")
    for side in sorted({row["side"] for row in ordered} - set(layout)):
        differences.append(f"{side} side has pads but no entry in the settings")
    return differences


COLUMNS = ("pad", "side", "x_um", "y_um", "net", "direction", "cell")


def write_csv(ordered, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        for row in ordered:
            writer.writerow([row["pad"], row["side"], f"{row['x']:.2f}", f"{row['y']:.2f}",
                             row["net"], row["direction"], row["cell"]])


def rst_table(ordered, source, die):
    lines = [
        DOC_BEGIN,
        "",
        "The two tables below are written by ``make pin-order-doc`` (``scripts/pin_order.py``) from the",
        f"routed DEF (``{source}``, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um). To move a pad,",
        "edit the pad table in ``flow/settings.tcl`` and rebuild the layout, not these tables.",
        "",
    ]
    supplies = sorted({row["net"] for row in ordered if row["direction"] in ("power", "ground")})
    lines += [
        ".. list-table:: Pads per side",
        "   :header-rows: 1",
        "",
        "   * - side",
        *[f"     - {net}" for net in supplies],
        "     - signal pads",
    ]
    for side in SIDES:
        on_side = [row for row in ordered if row["side"] == side]
        lines.append(f"   * - {side}")
        lines += [f"     - {sum(row['net'] == net for row in on_side)}" for net in supplies]
        lines.append(f"     - {sum(row['direction'] not in ('power', 'ground') for row in on_side)}")
    lines += [
        "",
        ".. list-table:: Bond pads, counter-clockwise from the west end of the south side",
        "   :header-rows: 1",
        "",
        "   * - pad",
        "     - side",
        "     - x (um)",
        "     - y (um)",
        "     - port or supply net",
        "     - direction",
        "     - pad cell",
    ]
    for row in ordered:
        net = f"``{row['net']}``" if row["direction"] not in ("power", "ground") else row["net"]
        lines += [
            f"   * - {row['pad']}",
            f"     - {row['side']}",
            f"     - {row['x']:.2f}",
            f"     - {row['y']:.2f}",
            f"     - {net}",
            f"     - {row['direction']}",
            f"     - ``{row['cell']}``",
        ]
    lines += ["", DOC_END]
    return "\n".join(lines) + "\n"


def update_doc(path, table):
    """Replace the generated block of the document; True if it changed."""
    text = pathlib.Path(path).read_text()
    pattern = re.compile(rf"^{re.escape(DOC_BEGIN)}\n.*?^{re.escape(DOC_END)}\n", re.S | re.M)
    if not pattern.search(text):
        raise SystemExit(f"{path} has no '{DOC_BEGIN}' and '{DOC_END}' lines")
    updated = pattern.sub(lambda _: table, text, count=1)
    if updated == text:
        return False
    pathlib.Path(path).write_text(updated)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed design")
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--csv", help="write the pin order here")
    parser.add_argument("--doc", help="rewrite the pin order table of this document")
    parser.add_argument("--source", help="DEF path to name in the document; default the one read")
    arguments = parser.parse_args()

    value, split, dictionary = read_settings(arguments.settings)
    design = Design(arguments.def_file)
    design.path = arguments.def_file
    ordered, errors = placed_pads(design, value, split, dictionary)
    errors += compare(ordered, value, split, dictionary)

    counts = {side: sum(row["side"] == side for row in ordered) for side in SIDES}
    print(f"{len(ordered)} bond pads: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    if arguments.csv:
        write_csv(ordered, arguments.csv)
        print(f"pin order written to {arguments.csv}")
    if arguments.doc and not errors:
        table = rst_table(ordered, arguments.source or arguments.def_file, design.die)
        changed = update_doc(arguments.doc, table)
        print(f"pin order table of {arguments.doc} {'rewritten' if changed else 'unchanged'}")
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    if errors:
        print(f"PIN ORDER FAIL: {len(errors)} differences", file=sys.stderr)
        return 1
    print("PIN ORDER PASS: the layout matches the pad table of the settings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
