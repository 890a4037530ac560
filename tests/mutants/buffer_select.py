# lane_sequencer.sv:226, the buffer select taken every cycle. block_buffer then
# follows buffer_next, which flips at each block's start, so a running block
# uses the other estimate buffer; the lane tags and the egress see the same
# swap, and the buffer goes out only as address bit 7 of the estimate memory.
SOURCE = "rtl/lane_sequencer.sv"
MODULE = "lane_sequencer"

MUTATION = [(
    "    if (start_block) begin\n      block_buffer <= buffer_next;\n",
    "    if (1'b1) begin\n      block_buffer <= buffer_next;\n",
)]

FAULT = [("  assign out_valid     = state == HANDOFF;", "  assign out_valid     = state != HANDOFF;")]

MINIMUM = 1
DEPTH = 2
SOLVER = "yices"
TIMEOUT = 480

IDLE, WAIT_BUFFER, RUN, FLUSH, HANDOFF = (f"3'd{code}" for code in range(5))
START = f"(O{{state}} == {WAIT_BUFFER} && O{{buffers_used}} != 2'd2)"
COUNT = "O{block_detection}[52:49]"
QUIET = "(!O{job_valid} && !O{pick_valid} && !O{feed_valid} && O{lane_valid} == 2'd0)"

EXTRA = [
    "  // The last buffer_next, and whether a block started since the reset",
    "  reg past_valid;",
    "  reg previous_next;",
    "  reg started;",
    "  reg just_started;",
    "  initial past_valid = 1'b0;",
    "  initial started = 1'b0;",
    "  initial just_started = 1'b0;",
    "  always @(posedge clk) begin",
    "    past_valid    <= 1'b1;",
    "    previous_next <= O{buffer_next};",
    f"    started       <= !reset && (started || {START});",
    f"    just_started  <= !reset && {START};",
    "  end",
    f"  wire inverted = (O{{state}} == {RUN} && !just_started) || O{{state}} == {FLUSH}"
    f" || (O{{state}} == {HANDOFF} && {COUNT} != 4'd0);",
]

ASSUME = []

INVARIANTS = [
    "!past_valid || M{block_buffer} == previous_next",
    "!started || O{block_buffer} == !O{buffer_next}",
    f"!(O{{state}} == {RUN} || O{{state}} == {FLUSH} || (O{{state}} == {HANDOFF} && {COUNT} != 4'd0)) || started",
    f"!(O{{state}} == {IDLE} || O{{state}} == {WAIT_BUFFER} || O{{state}} == {FLUSH} || O{{state}} == {HANDOFF})"
    f" || {QUIET}",
    f"!just_started || (O{{state}} == {RUN} && {QUIET})",
    "O{state} <= 3'd4",
]

DIFFER = {
    "block_buffer": ["!inverted || M{block_buffer} == !O{block_buffer}"],
    "lane_tag": [
        "M{lane_tag}[12:0] == O{lane_tag}[12:0] && M{lane_tag}[26:14] == O{lane_tag}[26:14]",
        "!O{lane_valid}[0] || M{lane_tag}[13] == !O{lane_tag}[13]",
        "!O{lane_valid}[1] || M{lane_tag}[27] == !O{lane_tag}[27]",
    ],
}

# Bit 13 of each lane tag is its buffer; the egress takes out_buffer with the
# header of a block that has ports (count in detection bits 52:49).
OUTPUTS = {
    "lane_tag": [
        "Q{lane_tag}[12:0] == P{lane_tag}[12:0] && Q{lane_tag}[26:14] == P{lane_tag}[26:14]",
        "!P{lane_valid}[0] || Q{lane_tag}[13] == !P{lane_tag}[13]",
        "!P{lane_valid}[1] || Q{lane_tag}[27] == !P{lane_tag}[27]",
    ],
    "out_buffer": ["!(P{out_valid} && P{out_detection}[52:49] != 4'd0) || Q{out_buffer} == !P{out_buffer}"],
}
