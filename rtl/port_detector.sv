// Detection metrics of every port, noise floor, port detection and ranking.
module port_detector
  import cimbalom_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  output logic              clock_enable,
  output logic              busy,

  input  logic              combine_valid,
  output logic              combine_ready,
  input  logic [1:0]        combine_group,
  input  logic              combine_first,
  input  logic              combine_last,
  input  logic [3:0][127:0] combine_pilots,

  input  logic              end_valid,
  output logic              end_ready,
  input  block_context_t    end_context,
  input  logic              abort,

  output logic              detect_valid,
  input  logic              detect_ready,
  output block_context_t    detect_context,
  output detection_t        detect_result,

  input  logic [3:0]        metric_port,
  output logic [38:0]       metric_pair_energy,
  output logic [38:0]       metric_correlation_re,
  output logic [38:0]       metric_correlation_im
);

  typedef enum logic [2:0] {
    COLLECT,
    SUM,
    RANK,
    LEAK,
    DECIDE,
    FILL,
    HOLD
  } state_t;

  typedef enum logic [1:0] {
    NOISE_IDLE,
    NOISE_DIVIDE,
    NOISE_SCALE,
    NOISE_READY
  } noise_state_t;

  // The ring rotates once per port, in the order the ports come in: positions
  // 2q and 2q+1 hold the cover pair of group q/2 and time cover q mod 2. It is
  // written as arithmetic because a case table becomes a ROM in Yosys, whose
  // initial contents the netlist simulations fill at random.
  function automatic logic [3:0] ring_port(input logic [3:0] position);
    return (position[1] ? 4'd6 : 4'd0) + {position[3:2], 1'b0} + {3'd0, position[0]};
  endfunction

  function automatic logic [3:0] wrap(input logic [4:0] position);
    return position >= 5'd12 ? 4'(position - 5'd12) : position[3:0];
  endfunction

  state_t         state;
  noise_state_t   noise_state;
  block_context_t block;

  // INPUT AND HISTORY

  logic              take_combine;
  logic              take_end;
  logic              block_open;
  logic [7:0][63:0]  incoming;        // antenna pairs of the four ports, next in [0]
  logic              incoming_first;
  logic              incoming_last;
  logic              processing;
  logic [2:0]        step;            // port in [2:1], antenna pair in [0]
  logic [47:0][63:0] history;         // antenna pairs of the last 24 ports, newest first
  logic [23:0]       history_first;

  // PIPELINE

  logic [3:0][15:0]  current;
  logic [3:0][15:0]  previous;
  logic [3:0][15:0]  earlier;
  logic              has_previous;
  logic              has_earlier;

  logic              square_valid;
  logic              square_first;
  logic              square_weight;   // A counts the position twice
  logic              square_rotate;
  logic [3:0][14:0]  energy_magnitude;
  logic [3:0]        energy_negative;
  logic [3:0][15:0]  step_magnitude;
  logic [3:0]        step_negative;
  logic [3:0][15:0]  quadrature_magnitude;
  logic [3:0]        quadrature_negative;
  logic [3:0][16:0]  curvature_magnitude;
  logic [3:0]        curvature_negative;

  logic [3:0][31:0]  energy_rows;     // sum and carry of each antenna
  logic [3:0][33:0]  step_rows;
  logic [3:0][33:0]  quadrature_rows;
  logic [3:0][35:0]  curvature_rows;

  logic              total_valid;
  logic              total_first;
  logic              total_weight;
  logic              total_rotate;
  logic [3:0][35:0]  energy_total;
  logic [3:0][35:0]  step_total;
  logic [3:0][35:0]  quadrature_total;
  logic [3:0][35:0]  curvature_total;

  // RING

  logic [11:0][38:0] energy;          // E, which reaches 2^38 at full scale
  logic [11:0][38:0] pair_energy;     // A
  logic [11:0][39:0] correlation_re;  // sum of |x[m] - x[m-1]|^2, then Re C
  logic [11:0][39:0] correlation_im;  // sum of |x[m] - j x[m-1]|^2, then Im C
  logic [11:0][42:0] residual;        // D, then the leak term of the detection
  logic [11:0][3:0]  rank;            // among the candidates, by falling E
  logic [11:0][4:0]  pending;         // carries into bit 22 of E, A, Re, Im and D still to add
  logic [38:0]       head_energy;
  logic [38:0]       head_pair_energy;
  logic [39:0]       head_correlation_re;
  logic [39:0]       head_correlation_im;
  logic [42:0]       head_residual;
  logic [3:0]        head_rank;
  logic [4:0]        head_pending;
  logic [22:0]       difference_re;   // low part of A - S and its borrow
  logic [22:0]       difference_im;
  logic              noise_carry;
  logic              rotate;
  logic              update_head;
  logic [3:0]        turn;            // rotations since the ring was at home, modulo 12
  logic [11:0][3:0]  increment;
  logic [3:0]        head_port;
  logic              pipeline_empty;

  // DETECTION

  logic [5:0]        count;
  logic [2:0]        digit;           // four bits of leak a cycle, then the final carry
  logic [11:0]       serving;
  logic [11:0]       candidate;
  logic [3:0]        serving_count;
  logic [3:0]        serving_total;
  logic [46:0]       noise_sum;
  logic [11:0]       noise_divisor;
  logic              divide_start;
  logic              divide_busy;
  logic [46:0]       quotient;
  logic [45:0]       noise;
  logic [12:0]       threshold_scale; // threshold times M
  logic [12:0]       scale_bits;      // its bits still to apply, next in [12]
  logic [3:0]        scale_bit;
  logic              scale_high;      // second cycle of a bit, for the upper half
  logic [29:0]       scale_low;
  logic              scale_carry;
  logic [58:0]       threshold_term;
  logic [42:0]       leak_sum;        // running leak term in carry-save form
  logic [42:0]       leak_carry;
  logic              leak_extra;      // carry from the bits shifted out
  logic [1:0][42:0]  leak_next;
  logic [21:0]       leak_low;
  logic              leak_low_carry;
  logic [42:0]       leak_term;
  logic [38:0]       partner_energy;
  logic [3:0]        leak_digit;

  logic              pass;
  logic [2:0][3:0]   distance;
  logic [2:0][3:0]   rival;
  logic [2:0]        head_wins;
  logic [2:0]        counts;

  logic [11:0]       detected;
  logic [3:0]        estimated;
  logic [7:0][3:0]   ports;
  logic              append;
  logic [3:0]        append_port;
  logic [11:0]       rank_match;
  logic [3:0]        ranked_port;
  logic              ranked_detected;
  logic [3:0]        ranked_port_held;

  // BLOCK CONTROL

  assign take_combine = combine_valid && combine_ready;
  assign take_end     = end_valid && end_ready;

  assign pipeline_empty = !processing && !square_valid && !total_valid;

  // A block is accepted only with the ring at home; an aborted block may have
  // left it anywhere, so an idle ring turns home first.
  assign combine_ready = state == COLLECT
                         && (block_open ? (!processing || step == 3'd7) : (pipeline_empty && turn == 4'd0));
  assign end_ready     = state == COLLECT && pipeline_empty && turn == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
    end else if (take_end || abort) begin
      block_open <= 1'b0;
    end else if (take_combine) begin
      block_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_end) begin
      block <= end_context;
    end
  end

  // INPUT

  always_ff @(posedge clk) begin
    if (reset) begin
      processing <= 1'b0;
      step       <= 3'd0;
    end else if (take_combine) begin
      processing <= 1'b1;
      step       <= 3'd0;
    end else if (processing) begin
      processing <= step != 3'd7;
      step       <= step + 3'd1;
    end
  end

  // Both shift by one antenna pair a cycle, so the taps need no selection.
  always_ff @(posedge clk) begin
    if (take_combine) begin
      incoming       <= combine_pilots;
      incoming_first <= combine_first;
      incoming_last  <= combine_last;
    end else if (processing) begin
      incoming <= {64'd0, incoming[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (processing) begin
      history       <= {history[46:0], incoming[0]};
      history_first <= {history_first[22:0], incoming_first};
    end
  end

  // DIFFERENCES

  // A position without a neighbour in the block contributes nothing to C and D.
  assign has_previous = !incoming_first;
  assign has_earlier  = !incoming_first && !history_first[23];

  assign current  = incoming[0];
  assign previous = history[23];
  assign earlier  = history[47];

  // Values 0 and 1 are I and Q of one antenna, 2 and 3 of the other.
  for (genvar value = 0; value < 4; value++) begin : g_value
    localparam int PARTNER = value ^ 1;

    logic [17:0] difference;
    logic [17:0] quadrature;
    logic [17:0] curvature;
    logic [17:0] doubled;
    logic [17:0] folded_sum;
    logic [17:0] folded_carry;

    // x[m] + x[m-2] + ~(2 x[m-1]) through one carry-save level; the + 1 of
    // the negation fills the empty low carry bit.
    assign doubled      = ~18'($signed({previous[value], 1'b0}));
    assign folded_sum   = 18'($signed(current[value])) ^ 18'($signed(earlier[value])) ^ doubled;
    assign folded_carry = (18'($signed(current[value])) & 18'($signed(earlier[value])))
                          | (doubled & (18'($signed(current[value])) ^ 18'($signed(earlier[value]))));

    always_comb begin
      difference = 18'($signed(current[value])) - 18'($signed(previous[value]));
      if (value % 2 == 0) begin
        quadrature = 18'($signed(current[value])) + 18'($signed(previous[PARTNER]));
      end else begin
        quadrature = 18'($signed(current[value])) - 18'($signed(previous[PARTNER]));
      end
      curvature = folded_sum + {folded_carry[16:0], 1'b1};

      if (!has_previous) begin
        difference = '0;
        quadrature = '0;
      end
      if (!has_earlier) begin
        curvature = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (processing) begin
        energy_magnitude[value]     <= current[value][14:0] ^ {15{current[value][15]}};
        energy_negative[value]      <= current[value][15];
        step_magnitude[value]       <= difference[15:0] ^ {16{difference[17]}};
        step_negative[value]        <= difference[17];
        quadrature_magnitude[value] <= quadrature[15:0] ^ {16{quadrature[17]}};
        quadrature_negative[value]  <= quadrature[17];
        curvature_magnitude[value]  <= curvature[16:0] ^ {17{curvature[17]}};
        curvature_negative[value]   <= curvature[17];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= processing;
    end
  end

  always_ff @(posedge clk) begin
    if (processing) begin
      square_first  <= incoming_first && !step[0];
      square_weight <= !incoming_first && !incoming_last;
      square_rotate <= step[0];
    end
  end

  // SQUARES

  // One tree per antenna keeps the trees shallow enough for the cycle.
  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    square_sum #(.COUNT(2), .WIDTH(16), .OUT_WIDTH(32)) u_energy (
      .magnitude (energy_magnitude[2*antenna+1:2*antenna]),
      .negative  (energy_negative[2*antenna+1:2*antenna]),
      .sum       (energy_rows[2*antenna]),
      .carry     (energy_rows[2*antenna+1])
    );

    square_sum #(.COUNT(2), .WIDTH(17), .OUT_WIDTH(34)) u_step (
      .magnitude (step_magnitude[2*antenna+1:2*antenna]),
      .negative  (step_negative[2*antenna+1:2*antenna]),
      .sum       (step_rows[2*antenna]),
      .carry     (step_rows[2*antenna+1])
    );

    square_sum #(.COUNT(2), .WIDTH(17), .OUT_WIDTH(34)) u_quadrature (
      .magnitude (quadrature_magnitude[2*antenna+1:2*antenna]),
      .negative  (quadrature_negative[2*antenna+1:2*antenna]),
      .sum       (quadrature_rows[2*antenna]),
      .carry     (quadrature_rows[2*antenna+1])
    );

    square_sum #(.COUNT(2), .WIDTH(18), .OUT_WIDTH(36)) u_curvature (
      .magnitude (curvature_magnitude[2*antenna+1:2*antenna]),
      .negative  (curvature_negative[2*antenna+1:2*antenna]),
      .sum       (curvature_rows[2*antenna]),
      .carry     (curvature_rows[2*antenna+1])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      total_first      <= square_first;
      total_weight     <= square_weight;
      total_rotate     <= square_rotate;
      for (int row = 0; row < 4; row++) begin
        energy_total[row]     <= 36'(energy_rows[row]);
        step_total[row]       <= 36'(step_rows[row]);
        quadrature_total[row] <= 36'(quadrature_rows[row]);
        curvature_total[row]  <= curvature_rows[row];
      end
    end
  end

  // RING UPDATE

  // Four tree rows widened to the ring, doubled where A counts the position twice
  function automatic logic [3:0][42:0] extend(input logic [3:0][35:0] rows, input logic double);
    logic [3:0][42:0] wide;
    for (int row = 0; row < 4; row++) begin
      wide[row] = 43'(rows[row]) << double;
    end
    return wide;
  endfunction

  // Carry-save sum and carry of three rows
  function automatic logic [1:0][42:0] compress(input logic [42:0] a, input logic [42:0] b,
                                                input logic [42:0] c);
    logic [42:0] half;
    half = a ^ b;
    return {((a & b) | (half & c)) << 1, half ^ c};
  endfunction

  // A ring sum plus four rows, with the adder cut at bit 22 to fit the
  // cycle: the carry out of the low part is kept with the entry, returned in
  // bit 43, and enters the high part at the port's next update or when the
  // sums are resolved.
  function automatic logic [43:0] accumulate_split(input logic [42:0] total, input logic [3:0][42:0] rows,
                                                   input logic carry_in);
    logic [1:0][42:0] first;
    logic [1:0][42:0] second;
    logic [1:0][42:0] last;
    logic [22:0]      low;
    logic [20:0]      high;
    first  = compress(rows[0], rows[1], rows[2]);
    second = compress(rows[3], total, first[0]);
    last   = compress(first[1], second[0], second[1]);
    low    = 23'(last[0][21:0]) + 23'(last[1][21:0]);
    high   = last[0][42:22] + last[1][42:22] + 21'(carry_in);
    return {low[22], high, low[21:0]};
  endfunction

  // A pending carry added into the high part
  function automatic logic [42:0] resolve(input logic [42:0] value, input logic carry_in);
    return {value[42:22] + 21'(carry_in), value[21:0]};
  endfunction

  assign head_port = ring_port(turn);
  assign partner_energy = head_port[0] ? energy[11] : energy[1];

  always_comb begin
    case (digit)
      3'd0:    leak_digit = block.leak[3:0];
      3'd1:    leak_digit = block.leak[7:4];
      3'd2:    leak_digit = block.leak[11:8];
      default: leak_digit = block.leak[15:12];
    endcase
  end

  always_comb begin
    logic [43:0] energy_update;
    logic [43:0] pair_update;
    logic [43:0] re_update;
    logic [43:0] im_update;
    logic [43:0] residual_update;
    energy_update       = '0;
    pair_update         = '0;
    re_update           = '0;
    im_update           = '0;
    residual_update     = '0;
    head_energy         = energy[0];
    head_pair_energy    = pair_energy[0];
    head_correlation_re = correlation_re[0];
    head_correlation_im = correlation_im[0];
    head_residual       = residual[0];
    head_rank           = rank[0];
    head_pending        = pending[0];
    update_head         = 1'b0;
    rotate              = 1'b0;

    case (state)
      // The first position of a port starts its sums afresh.
      COLLECT: begin
        if (total_valid) begin
          energy_update       = accumulate_split(total_first ? '0 : 43'(energy[0]), extend(energy_total, 1'b0),
                                                 !total_first && pending[0][0]);
          pair_update         = accumulate_split(total_first ? '0 : 43'(pair_energy[0]),
                                                 extend(energy_total, total_weight),
                                                 !total_first && pending[0][1]);
          re_update           = accumulate_split(total_first ? '0 : 43'(correlation_re[0]),
                                                 extend(step_total, 1'b0), !total_first && pending[0][2]);
          im_update           = accumulate_split(total_first ? '0 : 43'(correlation_im[0]),
                                                 extend(quadrature_total, 1'b0), !total_first && pending[0][3]);
          residual_update     = accumulate_split(total_first ? '0 : residual[0],
                                                 extend(curvature_total, 1'b0), !total_first && pending[0][4]);
          head_energy         = energy_update[38:0];
          head_pair_energy    = pair_update[38:0];
          head_correlation_re = re_update[39:0];
          head_correlation_im = im_update[39:0];
          head_residual       = residual_update[42:0];
          head_pending        = {residual_update[43], im_update[43], re_update[43], pair_update[43],
                                 energy_update[43]};
          update_head = 1'b1;
          rotate      = total_rotate;
        end else if (!block_open && pipeline_empty && turn != 4'd0) begin
          rotate = 1'b1;
        end
      end

      // Two cycles a port: the pending carries are resolved, then
      // C = (A - sum of |x[m] - x[m-1]|^2) / 2, and likewise with j x[m-1],
      // is completed from the low parts found in the first cycle.
      SUM: begin
        if (!count[0]) begin
          head_energy         = 39'(resolve(43'(energy[0]), pending[0][0]));
          head_pair_energy    = 39'(resolve(43'(pair_energy[0]), pending[0][1]));
          head_correlation_re = 40'(resolve(43'(correlation_re[0]), pending[0][2]));
          head_correlation_im = 40'(resolve(43'(correlation_im[0]), pending[0][3]));
          head_residual       = resolve(residual[0], pending[0][4]);
          head_pending        = '0;
          update_head         = 1'b1;
        end else begin
          head_correlation_re = 40'($signed({19'(pair_energy[0][38:22]) - 19'(correlation_re[0][39:22])
                                             - 19'(difference_re[22]), difference_re[21:0]}) >>> 1);
          head_correlation_im = 40'($signed({19'(pair_energy[0][38:22]) - 19'(correlation_im[0][39:22])
                                             - 19'(difference_im[22]), difference_im[21:0]}) >>> 1);
          head_rank           = 4'd0;
          rotate              = 1'b1;
        end
      end

      RANK: begin
        rotate = 1'b1;
      end

      LEAK: begin
        head_residual = leak_term;
        rotate        = !candidate[head_port] || digit == 3'd4;
      end

      DECIDE: begin
        rotate = noise_state == NOISE_READY;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      energy         <= {head_energy, energy[11:1]};
      pair_energy    <= {head_pair_energy, pair_energy[11:1]};
      correlation_re <= {head_correlation_re, correlation_re[11:1]};
      correlation_im <= {head_correlation_im, correlation_im[11:1]};
      residual       <= {head_residual, residual[11:1]};
      pending        <= {head_pending, pending[11:1]};
    end else if (update_head) begin
      energy[0]         <= head_energy;
      pair_energy[0]    <= head_pair_energy;
      correlation_re[0] <= head_correlation_re;
      correlation_im[0] <= head_correlation_im;
      residual[0]       <= head_residual;
      pending[0]        <= head_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM && !count[0]) begin
      difference_re <= {1'b0, pair_energy[0][21:0]} - {1'b0, correlation_re[0][21:0]};
      difference_im <= {1'b0, pair_energy[0][21:0]} - {1'b0, correlation_im[0][21:0]};
    end
  end

  for (genvar position = 0; position < 11; position++) begin : g_rank
    always_ff @(posedge clk) begin
      if (rotate) begin
        rank[position] <= rank[position+1] + increment[position+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      rank[11] <= head_rank + increment[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 4'd0;
    end else if (rotate) begin
      turn <= turn == 4'd11 ? 4'd0 : turn + 4'd1;
    end
  end

  // DETECTION SEQUENCE

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COLLECT;
    end else begin
      case (state)
        COLLECT: begin
          if (take_end) begin
            state <= SUM;
          end
        end

        SUM: begin
          if (count == 6'd23) begin
            state <= RANK;
          end
        end

        RANK: begin
          if (count == 6'd23) begin
            state <= LEAK;
          end
        end

        LEAK: begin
          if (rotate && turn == 4'd11) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (rotate && turn == 4'd11) begin
            state <= FILL;
          end
        end

        FILL: begin
          if (count == 6'd12) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (detect_ready) begin
            state <= COLLECT;
          end
        end

        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_end || (state == SUM && count == 6'd23) || (state == DECIDE && rotate && turn == 4'd11)) begin
      count <= 6'd0;
    end else if (state == SUM || state == RANK || state == FILL) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != LEAK || !candidate[head_port] || digit == 3'd4) begin
      digit <= 3'd0;
    end else begin
      digit <= digit + 3'd1;
    end
  end

  // Serving ports and candidates by port number
  always_comb begin
    serving = block.serving_mask;
    case (block.cdm_groups)
      2'd1:    candidate = ~serving & 12'b0000_1100_0011;
      2'd2:    candidate = ~serving & 12'b0011_1100_1111;
      default: candidate = ~serving;
    endcase
  end

  // NOISE FLOOR

  // Split at bit 22 like the ring: the low part goes with the first cycle of
  // a port, the high part with the resolved D in the second.
  always_ff @(posedge clk) begin
    logic [22:0] low;
    if (take_end) begin
      noise_sum   <= '0;
      noise_carry <= 1'b0;
    end else if (state == SUM && serving[head_port]) begin
      if (!count[0]) begin
        low              = 23'(noise_sum[21:0]) + 23'(residual[0][21:0]);
        noise_sum[21:0] <= low[21:0];
        noise_carry     <= low[22];
      end else begin
        noise_sum[46:22] <= noise_sum[46:22] + 25'(residual[0][42:22]) + 25'(noise_carry);
      end
    end
  end

  always_comb begin
    serving_count = '0;
    for (int port = 0; port < 12; port++) begin
      serving_count = serving_count + 4'(serving[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      serving_total   <= serving_count;
      noise_divisor   <= 12'(serving_total) * 12'(4'(block.nrb - 5'd1)) * 12'd12;
      threshold_scale <= (13'(block.threshold) * 13'(block.nrb)) << 1;
    end
  end

  assign divide_start = noise_state == NOISE_IDLE && state == RANK;

  sequential_divider #(.DIVIDEND_WIDTH(47), .DIVISOR_WIDTH(12)) u_divider (
    .clk      (clk),
    .reset    (reset),
    .start    (divide_start),
    .dividend (noise_sum),
    .divisor  (noise_divisor),
    .busy     (divide_busy),
    .quotient (quotient)
  );

  // Where S_srv is 0 or M is 2 the floor is noise_min; the divider runs anyway.
  always_ff @(posedge clk) begin
    if (reset) begin
      noise_state <= NOISE_IDLE;
    end else begin
      case (noise_state)
        NOISE_IDLE: begin
          if (divide_start) begin
            noise_state <= NOISE_DIVIDE;
          end
        end

        NOISE_DIVIDE: begin
          if (!divide_busy) begin
            noise_state <= NOISE_SCALE;
          end
        end

        NOISE_SCALE: begin
          if (scale_bit == 4'd0 && scale_high) begin
            noise_state <= NOISE_READY;
          end
        end

        default: begin
          if (take_end) begin
            noise_state <= NOISE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (noise_state == NOISE_DIVIDE && !divide_busy) begin
      if (noise_divisor == '0 || quotient < 47'(block.noise_min)) begin
        noise <= 46'(block.noise_min);
      end else begin
        noise <= quotient[45:0];
      end
    end
  end

  // threshold * N * M, one bit of threshold * M every two cycles: the lower
  // 30 bits of 2T + N first, then the upper bits with their carry.
  always_ff @(posedge clk) begin
    logic [30:0] low;
    if (noise_state == NOISE_DIVIDE) begin
      scale_bits     <= threshold_scale;
      scale_bit      <= 4'd12;
      scale_high     <= 1'b0;
      threshold_term <= '0;
    end else if (noise_state == NOISE_SCALE && !scale_high) begin
      low         = {threshold_term[28:0], 1'b0} + (scale_bits[12] ? 31'(noise[29:0]) : 31'd0);
      scale_low   <= low[29:0];
      scale_carry <= low[30];
      scale_high  <= 1'b1;
    end else if (noise_state == NOISE_SCALE) begin
      threshold_term <= {threshold_term[57:29] + (scale_bits[12] ? 29'(noise[45:30]) : 29'd0)
                         + 29'(scale_carry), scale_low};
      scale_bits     <= scale_bits << 1;
      scale_bit      <= scale_bit - 4'd1;
      scale_high     <= 1'b0;
    end
  end

  // RANKING

  // The head meets the ports one, two and three places on in the first turn
  // of the ring and four, five and six places on in the second. Ports six
  // apart meet twice in the second turn and count only in its first half.
  assign pass = count >= 6'd12;

  always_comb begin
    logic [38:0] rival_energy;
    for (int index = 0; index < 3; index++) begin
      distance[index]  = pass ? 4'(index + 4) : 4'(index + 1);
      rival[index]     = ring_port(wrap(5'(turn) + 5'(distance[index])));
      rival_energy     = pass ? energy[index+4] : energy[index+1];
      head_wins[index] = {energy[0], ~head_port} > {rival_energy, ~rival[index]};
      counts[index]    = state == RANK && (index < 2 || count < 6'd18);
    end
  end

  always_comb begin
    for (int position = 1; position < 12; position++) begin
      increment[position] = '0;
      for (int index = 0; index < 3; index++) begin
        if (counts[index] && head_wins[index] && candidate[head_port] && distance[index] == 4'(position)) begin
          increment[position] = 4'd1;
        end
      end
    end
    increment[0] = '0;
    for (int index = 0; index < 3; index++) begin
      increment[0] = increment[0] + 4'(counts[index] && !head_wins[index] && candidate[rival[index]]);
    end
  end

  // LEAK TERM

  // (leak * E[p xor 1]) >> 12, four bits of leak a cycle, lowest first. The
  // running term stays in carry-save form; the carry out of the four bits
  // shifted away each cycle rides in the empty low carry bit of the next.
  always_comb begin
    logic [3:0][42:0] rows;
    logic [1:0][42:0] first;
    logic [1:0][42:0] second;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = leak_digit[bit_index] ? 43'(partner_energy) << bit_index : 43'd0;
    end
    first     = compress(rows[0], rows[1], rows[2]);
    second    = compress(rows[3], digit == 3'd0 ? 43'd0 : leak_sum, digit == 3'd0 ? 43'd0 : leak_carry);
    first[1]  = first[1] | 43'(digit != 3'd0 && leak_extra);
    leak_next = compress(first[0], first[1], second[0]);
    leak_next = compress(leak_next[0], leak_next[1], second[1]);
  end

  always_ff @(posedge clk) begin
    logic [4:0] shifted;
    logic [22:0] low;
    if (state == LEAK && digit < 3'd3) begin
      shifted    = 5'(leak_next[0][3:0]) + 5'(leak_next[1][3:0]);
      leak_sum   <= leak_next[0] >> 4;
      leak_carry <= leak_next[1] >> 4;
      leak_extra <= shifted[4];
    end else if (state == LEAK && digit == 3'd3) begin
      low            = 23'(leak_next[0][21:0]) + 23'(leak_next[1][21:0]);
      leak_sum       <= leak_next[0];
      leak_carry     <= leak_next[1];
      leak_low       <= low[21:0];
      leak_low_carry <= low[22];
    end
  end

  assign leak_term = {leak_sum[42:22] + leak_carry[42:22] + 21'(leak_low_carry), leak_low};

  // DETECTION

  // a > b + c, as the sign of a + ~b + ~c + 1 with the +1 in the empty carry bit
  function automatic logic exceeds(input logic [61:0] a, input logic [61:0] b, input logic [61:0] c);
    logic [61:0] half;
    logic [61:0] total;
    half  = a ^ ~b;
    total = (half ^ ~c) + 62'({(a & ~b) | (half & ~c), 1'b1});
    return !total[61];
  endfunction

  always_ff @(posedge clk) begin
    if (take_end) begin
      detected <= '0;
    end else if (state == DECIDE && rotate && candidate[head_port]) begin
      detected[head_port] <= exceeds(62'({energy[0], 4'd0}), 62'(threshold_term), 62'(residual[0]));
    end
  end

  // ESTIMATED PORTS

  always_comb begin
    rank_match  = '0;
    ranked_port = '0;
    for (int position = 0; position < 12; position++) begin
      if (candidate[ring_port(4'(position))] && rank[position] == count[3:0]) begin
        rank_match[position] = 1'b1;
        ranked_port          = ranked_port | ring_port(4'(position));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL) begin
      ranked_detected  <= count <= 6'd11 && rank_match != '0 && detected[ranked_port];
      ranked_port_held <= ranked_port;
    end
  end

  // Serving ports in ascending order while the ranking runs, then the
  // detected ports by rank, one cycle behind the search.
  always_comb begin
    append      = 1'b0;
    append_port = '0;
    if (state == RANK && count < 6'd12 && serving[count[3:0]]) begin
      append      = 1'b1;
      append_port = count[3:0];
    end else if (state == FILL && count != 6'd0 && ranked_detected) begin
      append      = 1'b1;
      append_port = ranked_port_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take_end) begin
      estimated <= 4'd0;
      ports     <= '0;
    end else if (append) begin
      estimated <= estimated + 4'd1;
      if (estimated < 4'd8) begin
        ports[estimated[2:0]] <= append_port;
      end
    end
  end

  // OUTPUTS

  assign detect_valid   = state == HOLD;
  assign detect_context = block;

  always_comb begin
    detect_result               = '0;
    detect_result.detected_mask = detected;
    detect_result.overflow      = estimated > 4'd8;
    detect_result.count         = estimated > 4'd8 ? 4'd8 : estimated;
    detect_result.ports         = ports;
  end

  always_comb begin
    logic [39:0] selected_re;
    logic [39:0] selected_im;
    metric_pair_energy = pair_energy[0];
    selected_re        = correlation_re[0];
    selected_im        = correlation_im[0];
    for (int position = 1; position < 12; position++) begin
      if (ring_port(4'(position)) == metric_port) begin
        metric_pair_energy = pair_energy[position];
        selected_re        = correlation_re[position];
        selected_im        = correlation_im[position];
      end
    end
    metric_correlation_re = selected_re[38:0];
    metric_correlation_im = selected_im[38:0];
  end

  assign busy = state != COLLECT || block_open || !pipeline_empty || turn != 4'd0;

  assign clock_enable = state == HOLD ? detect_ready
                                      : (state != COLLECT || combine_valid || end_valid || abort || busy);

endmodule
