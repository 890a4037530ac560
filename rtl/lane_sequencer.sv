// Job scheduler that prefetches pilots, reads coefficients and feeds the filter lanes.
module lane_sequencer
  import cimbalom_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  output logic                        clock_enable,
  output logic                        busy,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  block_context_t              in_context,
  input  detection_t                  in_detection,

  output logic [3:0]                  prefetch_request,
  output logic [3:0][7:0]             prefetch_address,
  input  logic [3:0]                  prefetch_grant,
  input  logic [3:0][127:0]           pilot_read_data,
  output logic                        half_release,

  input  logic                        coef_write,
  input  logic [6:0]                  coef_write_address,
  input  logic [63:0]                 coef_write_data,
  output logic                        coef_ce,
  output logic                        coef_we,
  output logic [6:0]                  coef_address,
  output logic [63:0]                 coef_write_pin,
  input  logic [63:0]                 coef_read_data,

  output logic [LANES-1:0]            lane_valid,
  output logic [63:0]                 lane_coef,
  output logic [LANES-1:0][3:0][63:0] lane_pilots,
  output lane_tag_t [LANES-1:0]       lane_tag,
  input  logic                        writer_idle,

  output logic                        out_valid,
  input  logic                        out_ready,
  output block_context_t              out_context,
  output detection_t                  out_detection,
  output logic                        out_buffer,
  input  logic                        buffer_release
);

  localparam int BANKS      = 4;
  localparam int LAST_STEP  = 23;
  localparam int PILOTS     = 2*LANES + 4;       // positions of a full group
  localparam int READS      = (PILOTS + 3) / 4;  // reads per bank and group at most
  localparam int ENTRIES    = BANKS * READS;     // entry 4 * read + bank

  typedef enum logic [2:0] {
    IDLE,
    WAIT_BUFFER,
    RUN,
    FLUSH,
    HANDOFF
  } state_t;

  state_t                 state;
  logic                   accept;
  logic                   start_block;

  // Block
  block_context_t         block_context;
  detection_t             block_detection;
  logic                   block_buffer;
  logic [3:0]             block_last_rb;
  logic [4:0]             block_interior_end;   // first RB that cannot join a lane group
  logic [2:0]             block_last_slot;
  logic [1:0]             buffers_used;
  logic                   buffer_next;

  // Next group
  logic [2:0]             next_slot;
  logic [3:0]             next_rb;
  logic                   next_lower;
  logic                   next_upper;
  logic [4:0]             next_room;
  logic [1:0]             next_size;
  logic [4*MAX_PORTS-1:0] slot_ports;
  logic [2*MAX_PORTS-1:0] slot_sets;

  // Group being prefetched
  logic                   fetch_valid;
  logic                   fetch_setup;          // bank reads are worked out this cycle
  logic                   fetch_advance;
  logic [2:0]             fetch_slot;
  logic [3:0]             fetch_rb;
  logic [1:0]             fetch_size;
  logic                   fetch_lower;
  logic                   fetch_upper;
  logic [3:0]             fetch_port;
  logic [1:0]             fetch_set;
  logic [1:0]             fetch_g;
  logic [1:0]             fetch_base;           // bank of the group's first position
  logic [3:0]             fetch_next_rb;
  logic                   fetch_wrap;           // the next group starts the next slot
  logic                   fetch_last;
  logic                   fetch_ready;

  // Group setup
  logic                   setup_t;
  logic [1:0]             setup_g;
  logic [5:0]             setup_first_v;
  logic [6:0]             setup_row;
  logic [4:0]             setup_next_rb;
  logic [BANKS-1:0]       setup_late;           // banks below the first one start a row later

  // Bank reads
  logic [BANKS-1:0]       bank_idle;
  logic [BANKS-1:0]       bank_finishing;       // the last pending read arrives
  logic [BANKS-1:0]       bank_arriving;
  logic                   last_capture;
  logic [127:0]           prefetched [ENTRIES];

  // Job stage: coefficient address
  logic                   take;
  logic                   job_valid;
  logic [4:0]             job_step;
  logic [2:0]             job_slot;
  logic [3:0]             job_rb;
  logic [1:0]             job_size;
  logic                   job_lower;
  logic                   job_upper;
  logic [1:0]             job_g;
  logic [1:0]             job_set;
  logic [1:0]             job_base;
  logic                   job_last;
  logic [4:0]             job_offset;
  logic [4:0]             job_word;
  logic [3:0][2:0]        job_taps;             // pilot j of each tap, -2 to 3
  logic                   job_pair;             // taps 2 and 3 are zero

  // Pick stage: pilot entries
  logic                   pick_valid;
  logic [4:0]             pick_step;
  logic [2:0]             pick_slot;
  logic [3:0]             pick_rb;
  logic [1:0]             pick_size;
  logic [1:0]             pick_base;
  logic                   pick_last;
  logic [3:0][2:0]        pick_taps;
  logic                   pick_pair;

  // Feed stage: lane inputs
  logic                   feed_valid;
  logic [4:0]             feed_step;
  logic [2:0]             feed_slot;
  logic [3:0]             feed_rb;
  logic [1:0]             feed_size;
  logic                   feed_last;
  logic [127:0]           window [ENTRIES];     // pilots of the group in the lanes
  logic [63:0]            window_half [ENTRIES];

  // BLOCK

  assign in_ready    = state == IDLE;
  assign accept      = in_valid && in_ready;
  assign start_block = state == WAIT_BUFFER && buffers_used != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid && in_detection.count == 4'd0) begin
            state <= HANDOFF;
          end else if (in_valid) begin
            state <= WAIT_BUFFER;
          end
        end
        WAIT_BUFFER: begin
          if (start_block) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!fetch_valid && !job_valid && !pick_valid && !feed_valid) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (writer_idle) begin
            state <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (out_ready) begin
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
    if (accept) begin
      block_context      <= in_context;
      block_detection    <= in_detection;
      block_last_rb      <= 4'(in_context.nrb - 5'd1);
      block_interior_end <= in_context.nrb - 5'(!in_context.upper_guard);
      block_last_slot    <= 3'(in_detection.count - 4'd1);
    end
  end

  // Estimate buffers alternate and come back from the egress in order.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffers_used <= '0;
      buffer_next  <= 1'b0;
    end else begin
      buffers_used <= buffers_used + 2'(start_block) - 2'(buffer_release);
      if (start_block) begin
        buffer_next <= !buffer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      block_buffer <= buffer_next;
    end
  end

  assign out_valid     = state == HANDOFF;
  assign out_context   = block_context;
  assign out_detection = block_detection;
  assign out_buffer    = block_buffer;

  // NEXT GROUP

  // An edge RB goes alone; the others go up to LANES at a time, stopping before an edge.
  always_comb begin
    if (state == WAIT_BUFFER) begin
      next_slot = '0;
      next_rb   = '0;
    end else if (fetch_wrap) begin
      next_slot = fetch_slot + 3'd1;
      next_rb   = '0;
    end else begin
      next_slot = fetch_slot;
      next_rb   = fetch_next_rb;
    end
    next_lower = next_rb == 4'd0 && !block_context.lower_guard;
    next_upper = next_rb == block_last_rb && !block_context.upper_guard;
    next_room  = block_interior_end - {1'b0, next_rb};
    if (next_lower || next_upper) begin
      next_size = 2'd1;
    end else if (next_room >= 5'(LANES)) begin
      next_size = 2'(LANES);
    end else begin
      next_size = next_room[1:0];
    end
  end

  // GROUP PREFETCH

  assign slot_ports = block_detection.ports;
  assign slot_sets  = block_detection.sets;

  assign fetch_advance = start_block || (take && !fetch_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_setup <= 1'b0;
    end else begin
      fetch_setup <= fetch_advance;
      if (fetch_advance) begin
        fetch_valid <= 1'b1;
      end else if (take) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      fetch_slot  <= next_slot;
      fetch_rb    <= next_rb;
      fetch_size  <= next_size;
      fetch_lower <= next_lower;
      fetch_upper <= next_upper;
      fetch_port  <= slot_ports[4*next_slot +: 4];
      fetch_set   <= slot_sets[2*next_slot +: 2];
    end
  end

  // Position n of port p lies at v = n + t + g: bank v mod 4, row 10 p + v / 4.
  always_comb begin
    setup_t       = fetch_port >= 4'd6;
    setup_g       = 2'(fetch_port >= 4'd6 ? (fetch_port - 4'd6) >> 1 : fetch_port >> 1);
    setup_first_v = {1'b0, fetch_rb, 1'b0} + 6'(setup_t) + 6'(setup_g);
    setup_row     = 7'(fetch_port * 4'd10) + 7'(setup_first_v[5:2]);
    setup_next_rb = {1'b0, fetch_rb} + 5'(fetch_size);
    setup_late    = 4'((5'd1 << setup_first_v[1:0]) - 5'd1);
  end

  always_ff @(posedge clk) begin
    if (fetch_setup) begin
      fetch_g       <= setup_g;
      fetch_base    <= setup_first_v[1:0];
      fetch_next_rb <= setup_next_rb[3:0];
      fetch_wrap    <= setup_next_rb == block_context.nrb;
      fetch_last    <= setup_next_rb == block_context.nrb && fetch_slot == block_last_slot;
    end
  end

  // BANK READS

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] distance;                     // from the group's first position to the bank
    logic [1:0] reads;
    logic [1:0] remaining;                    // reads not yet granted
    logic [1:0] pending;                      // reads not yet captured
    logic [1:0] index;
    logic       granted;
    logic       granted_valid;
    logic [1:0] granted_index;
    logic       arriving_valid;
    logic [1:0] arriving_index;

    assign distance = 2'(bank) - setup_first_v[1:0];
    assign reads    = 2'(({2'b0, fetch_size, 1'b0} + 5'd7 - {3'b0, distance}) >> 2);

    assign prefetch_request[bank] = remaining != 2'd0;
    assign granted                = prefetch_grant[bank] && prefetch_request[bank];
    assign bank_idle[bank]        = pending == 2'd0;
    assign bank_finishing[bank]   = pending == 2'(arriving_valid);
    assign bank_arriving[bank]    = arriving_valid;

    always_ff @(posedge clk) begin
      if (reset) begin
        remaining      <= '0;
        pending        <= '0;
        granted_valid  <= 1'b0;
        arriving_valid <= 1'b0;
      end else begin
        granted_valid  <= granted;
        arriving_valid <= granted_valid;
        if (fetch_setup) begin
          remaining <= reads;
          pending   <= reads;
        end else begin
          remaining <= remaining - 2'(granted);
          pending   <= pending - 2'(arriving_valid);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_setup) begin
        index                  <= '0;
        prefetch_address[bank] <= {block_context.half, setup_row + 7'(setup_late[bank])};
      end else if (granted) begin
        index                  <= index + 2'd1;
        prefetch_address[bank] <= prefetch_address[bank] + 8'd1;
      end
      granted_index  <= index;
      arriving_index <= granted_index;
    end

    // The pilot bank drives its read data for this cycle only.
    for (genvar read = 0; read < READS; read++) begin : g_read
      always_ff @(posedge clk) begin
        if (arriving_valid && arriving_index == 2'(read)) begin
          prefetched[BANKS*read + bank] <= pilot_read_data[bank];
        end
      end
    end
  end

  assign fetch_ready  = fetch_valid && !fetch_setup && &bank_idle;
  assign last_capture = fetch_last && |bank_arriving && &bank_finishing;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_release <= 1'b0;
    end else begin
      half_release <= (accept && in_detection.count == 4'd0) || last_capture;
    end
  end

  // JOB STAGE

  assign take = state == RUN && fetch_ready && (!job_valid || job_step == 5'(LAST_STEP));

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
    end else if (take) begin
      job_valid <= 1'b1;
    end else if (job_step == 5'(LAST_STEP)) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      job_step  <= '0;
      job_slot  <= fetch_slot;
      job_rb    <= fetch_rb;
      job_size  <= fetch_size;
      job_lower <= fetch_lower;
      job_upper <= fetch_upper;
      job_g     <= fetch_g;
      job_set   <= fetch_set;
      job_base  <= fetch_base;
      job_last  <= fetch_last;
    end else if (job_valid) begin
      job_step  <= job_step + 5'd1;
    end
  end

  // Coefficient word and pilots of subcarrier k. The offset m = k - 2g runs from
  // -4 to 11 and is held as m + 4 to keep it unsigned.
  always_comb begin
    job_offset = {1'b0, job_step[4:1]} + 5'd4 - {2'b0, job_g, 1'b0};
    job_pair   = 1'b0;
    if (job_lower && job_upper) begin
      job_pair = 1'b1;
      if (job_offset <= 5'd7) begin
        job_word = 5'd24 - job_offset;
        job_taps = {3'sd0, 3'sd0, 3'sd1, 3'sd0};
      end else begin
        job_word = job_offset + 5'd9;
        job_taps = {3'sd0, 3'sd0, 3'sd0, 3'sd1};
      end
    end else if (job_lower && job_offset <= 5'd10) begin
      job_word = job_offset + 5'd6;
      job_taps = {3'sd3, 3'sd2, 3'sd1, 3'sd0};
    end else if (job_upper && job_offset >= 5'd5) begin
      job_word = 5'd21 - job_offset;
      job_taps = {-3'sd2, -3'sd1, 3'sd0, 3'sd1};
    end else if (job_offset <= 5'd4) begin
      job_word = job_offset + 5'd1;
      job_taps = {3'sd1, 3'sd0, -3'sd1, -3'sd2};
    end else if (job_offset <= 5'd10) begin
      job_word = job_offset - 5'd5;
      job_taps = {3'sd2, 3'sd1, 3'sd0, -3'sd1};
    end else begin
      job_word = job_offset - 5'd11;
      job_taps = {3'sd3, 3'sd2, 3'sd1, 3'sd0};
    end
  end

  // COEFFICIENT MEMORY

  // Parser writes come only while the unit is idle; they win regardless.
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_ce <= coef_write || (job_valid && !job_step[0]);
      coef_we <= coef_write;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      coef_address   <= coef_write_address;
      coef_write_pin <= coef_write_data;
    end else if (job_valid && !job_step[0]) begin
      coef_address   <= {job_set, job_word};
    end
  end

  // PICK STAGE

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      pick_step <= job_step;
      pick_slot <= job_slot;
      pick_rb   <= job_rb;
      pick_size <= job_size;
      pick_base <= job_base;
      pick_last <= job_last;
      pick_taps <= job_taps;
      pick_pair <= job_pair;
    end
  end

  // FEED STAGE

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      feed_step <= pick_step;
      feed_slot <= pick_slot;
      feed_rb   <= pick_rb;
      feed_size <= pick_size;
      feed_last <= pick_last;
    end
  end

  // The next group's reads may land from two cycles after the take on.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pick_valid && pick_step == 5'd0) begin
        window[entry] <= prefetched[entry];
      end
    end

    assign window_half[entry] = feed_step[0] ? window[entry][127:64] : window[entry][63:0];
  end

  // LANE INPUTS

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic [3:0]         position;
      logic [3:0]         entry;
      logic [ENTRIES-1:0] select;             // one-hot, zero for a zero tap
      logic [ENTRIES-1:0] feed_select;
      logic [63:0]        pilot;

      // Pilot j of the lane is group position 2 * lane + 2 + j. A bank below the
      // group's first one starts a row later, so its entry row is one lower.
      assign position = 4'($signed(pick_taps[tap])) + 4'(2*lane + 2) + 4'(pick_base);
      assign entry    = position[1:0] < pick_base ? position - 4'd4 : position;
      assign select   = pick_pair && tap >= 2 ? '0 : ENTRIES'(1) << entry;

      always_ff @(posedge clk) begin
        if (pick_valid) begin
          feed_select <= select;
        end
      end

      always_comb begin
        pilot = '0;
        for (int index = 0; index < ENTRIES; index++) begin
          pilot = pilot | (window_half[index] & {64{feed_select[index]}});
        end
      end

      always_ff @(posedge clk) begin
        if (feed_valid) begin
          lane_pilots[lane][tap] <= pilot;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= feed_valid && 2'(lane) < feed_size;
      end
    end

    always_ff @(posedge clk) begin
      if (feed_valid) begin
        lane_tag[lane].buffer  <= block_buffer;
        lane_tag[lane].slot    <= feed_slot;
        lane_tag[lane].rb      <= feed_rb + 4'(lane);
        lane_tag[lane].word    <= feed_step[4:2];
        lane_tag[lane].quarter <= feed_step[1:0];
        lane_tag[lane].last    <= feed_last && feed_step == 5'(LAST_STEP);
      end
    end
  end

  // The coefficient word is on the macro output in the cycle of an even step only.
  always_ff @(posedge clk) begin
    if (feed_valid && !feed_step[0]) begin
      lane_coef <= coef_read_data;
    end
  end

  // UNIT STATE

  assign busy         = state != IDLE;
  assign clock_enable = in_valid || busy || buffer_release || coef_write || coef_ce;

endmodule
