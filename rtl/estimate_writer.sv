// Estimate bank writer for the lanes, with the egress read port.
module estimate_writer
  import cimbalom_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,
  output logic                   clock_enable,
  output logic                   idle,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][63:0] lane_data,
  input  lane_tag_t [LANES-1:0]  lane_tag,

  output logic [5:0]             estimate_ce,
  output logic [5:0]             estimate_we,
  output logic [5:0][7:0]        estimate_address,
  output logic [5:0][255:0]      estimate_write_data,

  input  logic                   read_request,
  input  logic [2:0]             read_bank,
  input  logic [7:0]             read_address,
  output logic                   read_grant
);

  localparam int BANKS = 6;

  logic                   open;                   // quarters of a block are arriving
  logic                   last_quarter;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_read;

  logic [2:0]             lane_bank [LANES];
  logic [7:0]             lane_address [LANES];
  logic [1:0]             lane_quarter [LANES];
  logic [63:0]            lane_word [LANES];
  logic [LANES-1:0]       lane_last;

  // LANE TAGS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] bank_sum;

    // Bank (word + rb) mod 6
    assign bank_sum = 5'(lane_tag[lane].word) + 5'(lane_tag[lane].rb);

    always_comb begin
      if (bank_sum >= 5'd18) begin
        lane_bank[lane] = 3'(bank_sum - 5'd18);
      end else if (bank_sum >= 5'd12) begin
        lane_bank[lane] = 3'(bank_sum - 5'd12);
      end else if (bank_sum >= 5'd6) begin
        lane_bank[lane] = 3'(bank_sum - 5'd6);
      end else begin
        lane_bank[lane] = 3'(bank_sum);
      end
    end

    assign lane_address[lane] = {lane_tag[lane].buffer, lane_tag[lane].slot, lane_tag[lane].rb};
    assign lane_quarter[lane] = lane_tag[lane].quarter;
    assign lane_word[lane]    = lane_data[lane];
    assign lane_last[lane]    = lane_valid[lane] && lane_tag[lane].last;
  end

  assign last_quarter = |lane_last;

  // BANKS

  // The lanes of a group sit on different RBs, so at most one lane reaches a bank.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] deliver;
    logic             commit;                   // last quarter: write the word
    logic [7:0]       write_address;

    always_comb begin
      commit        = 1'b0;
      write_address = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        deliver[lane] = lane_valid[lane] && lane_bank[lane] == 3'(bank);
        if (deliver[lane] && lane_quarter[lane] == 2'd3) begin
          commit        = 1'b1;
          write_address = lane_address[lane];
        end
      end
    end

    assign bank_write[bank] = commit;
    assign bank_read[bank]  = read_grant && read_bank == 3'(bank);

    // A quarter goes straight into the bank's write data register. The next
    // quarter for the same bank comes at the earliest with the edge at which
    // the macro samples the finished word, so the word is never cut short.
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic [LANES-1:0] hit;
      logic [63:0]      data;

      always_comb begin
        data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          hit[lane] = deliver[lane] && lane_quarter[lane] == 2'(quarter);
          data      = data | (lane_word[lane] & {64{hit[lane]}});
        end
      end

      always_ff @(posedge clk) begin
        if (|hit) begin
          estimate_write_data[bank][64*quarter +: 64] <= data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[bank]) begin
        estimate_address[bank] <= write_address;
      end else if (bank_read[bank]) begin
        estimate_address[bank] <= read_address;
      end
    end
  end

  // Lane writes win; the egress asks again after a refusal.
  assign read_grant = read_request && !bank_write[read_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_ce <= '0;
      estimate_we <= '0;
    end else begin
      estimate_ce <= bank_write | bank_read;
      estimate_we <= bank_write;
    end
  end

  // BLOCK IN PROGRESS

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (last_quarter) begin
      open <= 1'b0;
    end else if (|lane_valid) begin
      open <= 1'b1;
    end
  end

  assign idle         = !open && !(|estimate_we);
  assign clock_enable = (|lane_valid) || (|estimate_ce) || read_request;

endmodule
