#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their order."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp)|RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")

# The ring's soft-reset bits and the flops of the synchronizers in clock_reset
# mostly feed other flops, not reset pins, so they are named here as well as
# found by tracing.
RESET_FLOP_NAMES = [r"\.(core|rc)_soft_reset\$", r"\.clocks\.\w*_sync\."]


def read_connection(text, start):
    """Return the net expression that starts at text[start] and the index after its ')'."""
    position = start
    while text[position].isspace():
        position += 1
    if text[position] == "\\":
        end = position
        while not text[end].isspace():
            end += 1
        net = text[position + 1:end]
        close = text.index(")", end)
        return net, close + 1
    depth = 0
    end = position
    while True:
        character = text[end]
        if character in "({":
            depth += 1
        elif character in ")}":
            if depth == 0 and character == ")":
                break
            depth -= 1
        end += 1
    return text[position:end].strip(), end + 1


def parse_netlist(path):
    """Instances of the netlist's single module as {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    instances = {}
    position = 0
    while True:
        match = header.search(text, position)
        if not match:
            break
        cell, name = match.group(1), match.group(2)
        position = match.end()
        if cell in keywords:
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        while True:
            while text[position].isspace() or text[position] == ",":
                position += 1
            if text[position] == ")":
                position += 1
                break
            pin_match = re.compile(r"\.(\w+)\s*\(").match(text, position)
            if not pin_match:
                raise SystemExit(f"cannot read the connections of {name}")
            net, position = read_connection(text, pin_match.end())
            if net:
                pins[pin_match.group(1)] = net
        instances[name] = (cell, pins)
    return instances


def trace_chains(instances, scan_in, scan_out):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    pads = {}
    for name, (cell, pins) in instances.items():
        if "pad" in pins and ("p2c" in pins or "c2p" in pins):
            pads[pins["pad"]] = name

    def scan_loads(net):
        """Scan inputs on a net, through any buffers and inverters that the layout put on it,
        each with the number of inversions on the way."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    found.append((name, inversions))
                elif pin == "A" and BUFFER.match(cell) and "X" in pins:
                    pending.append((pins["X"], inversions))
                elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found

    errors = []
    chains = []
    for port_in, port_out in zip(scan_in, scan_out):
        in_pad = pads.get(port_in)
        out_pad = pads.get(port_out)
        if in_pad is None or out_pad is None:
            errors.append(f"no pad for {port_in} or {port_out}")
            chains.append([])
            continue

        # The output register, back from the pad through buffers and inverters
        net = instances[out_pad][1]["c2p"]
        end = None
        end_inversions = 0
        while net in drivers:
            driver = drivers[net][0]
            cell, pins = instances[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                end_inversions += bool(INVERTER.match(cell))
                net = pins["A"]
                continue
            end = driver
            break
        if end is None or not SCAN_FLOP.match(instances[end][0]):
            errors.append(f"{port_out} is not driven by a scan flop")
        if end_inversions % 2:
            errors.append(f"{port_out} is the inverse of its scan flop")

        net = instances[in_pad][1]["p2c"]
        chain = []
        seen = set()
        while True:
            next_flops = scan_loads(net)
            if not next_flops:
                break
            if len(next_flops) > 1:
                errors.append(f"chain {port_in} forks at net {net}: {', '.join(name for name, _ in next_flops)}")
                break
            flop, inversions = next_flops[0]
            if inversions % 2:
                errors.append(f"chain {port_in} inverts on its way into {flop}")
            if flop in seen:
                errors.append(f"chain {port_in} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = instances[flop][1].get("Q")
            if net is None:
                errors.append(f"chain {port_in} stops at {flop}, whose Q is open")
                break
        if chain and end is not None and chain[-1] != end:
            errors.append(f"chain {port_in} ends at {chain[-1]}, not at the register of {port_out} ({end})")
        chains.append(chain)

    chained = {flop for chain in chains for flop in chain}
    loose = sorted(name for name, (cell, _) in instances.items()
                   if SCAN_FLOP.match(cell) and name not in chained)
    for name in loose[:10]:
        errors.append(f"scan flop on no chain: {name}")
    if len(loose) > 10:
        errors.append(f"... and {len(loose) - 10} more scan flops on no chain")
    return chains, drivers, errors


def reset_sources(instances, drivers):
    """Flops whose outputs reach a reset pin through combinational cells."""
    sources = set()
    visited = set()
    pending = [pins["RESET_B"] for cell, pins in instances.values() if "RESET_B" in pins]
    while pending:
        net = pending.pop()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        name, _ = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell):
            sources.add(name)
        elif not SEQUENTIAL.match(cell) and "pad" not in pins:
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for chains.txt and scan_chains_pkg.sv")
    parser.add_argument("--scan-in", default=",".join(f"rc_data[{k}]" for k in range(8)))
    parser.add_argument("--scan-out", default=",".join(f"out_data[{k}]" for k in range(8)))
    arguments = parser.parse_args()

    instances = parse_netlist(arguments.netlist)
    scan_in = arguments.scan_in.split(",")
    scan_out = arguments.scan_out.split(",")
    chains, drivers, errors = trace_chains(instances, scan_in, scan_out)

    # Flops that can reset something, with the ring's soft-reset bits
    control = reset_sources(instances, drivers)
    for pattern in RESET_FLOP_NAMES:
        control.update(name for name, (cell, _) in instances.items()
                       if SCAN_FLOP.match(cell) and re.search(pattern, name))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    marked = []
    with open(out / "chains.txt", "w") as listing:
        listing.write("# chain position flop reset_control\n")
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                is_control = flop in control
                listing.write(f"{index} {position} {flop} {int(is_control)}\n")
                if is_control:
                    marked.append((index, position, flop))

    # Package of the shift testbench
    lengths = [len(chain) for chain in chains]
    chain_list = ", ".join(str(chain) for chain, _, _ in marked)
    position_list = ", ".join(str(position) for _, position, _ in marked)
    with open(out / "scan_chains_pkg.sv", "w") as package:
        package.write(f"// Written by scripts/scan_chains.py from {arguments.netlist}\n")
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam int LONGEST = {max(lengths, default=0)};\n")
        package.write(f"  localparam int CONTROL_FLOPS = {len(marked)};\n")
        package.write(f"  localparam int CONTROL_CHAIN [CONTROL_FLOPS] = '{{{chain_list}}};\n")
        package.write(f"  localparam int CONTROL_POSITION [CONTROL_FLOPS] = '{{{position_list}}};\n")
        package.write("endpackage\n")

    for index, chain in enumerate(chains):
        print(f"chain {index}: {scan_in[index]} to {scan_out[index]}, {len(chain)} flops")
    print(f"reset control flops on the chains: {len(marked)}")
    for chain, position, flop in marked:
        print(f"  chain {chain} position {position}: {flop}")
    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors or not marked else 0


if __name__ == "__main__":
    sys.exit(main())
