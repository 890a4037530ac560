// Frequency and time cover despreading of one block into the pilot banks.
module despreader
  import cimbalom_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  output logic              clock_enable,
  output logic              busy,

  input  logic              start_valid,
  output logic              start_ready,
  input  block_context_t    start_context,

  input  logic              body_valid,
  output logic              body_ready,
  input  logic [127:0]      body_data,
  input  logic              body_last,
  input  logic [2:0]        body_flags,
  input  logic              body_abort,

  output logic [3:0]        pilot_ce,
  output logic [3:0]        pilot_we,
  output logic [3:0][7:0]   pilot_address,
  output logic [3:0][127:0] pilot_write_data,
  input  logic [3:0][127:0] pilot_read_data,

  input  logic [3:0]        prefetch_request,
  input  logic [3:0][7:0]   prefetch_address,
  output logic [3:0]        prefetch_grant,
  input  logic              half_release,

  output logic              combine_valid,
  input  logic              combine_ready,
  output logic [1:0]        combine_group,
  output logic              combine_first,
  output logic              combine_last,
  output logic [3:0][127:0] combine_pilots,

  output logic              end_valid,
  input  logic              end_ready,
  output block_context_t    end_context,
  output logic              detector_abort
);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    FINISH,
    REPORT,
    DISCARD
  } state_t;

  // Where the four pilots of one pair go
  typedef struct packed {
    logic [1:0] group;
    logic       own;
    logic       first;
    logic       last;
    logic [1:0] bank_early;     // ports 2g and 2g+1
    logic [1:0] bank_late;      // ports 6+2g and 7+2g
    logic [6:0] row_early;      // port 2g, port 2g+1 is ten rows on
    logic [6:0] row_early_next;
    logic [6:0] row_late;
    logic [6:0] row_late_next;
  } pair_place_t;

  state_t         state;
  block_context_t block;

  logic [1:0]     half_busy;
  logic           next_half;
  logic           release_half;
  logic           take_start;
  logic           discard_done;

  // STREAM POSITION

  logic           symbol;
  logic [3:0]     column;
  logic [4:0]     slot;
  logic [4:0]     first_slot;
  logic [4:0]     last_slot;
  logic           take_word;
  logic           take_pair;

  logic           right_half;
  logic [1:0]     group;
  logic [5:0]     position;
  logic [5:0]     offset;
  logic [5:0]     offset_late;
  logic [6:0]     group_rows;
  pair_place_t    place_next;

  pair_place_t    place_waiting;   // pair whose first RE is held
  pair_place_t    place_read;      // pair last taken, for its first-symbol writes or its reads
  pair_place_t    place_write;     // pair whose time-cover results are written

  // PIPELINE

  logic [127:0]      first_sample;
  logic [1:0][127:0] stripped;     // frequency cover f = 0 and f = 1
  logic [127:0]      read_word;
  logic [127:0]      write_word;

  logic              issue_allowed;
  logic              issue;
  logic [6:0]        issued;       // bit k: a second-symbol pair issued k + 1 cycles ago
  logic [1:0]        first_writes; // bit k: first-symbol write of f = k
  logic              outstanding;  // a combine result issued and not yet taken
  logic              pipeline_empty;
  logic              take_combine;

  logic [3:0]        own_valid;
  logic [3:0]        own_write;
  logic [3:0][7:0]   own_address;

  // BLOCK CONTROL

  assign take_start   = start_valid && start_ready;
  assign start_ready  = state == IDLE && !half_busy[next_half];
  assign busy         = state != IDLE;
  assign end_valid    = state == REPORT;
  assign end_context  = block;
  assign take_combine = combine_valid && combine_ready;

  assign pipeline_empty = issued == '0 && first_writes == '0 && !outstanding;
  assign discard_done   = state == DISCARD && pipeline_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_start) begin
            state <= RECEIVE;
          end
        end

        RECEIVE: begin
          if (body_abort) begin
            state <= DISCARD;
          end else if (take_word && body_last) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (pipeline_empty) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (end_ready) begin
            state <= IDLE;
          end
        end

        DISCARD: begin
          if (pipeline_empty) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      detector_abort <= 1'b0;
    end else begin
      detector_abort <= discard_done;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      block      <= start_context;
      block.half <= next_half;
    end else if (take_word && body_last) begin
      block.error_flags <= body_flags;
    end
  end

  // PILOT HALVES

  // Halves are freed in the order the blocks were taken; an aborted block
  // hands its half straight to the next block.
  always_ff @(posedge clk) begin
    if (reset) begin
      half_busy    <= '0;
      next_half    <= 1'b0;
      release_half <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (take_start && next_half == 1'(half)) begin
          half_busy[half] <= 1'b1;
        end else if ((discard_done && block.half == 1'(half)) || (half_release && release_half == 1'(half))) begin
          half_busy[half] <= 1'b0;
        end
      end

      if (take_start) begin
        next_half <= !next_half;
      end else if (discard_done) begin
        next_half <= block.half;
      end

      if (half_release) begin
        release_half <= !release_half;
      end
    end
  end

  // STREAM POSITION

  assign first_slot = {4'd0, !block.lower_guard};
  assign last_slot  = block.nrb + 5'(block.upper_guard);

  assign take_word = body_valid && body_ready;
  assign take_pair = take_word && column[0];

  always_ff @(posedge clk) begin
    if (take_start) begin
      symbol <= 1'b0;
      column <= 4'd0;
      slot   <= {4'd0, !start_context.lower_guard};
    end else if (take_word) begin
      if (column == 4'd11) begin
        column <= 4'd0;
        if (slot == last_slot) begin
          slot   <= first_slot;
          symbol <= 1'b1;
        end else begin
          slot <= slot + 5'd1;
        end
      end else begin
        column <= column + 4'd1;
      end
    end
  end

  // Place of the pair that starts at this column
  always_comb begin
    right_half = column >= 4'd6;
    group      = right_half ? 2'((column - 4'd6) >> 1) : 2'(column >> 1);
    position   = {slot, right_half};
    offset       = position + 6'(group);
    offset_late  = offset + 6'd1;
    group_rows = 7'(group) * 7'd20;

    place_next.group          = group;
    place_next.own            = slot != 5'd0 && slot <= block.nrb;
    place_next.first          = slot == 5'd1 && !right_half;
    place_next.last           = slot == block.nrb && right_half;
    place_next.bank_early     = offset[1:0];
    place_next.bank_late      = offset_late[1:0];
    place_next.row_early      = group_rows + 7'(offset[5:2]);
    place_next.row_early_next = group_rows + 7'(offset[5:2]) + 7'd10;
    place_next.row_late       = group_rows + 7'(offset_late[5:2]) + 7'd60;
    place_next.row_late_next  = group_rows + 7'(offset_late[5:2]) + 7'd70;
  end

  always_ff @(posedge clk) begin
    if (take_word && !column[0]) begin
      place_waiting <= place_next;
      first_sample  <= body_data;
    end
  end

  // FREQUENCY COVER

  // (left + right) >> 1 or (left - right) >> 1 for each of the eight values
  function automatic logic [127:0] halve(input logic [127:0] left, input logic [127:0] right,
                                         input logic subtract);
    logic [16:0] total;
    logic [127:0] result;
    for (int value = 0; value < 8; value++) begin
      if (subtract) begin
        total = 17'($signed(left[16*value +: 16])) - 17'($signed(right[16*value +: 16]));
      end else begin
        total = 17'($signed(left[16*value +: 16])) + 17'($signed(right[16*value +: 16]));
      end
      result[16*value +: 16] = total[16:1];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (take_pair) begin
      stripped[0] <= halve(first_sample, body_data, 1'b0);
      stripped[1] <= halve(first_sample, body_data, 1'b1);
      place_read  <= place_waiting;
    end
  end

  // SECOND-SYMBOL ISSUE

  // A pair reads bank_early in its first two cycles and writes it four cycles
  // later, then writes bank_late twice. Consecutive pairs differ by one bank, so
  // the next pair may follow exactly four cycles on or from eight cycles on.
  // It refills the combine register, so the previous result must be taken.
  assign issue_allowed = !symbol || !column[0]
                         || (issued[2:0] == 3'b000 && issued[6:4] == 3'b000
                             && first_writes == 2'b00 && !outstanding);

  assign body_ready = state == RECEIVE && issue_allowed;
  assign issue      = take_pair && symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued       <= '0;
      first_writes <= '0;
    end else begin
      issued       <= {issued[5:0], issue};
      first_writes <= {first_writes[0], take_pair && !symbol};
    end
  end

  always_ff @(posedge clk) begin
    if (issued[2]) begin
      place_write <= place_read;
    end
  end

  // TIME COVER

  always_ff @(posedge clk) begin
    if (issued[1] || issued[2]) begin
      read_word <= pilot_read_data[place_read.bank_early];
    end
  end

  always_ff @(posedge clk) begin
    if (issued[2]) begin
      combine_pilots[0] <= halve(read_word, stripped[0], 1'b0);
      combine_pilots[2] <= halve(read_word, stripped[0], 1'b1);
    end
    if (issued[3]) begin
      combine_pilots[1] <= halve(read_word, stripped[1], 1'b0);
      combine_pilots[3] <= halve(read_word, stripped[1], 1'b1);
    end
  end

  // COMBINE RESULTS

  always_ff @(posedge clk) begin
    if (reset) begin
      combine_valid <= 1'b0;
      outstanding   <= 1'b0;
    end else begin
      combine_valid <= (combine_valid && !combine_ready) || (issued[3] && place_write.own);
      outstanding   <= (outstanding && !take_combine) || (issue && place_waiting.own);
    end
  end

  assign combine_group = place_write.group;
  assign combine_first = place_write.first;
  assign combine_last  = place_write.last;

  // BANK ACCESSES

  always_comb begin
    own_valid   = '0;
    own_write   = '0;
    own_address = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (first_writes[0] && place_read.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_read.row_early};
      end
      if (first_writes[1] && place_read.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_read.row_early_next};
      end
      if (issue && place_waiting.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_address[bank] = {block.half, place_waiting.row_early};
      end
      if (issued[0] && place_read.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_address[bank] = {block.half, place_read.row_early_next};
      end
      if (issued[3] && place_write.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_write.row_early};
      end
      if (issued[4] && place_write.bank_early == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_write.row_early_next};
      end
      if (issued[5] && place_write.bank_late == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_write.row_late};
      end
      if (issued[6] && place_write.bank_late == 2'(bank)) begin
        own_valid[bank]   = 1'b1;
        own_write[bank]   = 1'b1;
        own_address[bank] = {block.half, place_write.row_late_next};
      end
    end
  end

  // A lane read takes every bank cycle that the despreader leaves free.
  assign prefetch_grant = prefetch_request & ~own_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_ce <= '0;
      pilot_we <= '0;
    end else begin
      pilot_ce <= own_valid | prefetch_request;
      pilot_we <= own_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (own_valid[bank]) begin
        pilot_address[bank] <= own_address[bank];
      end else if (prefetch_request[bank]) begin
        pilot_address[bank] <= prefetch_address[bank];
      end
    end
  end

  // Writes never meet, so one data register serves all four banks.
  always_ff @(posedge clk) begin
    if (first_writes[0]) begin
      write_word <= stripped[0];
    end else if (first_writes[1]) begin
      write_word <= stripped[1];
    end else if (issued[3]) begin
      write_word <= combine_pilots[0];
    end else if (issued[4]) begin
      write_word <= combine_pilots[1];
    end else if (issued[5]) begin
      write_word <= combine_pilots[2];
    end else if (issued[6]) begin
      write_word <= combine_pilots[3];
    end
  end

  assign pilot_write_data = {4{write_word}};

  // CLOCK GATE

  assign clock_enable = busy || take_start || half_release || prefetch_request != '0
                        || pilot_ce != '0 || detector_abort;

endmodule
