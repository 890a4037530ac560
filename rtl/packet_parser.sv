// Packet parser from the ingress FIFO to the despreader and the coefficient memory.
module packet_parser
  import cimbalom_pkg::*;
(
  input  logic           clk,
  input  logic           reset,

  input  logic           in_valid,
  output logic           in_ready,
  input  logic [127:0]   in_data,
  input  logic           in_last,
  input  logic           in_sop,

  output logic           start_valid,
  input  logic           start_ready,
  output block_context_t start_context,

  output logic           body_valid,
  input  logic           body_ready,
  output logic [127:0]   body_data,
  output logic           body_last,
  output logic [2:0]     body_flags,
  output logic           body_abort,

  input  logic           pipeline_empty,
  output logic           coef_write,
  output logic [6:0]     coef_write_address,
  output logic [63:0]    coef_write_data,
  output logic [3:0]     coef_set_valid
);

  // A header stays in the FIFO output register, unread, until the parser has
  // decided on it, so the header fields and the block context come from in_data.

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DECIDE,
    START,
    BODY,
    DROP,
    COEF_WAIT,
    COEF_DATA
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         header_held;        // the word at the input is the current header
  logic         new_header;
  logic         header_held_next;

  // Events of the cycle
  logic         length_error;
  logic         type_error;
  logic         field_error;
  logic         apply_config;
  logic         forward;
  logic         abort;
  logic         coef_begin;
  logic         coef_check;
  logic         coef_low;
  logic         coef_high;
  logic         coef_complete;

  // Configuration
  logic         config_valid;
  logic [8:0]   config_alloc_first_rb;
  logic [8:0]   config_alloc_rb_count;
  logic [9:0]   config_alloc_end;
  logic [11:0]  config_serving_mask;
  logic [1:0]   config_cdm_groups;
  logic [7:0]   config_threshold;
  logic [15:0]  config_leak;
  logic [31:0]  config_noise_min;
  logic [7:0]   config_ds_threshold0;
  logic [7:0]   config_ds_threshold1;
  logic [7:0]   config_ds_threshold2;

  // Header decode
  logic         is_config;
  logic         is_coef;
  logic         is_block;
  logic [9:0]   alloc_end_sum;
  logic [9:0]   block_end_sum;
  logic [8:0]   coef_end_sum;
  logic [4:0]   stream_rbs;
  logic         first_rb_inside;
  logic         first_rb_above;
  logic         config_fields_ok;
  logic         block_fields_ok;
  logic         coef_fields_ok;
  logic         config_good;
  logic         block_good;
  logic         coef_good;

  // Body and coefficient progress
  logic [8:0]   body_remaining;
  logic         body_final;
  logic [7:0]   coef_left;
  logic         coef_final;
  logic [3:0]   coef_touched;
  logic         coef_phase;         // 1 while the upper half of a word is written
  logic         coef_word_ok;

  // Error flags and output stage
  logic [2:0]   flags;
  logic         output_free;
  logic         output_idle;
  logic         abort_pending;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [2:0]   skid_flags;

  // INPUT HANDSHAKE

  assign new_header = in_valid && in_sop;

  always_comb begin
    case (state)
      IDLE:      in_ready = !new_header;
      BODY:      in_ready = header_held || (!skid_valid && !new_header);
      DROP:      in_ready = header_held || !new_header;
      COEF_DATA: in_ready = header_held || coef_phase;
      default:   in_ready = 1'b0;
    endcase
  end

  // HEADER DECODE

  // Every start-of-packet word loads these; a held header reloads the same values.
  always_ff @(posedge clk) begin
    if (new_header) begin
      is_config       <= in_data[127:120] == TYPE_CONFIG;
      is_coef         <= in_data[127:120] == TYPE_COEF;
      is_block        <= in_data[127:120] == TYPE_BLOCK;
      alloc_end_sum   <= {1'b0, in_data[8:0]} + {1'b0, in_data[17:9]};
      block_end_sum   <= {1'b0, in_data[24:16]} + {5'b00000, in_data[29:25]};
      coef_end_sum    <= {2'b00, in_data[6:0]} + {1'b0, in_data[15:8]};
      stream_rbs      <= in_data[29:25] + {4'b0000, in_data[30]} + {4'b0000, in_data[31]};
      first_rb_inside <= in_data[24:16] >= config_alloc_first_rb;
      first_rb_above  <= in_data[24:16] > config_alloc_first_rb;
    end
  end

  // A first RB and count that end inside 273 RBs are each in range as well.
  assign config_fields_ok = in_data[17:9] != 9'd0
                            && alloc_end_sum <= 10'd273
                            && in_data[31:30] != 2'd0;

  assign block_fields_ok = config_valid
                           && in_data[29:25] != 5'd0
                           && in_data[29:25] <= 5'd16
                           && first_rb_inside
                           && block_end_sum <= config_alloc_end
                           && in_data[30] == first_rb_above
                           && in_data[31] == (block_end_sum < config_alloc_end);

  assign coef_fields_ok = in_data[15:8] != 8'd0
                          && coef_end_sum <= 9'd128;

  // Field checks
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      config_good <= config_fields_ok;
      block_good  <= block_fields_ok;
      coef_good   <= coef_fields_ok;
    end
  end

  // STATE MACHINE

  // Progress flags
  assign body_final  = body_remaining == 9'd1;
  assign coef_final  = coef_left <= 8'd2;
  assign output_free = !body_valid || body_ready;
  assign output_idle = !body_valid && !skid_valid && !abort_pending && !body_abort;

  // Next state and events
  always_comb begin
    state_next       = state;
    header_held_next = header_held;
    length_error     = 1'b0;
    type_error       = 1'b0;
    field_error      = 1'b0;
    apply_config     = 1'b0;
    forward          = 1'b0;
    abort            = 1'b0;
    coef_begin       = 1'b0;
    coef_check       = 1'b0;
    coef_low         = 1'b0;
    coef_high        = 1'b0;
    coef_complete    = 1'b0;

    case (state)
      IDLE: begin
        if (in_valid) begin
          if (in_sop) begin
            state_next = CHECK;
          end else begin
            length_error = 1'b1;
          end
        end
      end

      CHECK: begin
        state_next = DECIDE;
      end

      DECIDE: begin
        header_held_next = 1'b1;
        state_next       = DROP;
        if (is_config) begin
          if (!config_good) begin
            field_error = 1'b1;
          end else if (!in_last) begin
            length_error = 1'b1;
          end else begin
            apply_config = 1'b1;
          end
        end else if (is_coef) begin
          if (coef_good) begin
            state_next = COEF_WAIT;
          end else begin
            field_error = 1'b1;
          end
        end else if (is_block) begin
          if (!block_good) begin
            field_error = 1'b1;
          end else if (in_last) begin
            length_error = 1'b1;
          end else begin
            state_next = START;
          end
        end else begin
          type_error = 1'b1;
        end
      end

      START: begin
        if (start_valid && start_ready) begin
          state_next = BODY;
        end
      end

      BODY: begin
        if (in_valid && header_held) begin
          header_held_next = 1'b0;
        end else if (new_header) begin
          abort        = 1'b1;
          length_error = 1'b1;
          state_next   = CHECK;
        end else if (in_valid && !skid_valid) begin
          if (in_last == body_final) begin
            forward = 1'b1;
            if (in_last) begin
              state_next = IDLE;
            end
          end else begin
            abort        = 1'b1;
            length_error = 1'b1;
            if (in_last) begin
              state_next = IDLE;
            end else begin
              state_next = DROP;
            end
          end
        end
      end

      DROP: begin
        if (in_valid && header_held) begin
          header_held_next = 1'b0;
          if (in_last) begin
            state_next = IDLE;
          end
        end else if (new_header) begin
          state_next = CHECK;
        end else if (in_valid && in_last) begin
          state_next = IDLE;
        end
      end

      // Wait for an empty pipeline
      COEF_WAIT: begin
        if (pipeline_empty && output_idle) begin
          coef_begin = 1'b1;
          if (in_last) begin
            length_error = 1'b1;
            state_next   = DROP;
          end else begin
            state_next = COEF_DATA;
          end
        end
      end

      // A data word is checked and its lower half written in phase 0, and its
      // upper half written and the word taken in phase 1.
      COEF_DATA: begin
        if (in_valid && header_held) begin
          header_held_next = 1'b0;
        end else if (in_valid && !coef_phase) begin
          if (in_sop) begin
            length_error = 1'b1;
            state_next   = CHECK;
          end else begin
            coef_check = 1'b1;
            coef_low   = in_last == coef_final;
          end
        end else if (coef_phase) begin
          if (!coef_word_ok) begin
            length_error = 1'b1;
            if (in_last) begin
              state_next = IDLE;
            end else begin
              state_next = DROP;
            end
          end else begin
            coef_high = coef_left != 8'd0;
            if (in_last) begin
              coef_complete = 1'b1;
              state_next    = IDLE;
            end
          end
        end
      end
    endcase
  end

  // State registers
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      header_held <= 1'b0;
    end else begin
      state       <= state_next;
      header_held <= header_held_next;
    end
  end

  // CONFIGURATION

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid          <= 1'b0;
      config_alloc_first_rb <= '0;
      config_alloc_rb_count <= '0;
      config_alloc_end      <= '0;
      config_serving_mask   <= '0;
      config_cdm_groups     <= '0;
      config_threshold      <= '0;
      config_leak           <= '0;
      config_noise_min      <= '0;
      config_ds_threshold0  <= '0;
      config_ds_threshold1  <= '0;
      config_ds_threshold2  <= '0;
    end else if (apply_config) begin
      config_valid          <= 1'b1;
      config_alloc_first_rb <= in_data[8:0];
      config_alloc_rb_count <= in_data[17:9];
      config_alloc_end      <= alloc_end_sum;
      config_serving_mask   <= in_data[29:18];
      config_cdm_groups     <= in_data[31:30];
      config_threshold      <= in_data[39:32];
      config_leak           <= in_data[55:40];
      config_noise_min      <= in_data[87:56];
      config_ds_threshold0  <= in_data[95:88];
      config_ds_threshold1  <= in_data[103:96];
      config_ds_threshold2  <= in_data[111:104];
    end
  end

  // BLOCK START

  // Start after the previous block's output has drained
  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else if (start_valid) begin
      start_valid <= !start_ready;
    end else begin
      start_valid <= state == START && output_idle;
    end
  end

  // Context from the held header and the configuration
  assign start_context.occasion       = in_data[7:0];
  assign start_context.block_index    = in_data[12:8];
  assign start_context.first_rb       = in_data[24:16];
  assign start_context.nrb            = in_data[29:25];
  assign start_context.lower_guard    = in_data[30];
  assign start_context.upper_guard    = in_data[31];
  assign start_context.alloc_first_rb = config_alloc_first_rb;
  assign start_context.alloc_rb_count = config_alloc_rb_count;
  assign start_context.serving_mask   = config_serving_mask;
  assign start_context.cdm_groups     = config_cdm_groups;
  assign start_context.threshold      = config_threshold;
  assign start_context.leak           = config_leak;
  assign start_context.noise_min      = config_noise_min;
  assign start_context.ds_threshold0  = config_ds_threshold0;
  assign start_context.ds_threshold1  = config_ds_threshold1;
  assign start_context.ds_threshold2  = config_ds_threshold2;
  assign start_context.half           = 1'b0;
  assign start_context.error_flags    = 3'b000;

  // Body length of 24 words per stream RB
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      body_remaining <= {stream_rbs, 4'b0000} + {1'b0, stream_rbs, 3'b000};
    end else if (forward) begin
      body_remaining <= body_remaining - 9'd1;
    end
  end

  // ERROR FLAGS

  // Sticky until a block's last word takes them
  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
    end else if (forward && in_last) begin
      flags <= '0;
    end else begin
      flags[FLAG_LENGTH] <= flags[FLAG_LENGTH] || length_error;
      flags[FLAG_TYPE]   <= flags[FLAG_TYPE] || type_error;
      flags[FLAG_FIELD]  <= flags[FLAG_FIELD] || field_error;
    end
  end

  // BODY OUTPUT

  // A skid register keeps in_ready off body_ready, which comes from the despreader.
  always_ff @(posedge clk) begin
    if (reset) begin
      body_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      body_valid <= skid_valid || forward;
      skid_valid <= 1'b0;
    end else if (forward) begin
      skid_valid <= 1'b1;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (forward) begin
      skid_data  <= in_data;
      skid_last  <= in_last;
      skid_flags <= flags;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        body_data  <= skid_data;
        body_last  <= skid_last;
        body_flags <= skid_flags;
      end else begin
        body_data  <= in_data;
        body_last  <= in_last;
        body_flags <= flags;
      end
    end
  end

  // Abort after the forwarded words
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b0;
      body_abort    <= 1'b0;
    end else begin
      abort_pending <= abort || (abort_pending && (body_valid || skid_valid));
      body_abort    <= abort_pending && !body_valid && !skid_valid;
    end
  end

  // COEFFICIENT WRITES

  // Sets touched by the address range
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      for (int set = 0; set < 4; set++) begin
        coef_touched[set] <= set >= in_data[6:5] && coef_end_sum > 9'(32 * set);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_write     <= 1'b0;
      coef_phase     <= 1'b0;
      coef_set_valid <= '0;
    end else begin
      coef_write <= coef_low || coef_high;
      coef_phase <= coef_check;
      if (coef_begin) begin
        coef_set_valid <= coef_set_valid & ~coef_touched;
      end else if (coef_complete) begin
        coef_set_valid <= coef_set_valid | coef_touched;
      end
    end
  end

  // Length check of the word in phase 0
  always_ff @(posedge clk) begin
    if (coef_check) begin
      coef_word_ok <= coef_low;
    end
  end

  // Address and word count
  always_ff @(posedge clk) begin
    if (coef_begin) begin
      coef_write_address <= in_data[6:0];
      coef_left          <= in_data[15:8];
    end else begin
      if (coef_write) begin
        coef_write_address <= coef_write_address + 7'd1;
      end
      if (coef_low || coef_high) begin
        coef_left <= coef_left - 8'd1;
      end
    end
  end

  // Write data
  always_ff @(posedge clk) begin
    if (coef_low) begin
      coef_write_data <= in_data[63:0];
    end else if (coef_high) begin
      coef_write_data <= in_data[127:64];
    end
  end

endmodule
