// Four-tap interpolation filter for one subcarrier of two antennas per cycle.
module mmse_lane
  import cimbalom_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  output logic             clock_enable,

  input  logic             in_valid,
  input  logic [63:0]      in_coef,
  input  logic [3:0][63:0] in_pilots,
  input  lane_tag_t        in_tag,

  output logic             out_valid,
  output logic [63:0]      out_data,
  output lane_tag_t        out_tag
);

  // Each tap is a radix-4 Booth multiply with the coefficient as multiplier.
  // The 32 partial products of an output and one constant row form a single
  // matrix that a carry-save tree reduces over two stages; one adder follows.

  localparam int TAPS   = 4;
  localparam int DIGITS = 8;                  // Booth digits of a 16-bit coefficient
  localparam int VALUES = 4;                  // I and Q of the lower antenna, then the upper
  localparam int WIDTH  = 34;                 // the tap sum modulo 2^34
  localparam int ROWS   = TAPS * DIGITS + 1;
  localparam int FIRST_LEVELS  = 4;
  localparam int SECOND_LEVELS = 4;

  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  localparam int STORED_ROWS = rows_after(FIRST_LEVELS);

  // Inverting each row's sign bit adds 2^(16 + 2 * digit) per row, 21845 * 2^18
  // over the 32 rows. The constant row takes that back and adds the rounding 2^13.
  localparam logic [WIDTH-1:0] MATRIX_CONSTANT = WIDTH'(34'd8192 - (34'd21845 << 18));

  logic [TAPS-1:0][DIGITS-1:0]         digit_one;
  logic [TAPS-1:0][DIGITS-1:0]         digit_two;
  logic [TAPS-1:0][DIGITS-1:0]         digit_negative;
  logic [2:0]                          top_negatives;     // top digits with a missing +1

  logic                                reduced_valid;
  lane_tag_t                           reduced_tag;
  logic [VALUES-1:0][STORED_ROWS-1:0][WIDTH-1:0] reduced;

  logic                                pair_valid;
  lane_tag_t                           pair_tag;
  logic [VALUES-1:0][1:0][WIDTH-1:0]   pair;              // carry-save tap sum

  logic [VALUES-1:0][WIDTH-1:0]        total;

  assign clock_enable = in_valid || reduced_valid || pair_valid || out_valid;

  // CONTROL

  always_ff @(posedge clk) begin
    if (reset) begin
      reduced_valid <= 1'b0;
      pair_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      reduced_valid <= in_valid;
      pair_valid    <= reduced_valid;
      out_valid     <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    reduced_tag <= in_tag;
    pair_tag    <= reduced_tag;
    out_tag     <= pair_tag;
  end

  // BOOTH DIGITS

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic high;
      logic middle;
      logic low;

      assign high   = in_coef[16*tap + 2*digit + 1];
      assign middle = in_coef[16*tap + 2*digit];
      if (digit == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = in_coef[16*tap + 2*digit - 1];
      end

      assign digit_one[tap][digit]      = middle ^ low;
      assign digit_two[tap][digit]      = (high && !middle && !low) || (!high && middle && low);
      assign digit_negative[tap][digit] = high;
    end
  end

  assign top_negatives = 3'(digit_negative[0][DIGITS-1]) + 3'(digit_negative[1][DIGITS-1])
                         + 3'(digit_negative[2][DIGITS-1]) + 3'(digit_negative[3][DIGITS-1]);

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    logic [ROWS-1:0][WIDTH-1:0] first_tree [FIRST_LEVELS+1];
    logic [STORED_ROWS-1:0][WIDTH-1:0] second_tree [SECOND_LEVELS+1];

    // PARTIAL PRODUCT MATRIX

    // Row (tap, digit) holds the one's complement of the selected multiple at
    // 2 * digit with its sign bit inverted, and the +1 of the digit below it at
    // 2 * digit - 2. The +1 of the top digits goes into the constant row, which
    // is zero from 2^14 to 2^17.
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [15:0] pilot;

      assign pilot = in_pilots[tap][16*value +: 16];

      for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [16:0]      multiple;
        logic [16:0]      product;
        logic [WIDTH-1:0] row;

        assign multiple = ({17{digit_one[tap][digit]}} & {pilot[15], pilot})
                          | ({17{digit_two[tap][digit]}} & {pilot, 1'b0});
        assign product  = multiple ^ {17{digit_negative[tap][digit]}};
        assign row      = WIDTH'({!product[16], product[15:0]}) << (2*digit);

        if (digit == 0) begin : g_first
          assign first_tree[0][DIGITS*tap + digit] = row;
        end else begin : g_next
          assign first_tree[0][DIGITS*tap + digit] = row
                                                     | (WIDTH'(digit_negative[tap][digit-1]) << (2*digit - 2));
        end
      end
    end

    assign first_tree[0][ROWS-1] = MATRIX_CONSTANT | (WIDTH'(top_negatives) << 14);

    // CARRY-SAVE TREE

    for (genvar level = 0; level < FIRST_LEVELS; level++) begin : g_first_level
      localparam int IN     = rows_after(level);
      localparam int GROUPS = IN / 3;
      localparam int OUT    = rows_after(level + 1);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = first_tree[level][3*group];
        assign b = first_tree[level][3*group+1];
        assign c = first_tree[level][3*group+2];
        assign first_tree[level+1][2*group]   = a ^ b ^ c;
        assign first_tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < IN % 3; rest++) begin : g_rest
        assign first_tree[level+1][2*GROUPS + rest] = first_tree[level][3*GROUPS + rest];
      end

      assign first_tree[level+1][ROWS-1:OUT] = '0;
    end

    always_ff @(posedge clk) begin
      reduced[value] <= first_tree[FIRST_LEVELS][STORED_ROWS-1:0];
    end

    assign second_tree[0] = reduced[value];

    for (genvar level = 0; level < SECOND_LEVELS; level++) begin : g_second_level
      localparam int IN     = rows_after(FIRST_LEVELS + level);
      localparam int GROUPS = IN / 3;
      localparam int OUT    = rows_after(FIRST_LEVELS + level + 1);

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = second_tree[level][3*group];
        assign b = second_tree[level][3*group+1];
        assign c = second_tree[level][3*group+2];
        assign second_tree[level+1][2*group]   = a ^ b ^ c;
        assign second_tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < IN % 3; rest++) begin : g_rest
        assign second_tree[level+1][2*GROUPS + rest] = second_tree[level][3*GROUPS + rest];
      end

      assign second_tree[level+1][STORED_ROWS-1:OUT] = '0;
    end

    always_ff @(posedge clk) begin
      pair[value] <= second_tree[SECOND_LEVELS][1:0];
    end

    // FINAL ADD, ROUNDING AND SATURATION

    assign total[value] = pair[value][0] + pair[value][1];

    always_ff @(posedge clk) begin
      if (total[value][33:29] == {5{total[value][33]}}) begin
        out_data[16*value +: 16] <= total[value][29:14];
      end else begin
        out_data[16*value +: 16] <= {total[value][33], {15{!total[value][33]}}};
      end
    end
  end

endmodule
