# sequential_divider.sv:36, bit 0 of the hold value of remaining stuck at 1.
# An idle mutant counts 1, 0, 1, ... and shifts its quotient every other
# cycle; the detector reads the divider only in NOISE_DIVIDE.
SOURCE = "rtl/sequential_divider.sv"
MODULE = "sequential_divider"

MUTATION = [(
    "    end else if (busy) begin\n"
    "      remaining <= remaining - 1'b1;\n"
    "    end\n",
    "    end else if (busy) begin\n"
    "      remaining <= remaining - 1'b1;\n"
    "    end else begin\n"
    "      remaining <= {remaining[COUNT_WIDTH-1:1], 1'b1};\n"
    "    end\n",
)]

FAULT = [("  assign busy       = remaining != '0;", "  assign busy       = remaining == '0;")]

MINIMUM = 1
DEPTH = 4
SOLVER = "z3"
TIMEOUT = 120

DIVIDE = "noise_state == NOISE_DIVIDE"

EXTRA = [
    "  // Noise steps of port_detector.sv around its divider; the steps after the division last any number of cycles",
    "  localparam [1:0] NOISE_IDLE = 2'd0, NOISE_DIVIDE = 2'd1, NOISE_SCALE = 2'd2, NOISE_READY = 2'd3;",
    "  reg [1:0] noise_state;",
    "  wire scale_done = $anyseq;",
    "  wire take_end = $anyseq;",
    "  always @(posedge clk) begin",
    "    if (reset) begin",
    "      noise_state <= NOISE_IDLE;",
    "    end else begin",
    "      case (noise_state)",
    "        NOISE_IDLE:   if (start) noise_state <= NOISE_DIVIDE;",
    "        NOISE_DIVIDE: if (!P{busy}) noise_state <= NOISE_SCALE;",
    "        NOISE_SCALE:  if (scale_done) noise_state <= NOISE_READY;",
    "        default:      if (take_end) noise_state <= NOISE_IDLE;",
    "      endcase",
    "    end",
    "  end",
]

# divide_start is noise_state == NOISE_IDLE && state == RANK
ASSUME = [
    "!start || noise_state == NOISE_IDLE",
]

INVARIANTS = []

DIFFER = {
    "remaining": [f"!({DIVIDE}) || M{{remaining}} == O{{remaining}}"],
    "remainder": [f"!({DIVIDE}) || M{{remainder}} == O{{remainder}}"],
    "quotient": [f"!({DIVIDE}) || M{{quotient}} == O{{quotient}}"],
}

# busy to leave NOISE_DIVIDE, and the quotient in its last cycle
OUTPUTS = {
    "busy": [f"!({DIVIDE}) || Q{{busy}} == P{{busy}}"],
    "quotient": [f"!({DIVIDE} && !P{{busy}}) || Q{{quotient}} == P{{quotient}}"],
}
