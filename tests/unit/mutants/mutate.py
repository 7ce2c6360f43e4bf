#!/usr/bin/env python3
"""Writes a mutated copy of one RTL file, as the sign-off mutant check changes the netlist.

Usage: mutate.py VARIANT OUT_DIR [--rename] [--strip-checks]
       mutate.py --copy FILE OUT_DIR --strip-checks

With --rename the module is renamed to NAME_mutant, so that a miter can hold
both copies. Every edit must match exactly once, or the script fails.
--strip-checks drops the file's concurrent assertions, which the formal front
end cannot read ($onehot0) and which hold only for the real upstream units.
"""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# Each variant is one RTL file and a list of (text, replacement) edits. The
# "control" variants are deliberately bad changes that every proof must reject.
VARIANTS = {
    # bit 7 of lane 1's byte stuck at 0 on pin A of slot 0's lane-0 mux
    "m0": ("decoder_17pp.sv", [(
        "      out_data[slot]         = lane_data[LAST];\n",
        "      out_data[slot]         = slot == 0 ? {1'b0, lane_data[LAST][6:0]} : lane_data[LAST];\n",
    )]),
    # bit 7 of lane 0's byte stuck at 0 where it fills a slot
    "m0_control": ("decoder_17pp.sv", [(
        "          out_data[slot]         = lane_data[lane];\n",
        "          out_data[slot]         = lane == 0 ? {1'b0, lane_data[lane][6:0]} : lane_data[lane];\n",
    )]),
    # hold_clusters_out[14] stuck at 0; its reset value is 0 as well
    "m13": ("ring_crossing.sv", [(
        "      hold_clusters_out     <= clusters_out;\n",
        "      hold_clusters_out     <= clusters_out & 16'hBFFF;\n",
    )]),
    # compare enable of the BIS wrapper stuck at 0
    "m19": ("sram_512x32.sv", [(
        "compare_pending <= bist_en & bist_access & bist_ren & bist_compare;",
        "compare_pending <= 1'b0 & bist_compare;",
    )]),
    # bis_lane without reset. The copy loads an undriven value, which the proof
    # makes free, while rst_n is low and has none at power-up. That covers
    # what the flop without reset can do.
    "m90": ("cluster_read.sv", [
        ("      bis_lane   <= '0;\n      position   <= '0;\n      row        <= '0;\n      row_base   <= '0;\n"
         "      column     <= '0;\n      drain      <= '0;\n",
         "      bis_lane   <= bis_lane_at_reset;\n      position   <= '0;\n      row        <= '0;\n"
         "      row_base   <= '0;\n      column     <= '0;\n      drain      <= '0;\n"),
        ("  logic [8:0]  next_codeword;\n",
         "  logic [8:0]  next_codeword;\n  logic [1:0] bis_lane_at_reset;\n"),
    ]),
    # as m90, and the read-out start no longer clears bis_lane either
    "m90_control": ("cluster_read.sv", [
        ("      bis_lane   <= '0;\n      position   <= '0;\n      row        <= '0;\n      row_base   <= '0;\n"
         "      column     <= '0;\n      drain      <= '0;\n",
         "      bis_lane   <= bis_lane_at_reset;\n      position   <= '0;\n      row        <= '0;\n"
         "      row_base   <= '0;\n      column     <= '0;\n      drain      <= '0;\n"),
        ("        bis_lane   <= '0;\n        position   <= '0;\n",
         "        position   <= '0;\n"),
        ("  logic [8:0]  next_codeword;\n",
         "  logic [8:0]  next_codeword;\n  logic [1:0] bis_lane_at_reset;\n"),
    ]),
    # hold register copied to CLUSTERS_OUT in every ring clock
    "m94": ("ring_registers.sv", [
        ("      clusters_out     <= '0;\n", ""),
        ("      clusters_out     <= hold_clusters_out;\n", ""),
        ("  // Low halves held at the read of the high half\n",
         "  always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      clusters_out <= '0;\n"
         "    end else begin\n"
         "      clusters_out <= hold_clusters_out;\n"
         "    end\n"
         "  end\n\n"
         "  // Low halves held at the read of the high half\n"),
    ]),
    # packer that skips a byte index, for the byte order proof's control
    "order_control": ("decoder_17pp.sv", [(
        "          byte_count_next = next_index + 8'd1;\n",
        "          byte_count_next = next_index + 8'd2;\n",
    )]),
    # lane 0's loss ignored by the row number only
    "m100": ("row_splitter.sv", [(
        "      lane_data[lane]   = data;\n",
        "      if (lane == 0 && in_lost[lane] && row_start[lane] && in_frame_valid[lane]) begin\n"
        "        row_number = row_next;\n"
        "      end\n"
        "      lane_data[lane]   = data;\n",
    )]),
    # lane 0's loss ignored by the whole row and cluster state
    "m100_control": ("row_splitter.sv", [(
        "      if (in_lost[lane]) begin\n        unit_known_next  = 1'b0;",
        "      if (in_lost[lane] && lane != 0) begin\n        unit_known_next  = 1'b0;",
    )]),
    # the field ends the open cluster only when it names another one
    "m110": ("row_splitter.sv", [(
        "  assign field_behind    = field_next_row < last_row;\n",
        "  assign field_behind    = 1'b0;\n",
    )]),
    # clearing cut to one word, so that the buffer controls reach a
    # filling half within their BMC depth
    "short_clear": ("cluster_buffer.sv", [
        ("LAST_BIS_WORD = 9'd495;", "LAST_BIS_WORD = 9'd0;"),
        ("LAST_ERASURE_WORD = 7'd123;", "LAST_ERASURE_WORD = 7'd0;"),
    ]),
    # march over two addresses, so that the done-pulse control finishes a
    # BIST run within its BMC depth
    "short_march": ("mbist.sv", [
        ("LAST_ADDRESS = 11'd2047;", "LAST_ADDRESS = 11'd1;"),
    ]),
}

# Mutants whose netlist cell could sit in either lane's copy of a loop body
for lane in (0, 1):
    VARIANTS[f"m91_lane{lane}"] = ("row_splitter.sv", [(
        "        if (field_byte[lane]) begin\n",
        f"        if (lane == {lane} && field_last[lane] && field_clean_next && syndrome_after == '0) begin\n"
        "          unit_known_next = 1'b1;\n"
        "        end\n"
        "        if (field_byte[lane]) begin\n",
    )])
    VARIANTS[f"m91_lane{lane}_control"] = ("row_splitter.sv", [(
        "        if (field_byte[lane]) begin\n",
        f"        if (lane == {lane} && field_last[lane]) begin\n"
        "          unit_known_next = 1'b1;\n"
        "        end\n"
        "        if (field_byte[lane]) begin\n",
    )])
    # the syndrome takes a field byte out of order, and the count and clean
    # flag still drop
    VARIANTS[f"m107_lane{lane}"] = ("row_splitter.sv", [(
        "          end else begin\n            field_count_next = '0;\n",
        "          end else begin\n"
        f"            if (lane == {lane}) begin\n"
        "              field_syndrome_next = field_position[lane] == 4'd0 ? {4{in_data[lane]}} : syndrome_after;\n"
        "            end\n"
        "            field_count_next = '0;\n",
    )])
    # the whole position test held true, so a field with a gap can count
    VARIANTS[f"m107_lane{lane}_control"] = ("row_splitter.sv", [(
        "          if (field_position[lane] == 4'd0 || field_position[lane] == field_count_next) begin\n",
        f"          if (lane == {lane} || field_position[lane] == 4'd0 || field_position[lane] == field_count_next) begin\n",
    )])
    VARIANTS[f"m104_lane{lane}"] = ("decoder_17pp.sv", [(
        "          number_valid   = pending_number_valid_next;\n        end\n",
        "          number_valid   = pending_number_valid_next;\n        end\n"
        f"        if (lane == {lane}) begin\n"
        "          number_valid = pending_number_valid_next;\n"
        "        end\n",
    )])
    VARIANTS[f"m104_lane{lane}_control"] = ("decoder_17pp.sv", [(
        "          number_valid   = pending_number_valid_next;\n        end\n",
        "          number_valid   = pending_number_valid_next;\n        end\n"
        f"        if (lane == {lane}) begin\n"
        "          number_valid = row_number_valid[LAST];\n"
        "        end\n",
    )])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", nargs="?", choices=sorted(VARIANTS))
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--rename", action="store_true")
    parser.add_argument("--strip-checks", action="store_true")
    parser.add_argument("--copy", metavar="FILE")
    args = parser.parse_args()

    if args.copy:
        file_name, edits = args.copy, []
    elif args.variant:
        file_name, edits = VARIANTS[args.variant]
    else:
        parser.error("a variant or --copy is needed")
    text = (ROOT / "rtl" / file_name).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {args.variant}: edit found {count} times in {file_name}: {old.strip()[:60]}")
        text = text.replace(old, new)

    if args.strip_checks:
        text = re.sub(r"\bassert property\b.*?\);\n", "", text, flags=re.S)

    module = file_name[:-3]
    if args.rename:
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            sys.exit(f"mutate.py: module {module} not found in {file_name}")
        file_name = f"{module}_mutant.sv"

    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / file_name).write_text(text)
    print(args.out_dir / file_name)


if __name__ == "__main__":
    main()
