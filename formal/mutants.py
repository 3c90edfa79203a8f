#!/usr/bin/env python3
# ------------------------------------------------------------
# mutants.py : mutated RTL copies for the formal proofs
# ------------------------------------------------------------

import argparse
import pathlib
import shutil
import sys

# Each patch is (file, old text, new text); the old text must occur once
VARIANTS = {
    "original": [],

    # Row 10: entry 8 of the event FIFO clocked by the inverted clock
    "m10": [
        ("clock_gate.v", "module clock_gate (",
         "module clock_gate #(\n    parameter INVERT_CLK = 0\n) ("),
        ("clock_gate.v", ".CLK  (clk),", ".CLK  (INVERT_CLK ? ~clk : clk),"),
        ("event_fifo.v", "clock_gate u_entry_gate (",
         "clock_gate #(.INVERT_CLK(e == 8)) u_entry_gate ("),
    ],

    # Row 16: read request of the row buffer
    "m16": [
        ("row_window.v",
         "wire       read_request  = pix_valid && group_start && !row_done;",
         "wire       read_request  = !(pix_valid && group_start) && !row_done;"),
    ],

    # Row 97: even previous-turn bank written in idle cycles
    "m97": [
        ("resampler.v", "wire write_even = smp_take & ~smp_index[0];",
         "wire write_even = 1'b1 & ~smp_index[0];"),
    ],

    # Row 102: record field registers load every cycle
    "m102": [
        ("threshold.v", "        if (valid12) begin",
         "        if (1'b1) begin"),
    ],

    # Row 22: write strobe of the register bridge loaded from take at
    # every clk edge, also in reset, as with its reset pin tied off
    "m22": [
        ("reg_bridge.v", "            acc_valid  <= 1'b0;\n            ack_level  <= 1'b0;\n",
         "            ack_level  <= 1'b0;\n"),
        ("reg_bridge.v", "            acc_valid  <= take;\n", ""),
        ("reg_bridge.v", "    // Fields are copied into clk flops",
         "    always @(posedge clk)\n        acc_valid <= take;\n\n"
         "    // Fields are copied into clk flops"),
    ],

    # Original FIFO with its occupancy invariants as assertions, which
    # strengthen the induction of the row 10 proof
    "original_checked": [
        ("event_fifo.v", "    assign fifo_empty = !evt_valid;\n",
         "    assign fifo_empty = !evt_valid;\n\n"
         "    wire [4:0] ahead_of_8     = (read_slot <= 4'd8) ? 5'd8 - read_slot : 5'd23 - read_slot;\n"
         "    wire       slot8_live     = stored > ahead_of_8;\n"
         "    (* keep *) wire entry8_settled = clk && slot8_live;\n\n"
         "    always @* begin\n"
         "        if (rst_n) begin\n"
         "            assert (write_slot <= LAST_SLOT);\n"
         "            assert (read_slot <= LAST_SLOT);\n"
         "            assert (stored <= 5'd15);\n"
         "            assert (evt_valid || stored == 5'd0);\n"
         "        end\n"
         "    end\n"),
    ],

    # Controls, each a harmful change of the same kind as its mutant
    "c10": [
        ("event_fifo.v",
         "record <= load_first ? first_record : bump_record;",
         "record <= (load_first && e != 8) ? first_record : bump_record;"),
    ],
    "c16": [
        ("row_window.v",
         "wire       read_request  = pix_valid && group_start && !row_done;",
         "wire       read_request  = pix_valid && group_start && 1'b0;"),
    ],
    "c97": [
        ("resampler.v", "wire write_even = smp_take & ~smp_index[0];",
         "wire write_even = smp_take & 1'b1;"),
    ],
    # A pixel's earlier previous-turn sample from the other window half,
    # for the row 97 output run with its lemmas and bank invariant
    "c97_window": [
        ("resampler.v", "prev0_s2    <= prev_window[pick_low];",
         "prev0_s2    <= prev_window[pick_low ^ 3'd4];"),
    ],
    "c22": [
        ("reg_bridge.v", "            acc_valid  <= 1'b0;\n            ack_level  <= 1'b0;\n",
         "            ack_level  <= 1'b0;\n"),
        ("reg_bridge.v", "            acc_valid  <= take;\n", ""),
        ("reg_bridge.v", "    // Fields are copied into clk flops",
         "    always @(posedge clk)\n        if (rst_n)\n            acc_valid <= take;\n\n"
         "    // Fields are copied into clk flops"),
    ],
    "c102": [
        ("threshold.v",
         "pit_hit  <= valid12 && (pit_above || pit_below);",
         "pit_hit  <= 1'b1 && (pit_above || pit_below);"),
    ],
}


def build(variant, rtl, out):
    target = out / variant
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for source in sorted(rtl.glob("*.v")):
        shutil.copy(source, target / source.name)
    for name, old, new in VARIANTS[variant]:
        path = target / name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants: {variant}: '{old}' found {count} times in {name}")
        path.write_text(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/formal/rtl")
    parser.add_argument("variants", nargs="*")
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    for variant in args.variants or VARIANTS:
        if variant not in VARIANTS:
            sys.exit(f"mutants: unknown variant {variant}")
        build(variant, rtl, out)
        print(f"mutants: {variant} in {out / variant}")


if __name__ == "__main__":
    main()
