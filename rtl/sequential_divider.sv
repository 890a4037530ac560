// Restoring divider that finds one quotient bit per cycle, most significant first.
module sequential_divider #(
  parameter int DIVIDEND_WIDTH = 47,
  parameter int DIVISOR_WIDTH  = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic [DIVIDEND_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

  logic [COUNT_WIDTH-1:0]   remaining;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH:0]   difference;
  logic                     fits;

  // The quotient register first holds the dividend, whose bits move into the
  // remainder as the quotient bits come in from the right.
  assign shifted    = {remainder, quotient[DIVIDEND_WIDTH-1]};
  assign difference = shifted - {1'b0, divisor};
  assign fits       = !difference[DIVISOR_WIDTH];
  assign busy       = remaining != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= COUNT_WIDTH'(DIVIDEND_WIDTH);
    end else if (busy) begin
      remaining <= remaining - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient  <= dividend;
    end else if (busy) begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      quotient  <= {quotient[DIVIDEND_WIDTH-2:0], fits};
    end
  end

endmodule
