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

  localparam int ENTRIES = 4;        // output register included
  localparam int QUEUE_ENTRIES = ENTRIES - 1;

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

  // Output buffer: a queue behind the output register
  logic [QUEUE_ENTRIES-1:0][255:0] entry_data;
  logic [QUEUE_ENTRIES-1:0]   entry_last;
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           entries_queued;
  logic                 queue_empty;
  logic [2:0]           entries_held;
  logic [2:0]           entries_promised;
  logic                 push;
  logic                 push_queued;     // not taken by the output register
  logic [255:0]         push_data;
  logic                 push_last;
  logic                 pop;             // queue head into the output register
  logic                 output_valid;
  logic [255:0]         output_data;
  logic                 output_last;
  logic                 output_open;     // empty or sending
  logic                 output_load;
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
  assign in_ready = !active && !granted_valid && !arriving_valid && entries_queued != 2'(QUEUE_ENTRIES);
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
  assign entries_held     = 3'(output_valid) + 3'(entries_queued);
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

  // m_axis_tready reaches only the output register's enable and the queue pointers, to keep the
  // port off the 256-bit entries. A word goes straight to the output register when the queue is
  // empty and the register is free.
  assign queue_empty = entries_queued == 2'd0;
  assign output_open = !output_valid || m_axis_tready;
  assign output_load = output_open && (push || !queue_empty);
  assign pop         = output_open && !queue_empty;
  assign push_queued = push && !(output_open && queue_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      entries_queued <= '0;
    end else begin
      if (push_queued) begin
        write_pointer <= write_pointer == 2'(QUEUE_ENTRIES-1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(QUEUE_ENTRIES-1) ? 2'd0 : read_pointer + 2'd1;
      end
      entries_queued <= entries_queued + 2'(push_queued) - 2'(pop);
    end
  end

  // The entry at the write pointer is free, so every push writes it, also one that the output
  // register takes. Only the pointer then depends on m_axis_tready.
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == 2'(entry)) begin
        entry_data[entry] <= push_data;
        entry_last[entry] <= push_last;
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_open) begin
      output_valid <= push || !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= queue_empty ? push_data : entry_data[read_pointer];
      output_last <= queue_empty ? push_last : entry_last[read_pointer];
    end
    if (reset) begin
      output_last <= 1'b0;
    end
  end

  assign m_axis_tvalid = output_valid;
  assign m_axis_tdata  = output_data;
  assign m_axis_tlast  = output_last;  // reset so that no control output is unknown

  // UNIT STATE

  assign busy         = active || granted_valid || arriving_valid || output_valid;
  assign clock_enable = in_valid || busy;

endmodule
