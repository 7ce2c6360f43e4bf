#!/usr/bin/env python3
"""SRAM access power from a VCD window, and the static IR drop check of VDD and VSS."""

import argparse
import bisect
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 1.2
IR_LIMIT_PCT = 2.0
PEAK_FACTOR = 1.25
ENABLES = ("MEN", "WEN", "REN")
BIST_MACROS = 13
EDGE_SPREAD_PS = 2000


def clock_energies(liberty):
    """Rise energy of A_CLK (pJ) by its when condition, as (needed levels, energy)."""
    text = Path(liberty).read_text()
    start = text.index("pin(A_CLK)")
    block = text[start:text.index("pin(", start + 10)]
    entries = []
    for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([-0-9.eE]+)\)', block):
        levels = {}
        for term in when.split("&"):
            term = term.strip()
            levels[term.lstrip("!").replace("A_", "")] = not term.startswith("!")
        entries.append((levels, float(value)))
    return entries


def read_vcd(path, wanted):
    """Value changes of the wanted nets, as {net: [(time, value), ...]}, and the window."""
    codes = {}
    changes = {net: [] for net in wanted}
    scope = []
    time = 0
    first = None
    stopped = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("$dumpoff"):
                stopped = time
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                name = parts[4]
                if len(scope) == 2 and name.startswith("\\"):
                    name = name[1:]
                if len(scope) == 2 and name in changes and parts[2] == "1":
                    codes.setdefault(parts[3], []).append(name)
            elif line.startswith("#"):
                time = int(line[1:])
                if first is None:
                    first = time
            elif line[:1] in "01xz" and len(line) > 1:
                code = line[1:].strip()
                if code in codes:
                    for name in codes[code]:
                        changes[name].append((time, line[0]))
    # The timer reads activity over the whole file, so a dump that runs on
    # after $dumpoff would dilute it.
    if stopped is not None and time > stopped:
        raise ValueError(f"{path} runs on from {stopped} to {time} ps after $dumpoff")
    return changes, first, time


def level_at(history, time):
    """Value of a net just before the given time."""
    index = bisect.bisect_left(history, (time, ""))
    return history[index - 1][1] if index > 0 else "x"


def macro_power(args):
    pins = {}
    masters = {}
    with open(args.nets) as stream:
        for row in csv.DictReader(stream):
            pins.setdefault(row["instance"], {})[row["pin"]] = row["net"]
            masters[row["instance"]] = row["master"]
    wanted = {net for macro in pins.values() for net in macro.values()}
    try:
        changes, begin, end = read_vcd(args.vcd, wanted)
    except ValueError as error:
        print(f"macros: {error}")
        return 1
    window_s = (end - begin) * 1e-12
    libraries = {}

    rows = []
    active_edges = {}
    all_edges = set()
    for instance, macro in sorted(pins.items()):
        master = masters[instance]
        if master not in libraries:
            libraries[master] = clock_energies(Path(args.lib_dir) / f"{master}_typ_1p20V_25C.lib")
        energies = libraries[master]

        # Joint count of enables at every rising clock edge
        edges = [time for time, value in changes[macro["A_CLK"]] if value == "1" and time > begin]
        all_edges.update(edges)
        active_edges[instance] = set()
        exact_pj = 0.0
        high = {name: 0 for name in ENABLES}
        accesses = 0
        for edge in edges:
            select = level_at(changes[macro["A_BIST_EN"]], edge) == "1"
            levels = {}
            for name in ENABLES:
                net = macro[f"A_BIST_{name}" if select else f"A_{name}"]
                levels[name] = level_at(changes[net], edge) == "1"
                high[name] += levels[name]
            for needed, energy in energies:
                if all(levels[name] == level for name, level in needed.items()):
                    exact_pj += energy
                    break
            accesses += levels["MEN"]
            if levels["MEN"] and (levels["WEN"] or levels["REN"]):
                active_edges[instance].add(edge)

        # The same edges with each enable drawn on its own, as the timer does
        duty = {name: high[name] / max(len(edges), 1) for name in ENABLES}
        independent_pj = 0.0
        for needed, energy in energies:
            probability = 1.0
            for name, level in needed.items():
                probability *= duty[name] if level else 1.0 - duty[name]
            independent_pj += probability * energy * len(edges)

        rows.append({
            "instance": instance,
            "master": master,
            "edges": len(edges),
            "accesses": accesses,
            "exact_mw": round(exact_pj * 1e-12 / window_s * 1e3, 4),
            "independent_mw": round(independent_pj * 1e-12 / window_s * 1e3, 4),
        })

    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['instance']}: {row['accesses']} accesses in {row['edges']} cycles, "
              f"{row['exact_mw']} mW (independent enables {row['independent_mw']} mW)")

    activity = macro_activity(active_edges, all_edges)
    Path(args.out).with_name("macro_activity.json").write_text(json.dumps(activity, indent=2))
    histogram = ", ".join(f"{count}: {cycles}" for count, cycles in activity["histogram"].items())
    print(f"active macros per cycle: min {activity['min']}, max {activity['max']} of {activity['macros']} "
          f"in {activity['cycles']} cycles (macros: cycles {histogram})")
    return 0


def macro_activity(active_edges, all_edges):
    """Number of macros reading or writing in each clock cycle of the window."""
    # Edges of one cycle can differ by the clock tree's skew, so edges that
    # follow each other closely are taken as the same cycle.
    cycles = []
    for edge in sorted(all_edges):
        if not cycles or edge - cycles[-1][0] > EDGE_SPREAD_PS:
            cycles.append((edge, []))
        cycles[-1][1].append(edge)
    counts = []
    for _, edges in cycles:
        counts.append(sum(1 for active in active_edges.values() if any(edge in active for edge in edges)))
    histogram = {}
    for count in sorted(set(counts)):
        histogram[str(count)] = counts.count(count)
    return {"macros": len(active_edges), "cycles": len(counts), "min": min(counts, default=0),
            "max": max(counts, default=0), "histogram": histogram}


def read_voltages(path):
    """Instance pin voltages of one rail; an absent or empty map gives an empty list."""
    try:
        with open(path) as stream:
            return [float(row["Voltage"]) for row in csv.DictReader(stream)]
    except (OSError, KeyError, ValueError):
        return []


def ir_check(args):
    summary = json.loads(Path(args.summary).read_text()) if args.summary else {}
    limit_mv = SUPPLY_V * IR_LIMIT_PCT * 10.0
    failures = []
    results = {}
    print(f"{'rail':6}{'pins':>9}{'current mA':>12}{'drop 1x mV':>12}{'drop 1.25x mV':>15}{'limit mV':>10}")
    for net, nominal in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        voltages = read_voltages(Path(args.dir) / f"{net}.voltage.csv")
        current_ma = summary.get("current_ma", {}).get(net, 0.0)
        if not voltages:
            failures.append(f"{net}: no voltage map")
            continue
        drops = [abs(nominal - volts) for volts in voltages]
        worst_mv = max(drops) * 1e3
        scaled_mv = worst_mv * PEAK_FACTOR
        results[net] = {"pins": len(voltages), "current_ma": current_ma, "drop_mv": round(worst_mv, 3),
                        "drop_peak_mv": round(scaled_mv, 3), "drop_peak_pct": round(scaled_mv / SUPPLY_V / 10.0, 3)}
        print(f"{net:6}{len(voltages):>9}{current_ma:>12.1f}{worst_mv:>12.2f}{scaled_mv:>15.2f}{limit_mv:>10.1f}")

        # A rail without current or without drop has not been solved
        if current_ma <= 0.0:
            failures.append(f"{net}: no current attributed to the rail")
        if worst_mv <= 0.0:
            failures.append(f"{net}: zero drop everywhere")
        if scaled_mv > limit_mv:
            failures.append(f"{net}: {scaled_mv:.2f} mV at {PEAK_FACTOR} x peak, over {limit_mv:.1f} mV")

    # Macro activity of the window
    # BIST sizes the grid only if every macro reads or writes in every cycle
    # of its window, so the bist workload fails on a single quieter cycle.
    activity = None
    try:
        activity = json.loads((Path(args.dir) / "macro_activity.json").read_text())
        histogram = ", ".join(f"{count}: {cycles}" for count, cycles in activity["histogram"].items())
        print(f"active macros per cycle: min {activity['min']}, max {activity['max']} of {activity['macros']} "
              f"in {activity['cycles']} cycles (macros: cycles {histogram})")
    except (OSError, KeyError, ValueError) as error:
        failures.append(f"no macro activity of the window ({error})")
    if activity and activity.get("cycles", 0) <= 0:
        failures.append("no clock cycle counted at the macros")
    if activity and args.workload == "bist":
        if activity["macros"] != BIST_MACROS:
            failures.append(f"{activity['macros']} macros in the netlist, {BIST_MACROS} expected")
        elif activity["min"] < BIST_MACROS:
            quiet = sum(cycles for count, cycles in activity["histogram"].items() if int(count) < BIST_MACROS)
            failures.append(f"{quiet} of {activity['cycles']} cycles with fewer than {BIST_MACROS} macros "
                            f"accessing (min {activity['min']})")

    Path(args.out).write_text(json.dumps({"workload": args.workload, "rails": results, "macro_activity": activity,
                                          "failures": failures}, indent=2))
    for failure in failures:
        print(f"IR FAIL {args.workload}: {failure}")
    if failures:
        return 1
    print(f"IR PASS {args.workload}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    macros = commands.add_parser("macros", help="SRAM access power from the VCD window")
    macros.add_argument("--vcd", required=True)
    macros.add_argument("--nets", required=True, help="CSV of instance, master, pin and net")
    macros.add_argument("--lib-dir", required=True)
    macros.add_argument("--out", required=True)

    check = commands.add_parser("check", help="static IR drop of VDD and VSS against the limit")
    check.add_argument("--dir", required=True, help="folder with NET.voltage.csv")
    check.add_argument("--summary", help="JSON with the current of each rail")
    check.add_argument("--workload", default="")
    check.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "macros":
        return macro_power(args)
    return ir_check(args)


if __name__ == "__main__":
    sys.exit(main())
