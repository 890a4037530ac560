// Sum of the squares of several signed values, left in carry-save form.
module square_sum #(
  parameter int COUNT     = 4,
  parameter int WIDTH     = 17,
  parameter int OUT_WIDTH = 35
) (
  input  logic [COUNT-1:0][WIDTH-2:0] magnitude,   // value, or its ones' complement where negative
  input  logic [COUNT-1:0]            negative,
  output logic [OUT_WIDTH-1:0]        sum,
  output logic [OUT_WIDTH-1:0]        carry
);

  localparam int ROWS = COUNT * WIDTH;

  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][OUT_WIDTH-1:0] partial;

  // PARTIAL PRODUCTS

  // A negative value v has magnitude b = -v - 1, so v^2 = b^2 + 2b + 1. Rows of
  // equal weight from all values are kept next to each other for the tree.
  for (genvar value = 0; value < COUNT; value++) begin : g_value
    for (genvar i = 0; i < WIDTH - 1; i++) begin : g_row
      for (genvar column = 0; column < OUT_WIDTH; column++) begin : g_column
        if (column == 2 * i) begin : g_square
          assign partial[COUNT*i+value][column] = magnitude[value][i];
        end else if (column > 2 * i + 1 && column <= i + WIDTH - 1) begin : g_cross
          assign partial[COUNT*i+value][column] = magnitude[value][i] & magnitude[value][column-i-1];
        end else begin : g_empty
          assign partial[COUNT*i+value][column] = 1'b0;
        end
      end
    end

    assign partial[COUNT*(WIDTH-1)+value] = (OUT_WIDTH'(magnitude[value] & {(WIDTH-1){negative[value]}}) << 1)
                                            | OUT_WIDTH'(negative[value]);
  end

  // CARRY-SAVE TREE

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS  = rows_after(level);
    localparam int GROUPS  = INPUTS / 3;
    localparam int OUTPUTS = rows_after(level + 1);

    logic [INPUTS-1:0][OUT_WIDTH-1:0]  source;
    logic [OUTPUTS-1:0][OUT_WIDTH-1:0] result;

    if (level == 0) begin : g_first
      assign source = partial;
    end else begin : g_next
      assign source = g_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [OUT_WIDTH-1:0] a;
      logic [OUT_WIDTH-1:0] b;
      logic [OUT_WIDTH-1:0] c;
      logic [OUT_WIDTH-1:0] half;

      assign a    = source[3*group];
      assign b    = source[3*group+1];
      assign c    = source[3*group+2];
      assign half = a ^ b;

      assign result[2*group]   = half ^ c;
      assign result[2*group+1] = ((a & b) | (half & c)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : g_rest
      assign result[2*GROUPS+rest] = source[3*GROUPS+rest];
    end
  end

  assign sum   = g_level[LEVELS-1].result[0];
  assign carry = g_level[LEVELS-1].result[1];

endmodule
