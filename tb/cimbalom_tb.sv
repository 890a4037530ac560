`timescale 1ns / 1ps

// Self-checking testbench of cimbalom_mud that plays one generated case per run.
module cimbalom_tb;

  // CASE FORMAT

  // The flags beyond tlast and the event codes match tests/gen_cases.py
  localparam int IN_DEPTH  = 16384;
  localparam int OUT_DEPTH = 32768;

  localparam int IN_LAST    = 128;
  localparam int IN_ABANDON = 129;
  localparam int IN_EVENT   = 131;

  localparam int OUT_LAST   = 256;
  localparam int OUT_IGNORE = 257;
  localparam int OUT_CUT    = 258;

  localparam logic [7:0] EVENT_WAIT    = 8'h01;
  localparam logic [7:0] EVENT_RESET   = 8'h02;
  localparam logic [7:0] EVENT_READY   = 8'h03;
  localparam logic [7:0] EVENT_FIGURE  = 8'h04;
  localparam logic [7:0] EVENT_IDLE    = 8'h05;
  localparam logic [7:0] EVENT_SCAN    = 8'h06;
  localparam logic [7:0] EVENT_CARRIER = 8'h07;
  localparam logic [7:0] EVENT_LABEL   = 8'h08;

  // TIMING

  localparam real FFT_PERIOD  = 2.0345;
  localparam real FFT_PHASE   = 0.7183;
  localparam real DRIVE_DELAY = 0.010;
  localparam real CORE_RATED_PERIOD  = 0.941;
  localparam int  RESET_FFT_CYCLES   = 16;
  localparam int  RESET_CORE_CYCLES  = 35;
  localparam int  READY_RISE_CYCLES  = 4;
  localparam int  WATCHDOG_CYCLES    = 20000;
  localparam int  LIMIT_CYCLES       = 600000;
  localparam int  DRAIN_CYCLES       = 1000;
  localparam int  CARRIER_BOUND      = 30000;
  localparam int  BLOCK_EXCESS_BOUND = 100;
  localparam int  MAX_ERRORS         = 8;

  // LANE SCHEDULE

  localparam int LANES            = 2;
  localparam int JOB_CYCLES       = 24;
  localparam int RB_WORDS         = 24;
  localparam int BODY_WORD_CYCLES = 3;

  // DESIGN

  logic         core_clk;
  logic         core_rst_n;
  logic         fft_clk;
  logic         fft_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cimbalom_mud dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fft_clk       (fft_clk),
    .fft_rst_n     (fft_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STATE

  string        test_name;
  string        case_dir;
  real          core_period;
  logic [139:0] in_mem [0:IN_DEPTH];
  logic [259:0] out_mem [0:OUT_DEPTH];
  int           in_count;
  int           out_count;
  int           in_line;

  int           errors;
  bit           finished;
  int unsigned  core_cycle;
  int unsigned  last_progress;
  int unsigned  fft_accepted;
  int           out_index;

  bit           judge_fft;
  bit           judge_core;
  int           fft_edges_since_reset;
  int           core_low_core_edges;
  int           core_low_last_edge;
  real          core_edge_time;
  bit           held_valid;
  logic [255:0] held_data;
  logic         held_last;

  bit           source_hit;
  bit           reset_armed;
  bit           reset_busy;
  bit           reset_core;
  bit           reset_fft;
  int           reset_length;
  int           reset_delay;
  int           reset_offset_ps;
  bit           reset_room;
  event         reset_go;

  // The reset and output monitors can wake while the design settles at time
  // 0, before the driver starts, so their state is set where it is declared.
  bit           monitors_on = 0;
  real          core_reset_fell = -1.0;
  real          fft_reset_fell = -1.0;
  bit           reset_low = 0;
  bit           reset_emptied = 0;
  real          release_time = 0.0;
  bit           rise_pending = 0;
  int           rise_count = 0;
  real          rise_largest = 0.0;

  int           ready_mode;
  int           ready_probability;
  int           ready_max_stall;
  logic [31:0]  ready_state;
  int           stall_left;

  int           mark_pending;
  bit           carrier_armed;
  bit           carrier_running;
  int unsigned  carrier_start;
  int           carrier_end;

  bit           packet_start;
  logic [255:0] packet_header;
  bit           block_end_seen;
  int unsigned  block_end;
  int           blocks_timed;
  bit           excess_seen;
  int           excess_worst;
  string        excess_text;

  string        label_name [0:255];
  int           label_first [0:255];
  int           label_count;

  // CLOCKS

  initial begin : core_clock
    real edge_time;
    core_period = 0.941;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $display("BENCH FAIL: no +period_ns given");
      $finish;
    end
    core_clk = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = !core_clk;
    end
  end

  initial begin : fft_clock
    real edge_time;
    fft_clk = 1'b0;
    edge_time = FFT_PHASE;
    forever begin
      #(edge_time - $realtime);
      fft_clk = !fft_clk;
      edge_time = edge_time + FFT_PERIOD / 2.0;
    end
  end

  // REPORTING

  function automatic string label_of_output(int index);
    string name = "start";
    for (int i = 0; i < label_count; i++) begin
      if (label_first[i] <= index) begin
        name = label_name[i];
      end
    end
    return name;
  endfunction

  function automatic string label_of_input();
    string name = "start";
    if (label_count > 0) begin
      name = label_name[label_count - 1];
    end
    return name;
  endfunction

  task automatic stop_run();
    if (!finished) begin
      finished = 1;
      if (rise_count > 0) begin
        $display("s_axis_tready rose at most %0.2f fft_clk cycles after the end of %0d resets", rise_largest,
                 rise_count);
      end
      $display("%0d errors, %0d of %0d output words, input line %0d of %0d",
               errors, out_index, out_count, in_line, in_count);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d, case %s: %s", $realtime, core_cycle, label_of_input(), text);
    if (errors >= MAX_ERRORS) begin
      stop_run();
    end
  endtask

  // CASE FILES

  task automatic load_case();
    string in_path;
    string out_path;
    for (int i = 0; i <= IN_DEPTH; i++) begin
      in_mem[i] = '1;
    end
    for (int i = 0; i <= OUT_DEPTH; i++) begin
      out_mem[i] = '1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test given");
      $finish;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    in_path = {case_dir, "/", test_name, ".in.hex"};
    out_path = {case_dir, "/", test_name, ".out.hex"};
    $readmemh(in_path, in_mem);
    $readmemh(out_path, out_mem);

    // A missing, cut or empty file leaves the fill pattern in place
    in_count = int'(in_mem[0][31:0]);
    out_count = int'(out_mem[0][31:0]);
    if (in_mem[0][139:32] != '0 || in_count < 1 || in_count >= IN_DEPTH
        || in_mem[in_count][131:128] == 4'hF || in_mem[in_count + 1] != '1) begin
      $display("BENCH FAIL: %s is missing or does not match its count", in_path);
      $finish;
    end
    if (out_mem[0][259:32] != '0 || out_count < 1 || out_count >= OUT_DEPTH
        || out_mem[out_count][259:256] == 4'hF || out_mem[out_count + 1] != '1) begin
      $display("BENCH FAIL: %s is missing, empty or does not match its count", out_path);
      $finish;
    end
    for (int i = 1; i <= in_count; i++) begin
      if (in_mem[i][131:128] == 4'hF || (in_mem[i][IN_EVENT] && in_mem[i][139:132] != 0)) begin
        $display("BENCH FAIL: %s line %0d is not a case line", in_path, i + 1);
        $finish;
      end
    end
    $display("case %s: %0d input lines, %0d expected output words", test_name, in_count, out_count);
  endtask

  // RESET LENGTH

  // 16 fft_clk cycles and 35 core_clk cycles, whichever is longer
  function automatic real reset_minimum();
    real fft_part = RESET_FFT_CYCLES * FFT_PERIOD;
    real core_part = RESET_CORE_CYCLES * core_period;
    return fft_part > core_part ? fft_part : core_part;
  endfunction

  task automatic check_reset_length(string pin, real fell);
    if (fell >= 0.0 && $realtime - fell < reset_minimum()) begin
      fail($sformatf("%s was low for %0.3f ns, under the minimum of %0.3f ns", pin, $realtime - fell,
                     reset_minimum()));
    end
  endtask

  // INPUT STREAM

  function automatic real edge_distance(real t, real first, real half);
    real phase = t - first - half * $floor((t - first) / half);
    return phase < half - phase ? phase : half - phase;
  endfunction

  // Stimulus changes keep 25 ps or more from every clock edge, so that no
  // simulator has to order them against an edge
  function automatic real clear_of_edges(real t);
    while (edge_distance(t, 0.0, core_period / 2.0) < 0.025
           || edge_distance(t, FFT_PHASE, FFT_PERIOD / 2.0) < 0.025) begin
      t = t + 0.020;
    end
    return t;
  endfunction

  task automatic drive_point();
    @(negedge fft_clk);
    #(clear_of_edges($realtime + DRIVE_DELAY) - $realtime);
  endtask

  task automatic offer_word(logic [139:0] entry);
    int unsigned accepted_before;
    int idle;

    // The FFT side drops the rest of a packet that its own reset cut
    if (entry[IN_ABANDON] && source_hit) begin
      return;
    end
    source_hit = 0;

    idle = int'(entry[139:132]);
    s_axis_tvalid = 1'b0;
    for (int i = 0; i < idle; i++) begin
      drive_point();
    end
    while (!fft_rst_n) begin
      source_hit = 1;
      drive_point();
    end
    if (entry[IN_ABANDON] && source_hit) begin
      return;
    end

    s_axis_tdata = entry[127:0];
    s_axis_tlast = entry[IN_LAST];
    s_axis_tvalid = 1'b1;
    accepted_before = fft_accepted;
    forever begin
      drive_point();
      if (fft_accepted != accepted_before) begin
        break;
      end
      if (!fft_rst_n) begin
        s_axis_tvalid = 1'b0;
        source_hit = 1;
        while (!fft_rst_n) begin
          drive_point();
        end
        if (entry[IN_ABANDON]) begin
          return;
        end
        s_axis_tvalid = 1'b1;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_reset_idle();
    while (reset_armed || reset_busy) begin
      drive_point();
    end
  endtask

  task automatic run_event(logic [127:0] data);
    case (data[127:120])
      EVENT_WAIT: begin
        while (out_index < int'(data[31:0])) begin
          @(negedge core_clk);
        end
        drive_point();
      end

      EVENT_RESET: begin
        wait_reset_idle();
        reset_core = data[0];
        reset_fft = data[1];
        reset_length = int'(data[15:8]);
        reset_delay = int'(data[31:24]);
        reset_offset_ps = int'(data[47:32]);
        reset_room = data[17];
        if (reset_length * FFT_PERIOD < reset_minimum()) begin
          fail($sformatf("case asks for a reset of %0d fft_clk cycles, under 16 fft_clk and 35 core_clk cycles",
                         reset_length));
        end
        if (data[16]) begin
          reset_armed = 1;
        end else begin
          reset_busy = 1;
          if (reset_core) core_rst_n = 1'b0;
          if (reset_fft) fft_rst_n = 1'b0;
          if (reset_fft) source_hit = 1;
          for (int i = 0; i < reset_length; i++) begin
            drive_point();
          end
          core_rst_n = 1'b1;
          fft_rst_n = 1'b1;
          reset_busy = 0;
          last_progress = core_cycle;
        end
      end

      EVENT_READY: begin
        // The egress keeps its mode until an armed reset has come and gone
        wait_reset_idle();
        ready_mode = int'(data[7:0]);
        ready_probability = int'(data[15:8]);
        ready_max_stall = int'(data[23:16]);
        ready_state = data[63:32] == 0 ? 32'h1 : data[63:32];
        stall_left = 0;
      end

      EVENT_FIGURE: begin
        if (data[8]) begin
          mark_pending = int'(data[7:0]);
        end else begin
          print_mark(int'(data[7:0]));
        end
      end

      EVENT_IDLE: begin
        for (int i = 0; i < int'(data[31:0]); i++) begin
          drive_point();
        end
        last_progress = core_cycle;
      end

      EVENT_CARRIER: begin
        carrier_end = int'(data[31:0]);
        carrier_armed = 1;
      end

      EVENT_LABEL: begin
        string text = "";
        for (int i = 11; i >= 0; i--) begin
          if (data[8 * i +: 8] != 0) begin
            text = $sformatf("%s%c", text, data[8 * i +: 8]);
          end
        end
        if (label_count < 256) begin
          label_name[label_count] = text;
          label_first[label_count] = int'(data[119:96]);
          label_count++;
        end
      end

      default: begin
        fail($sformatf("unknown event %02h on input line %0d", data[127:120], in_line + 1));
      end
    endcase
  endtask

  task automatic print_mark(int mark);
    string name;
    case (mark)
      1: name = "load_begin_ns";
      2: name = "load_end_ns";
      3: name = "idle_begin_ns";
      4: name = "idle_end_ns";
      default: name = "";
    endcase
    if (name == "") begin
      fail($sformatf("unknown figure mark %0d", mark));
    end else begin
      $display("FIGURE %s %0d", name, $rtoi($realtime));
    end
  endtask

  // MAIN SEQUENCE

  initial begin : driver
    int first_line;
    real reset_begin;

    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    finished = 0;
    core_cycle = 0;
    last_progress = 0;
    fft_accepted = 0;
    out_index = 0;
    in_line = 0;
    judge_fft = 0;
    judge_core = 0;
    fft_edges_since_reset = 0;
    core_low_core_edges = 0;
    core_low_last_edge = 0;
    core_edge_time = 0.0;
    held_valid = 0;
    held_data = '0;
    held_last = 1'b0;
    source_hit = 0;
    reset_armed = 0;
    reset_busy = 0;
    reset_core = 0;
    reset_fft = 0;
    reset_length = 16;
    reset_delay = 0;
    reset_offset_ps = 0;
    reset_room = 0;
    ready_mode = 0;
    ready_probability = 0;
    ready_max_stall = 1;
    ready_state = 32'h1;
    stall_left = 0;
    mark_pending = 0;
    carrier_armed = 0;
    carrier_running = 0;
    carrier_start = 0;
    carrier_end = 0;
    packet_start = 1;
    packet_header = '0;
    block_end_seen = 0;
    block_end = 0;
    blocks_timed = 0;
    excess_seen = 0;
    excess_worst = 0;
    excess_text = "";
    label_count = 0;

    load_case();

    // Start from a shift with every clock gate open, as after scan test
    first_line = 1;
    if (in_mem[1][IN_EVENT] && in_mem[1][127:120] == EVENT_SCAN) begin
      scan_en = 1'b1;
      for (int i = 0; i < int'(in_mem[1][15:0]); i++) begin
        @(negedge core_clk);
      end
      drive_point();
      scan_en = 1'b0;
      first_line = 2;
    end

    // START RESET

    drive_point();
    core_rst_n = 1'b0;
    fft_rst_n = 1'b0;
    judge_fft = 1;
    monitors_on = 1;
    reset_begin = $realtime;
    while ($realtime - reset_begin < reset_minimum()) begin
      drive_point();
    end
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;

    // PLAY

    for (in_line = first_line; in_line <= in_count; in_line++) begin
      if (in_mem[in_line][IN_EVENT]) begin
        s_axis_tvalid = 1'b0;
        run_event(in_mem[in_line][127:0]);
      end else begin
        offer_word(in_mem[in_line]);
      end
    end
    s_axis_tvalid = 1'b0;

    // DRAIN

    wait_reset_idle();
    while (out_index < out_count) begin
      @(negedge core_clk);
    end
    for (int i = 0; i < DRAIN_CYCLES; i++) begin
      @(negedge core_clk);
    end
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready is not high once the traffic has ended");
    end
    stop_run();
  end

  // RESET SEQUENCER

  // An armed reset starts a set time after the acceptance of the next word,
  // so that a sweep of that time meets the word anywhere on its way through
  // the FIFO.
  initial begin : armed_reset
    forever begin
      @(reset_go);
      reset_busy = 1;
      #(clear_of_edges($realtime + 0.1 + reset_delay * core_period + reset_offset_ps / 1000.0)
        - $realtime);
      if (reset_core) core_rst_n = 1'b0;
      if (reset_fft) fft_rst_n = 1'b0;
      #(reset_length * FFT_PERIOD);

      // Release just ahead of the drive point, where the source offers its next word
      @(negedge fft_clk);
      #(clear_of_edges($realtime + DRIVE_DELAY) - $realtime - 0.005);
      core_rst_n = 1'b1;
      fft_rst_n = 1'b1;
      reset_busy = 0;
      last_progress = core_cycle;
    end
  end

  // RESET MONITOR

  always @(negedge core_rst_n) begin
    core_reset_fell = $realtime;
    reset_low = 1;
    reset_emptied = 1;
    rise_pending = 0;
  end

  always @(negedge fft_rst_n) begin
    fft_reset_fell = $realtime;
    reset_low = 1;
    rise_pending = 0;
  end

  always @(posedge core_rst_n) begin
    check_reset_length("core_rst_n", core_reset_fell);
  end

  always @(posedge fft_rst_n) begin
    check_reset_length("fft_rst_n", fft_reset_fell);
  end

  // S_AXIS_TREADY RISE

  // The rise is timed only where the bench knows that the FIFO has room:
  // after a core reset, which empties it, and after an FFT reset that the
  // case marks as coming when every word sent has been read.
  always @(posedge core_rst_n or posedge fft_rst_n) begin
    if (core_rst_n && fft_rst_n && reset_low) begin
      reset_low = 0;
      release_time = $realtime;
      rise_pending = monitors_on && (reset_emptied || reset_room);
      reset_emptied = 0;
      reset_room = 0;
    end
  end

  always @(posedge s_axis_tready) begin
    real rise;
    if (rise_pending) begin
      rise = ($realtime - release_time) / FFT_PERIOD;
      rise_pending = 0;
      rise_count++;
      if (rise > rise_largest) begin
        rise_largest = rise;
      end
    end
  end

  // M_AXIS_TREADY

  always @(negedge core_clk) begin
    if (ready_mode == 0) begin
      m_axis_tready = 1'b1;
    end else if (ready_mode == 2) begin
      m_axis_tready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      if (int'(ready_state[7:0]) < ready_probability) begin
        stall_left = int'(ready_state[15:8]) % ready_max_stall;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = 1'b1;
      end
    end
  end

  // S_AXIS MONITOR

  always @(posedge fft_clk) begin
    if (!core_rst_n || !fft_rst_n) begin
      fft_edges_since_reset = 0;
    end else if (fft_edges_since_reset < 1000) begin
      fft_edges_since_reset++;
    end

    if (judge_fft && !finished) begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready is unknown");
      end
      if (!fft_rst_n && s_axis_tready) begin
        fail("s_axis_tready is high while fft_rst_n is low");
      end
      if (!core_rst_n && s_axis_tready) begin
        fail("s_axis_tready is high while core_rst_n is low");
      end
      // Two synchronizer stages and the ready register keep it low for three edges
      if (fft_edges_since_reset >= 1 && fft_edges_since_reset <= 3 && s_axis_tready) begin
        fail("s_axis_tready is high in the first three fft_clk cycles after a reset");
      end

      // Hold to the four cycles only at the rated clocks, for which they are documented
      if (rise_pending && $realtime - release_time > READY_RISE_CYCLES * FFT_PERIOD) begin
        rise_pending = 0;
        if (core_period > 0.99 * CORE_RATED_PERIOD && core_period < 1.01 * CORE_RATED_PERIOD) begin
          fail("s_axis_tready has not risen four fft_clk cycles after the later reset ended");
        end
      end

      if (s_axis_tvalid && s_axis_tready) begin
        fft_accepted++;
        last_progress = core_cycle;
        if (reset_armed) begin
          reset_armed = 0;
          ->reset_go;
        end
        if (carrier_armed) begin
          carrier_armed = 0;
          carrier_running = 1;
          carrier_start = core_cycle;
        end
        if (mark_pending != 0) begin
          print_mark(mark_pending);
          mark_pending = 0;
        end
      end
    end
  end

  // BLOCK THROUGHPUT

  // The allocation's edge RBs form groups of their own, and the other RBs go
  // LANES to a group
  function automatic int lane_schedule(logic [255:0] header);
    int nrb = int'(header[29:25]);
    int ports = int'(header[92:89]);
    int edges = int'(!header[30]) + int'(!header[31]);
    if (edges > nrb) begin
      edges = nrb;
    end
    return ports * (edges + (nrb - edges + LANES - 1) / LANES) * JOB_CYCLES;
  endfunction

  function automatic int body_words(logic [255:0] header);
    return RB_WORDS * (int'(header[29:25]) + int'(header[30]) + int'(header[31]));
  endfunction

  // Core cycles from the previous block's tlast to this one's, against the
  // lane schedule or the despreader's three cycles a body word. The carrier's
  // first block has no previous block and is not timed.
  task automatic time_block();
    int gap;
    int bound;
    if (packet_start) begin
      packet_header = m_axis_tdata;
    end
    packet_start = m_axis_tlast;
    if (!m_axis_tlast || !carrier_running) begin
      return;
    end

    if (block_end_seen) begin
      gap = int'(core_cycle - block_end);
      bound = lane_schedule(packet_header);
      if (BODY_WORD_CYCLES * body_words(packet_header) > bound) begin
        bound = BODY_WORD_CYCLES * body_words(packet_header);
      end
      blocks_timed++;
      if (gap - bound > BLOCK_EXCESS_BOUND) begin
        fail({$sformatf("block at first_rb %0d came %0d core_clk cycles after the previous block, ",
                        int'(packet_header[24:16]), gap),
              $sformatf("%0d over the larger of lane schedule %0d and %0d body words (%0d cycles), ", gap - bound,
                        lane_schedule(packet_header), body_words(packet_header),
                        BODY_WORD_CYCLES * body_words(packet_header)),
              $sformatf("beyond the bound of %0d", BLOCK_EXCESS_BOUND)});
      end
      if (!excess_seen || gap - bound > excess_worst) begin
        excess_seen = 1;
        excess_worst = gap - bound;
        excess_text = $sformatf("block of the largest excess: first_rb %0d, %0d RBs, %0d ports",
                                int'(packet_header[24:16]), int'(packet_header[29:25]), int'(packet_header[92:89]));
        excess_text = {excess_text, $sformatf(", %0d core_clk cycles after the previous block, lane schedule %0d",
                                              gap, lane_schedule(packet_header))};
        excess_text = {excess_text, $sformatf(", %0d body words (%0d cycles)", body_words(packet_header),
                                              BODY_WORD_CYCLES * body_words(packet_header))};
      end
    end
    block_end = core_cycle;
    block_end_seen = 1;
  endtask

  // M_AXIS MONITOR

  task automatic check_output();
    logic [259:0] expected;
    if (out_index >= out_count) begin
      fail($sformatf("output word beyond the %0d expected ones: tdata %064h tlast %0b",
                     out_count, m_axis_tdata, m_axis_tlast));
      return;
    end
    expected = out_mem[out_index + 1];
    if (m_axis_tlast !== expected[OUT_LAST]
        || (!expected[OUT_IGNORE] && m_axis_tdata !== expected[255:0])) begin
      fail($sformatf("output word %0d (case %s): expected tdata %064h tlast %0b%s, seen tdata %064h tlast %0b",
                     out_index, label_of_output(out_index), expected[255:0], expected[OUT_LAST],
                     expected[OUT_IGNORE] ? " (tdata not compared)" : "", m_axis_tdata, m_axis_tlast));
    end
    out_index++;
    time_block();
    if (carrier_running && out_index == carrier_end) begin
      carrier_running = 0;
      $display("FIGURE carrier_cycles %0d", core_cycle - carrier_start);
      if (excess_seen) begin
        $display("FIGURE block_excess_cycles %0d", excess_worst);
        $display("%s", excess_text);
        $display("%0d blocks timed against the bound of %0d core_clk cycles", blocks_timed, BLOCK_EXCESS_BOUND);
      end
      if (core_cycle - carrier_start > CARRIER_BOUND) begin
        fail($sformatf("carrier took %0d core_clk cycles, over the budget of %0d", core_cycle - carrier_start,
                       CARRIER_BOUND));
      end
    end
  endtask

  // Registered m_axis_tvalid
  always @(m_axis_tvalid) begin
    if (monitors_on && judge_core && !finished && $realtime != core_edge_time) begin
      fail("m_axis_tvalid changed between core_clk edges");
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    core_low_last_edge = core_low_core_edges;
    if (!core_rst_n) begin
      core_low_core_edges++;
    end else begin
      core_low_core_edges = 0;
    end
    if (core_low_core_edges == 2) begin
      judge_core = 1;
    end

    if (judge_core && !finished) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end

      // A core reset cuts the output packet being sent and restarts the block timing
      if (core_low_core_edges == 2) begin
        while (out_index < out_count && out_mem[out_index + 1][OUT_CUT]) begin
          out_index++;
        end
        packet_start = 1;
        block_end_seen = 0;
      end

      // Judge the value that the previous edge registered, which is the one read at this edge
      if (core_low_last_edge > 0 && m_axis_tvalid) begin
        fail("m_axis_tvalid is high after a core_clk edge at which core_rst_n was low");
      end

      // A word held when core_rst_n falls stays until the first edge, which may take it
      if (held_valid && core_low_core_edges <= 1) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the word was accepted");
        end else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last) begin
          fail("m_axis_tdata or m_axis_tlast changed before the word was accepted");
        end
      end

      if (m_axis_tvalid && m_axis_tready) begin
        last_progress = core_cycle;
        check_output();
      end else if (m_axis_tvalid && out_index >= out_count) begin
        fail("m_axis_tvalid is high after the last expected word");
      end
      held_valid = m_axis_tvalid && !m_axis_tready && core_low_core_edges == 0;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
    end

    // WATCHDOG

    if (!finished && core_cycle - last_progress > WATCHDOG_CYCLES) begin
      errors++;
      $display("ERROR: watchdog, no transfer for %0d core_clk cycles at input line %0d of %0d (case %s), output word %0d of %0d",
               WATCHDOG_CYCLES, in_line, in_count, label_of_input(), out_index, out_count);
      stop_run();
    end
    if (!finished && core_cycle > LIMIT_CYCLES) begin
      errors++;
      $display("ERROR: run exceeds %0d core_clk cycles", LIMIT_CYCLES);
      stop_run();
    end
  end

endmodule
