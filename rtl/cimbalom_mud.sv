// DMRS co-scheduled-user detector and channel estimator for one FR1 carrier.
module cimbalom_mud
  import cimbalom_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fft_clk,
  input  logic         fft_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS

  logic core_reset;
  logic fft_reset;
  logic fft_reset_functional;
  logic core_reset_fft_functional;

  reset_sync u_core_reset_sync (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .reset            (core_reset),
    .reset_functional ()
  );

  // The core pin's reset on fft_clk only masks s_axis_tready. It is set at
  // once by the pin, where the core reset reaches the FIFO's FFT side two
  // fft_clk cycles late.
  reset_sync u_core_reset_fft_sync (
    .clk              (fft_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .reset            (),
    .reset_functional (core_reset_fft_functional)
  );

  reset_sync u_fft_reset_sync (
    .clk              (fft_clk),
    .rst_n            (fft_rst_n),
    .test_mode        (test_mode),
    .reset            (fft_reset),
    .reset_functional (fft_reset_functional)
  );

  // INGRESS

  logic         fifo_valid;
  logic         fifo_ready;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic         fifo_sop;

  ingress_fifo u_ingress_fifo (
    .fft_clk              (fft_clk),
    .fft_reset            (fft_reset),
    .fft_reset_functional (fft_reset_functional),
    .core_reset_fft_functional (core_reset_fft_functional),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .read_valid           (fifo_valid),
    .read_ready           (fifo_ready),
    .read_data            (fifo_data),
    .read_last            (fifo_last),
    .read_sop             (fifo_sop)
  );

  // PARSER

  logic           start_valid;
  logic           start_ready;
  block_context_t start_context;
  logic           body_valid;
  logic           body_ready;
  logic [127:0]   body_data;
  logic           body_last;
  logic [2:0]     body_flags;
  logic           body_abort;
  logic           coef_write;
  logic [6:0]     coef_write_address;
  logic [63:0]    coef_write_data;
  logic [3:0]     coef_set_valid;
  logic           pipeline_empty;

  packet_parser u_packet_parser (
    .clk                (core_clk),
    .reset              (core_reset),
    .in_valid           (fifo_valid),
    .in_ready           (fifo_ready),
    .in_data            (fifo_data),
    .in_last            (fifo_last),
    .in_sop             (fifo_sop),
    .start_valid        (start_valid),
    .start_ready        (start_ready),
    .start_context      (start_context),
    .body_valid         (body_valid),
    .body_ready         (body_ready),
    .body_data          (body_data),
    .body_last          (body_last),
    .body_flags         (body_flags),
    .body_abort         (body_abort),
    .pipeline_empty     (pipeline_empty),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_set_valid     (coef_set_valid)
  );

  // DESPREADER AND PILOT BANKS

  logic                  despreader_clk;
  logic                  despreader_enable;
  logic                  despreader_busy;
  logic [3:0]            pilot_ce;
  logic [3:0]            pilot_we;
  logic [3:0][7:0]       pilot_address;
  logic [3:0][127:0]     pilot_write_data;
  logic [3:0][127:0]     pilot_read_data;
  logic [3:0]            prefetch_request;
  logic [3:0][7:0]       prefetch_address;
  logic [3:0]            prefetch_grant;
  logic                  half_release;
  logic                  combine_valid;
  logic                  combine_ready;
  logic [1:0]            combine_group;
  logic                  combine_first;
  logic                  combine_last;
  logic [3:0][127:0]     combine_pilots;
  logic                  end_valid;
  logic                  end_ready;
  block_context_t        end_context;
  logic                  detector_abort;

  clock_gate u_despreader_gate (
    .clk         (core_clk),
    .enable      (despreader_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (despreader_clk)
  );

  despreader u_despreader (
    .clk              (despreader_clk),
    .reset            (core_reset),
    .clock_enable     (despreader_enable),
    .busy             (despreader_busy),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_context    (start_context),
    .body_valid       (body_valid),
    .body_ready       (body_ready),
    .body_data        (body_data),
    .body_last        (body_last),
    .body_flags       (body_flags),
    .body_abort       (body_abort),
    .pilot_ce         (pilot_ce),
    .pilot_we         (pilot_we),
    .pilot_address    (pilot_address),
    .pilot_write_data (pilot_write_data),
    .pilot_read_data  (pilot_read_data),
    .prefetch_request (prefetch_request),
    .prefetch_address (prefetch_address),
    .prefetch_grant   (prefetch_grant),
    .half_release     (half_release),
    .combine_valid    (combine_valid),
    .combine_ready    (combine_ready),
    .combine_group    (combine_group),
    .combine_first    (combine_first),
    .combine_last     (combine_last),
    .combine_pilots   (combine_pilots),
    .end_valid        (end_valid),
    .end_ready        (end_ready),
    .end_context      (end_context),
    .detector_abort   (detector_abort)
  );

  sram_pilot u_pilot0 (.clk(core_clk), .ce(pilot_ce[0]), .we(pilot_we[0]), .address(pilot_address[0]), .write_data(pilot_write_data[0]), .read_data(pilot_read_data[0]));
  sram_pilot u_pilot1 (.clk(core_clk), .ce(pilot_ce[1]), .we(pilot_we[1]), .address(pilot_address[1]), .write_data(pilot_write_data[1]), .read_data(pilot_read_data[1]));
  sram_pilot u_pilot2 (.clk(core_clk), .ce(pilot_ce[2]), .we(pilot_we[2]), .address(pilot_address[2]), .write_data(pilot_write_data[2]), .read_data(pilot_read_data[2]));
  sram_pilot u_pilot3 (.clk(core_clk), .ce(pilot_ce[3]), .we(pilot_we[3]), .address(pilot_address[3]), .write_data(pilot_write_data[3]), .read_data(pilot_read_data[3]));

  // DETECTOR AND DELAY SPREAD

  logic           detector_clk;
  logic           detector_enable;
  logic           delay_spread_enable;
  logic           detector_busy;
  logic           delay_spread_busy;
  logic           detect_valid;
  logic           detect_ready;
  block_context_t detect_context;
  detection_t     detect_result;
  logic [3:0]     metric_port;
  logic [38:0]    metric_pair_energy;
  logic [38:0]    metric_correlation_re;
  logic [38:0]    metric_correlation_im;
  logic           sequence_valid;
  logic           sequence_ready;
  block_context_t sequence_context;
  detection_t     sequence_detection;

  clock_gate u_detector_gate (
    .clk         (core_clk),
    .enable      (detector_enable | delay_spread_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (detector_clk)
  );

  port_detector u_port_detector (
    .clk                   (detector_clk),
    .reset                 (core_reset),
    .clock_enable          (detector_enable),
    .busy                  (detector_busy),
    .combine_valid         (combine_valid),
    .combine_ready         (combine_ready),
    .combine_group         (combine_group),
    .combine_first         (combine_first),
    .combine_last          (combine_last),
    .combine_pilots        (combine_pilots),
    .end_valid             (end_valid),
    .end_ready             (end_ready),
    .end_context           (end_context),
    .abort                 (detector_abort),
    .detect_valid          (detect_valid),
    .detect_ready          (detect_ready),
    .detect_context        (detect_context),
    .detect_result         (detect_result),
    .metric_port           (metric_port),
    .metric_pair_energy    (metric_pair_energy),
    .metric_correlation_re (metric_correlation_re),
    .metric_correlation_im (metric_correlation_im)
  );

  delay_spread u_delay_spread (
    .clk                   (detector_clk),
    .reset                 (core_reset),
    .clock_enable          (delay_spread_enable),
    .busy                  (delay_spread_busy),
    .detect_valid          (detect_valid),
    .detect_ready          (detect_ready),
    .detect_context        (detect_context),
    .detect_result         (detect_result),
    .metric_port           (metric_port),
    .metric_pair_energy    (metric_pair_energy),
    .metric_correlation_re (metric_correlation_re),
    .metric_correlation_im (metric_correlation_im),
    .coef_set_valid        (coef_set_valid),
    .out_valid             (sequence_valid),
    .out_ready             (sequence_ready),
    .out_context           (sequence_context),
    .out_detection         (sequence_detection)
  );

  // LANE SEQUENCER, LANES AND ESTIMATE WRITER

  logic                         sequencer_clk;
  logic                         sequencer_enable;
  logic                         writer_enable;
  logic                         sequencer_busy;
  logic                         writer_idle;
  logic [LANES-1:0]             lane_in_valid;
  logic [63:0]                  lane_in_coef;
  logic [LANES-1:0][3:0][63:0]  lane_in_pilots;
  lane_tag_t [LANES-1:0]        lane_in_tag;
  logic [LANES-1:0]             lane_out_valid;
  logic [LANES-1:0][63:0]       lane_out_data;
  lane_tag_t [LANES-1:0]        lane_out_tag;
  logic [LANES-1:0]             lane_enable;
  logic                         coef_ce;
  logic                         coef_we;
  logic [6:0]                   coef_address;
  logic [63:0]                  coef_write_data_pin;
  logic [63:0]                  coef_read_data;
  logic                         egress_valid;
  logic                         egress_ready;
  block_context_t               egress_context;
  detection_t                   egress_detection;
  logic                         egress_buffer;
  logic                         buffer_release;
  logic [5:0]                   estimate_ce;
  logic [5:0]                   estimate_we;
  logic [5:0][7:0]              estimate_address;
  logic [5:0][255:0]            estimate_write_data;
  logic [5:0][255:0]            estimate_read_data;
  logic                         read_request;
  logic [2:0]                   read_bank;
  logic [7:0]                   read_address;
  logic                         read_grant;

  clock_gate u_sequencer_gate (
    .clk         (core_clk),
    .enable      (sequencer_enable | writer_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  lane_sequencer #(
    .LANES (LANES)
  ) u_lane_sequencer (
    .clk                (sequencer_clk),
    .reset              (core_reset),
    .clock_enable       (sequencer_enable),
    .busy               (sequencer_busy),
    .in_valid           (sequence_valid),
    .in_ready           (sequence_ready),
    .in_context         (sequence_context),
    .in_detection       (sequence_detection),
    .prefetch_request   (prefetch_request),
    .prefetch_address   (prefetch_address),
    .prefetch_grant     (prefetch_grant),
    .pilot_read_data    (pilot_read_data),
    .half_release       (half_release),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coef_ce            (coef_ce),
    .coef_we            (coef_we),
    .coef_address       (coef_address),
    .coef_write_pin     (coef_write_data_pin),
    .coef_read_data     (coef_read_data),
    .lane_valid         (lane_in_valid),
    .lane_coef          (lane_in_coef),
    .lane_pilots        (lane_in_pilots),
    .lane_tag           (lane_in_tag),
    .writer_idle        (writer_idle),
    .out_valid          (egress_valid),
    .out_ready          (egress_ready),
    .out_context        (egress_context),
    .out_detection      (egress_detection),
    .out_buffer         (egress_buffer),
    .buffer_release     (buffer_release)
  );

  sram_coef u_coef (.clk(core_clk), .ce(coef_ce), .we(coef_we), .address(coef_address), .write_data(coef_write_data_pin), .read_data(coef_read_data));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_enable[lane] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    mmse_lane u_mmse_lane (
      .clk          (lane_clk),
      .reset        (core_reset),
      .clock_enable (lane_enable[lane]),
      .in_valid     (lane_in_valid[lane]),
      .in_coef      (lane_in_coef),
      .in_pilots    (lane_in_pilots[lane]),
      .in_tag       (lane_in_tag[lane]),
      .out_valid    (lane_out_valid[lane]),
      .out_data     (lane_out_data[lane]),
      .out_tag      (lane_out_tag[lane])
    );
  end

  estimate_writer #(
    .LANES (LANES)
  ) u_estimate_writer (
    .clk                 (sequencer_clk),
    .reset               (core_reset),
    .clock_enable        (writer_enable),
    .idle                (writer_idle),
    .lane_valid          (lane_out_valid),
    .lane_data           (lane_out_data),
    .lane_tag            (lane_out_tag),
    .estimate_ce         (estimate_ce),
    .estimate_we         (estimate_we),
    .estimate_address    (estimate_address),
    .estimate_write_data (estimate_write_data),
    .read_request        (read_request),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .read_grant          (read_grant)
  );

  sram_estimate u_estimate0 (.clk(core_clk), .ce(estimate_ce[0]), .we(estimate_we[0]), .address(estimate_address[0]), .write_data(estimate_write_data[0]), .read_data(estimate_read_data[0]));
  sram_estimate u_estimate1 (.clk(core_clk), .ce(estimate_ce[1]), .we(estimate_we[1]), .address(estimate_address[1]), .write_data(estimate_write_data[1]), .read_data(estimate_read_data[1]));
  sram_estimate u_estimate2 (.clk(core_clk), .ce(estimate_ce[2]), .we(estimate_we[2]), .address(estimate_address[2]), .write_data(estimate_write_data[2]), .read_data(estimate_read_data[2]));
  sram_estimate u_estimate3 (.clk(core_clk), .ce(estimate_ce[3]), .we(estimate_we[3]), .address(estimate_address[3]), .write_data(estimate_write_data[3]), .read_data(estimate_read_data[3]));
  sram_estimate u_estimate4 (.clk(core_clk), .ce(estimate_ce[4]), .we(estimate_we[4]), .address(estimate_address[4]), .write_data(estimate_write_data[4]), .read_data(estimate_read_data[4]));
  sram_estimate u_estimate5 (.clk(core_clk), .ce(estimate_ce[5]), .we(estimate_we[5]), .address(estimate_address[5]), .write_data(estimate_write_data[5]), .read_data(estimate_read_data[5]));

  // EGRESS

  logic egress_clk;
  logic egress_enable;
  logic egress_busy;

  clock_gate u_egress_gate (
    .clk         (core_clk),
    .enable      (egress_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  egress u_egress (
    .clk                (egress_clk),
    .reset              (core_reset),
    .clock_enable       (egress_enable),
    .busy               (egress_busy),
    .in_valid           (egress_valid),
    .in_ready           (egress_ready),
    .in_context         (egress_context),
    .in_detection       (egress_detection),
    .in_buffer          (egress_buffer),
    .buffer_release     (buffer_release),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .estimate_read_data (estimate_read_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready)
  );

  // A COEF packet waits until every earlier block has left the lanes
  assign pipeline_empty = !start_valid && !despreader_busy && !detector_busy
                          && !delay_spread_busy && !sequencer_busy;

  // SCAN

  // The chains are stitched in the layout; scan_in is read there
  assign scan_out = '0;

endmodule
