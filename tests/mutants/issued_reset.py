# despreader.sv:316, the reset of issued lost. issued is a seven-cycle shift
# register of second-symbol pairs; from its second cycle on a reset takes no
# new pair in, so the register empties by the eighth.
SOURCE = "rtl/despreader.sv"
MODULE = "despreader"

MUTATION = [("      issued       <= '0;\n", "      issued       <= {issued[5:0], issue};\n")]

FAULT = [("  assign end_valid    = state == REPORT;", "  assign end_valid    = state != REPORT;")]

MINIMUM = 8
DEPTH = 3
SOLVER = "z3"
TIMEOUT = 480

EXTRA = []

# The sequencer's read requests are registers of the same core reset.
ASSUME = [
    "!window || prefetch_request == 4'd0",
]

# By the eighth reset cycle the mutant's issued has emptied.
INVARIANTS = [
    "!window || O{state} == 3'd0",
    "!window || O{issued} == 7'd0",
    *[f"!(window && age == 4'd{step}) || (M{{issued}} & 7'd{(1 << (step - 1)) - 1}) == 7'd0" for step in range(2, 9)],
]

# Registers that the stray pairs of a reset may load, each with the condition
# under which the value is dead: not read before it is loaded again.
DIFFER = {
    "issued": ["window || M{issued} == O{issued}"],
    "place_write": ["window || M{place_write} == O{place_write} || (O{issued}[6:3] == 4'd0 && !O{combine_valid})"],
    "read_word": ["window || M{read_word} == O{read_word} || O{issued}[3:2] == 2'd0"],
    "write_word": ["window || M{write_word} == O{write_word} || O{pilot_we} == 4'd0"],
    "combine_pilots": [
        f"window || M{{combine_pilots}}[{high}:{low}] == O{{combine_pilots}}[{high}:{low}] || ({dead})"
        for low, high, dead in (
            (0, 127, "!O{issued}[3] && !O{combine_valid}"),
            (128, 255, "!O{issued}[4] && !O{combine_valid}"),
            (256, 383, "O{issued}[5:3] == 3'd0 && !O{combine_valid}"),
            (384, 511, "O{issued}[6:4] == 3'd0 && !O{combine_valid}"),
        )
    ],
    "pilot_address": [
        f"window || M{{pilot_address}}[{8 * bank + 7}:{8 * bank}] == O{{pilot_address}}[{8 * bank + 7}:{8 * bank}]"
        f" || !O{{pilot_ce}}[{bank}]" for bank in range(4)
    ],
}

# Data outputs count only under their valid or enable.
OUTPUTS = {
    "pilot_address": [
        f"!P{{pilot_ce}}[{bank}] || Q{{pilot_address}}[{8 * bank + 7}:{8 * bank}] == P{{pilot_address}}[{8 * bank + 7}:{8 * bank}]"
        for bank in range(4)
    ],
    "pilot_write_data": ["P{pilot_we} == 4'd0 || Q{pilot_write_data} == P{pilot_write_data}"],
    "combine_group": ["!P{combine_valid} || Q{combine_group} == P{combine_group}"],
    "combine_first": ["!P{combine_valid} || Q{combine_first} == P{combine_first}"],
    "combine_last": ["!P{combine_valid} || Q{combine_last} == P{combine_last}"],
    "combine_pilots": ["!P{combine_valid} || Q{combine_pilots} == P{combine_pilots}"],
    "end_context": ["!P{end_valid} || Q{end_context} == P{end_context}"],
}
