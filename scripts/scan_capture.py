#!/usr/bin/env python3
"""Capture patterns for the scan check, and the RTL bench that gives their expected response."""

import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import parse_netlist  # noqa: E402

# The kit's SRAMs by port count and size, and their read data outputs
MACRO = re.compile(r"RM_IHPSG13_([12])P_(\d+)x(\d+)_")
READ_PORTS = {"1": ["A_DOUT"], "2": ["A_DOUT", "B_DOUT"]}

# Inputs held during the capture clock, beside test_mode, scan_en and rst_n
CAPTURE_INPUTS = [("rc_data", 12), ("rc_wobble", 8), ("ring_frame", 1), ("ring_din", 1)]
INPUT_BITS = sum(width for _, width in CAPTURE_INPUTS)
MACRO_BITS = 64

# A register that resets to 1 (cell suffix such as $_DFF_PN1_) is kept inverted,
# because every scan flop of the kit resets to 0
INVERTED = re.compile(r"\$_\w*?_[PN][PN]1")


def register(flop):
    """RTL variable and bit of a flop, from its instance name up to the suffix that synthesis
    added. Synthesis numbers the bits of a packed array from 0 over all its dimensions, so a
    bit is set and read through the whole variable."""
    name = flop.split("$", 1)[0]
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def by_variable(flops):
    """The flops grouped by RTL variable, in the order of first appearance, each with its
    bit and the operator that turns the flop's value into the register's."""
    groups = {}
    for flop in flops:
        variable, bit = register(flop[2])
        groups.setdefault(variable, []).append((bit, flop, "~" if INVERTED.search(flop[2]) else ""))
    return groups


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, flop, _ = line.split()
        chains.setdefault(int(chain), []).append((int(position), flop))
    return [sorted(chains[index]) for index in sorted(chains)]


def write_netlist_include(path, macros, patterns):
    lines = [
        f"localparam int CAPTURE_PATTERNS = {patterns};",
        f"localparam int CAPTURE_INPUT_BITS = {INPUT_BITS};",
        f"logic [{MACRO_BITS - 1}:0] macro_force_word;",
        "",
    ]
    lines.append("task force_macros();")
    for name, width, ports in macros:
        for port in ports:
            lines.append(f"  force dut.\\{name} .{port} = macro_force_word[{width - 1}:0];")
    lines.append("endtask")
    lines.append("")
    lines.append("task release_macros();")
    for name, _, ports in macros:
        for port in ports:
            lines.append(f"  release dut.\\{name} .{port};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


# The RTL bench puts each pattern's load into the registers that the flops
# are named after, forces the SRAMs' read data to the pattern's word, gives
# one core clock in test mode and writes what the netlist must shift out.
def write_rtl_bench(path, chains, macros, patterns, folder):
    longest = max(len(chain) for chain in chains)
    groups = by_variable([(index, position, flop) for index, chain in enumerate(chains) for position, flop in chain])
    width = max([64] + [bit + 1 for bits in groups.values() for bit, _, _ in bits if bit is not None])
    lines = [
        "// Written by scripts/scan_capture.py: expected capture response of the RTL",
        "`timescale 1ns/1ps",
        "",
        "module capture_rtl_tb;",
        "",
        f"  localparam int PATTERNS = {patterns};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(len(chain)) for chain in chains)}}};",
        "",
        "  logic core_clk = 1'b0;",
        "  logic rc_clk = 1'b0;",
        "  logic ring_clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic test_mode = 1'b1;",
        "  logic scan_en = 1'b0;",
        "  logic ring_frame = 1'b0;",
        "  logic ring_din = 1'b0;",
        "  logic [11:0] rc_data = '0;",
        "  logic [7:0] rc_wobble = '0;",
        "  wire out_clk, out_valid, out_first, out_last, out_erasure, out_kind, ring_dout, ring_irq;",
        "  wire [7:0] out_data;",
        "",
        "  altaya_wfd dut (.*);",
        "",
        "  logic [7:0] scan_in [PATTERNS * LONGEST];",
        f"  logic [{INPUT_BITS - 1}:0] inputs [PATTERNS];",
        f"  logic [{MACRO_BITS - 1}:0] macro_word [PATTERNS];",
        "  logic [7:0] expected [PATTERNS * LONGEST];",
        "  logic captured [CHAINS][LONGEST];",
        "",
        "  // Register state of a load: position p of chain k holds the bit shifted in LONGEST - 1 - p shifts before its end",
        "  task automatic load(input int pattern);",
        f"    logic [{width - 1}:0] bits;",
    ]
    for variable, bits in groups.items():
        target = f"dut.{variable}"
        if bits[0][0] is None:
            _, (index, position, _), invert = bits[0]
            lines.append(f"    {target} = {invert}scan_in[pattern * LONGEST + {longest - 1 - position}][{index}];")
            continue
        lines.append(f"    bits = {target};")
        for bit, (index, position, _), invert in bits:
            lines.append(f"    bits[{bit}] = {invert}scan_in[pattern * LONGEST + {longest - 1 - position}][{index}];")
        lines.append(f"    {target} = type({target})'(bits);")
    lines += ["  endtask", "", "  task automatic capture_state();", f"    logic [{width - 1}:0] bits;"]
    for variable, bits in groups.items():
        target = f"dut.{variable}"
        if bits[0][0] is None:
            _, (index, position, _), invert = bits[0]
            lines.append(f"    captured[{index}][{position}] = {invert}{target};")
            continue
        lines.append(f"    bits = {target};")
        for bit, (index, position, _), invert in bits:
            lines.append(f"    captured[{index}][{position}] = {invert}bits[{bit}];")
    lines += ["  endtask", "", f"  logic [{MACRO_BITS - 1}:0] macro_force_word;", "", "  task force_macros();"]
    for name, width, ports in macros:
        for port in ports:
            lines.append(f"    force dut.{name}.{port} = macro_force_word[{width - 1}:0];")
    lines += ["  endtask", "", "  task release_macros();"]
    for name, _, ports in macros:
        for port in ports:
            lines.append(f"    release dut.{name}.{port};")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    // The RTL's own assertions do not hold for a random register state",
        "    $assertoff;",
        f'    $readmemb("{folder}/capture_in.mem", scan_in);',
        f'    $readmemb("{folder}/capture_inputs.mem", inputs);',
        f'    $readmemb("{folder}/capture_macro.mem", macro_word);',
        "    #20 rst_n = 1'b1;",
        "    #20;",
        "    for (int pattern = 0; pattern < PATTERNS; pattern++) begin",
        "      load(pattern);",
        "      {" + ", ".join(name for name, _ in CAPTURE_INPUTS) + "} = inputs[pattern];",
        "      macro_force_word = macro_word[pattern];",
        "      force_macros();",
        "      #20 core_clk = 1'b1;",
        "      #1 capture_state();",
        "      release_macros();",
        "      #19 core_clk = 1'b0;",
        "      // Unload: before shift u, out_data[k] shows position CHAIN_LENGTH[k] - 1 - u",
        "      for (int shift = 0; shift < LONGEST; shift++) begin",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "          expected[pattern * LONGEST + shift][chain] =",
        "              shift < CHAIN_LENGTH[chain] ? captured[chain][CHAIN_LENGTH[chain] - 1 - shift] : 1'bx;",
        "        end",
        "      end",
        "      #20;",
        "    end",
        f'    $writememb("{folder}/capture_expected.mem", expected);',
        '    $display("CAPTURE RTL DONE: %0d patterns", PATTERNS);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chains.txt of scripts/scan_chains.py")
    parser.add_argument("--netlist", required=True, help="netlist whose SRAM instances are forced")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    longest = max(len(chain) for chain in chains)
    macros = []
    for name, (cell, _) in sorted(parse_netlist(arguments.netlist).items()):
        found = MACRO.match(cell)
        if found:
            macros.append((name, int(found.group(3)), READ_PORTS[found.group(1)]))
    generator = random.Random(arguments.seed)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "capture_in.mem", "w") as stream:
        for _ in range(arguments.patterns * longest):
            stream.write(f"{generator.getrandbits(len(chains)):0{len(chains)}b}\n")
    with open(out / "capture_inputs.mem", "w") as stream:
        for _ in range(arguments.patterns):
            stream.write(f"{generator.getrandbits(INPUT_BITS):0{INPUT_BITS}b}\n")
    with open(out / "capture_macro.mem", "w") as stream:
        for _ in range(arguments.patterns):
            stream.write(f"{generator.getrandbits(MACRO_BITS):0{MACRO_BITS}b}\n")
    write_netlist_include(out / "capture.svh", macros, arguments.patterns)
    write_rtl_bench(out / "capture_rtl_tb.sv", chains, macros, arguments.patterns, out)
    print(f"{arguments.patterns} capture patterns for {sum(map(len, chains))} flops, "
          f"{len(macros)} SRAMs forced, seed {arguments.seed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
