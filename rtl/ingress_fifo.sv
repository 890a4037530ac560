// Asynchronous ingress FIFO from the FFT stream to the core clock.
module ingress_fifo (
  input  logic         fft_clk,
  input  logic         fft_reset,
  input  logic         fft_reset_functional, // without the test bypass
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  output logic         read_last,
  output logic         read_sop
);

  // Crossings: the Gray pointers and the two reset states pass through sync_bit
  // instances, one per bit, each fed straight from a register of the other side.
  // The storage words cross only through the read mux, whose select is the read
  // pointer, into the output register, whose enable needs the synchronized write
  // pointer to show the word written.

  localparam int DEPTH = 8;
  localparam int WIDTH = 130;       // start of packet, tlast, tdata

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // FFT side
  logic       in_packet;
  logic       write;
  logic       ready;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [2:0] reset_history;
  logic       clear_write;
  logic       core_reset_fft;       // core reset as seen on fft_clk
  logic [3:0] read_gray_fft;
  logic       side_reset;
  logic       recovering;
  logic       pointers_agree;
  logic       full_next;

  // Core side
  logic       fft_reset_core;       // FFT reset as seen on core_clk
  logic [3:0] write_gray_core;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic       word_available;
  logic       load;

  // FFT SIDE

  sync_bit u_core_reset_sync (
    .clk (fft_clk),
    .d   (core_reset),
    .q   (core_reset_fft)
  );

  for (genvar i = 0; i < 4; i++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk (fft_clk),
      .d   (read_gray[i]),
      .q   (read_gray_fft[i])
    );
  end

  // The pin's reset masks tready directly, so tready drops as the reset is asserted.
  assign s_axis_tready = ready && !fft_reset_functional;

  assign write = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge fft_clk) begin
    if (write) begin
      storage[write_binary[2:0]] <= {!in_packet, s_axis_tlast, s_axis_tdata};
    end
  end

  // Start of packet
  always_ff @(posedge fft_clk) begin
    if (fft_reset) begin
      in_packet <= 1'b0;
    end else if (write) begin
      in_packet <= !s_axis_tlast;
    end
  end

  // Write pointer clear
  // An FFT reset clears the write pointer only on its fourth cycle, once the core
  // side has seen the reset and stopped reading; an earlier change could reach the
  // core ahead of the reset state and make it read a stale word.
  always_ff @(posedge fft_clk) begin
    reset_history <= {reset_history[1:0], fft_reset};
  end

  assign clear_write = core_reset_fft || (fft_reset && reset_history == 3'b111);

  assign write_binary_next = write_binary + {3'b000, write};

  always_ff @(posedge fft_clk) begin
    if (clear_write) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= binary_to_gray(write_binary_next);
    end
  end

  // Ready
  assign side_reset     = fft_reset || core_reset_fft;
  assign pointers_agree = read_gray_fft == write_gray;
  assign full_next      = binary_to_gray(write_binary_next) == {~read_gray_fft[3:2], read_gray_fft[1:0]};

  always_ff @(posedge fft_clk) begin
    recovering <= side_reset || (recovering && !pointers_agree);
  end

  always_ff @(posedge fft_clk) begin
    if (side_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (!recovering || pointers_agree) && !full_next;
    end
  end

  // CORE SIDE

  sync_bit u_fft_reset_sync (
    .clk (core_clk),
    .d   (fft_reset),
    .q   (fft_reset_core)
  );

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_core[i])
    );
  end

  assign word_available   = read_gray != write_gray_core;
  assign load             = !core_reset && !fft_reset_core && word_available && (!read_valid || read_ready);
  assign read_binary_next = read_binary + 4'd1;

  // Read pointer
  always_ff @(posedge core_clk) begin
    if (core_reset || fft_reset_core) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (load) begin
      read_binary <= read_binary_next;
      read_gray   <= binary_to_gray(read_binary_next);
    end
  end

  // Output register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      {read_sop, read_last, read_data} <= storage[read_binary[2:0]];
    end
  end

endmodule
