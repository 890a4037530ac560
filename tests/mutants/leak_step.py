# port_detector.sv:827, state == LEAK stuck at 1 in the condition of the leak
# step's final carry. Outside LEAK, digit is 3 only in the cycle after a reset
# that lands on digit 2, or at power-up, and the mutant then writes leak_sum,
# leak_carry, leak_low and leak_low_carry. A candidate's leak step writes all
# four again before it reads them, but a port that is not a candidate takes
# leak_term into its residual entry at once, so the entries of such ports may
# differ until the next block's first combine words start their sums afresh.
SOURCE = "rtl/port_detector.sv"
MODULE = "port_detector"
LIBRARY = ["rtl/square_sum.sv", "rtl/sequential_divider.sv"]
WIRES = ["rotate", "update_head", "candidate"]

# Registers whose fan-in the check compares in every cycle: the input pipeline
# with its square sums, the ring's sums but D, the ranking and the noise floor
# with its divider. E, A, Re and Im read only their own carries in pending,
# bits 0 to 3 of each entry.
SHARED = [
    "incoming", "incoming_first", "incoming_last", "history", "history_first",
    *[f"{value}_{part}" for value in ("energy", "step", "quadrature", "curvature") for part in ("magnitude", "negative")],
    "square_first", "square_weight", "square_rotate",
    *[f"{value}_total" for value in ("energy", "step", "quadrature", "curvature")],
    "total_first", "total_weight", "total_rotate",
    "energy", "pair_energy", "correlation_re", "correlation_im", "difference_re", "difference_im", "rank",
    "serving_total", "noise_divisor", "threshold_scale", "u_divider.quotient", "u_divider.remainder",
    "u_divider.remaining", "noise", "scale_bits", "scale_bit", "scale_high", "scale_low", "scale_carry",
    "threshold_term",
]
EXACT = {"pending": [5 * position + carry for position in range(12) for carry in range(4)]}

# From the first cycle's state a select can reach beyond a port mask (a turn
# of 14 names port 12, and equal ranks OR two port numbers together).
UNDEFINED_ZERO = True

MUTATION = [(
    "    end else if (state == LEAK && digit == 3'd3) begin\n",
    "    end else if (digit == 3'd3) begin\n",
)]

# D no longer started afresh by a block's first words: stale sums reach the floor.
FAULT = [("accumulate_split(total_first ? '0 : residual[0],", "accumulate_split(residual[0],")]

MINIMUM = 1
DEPTH = 2
SOLVER = "yices"
TIMEOUT = 480

COLLECT, SUM, RANK, LEAK, DECIDE = (f"3'd{code}" for code in range(5))
FIRST_UPDATES = 24   # ring updates of the first three combine words, two per port

EXTRA = [
    "  // Combine words taken since the block opened, up to four, and ring updates of",
    "  // the block, up to the 24 of its first three words",
    "  reg [2:0] taken;",
    "  reg [4:0] updates;",
    "  // Ring entries whose residual and pending carry of D may differ, moved with the ring",
    "  reg [11:0] stale;",
    "  initial stale = 12'd0;",
    "  wire take_combine = combine_valid && P{combine_ready};",
    "  wire take_end = end_valid && P{end_ready};",
    "  wire [42:0] original_term = {O{leak_sum}[42:22] + O{leak_carry}[42:22] + {20'd0, O{leak_low_carry}}, O{leak_low}};",
    "  wire [42:0] mutant_term = {M{leak_sum}[42:22] + M{leak_carry}[42:22] + {20'd0, M{leak_low_carry}}, M{leak_low}};",
    "  // In LEAK the head takes leak_term and keeps its pending carry.",
    f"  wire head_stale = (O{{state}} == {LEAK} && original_term != mutant_term)"
    f" || (stale[0] && !(O{{state}} == {COLLECT} && O{{total_valid}} && O{{total_first}}));",
    "  always @(posedge clk) begin",
    "    if (reset || take_end || abort) begin",
    "      taken <= 3'd0;",
    "      updates <= 5'd0;",
    "    end else begin",
    "      if (take_combine && taken != 3'd4) taken <= taken + 3'd1;",
    f"      if (O{{block_open}} && O{{total_valid}} && updates != 5'd{FIRST_UPDATES}) updates <= updates + 5'd1;",
    "    end",
    "    if (O{rotate}) stale <= {head_stale, stale[11:1]};",
    "    else if (O{update_head}) stale[0] <= head_stale;",
    "  end",
    "  // Port of the entry at each ring position, as port_detector.sv numbers the ring",
    "  function [3:0] ring_port(input [4:0] position);",
    "    reg [3:0] wrapped;",
    "    begin",
    "      wrapped = position >= 5'd12 ? position[3:0] - 4'd12 : position[3:0];",
    "      ring_port = (wrapped[1] ? 4'd6 : 4'd0) + {wrapped[3:2], 1'b0} + {3'd0, wrapped[0]};",
    "    end",
    "  endfunction",
    "  wire [5:0] in_flight = {1'b0, updates} + {5'd0, O{total_valid}} + {5'd0, O{square_valid}}"
    " + (O{processing} ? 6'd8 - {3'd0, O{step}} : 6'd0);",
    "  wire [5:0] at_square = {1'b0, updates} + {5'd0, O{total_valid}};",
    "  wire [5:0] at_input = at_square + {5'd0, O{square_valid}};",
]

# The despreader's combine words and block end, as its RTL sends them
ASSUME = [
    "reset || !(combine_valid && P{combine_ready} && taken < 3'd3) || combine_first",
    "reset || !end_valid || taken >= 3'd3",
    "reset || !(combine_valid && end_valid)",
]

INVARIANTS = [
    "O{state} <= 3'd6",
    "O{turn} <= 4'd11",
    f"!O{{block_open}} || O{{state}} == {COLLECT}",
    "taken <= 3'd4",
    f"updates <= 5'd{FIRST_UPDATES}",
    "O{block_open} || (taken == 3'd0 && updates == 5'd0)",
    # position of the block's words in the pipeline
    "!(O{block_open} && taken <= 3'd3) || in_flight == {taken, 3'd0}",
    f"!(O{{block_open}} && taken == 3'd4) || at_input >= 6'd{FIRST_UPDATES}",
    f"!(O{{block_open}} && O{{processing}} && at_input < 6'd{FIRST_UPDATES}) || O{{incoming_first}}",
    f"!(O{{block_open}} && O{{square_valid}} && at_square < 6'd{FIRST_UPDATES})"
    " || (O{square_rotate} == at_square[0] && O{square_first} == !at_square[0])",
    f"!(O{{block_open}} && O{{total_valid}} && updates < 5'd{FIRST_UPDATES})"
    " || (O{total_rotate} == updates[0] && O{total_first} == !updates[0])",
    # entries started afresh by the block's first words
    f"!(O{{block_open}} && updates < 5'd{FIRST_UPDATES})"
    " || ((stale & (12'hFFF << (4'd12 - updates[4:1]))) == 12'd0 && !(updates[0] && stale[0]))",
    f"!(O{{block_open}} && updates == 5'd{FIRST_UPDATES}) || stale == 12'd0",
    f"!(O{{state}} == {SUM} || O{{state}} == {RANK}) || stale == 12'd0",
    # after the leak step only entries of ports that are not candidates may differ
    *[f"!(O{{state}} == {LEAK} || O{{state}} == {DECIDE}) || !stale[{position}]"
      f" || !O{{candidate}}[ring_port({{1'b0, O{{turn}}}} + 5'd{position})]" for position in range(12)],
]

# Each leak register is read only in LEAK: leak_sum and leak_carry from digit 1
# on, leak_low and its carry at digit 4, after the digit 3 that writes them.
DIFFER = {
    "leak_sum": [f"M{{leak_sum}} == O{{leak_sum}} || !(O{{state}} == {LEAK} && O{{digit}} != 3'd0)"],
    "leak_carry": [f"M{{leak_carry}} == O{{leak_carry}} || !(O{{state}} == {LEAK} && O{{digit}} != 3'd0)"],
    "leak_low": [f"M{{leak_low}} == O{{leak_low}} || !(O{{state}} == {LEAK} && O{{digit}} == 3'd4)"],
    "leak_low_carry": [f"M{{leak_low_carry}} == O{{leak_low_carry}} || !(O{{state}} == {LEAK} && O{{digit}} == 3'd4)"],
    "residual": [f"M{{residual}}[{43 * position + 42}:{43 * position}] == O{{residual}}[{43 * position + 42}:{43 * position}]"
                 f" || stale[{position}]" for position in range(12)],
    "pending": [f"M{{pending}}[{5 * position + 3}:{5 * position}] == O{{pending}}[{5 * position + 3}:{5 * position}]"
                f" && (M{{pending}}[{5 * position + 4}] == O{{pending}}[{5 * position + 4}] || stale[{position}])"
                for position in range(12)],
}

OUTPUTS = {}
