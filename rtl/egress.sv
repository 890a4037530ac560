// Output stream of block headers and estimate words.
module egress
  import cimbalom_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  output logic                clock_enable,
  output logic                busy,

  input  logic                in_valid,
  output logic                in_ready,
  input  block_context_t      in_context,
  input  detection_t          in_detection,
  input  logic                in_buffer,
  output logic                buffer_release,

  output logic                read_request,
  output logic [2:0]          read_bank,
  output logic [7:0]          read_address,
  input  logic                read_grant,
  input  logic [5:0][255:0]   estimate_read_data,

  output logic [255:0]        m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tlast,
  input  logic                m_axis_tready
);

  localparam int ENTRIES = 4;

  // Block being read
  logic                 active;
  logic [3:0]           block_count;
  logic [4:0]           block_nrb;
  logic                 block_buffer;
  logic [2:0]           read_slot;
  logic [3:0]           read_rb;
  logic [2:0]           read_word;
  logic                 read_last;
  logic                 read_issue;

  // Reads in flight: granted, then at the macro
  logic                 granted_valid;
  logic [5:0]           granted_banks;   // one-hot
  logic                 granted_last;
  logic                 arriving_valid;
  logic [5:0]           arriving_banks;
  logic                 arriving_last;

  // Output buffer, entry 0 on the port
  logic [ENTRIES-1:0]   entry_valid;     // thermometer code
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0]   entry_last;
  logic [2:0]           entries_held;
  logic [2:0]           entries_promised;
  logic                 pop;
  logic [ENTRIES-1:0]   fill;            // first free entry
  logic [ENTRIES-1:0]   fill_after_pop;  // last full entry, free after the shift
  logic                 push;
  logic [255:0]         push_data;
  logic                 push_last;
  logic [255:0]         header;
  logic [4*MAX_PORTS-1:0] slot_ports;
  logic [2*MAX_PORTS-1:0] slot_sets;
  logic                 accept;

  // HEADER WORD

  assign slot_ports = in_detection.ports;
  assign slot_sets  = in_detection.sets;

  always_comb begin
    header         = '0;
    header[7:0]    = in_context.occasion;
    header[12:8]   = in_context.block_index;
    header[24:16]  = in_context.first_rb;
    header[29:25]  = in_context.nrb;
    header[30]     = in_context.lower_guard;
    header[31]     = in_context.upper_guard;
    header[40:32]  = in_context.alloc_first_rb;
    header[49:41]  = in_context.alloc_rb_count;
    header[75:64]  = in_context.serving_mask;
    header[87:76]  = in_detection.detected_mask;
    header[88]     = in_detection.overflow;
    header[92:89]  = in_detection.count;
    for (int slot = 0; slot < MAX_PORTS; slot++) begin
      if (4'(slot) < in_detection.count) begin
        header[96 + 4*slot +: 4]  = slot_ports[4*slot +: 4];
        header[128 + 2*slot +: 2] = slot_sets[2*slot +: 2];
      end
    end
    header[144]    = in_context.error_flags[FLAG_LENGTH];
    header[145]    = in_context.error_flags[FLAG_TYPE];
    header[146]    = in_context.error_flags[FLAG_FIELD];
    header[147]    = in_detection.invalid_set;
  end

  // BLOCK ACCEPTANCE

  // The header enters the buffer at once, so it waits for the previous block's reads to land.
  assign in_ready = !active && !granted_valid && !arriving_valid && !entry_valid[ENTRIES-1];
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      block_count  <= in_detection.count;
      block_nrb    <= in_context.nrb;
      block_buffer <= in_buffer;
    end
  end

  // READ SEQUENCE

  // A read is issued only when a buffer entry is free for it and for every read in flight.
  assign entries_held     = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2])
                            + 3'(entry_valid[3]);
  assign entries_promised = entries_held + 3'(granted_valid) + 3'(arriving_valid);

  assign read_request = active && entries_promised < 3'(ENTRIES);
  assign read_address = {block_buffer, read_slot, read_rb};
  assign read_issue   = read_request && read_grant;
  assign read_last    = read_word == 3'd5 && read_rb == 4'(block_nrb - 5'd1)
                        && read_slot == 3'(block_count - 4'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= in_detection.count != 4'd0;
    end else if (read_issue && read_last) begin
      active <= 1'b0;
    end
  end

  // Bank (word + rb) mod 6 steps by one per word and by two into the next RB.
  always_ff @(posedge clk) begin
    if (accept) begin
      read_slot <= '0;
      read_rb   <= '0;
      read_word <= '0;
      read_bank <= '0;
    end else if (read_issue) begin
      if (read_word != 3'd5) begin
        read_word <= read_word + 3'd1;
        read_bank <= read_bank == 3'd5 ? 3'd0 : read_bank + 3'd1;
      end else if (read_rb != 4'(block_nrb - 5'd1)) begin
        read_word <= '0;
        read_rb   <= read_rb + 4'd1;
        read_bank <= read_bank >= 3'd4 ? read_bank - 3'd4 : read_bank + 3'd2;
      end else begin
        read_word <= '0;
        read_rb   <= '0;
        read_slot <= read_slot + 3'd1;
        read_bank <= '0;
      end
    end
  end

  // READS IN FLIGHT

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid  <= 1'b0;
      arriving_valid <= 1'b0;
      buffer_release <= 1'b0;
    end else begin
      granted_valid  <= read_issue;
      arriving_valid <= granted_valid;
      buffer_release <= arriving_valid && arriving_last;
    end
  end

  always_ff @(posedge clk) begin
    granted_banks  <= 6'(1) << read_bank;
    granted_last   <= read_last;
    arriving_banks <= granted_banks;
    arriving_last  <= granted_last;
  end

  // OUTPUT BUFFER

  // The macro's read data is valid for this cycle only, so it goes into the buffer now.
  always_comb begin
    push_data = arriving_valid ? '0 : header;
    for (int bank = 0; bank < 6; bank++) begin
      push_data = push_data | (estimate_read_data[bank] & {256{arriving_valid && arriving_banks[bank]}});
    end
  end

  assign push      = arriving_valid || accept;
  assign push_last = arriving_valid ? arriving_last : in_detection.count == 4'd0;
  assign pop       = entry_valid[0] && m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (push && !pop) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
    end else if (pop && !push) begin
      entry_valid <= {1'b0, entry_valid[ENTRIES-1:1]};
    end
  end

  // A pop shifts the buffer toward the port; a new word fills the first free entry.
  assign fill_after_pop = entry_valid & ~{1'b0, entry_valid[ENTRIES-1:1]};
  assign fill           = ~entry_valid & {entry_valid[ENTRIES-2:0], 1'b1};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic take_push;

    assign take_push = push && (pop ? fill_after_pop[entry] : fill[entry]);

    if (entry < ENTRIES-1) begin : g_shift
      always_ff @(posedge clk) begin
        if (take_push) begin
          entry_data[entry] <= push_data;
          entry_last[entry] <= push_last;
        end else if (pop) begin
          entry_data[entry] <= entry_data[entry+1];
          entry_last[entry] <= entry_last[entry+1];
        end
        if (reset) begin
          entry_last[entry] <= 1'b0;
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (take_push) begin
          entry_data[entry] <= push_data;
          entry_last[entry] <= push_last;
        end
        if (reset) begin
          entry_last[entry] <= 1'b0;
        end
      end
    end
  end

  assign m_axis_tvalid = entry_valid[0];
  assign m_axis_tdata  = entry_data[0];
  assign m_axis_tlast  = entry_last[0];  // reset so that no control output is unknown

  // UNIT STATE

  assign busy         = active || granted_valid || arriving_valid || entry_valid[0];
  assign clock_enable = in_valid || busy;

endmodule
