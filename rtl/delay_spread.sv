// Coefficient set of every estimated port from its delay-spread ratio.
module delay_spread
  import cimbalom_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  output logic           clock_enable,
  output logic           busy,

  input  logic           detect_valid,
  output logic           detect_ready,
  input  block_context_t detect_context,
  input  detection_t     detect_result,

  output logic [3:0]     metric_port,
  input  logic [38:0]    metric_pair_energy,
  input  logic [38:0]    metric_correlation_re,
  input  logic [38:0]    metric_correlation_im,
  input  logic [3:0]     coef_set_valid,

  output logic           out_valid,
  input  logic           out_ready,
  output block_context_t out_context,
  output detection_t     out_detection
);

  typedef enum logic [3:0] {
    IDLE,
    SCALE,
    READ,
    ABSOLUTE,
    ORDER,
    MAGNITUDE,
    DIVIDE,
    SELECT,
    OUTPUT
  } state_t;

  state_t      state;
  logic [4:1]  span;              // M - 1 above its bit 0, which is always 1
  logic [4:0]  scale;             // M - 1
  logic [2:0]  scale_bit;
  logic [36:0] noise_term;        // (M - 1) noise_min
  logic [11:0] detected_mask;
  logic        overflow;
  logic [3:0]  count;
  logic [31:0] ports;             // slot 0 in [3:0]
  logic [15:0] sets;
  logic        invalid_set;
  logic [2:0]  slot;
  logic [2:0]  last_slot;
  logic [1:0]  digit;

  logic [38:0] pair_energy;
  logic [38:0] correlation_re;
  logic [38:0] correlation_im;
  logic [38:0] real_size;
  logic [38:0] imaginary_size;
  logic [38:0] larger;
  logic [38:0] smaller;
  logic [40:0] denominator;
  logic        ratio_large;
  logic [39:0] remainder;
  logic [39:0] quarter;
  logic [39:0] eighth;
  logic [39:0] half_sum;
  logic [39:0] save_sum;
  logic [39:0] save_carry;
  logic [39:0] magnitude_2;
  logic [39:0] divisor;
  logic [41:0] divisor_3;        // 3 den
  logic [42:0] shifted;
  logic [42:0] trial_1;
  logic [42:0] trial_2;
  logic [42:0] trial_3;
  logic [7:0]  quotient;
  logic [1:0]  chosen;

  function automatic logic [38:0] absolute(input logic [38:0] value);
    return value[38] ? ~value + 39'd1 : value;
  endfunction

  // SEQUENCE

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (detect_valid) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if (scale_bit == 3'd0 && count == 4'd0) begin
            state <= OUTPUT;
          end else if (scale_bit == 3'd0) begin
            state <= READ;
          end
        end

        READ: begin
          state <= ABSOLUTE;
        end

        ABSOLUTE: begin
          state <= ORDER;
        end

        ORDER: begin
          state <= MAGNITUDE;
        end

        MAGNITUDE: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (digit == 2'd0) begin
            state <= SELECT;
          end
        end

        SELECT: begin
          if (slot == last_slot) begin
            state <= OUTPUT;
          end else begin
            state <= READ;
          end
        end

        OUTPUT: begin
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

  // The detector holds its metrics until the last estimated port is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      detect_ready <= 1'b0;
    end else begin
      detect_ready <= (state == READ && slot == last_slot)
                      || (state == SCALE && scale_bit == 3'd0 && count == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && detect_valid) begin
      out_context   <= detect_context;
      detected_mask <= detect_result.detected_mask;
      overflow      <= detect_result.overflow;
      count         <= detect_result.count;
      ports         <= detect_result.ports;
      span          <= detect_context.nrb[3:0] - 4'd1;
      last_slot     <= 3'(detect_result.count - 4'd1);
    end
  end

  // Sets of unused slots stay 0.
  always_ff @(posedge clk) begin
    if (state == IDLE && detect_valid) begin
      slot              <= 3'd0;
      sets              <= '0;
      invalid_set       <= 1'b0;
    end else if (state == SELECT) begin
      slot              <= slot + 3'd1;
      invalid_set       <= invalid_set || !coef_set_valid[chosen];
      for (int index = 0; index < MAX_PORTS; index++) begin
        if (slot == 3'(index)) begin
          sets[2*index +: 2] <= chosen;
        end
      end
    end
  end

  // NOISE TERM

  // Bit 0 of M - 1 is a constant, not a register: a register that never
  // changes has no counterpart in the synthesized netlist.
  assign scale = {span, 1'b1};

  // (M - 1) noise_min, one bit of M - 1 a cycle
  always_ff @(posedge clk) begin
    if (state == IDLE && detect_valid) begin
      scale_bit  <= 3'd4;
      noise_term <= '0;
    end else if (state == SCALE) begin
      scale_bit  <= scale_bit - 3'd1;
      noise_term <= (noise_term << 1) + (scale[scale_bit] ? 37'(out_context.noise_min) : 37'd0);
    end
  end

  // RATIO

  assign metric_port = ports[4*slot +: 4];

  always_ff @(posedge clk) begin
    if (state == READ) begin
      pair_energy    <= metric_pair_energy;
      correlation_re <= metric_correlation_re;
      correlation_im <= metric_correlation_im;
    end
  end

  // The detector's read port resolves carries, so the magnitude waits a cycle
  always_ff @(posedge clk) begin
    if (state == ABSOLUTE) begin
      real_size      <= absolute(correlation_re);
      imaginary_size <= absolute(correlation_im);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ORDER) begin
      larger      <= real_size > imaginary_size ? real_size : imaginary_size;
      smaller     <= real_size > imaginary_size ? imaginary_size : real_size;
      denominator <= 41'(pair_energy) - {3'b0, noise_term, 1'b0};
    end
  end

  // num = 2 mag(Re C, Im C), its three terms through one carry-save level
  assign quarter     = 40'(smaller >> 2);
  assign eighth      = 40'(smaller >> 3);
  assign half_sum    = 40'(larger) ^ quarter;
  assign save_sum    = half_sum ^ eighth;
  assign save_carry  = ((40'(larger) & quarter) | (half_sum & eighth)) << 1;
  assign magnitude_2 = (save_sum + save_carry) << 1;

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      remainder <= magnitude_2;
      divisor   <= denominator[39:0];
      divisor_3 <= 42'(denominator[39:0]) + 42'({denominator[39:0], 1'b0});
      digit     <= 2'd3;
    end else if (state == DIVIDE) begin
      digit     <= digit - 2'd1;
      if (!trial_3[42]) begin
        remainder <= trial_3[39:0];
        quotient  <= {quotient[5:0], 2'd3};
      end else if (!trial_2[42]) begin
        remainder <= trial_2[39:0];
        quotient  <= {quotient[5:0], 2'd2};
      end else if (!trial_1[42]) begin
        remainder <= trial_1[39:0];
        quotient  <= {quotient[5:0], 2'd1};
      end else begin
        remainder <= shifted[39:0];
        quotient  <= {quotient[5:0], 2'd0};
      end
    end
  end

  // Where num >= den the ratio is 256 or more and no threshold is met; the
  // same holds where den <= 0.
  always_ff @(posedge clk) begin
    if (state == DIVIDE && digit == 2'd3) begin
      ratio_large <= denominator[40] || denominator == 41'd0 || 41'(remainder) >= denominator;
    end
  end

  // floor(256 num / den), two bits a cycle; den fits 40 bits wherever it is used
  assign shifted = {1'b0, remainder, 2'b00};
  assign trial_1 = shifted - 43'(divisor);
  assign trial_2 = shifted - {2'b00, divisor, 1'b0};
  assign trial_3 = shifted - 43'(divisor_3);

  always_comb begin
    chosen = 2'(quotient < out_context.ds_threshold0)
             + 2'(quotient < out_context.ds_threshold1)
             + 2'(quotient < out_context.ds_threshold2);
    if (ratio_large) begin
      chosen = 2'd0;
    end
  end

  // OUTPUT

  always_comb begin
    out_detection               = '0;
    out_detection.detected_mask = detected_mask;
    out_detection.overflow      = overflow;
    out_detection.count         = count;
    out_detection.ports         = ports;
    out_detection.sets          = sets;
    out_detection.invalid_set   = invalid_set;
  end

  assign out_valid = state == OUTPUT;
  assign busy      = state != IDLE;

  assign clock_enable = state == OUTPUT ? out_ready : (busy || detect_valid);

endmodule
