// Shift testbench that flushes a random stream through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;               // checked bits after the longest chain has filled
  localparam int MAX_CYCLES = 16384;
  localparam real CORE_PERIOD = 10.0;
  localparam real FFT_PERIOD = 14.0;         // own period, so a flop on the wrong clock breaks its chain

  logic         core_clk = 1'b0;
  logic         fft_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fft_rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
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

  // CHAIN TABLE

  integer length [CHAINS];
  integer inversion [CHAINS];
  integer clock [CHAINS];
  integer gated [CHAINS];
  integer cycles [2];
  string  table_file;
  logic [CHAINS-1:0] active = '1;

  logic   stream [CHAINS][MAX_CYCLES];
  integer shifted [2];
  integer checks [CHAINS];
  integer errors [CHAINS];
  integer unknown [CHAINS];
  integer first_error [CHAINS];
  logic   done [2];

  initial begin
    integer file, fields, chain;
    cycles[0] = 0;
    cycles[1] = 0;
    void'($value$plusargs("active=%h", active));
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no chain table (+chains=FILE)");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("FAIL cannot open chain table %s", table_file);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      fields = $fscanf(file, "%d %d %d %d %d\n", chain, length[k], inversion[k], clock[k], gated[k]);
      if (fields != 5 || chain != k || clock[k] < 0 || clock[k] > 1) begin
        $display("FAIL chain table %s, line %0d unreadable", table_file, k + 1);
        $finish;
      end
      if (length[k] + MARGIN > cycles[clock[k]])
        cycles[clock[k]] = length[k] + MARGIN;
    end
    $fclose(file);
    if (cycles[0] > MAX_CYCLES || cycles[1] > MAX_CYCLES) begin
      $display("FAIL chains longer than %0d flops", MAX_CYCLES - MARGIN);
      $finish;
    end

    // Chains outside the active set shift a constant, so their flops stop
    // toggling once filled and the run costs less.
    for (int k = 0; k < CHAINS; k++) begin
      checks[k] = 0;
      errors[k] = 0;
      unknown[k] = 0;
      first_error[k] = -1;
      stream[k][0] = active[k] ? $urandom & 1 : 1'b0;
      scan_in[k] = stream[k][0];
    end
    shifted[0] = 1;
    shifted[1] = 1;
    done[0] = 1'b0;
    done[1] = 1'b0;
  end

  // CLOCKS

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FFT_PERIOD / 2) fft_clk = ~fft_clk;

  // SHIFT AND COMPARE

  // On a falling edge after n rising edges the last flop of a chain of length
  // L holds stream bit n - L, and bit n goes onto scan_in for the next edge.
  task automatic shift_step(input integer domain);
    integer edge_count, source;
    logic expected;
    edge_count = shifted[domain];
    for (int k = 0; k < CHAINS; k++) begin
      if (clock[k] != domain || length[k] < 1 || !active[k])
        continue;
      source = edge_count - length[k];
      if (source >= 0) begin
        expected = stream[k][source] ^ inversion[k][0];
        checks[k]++;
        if (scan_out[k] !== expected) begin
          errors[k]++;
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          if (first_error[k] < 0)
            first_error[k] = edge_count;
        end
      end
      if (edge_count < MAX_CYCLES) begin
        stream[k][edge_count] = $urandom & 1;
        scan_in[k] = stream[k][edge_count];
      end
    end
    shifted[domain] = edge_count + 1;
    if (shifted[domain] > cycles[domain])
      done[domain] = 1'b1;
  endtask

  always @(negedge core_clk) if (!done[0]) shift_step(0);
  always @(negedge fft_clk) if (!done[1]) shift_step(1);

  // REPORT

  initial begin
    integer failed;
    real timeout;
    timeout = (MAX_CYCLES + 16) * FFT_PERIOD;
    fork
      wait (done[0] === 1'b1 && done[1] === 1'b1);
      #(timeout) $display("FAIL shift did not finish in %0.0f ns", timeout);
    join_any
    failed = 0;
    $display("chain  length  clock     synthesized-gated  checked  errors  unknown");
    for (int k = 0; k < CHAINS; k++) begin
      string verdict, clock_name, note;
      if (!active[k])
        continue;
      verdict = "PASS";
      if (length[k] < 1 || errors[k] > 0 || checks[k] < MARGIN) begin
        verdict = "FAIL";
        failed++;
      end
      clock_name = clock[k] == 0 ? "core_clk" : "fft_clk ";
      note = "";
      if (length[k] < 1)
        note = "  (not traced)";
      else if (first_error[k] >= 0)
        note = $sformatf("  (first error at shift %0d)", first_error[k]);
      $display("%s chain %2d  %5d  %s  %5d  %7d  %6d  %6d%s", verdict, k, length[k], clock_name,
               gated[k], checks[k], errors[k], unknown[k], note);
    end
    if (failed == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d chains", failed);
    $finish;
  end

endmodule
