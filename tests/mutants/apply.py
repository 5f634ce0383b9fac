#!/usr/bin/env python3
# ============================================================================
# apply.py : writes an RTL copy with one sign-off mutant
# ============================================================================
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

CARRY = ("          assign reduced[CARRY_BASE + f] = (below[0] & below[1]) "
         "| (below[0] & below[2]) | (below[1] & below[2]);\n")


ROOT_START = ("          if (square_bit == 5'd0) begin\n"
              "            front_state <= FRONT_ROOT_START;\n"
              "          end\n")

# the multiplexer that the if becomes, with one bit of its output changed
ROOT_START_MUX = ("          front_state <= front_state_t'((square_bit == 5'd0 ? FRONT_ROOT_START "
                  ": front_state) {op});\n")


def carry(level, column, index, mutated):
    """The full-adder carry of one block, rewritten for that block alone."""
    return (f"          if (l == {level} && c == {column} && f == {index}) begin : g_mutant\n"
            f"            assign reduced[CARRY_BASE + f] = {mutated};\n"
            "          end else begin : g_original\n"
            "  " + CARRY +
            "          end\n")


# Each mutant: its sign-off run, number and text, the file and the change
# as (original text, mutated text). The sign-off mutant sits in one
# instance; the copy changes the module, so the unit testbench and the
# proof take the module as the unit.
MUTANTS = {
    "top27": {
        "run": "wmr, mutant 27",
        "text": "u_tile2.g_eval[4].u_eval.g_level[4].g_column[24].g_full_carry[1]: "
                "below[1] inverted in 'below[0] & below[1]'",
        "file": "rtl/wmr_eval.sv",
        "change": [(CARRY, carry(4, 24, 1, "(below[0] & ~below[1]) | (below[0] & below[2]) "
                                           "| (below[1] & below[2])"))],
    },
    "tile7": {
        "run": "wmr_tile, mutant 7",
        "text": "g_eval[7]: 'below[0] & below[1]' stuck at 0 in the carry into "
                "g_level[2].g_column[18].g_full_carry[3]",
        "file": "rtl/wmr_eval.sv",
        "change": [(CARRY, carry(2, 18, 3, "(below[0] & below[2]) | (below[1] & below[2])"))],
    },
    "tile10a": {
        "run": "wmr_tile, mutant 10 (full adder 0 of the block)",
        "text": "g_eval[6]: 'below[0] & below[2]' stuck at 0 in the logic of "
                "g_level[4].g_column[26].reduced",
        "file": "rtl/wmr_eval.sv",
        "change": [(CARRY, carry(4, 26, 0, "(below[0] & below[1]) | (below[1] & below[2])"))],
    },
    "tile10b": {
        "run": "wmr_tile, mutant 10 (full adder 1 of the block)",
        "text": "g_eval[6]: 'below[0] & below[2]' stuck at 0 in the logic of "
                "g_level[4].g_column[26].reduced",
        "file": "rtl/wmr_eval.sv",
        "change": [(CARRY, carry(4, 26, 1, "(below[0] & below[1]) | (below[1] & below[2])"))],
    },
    "tile29": {
        "run": "wmr_tile, mutant 29",
        "text": "g_eval[2].g_level[3].g_column[24].g_full_carry[0]: below[0] stuck "
                "at 1 in 'below[0] & below[2]'",
        "file": "rtl/wmr_eval.sv",
        "change": [(CARRY, carry(3, 24, 0, "(below[0] & below[1]) | below[2] "
                                           "| (below[1] & below[2])"))],
    },
    "top108": {
        "run": "wmr, mutant 108",
        "text": "u_tile4.g_eval[0].u_eval.s2_t[4] inverted at the register output",
        "file": "rtl/wmr_eval.sv",
        "change": [
            ("      s2_t <= shadow_t;\n", "      s2_t_register <= shadow_t;\n"),
            ("      s2_t <= step(s2_t, active_ux);\n", "      s2_t_register <= step(s2_t, active_ux);\n"),
            ("  logic [ACC_W-1:0] s2_t;\n",
             "  logic [ACC_W-1:0] s2_t;\n  logic [ACC_W-1:0] s2_t_register;\n\n"
             "  assign s2_t = s2_t_register ^ ACC_W'(16);\n"),
        ],
    },
    "top3": {
        "run": "wmr, mutant 3",
        "text": "u_tile2.g_eval[0].u_eval.s5_valid stuck at 1 at pin ENA of u_gate_s6",
        "file": "rtl/wmr_eval.sv",
        "change": [("    .enable      (s5_valid),\n", "    .enable      (1'b1),\n")],
    },
    "top101": {
        "run": "wmr, mutant 101",
        "text": "u_flatten.u_segment: bit 1 of the value after "
                "'front_state <= FRONT_ROOT_START;' stuck at 1",
        "file": "rtl/wmr_segment.sv",
        "change": [(ROOT_START, ROOT_START_MUX.format(op="| 3'b010"))],
    },
    # A bad input for the proof: the same bit stuck at 0, which sends the
    # front stage to the magnitude step instead of the root.
    "bad_state": {
        "run": "none",
        "text": "u_flatten.u_segment: bit 1 of the value after "
                "'front_state <= FRONT_ROOT_START;' stuck at 0",
        "file": "rtl/wmr_segment.sv",
        "change": [(ROOT_START, ROOT_START_MUX.format(op="& 3'b101"))],
    },
    "tile99": {
        "run": "wmr_tile, mutant 99",
        "text": "u_ctrl.s0_spine_curve stuck at 1 in '~s0_spine_curve', in the logic of "
                "u_ctrl.local_load",
        "file": "rtl/wmr_tile_ctrl.sv",
        "change": [("assign local_load = s0_spine_valid & ~s0_spine_curve &",
                    "assign local_load = s0_spine_valid & ~1'b1 &")],
    },
    "tile103": {
        "run": "wmr_tile, mutant 103",
        "text": "u_ctrl.s9_lag_sof inverted at the register output",
        "file": "rtl/wmr_tile_ctrl.sv",
        "change": [("    s10_lag_sof    <= s9_lag_sof;\n", "    s10_lag_sof    <= ~s9_lag_sof;\n")],
    },
    # A bad input for the proof: stage 6 enabled one stage early, so that
    # it takes stage 5 before stage 5 has the pixel.
    "bad_enable": {
        "run": "none",
        "text": "s4_valid in place of s5_valid at pin ENA of u_gate_s6",
        "file": "rtl/wmr_eval.sv",
        "change": [("    .enable      (s5_valid),\n", "    .enable      (s4_valid),\n")],
    },
}


def main(argv):
    parser = argparse.ArgumentParser(prog="apply.py")
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("out", help="folder of the copy")
    args = parser.parse_args(argv)
    mutant = MUTANTS[args.name]
    source = ROOT / mutant["file"]
    text = source.read_text()
    for original, mutated in mutant["change"]:
        if text.count(original) != 1:
            print(f"apply.py: {mutant['file']} holds '{original.strip()}' "
                  f"{text.count(original)} times, not once", file=sys.stderr)
            return 1
        text = text.replace(original, mutated)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text(text)
    print(f"{out / source.name}: {mutant['run']}: {mutant['text']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
