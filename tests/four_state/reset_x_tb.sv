// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         fft_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fft_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  scan_out;
  integer       unknown = 0;
  integer       checks = 0;
  integer       cycle;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #0.4705 core_clk = !core_clk;
  always #1.01725 fft_clk = !fft_clk;

  // The self-test leaves the resets high from the start, so every output stays unknown
  initial begin
    if ($test$plusargs("no_reset")) begin
      core_rst_n = 1'b1;
      fft_rst_n  = 1'b1;
    end
    repeat (16) @(posedge fft_clk);
    core_rst_n = 1'b1;
    fft_rst_n  = 1'b1;

    // CONTROL OUTPUTS AFTER RESET
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      checks = checks + 1;
      if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0t: tready %b tvalid %b tlast %b scan_out %h",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end

    if (checks == 0 || unknown != 0) begin
      $display("FOUR-STATE FAIL: %0d of %0d cycles with an unknown control output", unknown, checks);
      $fatal(1);
    end
    $display("FOUR-STATE PASS: %0d cycles after reset, no unknown control output", checks);
    $finish;
  end

endmodule
