// Asynchronous ingress FIFO from the FFT stream to the core clock.
module ingress_fifo (
  input  logic         fft_clk,
  input  logic         fft_reset,
  input  logic         fft_reset_functional, // without the test bypass
  input  logic         core_reset_fft_functional, // core pin's reset on fft_clk, without the bypass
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

  // Crossings: the Gray pointers and the core reset state pass through sync_bit
  // instances, one per bit, each fed straight from a register of the other side.
  // The storage words cross only through the read mux, whose select is the read
  // pointer, into the output register, whose enable needs the synchronized write
  // pointer to show the word written.

  localparam int DEPTH = 8;
  localparam int WIDTH = 130;       // start of packet, tlast, tdata

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    return {value[3], ^value[3:2], ^value[3:1], ^value[3:0]};
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // FFT side
  logic       in_packet;
  logic       write;
  logic       ready;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic       clear_write;
  logic       core_reset_fft;       // core reset as seen on fft_clk
  logic [3:0] read_gray_fft;
  logic       side_reset;
  logic       recovering;
  logic       pointers_agree;
  logic       full_next;

  // Core side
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

  // The pins' resets mask tready directly, so tready drops as either reset is asserted.
  assign s_axis_tready = ready && !fft_reset_functional && !core_reset_fft_functional;

  assign write = s_axis_tvalid && s_axis_tready;

  // Storage
  // The free entry at the write pointer takes the port's word on every cycle
  // in which tready may be high, under an enable made only of registers. A
  // reset asserted close to an edge can then only decide whether the pointer
  // moves past a word that is written whole.
  always_ff @(posedge fft_clk) begin
    if (ready) begin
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

  // Write pointer
  // The Gray register is the pointer itself and the binary count is decoded
  // from it. A write flips exactly one of its bits, so a write enable that
  // changes at the edge, as tready does when a reset is asserted, leaves
  // either the old or the next value. Only a core reset clears it. An FFT
  // reset alone keeps every word taken, and the parser drops the packet the
  // reset cut when the next start of packet arrives.
  assign write_binary      = gray_to_binary(write_gray);
  assign write_binary_next = write_binary + {3'b000, write};
  assign write_gray_next   = binary_to_gray(write_binary + 4'd1);

  assign clear_write = core_reset_fft;

  always_ff @(posedge fft_clk) begin
    if (clear_write) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= write_gray_next;
    end
  end

  // Ready
  // After a core reset both pointers are cleared, each on its own side, and
  // tready waits until the FFT side sees them agree.
  assign side_reset     = fft_reset || core_reset_fft;
  assign pointers_agree = read_gray_fft == write_gray;
  assign full_next      = binary_to_gray(write_binary_next) == {~read_gray_fft[3:2], read_gray_fft[1:0]};

  always_ff @(posedge fft_clk) begin
    recovering <= core_reset_fft || (recovering && !pointers_agree);
  end

  always_ff @(posedge fft_clk) begin
    if (side_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (!recovering || pointers_agree) && !full_next;
    end
  end

  // CORE SIDE

  for (genvar i = 0; i < 4; i++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_core[i])
    );
  end

  assign word_available   = read_gray != write_gray_core;
  assign load             = !core_reset && word_available && (!read_valid || read_ready);
  assign read_binary_next = read_binary + 4'd1;

  // Read pointer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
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
