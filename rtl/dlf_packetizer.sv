// =============================================================================
// dlf_packetizer.sv    Packet framing, CRC-32 and DMA stream output
// =============================================================================

module dlf_packetizer (
  input  logic         clk,
  input  logic         rst_n,

  // filter stream
  input  logic         filter_valid,
  output logic         filter_ready,
  input  logic [63:0]  filter_data,
  input  logic         filter_close,
  input  logic [1:0]   filter_reason,
  input  logic [2:0]   filter_flags,

  // configuration and time base
  input  logic [15:0]  pkt_timeout,
  input  logic         timestamp_valid,
  input  logic [15:0]  frame_count,
  input  logic [47:0]  time_count,

  // packet stream
  output logic         m_pkt_tvalid,
  input  logic         m_pkt_tready,
  output logic [127:0] m_pkt_tdata,
  output logic         m_pkt_tlast,

  // events and status
  output logic         packet_sent,
  output logic         slot_filled,
  output logic         packet_open
);

  localparam logic [15:0] SYNC_WORD      = 16'hD1F0;
  localparam logic [5:0]  SLOTS          = 6'd60;
  localparam logic [4:0]  TRAILER_BEAT   = 5'd31;
  localparam logic [1:0]  REASON_FULL    = 2'd0;
  localparam logic [1:0]  REASON_IDLE    = 2'd1;
  localparam logic [31:0] CRC_INITIAL    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // ===========================================================================
  // CRC-32 update matrices
  // ===========================================================================

  // Reflected CRC, taking beat bit 0 first, which is packet byte order with
  // the least significant bit of each byte first. The serial form is only
  // evaluated at elaboration, to find which state and data bits feed each
  // CRC bit, so the logic is one balanced XOR tree per bit.
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [127:0] data, input int bits);
    logic [31:0] state;
    state = crc;
    for (int b = 0; b < bits; b++)
      state = (state >> 1) ^ (CRC_POLYNOMIAL & {32{state[0] ^ data[b]}});
    return state;
  endfunction

  function automatic logic [31:0][127:0] data_matrix(input int bits);
    logic [31:0][127:0] matrix;
    logic [31:0]        column;
    matrix = '0;
    for (int b = 0; b < bits; b++) begin
      column = crc_serial(32'd0, 128'd1 << b, bits);
      for (int i = 0; i < 32; i++)
        matrix[i][b] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] state_matrix(input int bits);
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    for (int s = 0; s < 32; s++) begin
      column = crc_serial(32'd1 << s, 128'd0, bits);
      for (int i = 0; i < 32; i++)
        matrix[i][s] = column[i];
    end
    return matrix;
  endfunction

  localparam logic [31:0][127:0] DATA_128  = data_matrix(128);
  localparam logic [31:0][31:0]  STATE_128 = state_matrix(128);
  localparam logic [31:0][127:0] DATA_96   = data_matrix(96);
  localparam logic [31:0][31:0]  STATE_96  = state_matrix(96);

  // ===========================================================================
  // Input skid
  // ===========================================================================

  logic        fill_block;
  logic        filter_fire;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_close;
  logic [1:0]  skid_reason;
  logic [2:0]  skid_flags;
  logic        skid_valid_next;
  logic        item_valid;
  logic [63:0] item_data;
  logic        item_close;
  logic [1:0]  item_reason;
  logic [2:0]  item_flags;
  logic        item_take;

  assign filter_fire     = filter_valid & filter_ready;
  assign item_valid      = skid_valid | filter_fire;
  assign item_take       = item_valid & ~fill_block;
  assign skid_valid_next = item_valid & fill_block;

  always_comb begin
    if (skid_valid) begin
      item_data   = skid_data;
      item_close  = skid_close;
      item_reason = skid_reason;
      item_flags  = skid_flags;
    end else begin
      item_data   = filter_data;
      item_close  = filter_close;
      item_reason = filter_reason;
      item_flags  = filter_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid   <= 1'b0;
      filter_ready <= 1'b0;
    end else begin
      skid_valid   <= skid_valid_next;
      filter_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_fire && fill_block) begin
      skid_data   <= filter_data;
      skid_close  <= filter_close;
      skid_reason <= filter_reason;
      skid_flags  <= filter_flags;
    end
  end

  // ===========================================================================
  // Emission state, declared here for the fill side
  // ===========================================================================

  logic [4:0]   emit_index;
  logic         emit_ready;
  logic         header_pending;
  logic         data_pending;
  logic         trailer_pending;
  logic         emit_header;
  logic         emit_data;
  logic         emit_zero;
  logic         emit_trailer;
  logic         emit_any;
  logic         data_index;

  // ===========================================================================
  // Fill side
  // ===========================================================================

  logic         open;
  logic [5:0]   slot_count;
  logic [63:0]  low_slot;
  logic [2:0]   fill_flags;
  logic [15:0]  idle_count;
  logic [15:0]  sequence_number;
  logic         item_detection;
  logic         item_marker;
  logic         timeout_pending;
  logic         timeout_request;
  logic         timeout_close;
  logic [2:0]   detection_flags;
  logic         odd_slot;
  logic         header_free;
  logic         data_free;
  logic         trailer_free;
  logic         start_packet;
  logic         fill_low;
  logic         fill_high;
  logic         close_packet;
  logic         full_close;
  logic [1:0]   close_reason;
  logic [2:0]   close_flags;

  assign item_detection  = item_valid & ~item_close;
  assign item_marker     = item_valid & item_close;
  assign odd_slot        = slot_count[0];
  assign detection_flags = item_flags & {3{item_detection}};

  // A pending register may be refilled in the cycle in which it is emitted.
  assign header_free  = ~header_pending | emit_header;
  assign data_free    = ~data_pending | emit_data;
  assign trailer_free = ~trailer_pending | emit_trailer;

  // An idle timeout is owed once reached, and items wait until it closes the
  // packet, because an item that follows would reset the idle count. A
  // waiting close marker also holds the count at zero, so that its own reason
  // closes the packet.
  assign timeout_request = open & (timeout_pending | (~item_valid & (idle_count >= pkt_timeout)));
  assign timeout_close   = timeout_request & trailer_free & (~odd_slot | data_free);

  always_comb begin
    fill_block = 1'b0;
    if (timeout_request)
      fill_block = 1'b1;
    else if (item_detection && !open)
      fill_block = ~header_free;
    else if (item_detection && odd_slot)
      fill_block = ~data_free | ~trailer_free;
    else if (item_marker && open)
      fill_block = ~trailer_free | (odd_slot & ~data_free);
  end

  assign start_packet = item_take & item_detection & ~open;
  assign fill_low     = item_take & item_detection & open & ~odd_slot;
  assign fill_high    = item_take & item_detection & open & odd_slot;
  assign full_close   = fill_high & (slot_count == SLOTS - 6'd1);
  assign close_packet = full_close
                      | (item_take & item_marker & open)
                      | timeout_close;

  always_comb begin
    if (full_close)
      close_reason = REASON_FULL;
    else if (timeout_close)
      close_reason = REASON_IDLE;
    else
      close_reason = item_reason;
  end

  assign close_flags = fill_flags | detection_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open            <= 1'b0;
      slot_count      <= '0;
      fill_flags      <= '0;
      sequence_number <= '0;
    end else begin
      if (start_packet) begin
        open            <= 1'b1;
        slot_count      <= 6'd1;
        fill_flags      <= item_flags;
        sequence_number <= sequence_number + 16'd1;
      end else if (close_packet) begin
        open            <= 1'b0;
      end else if (fill_low || fill_high) begin
        slot_count      <= slot_count + 6'd1;
        fill_flags      <= close_flags;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      timeout_pending <= 1'b0;
    else
      timeout_pending <= timeout_request & ~timeout_close;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (item_valid)
      idle_count <= '0;
    else if (idle_count != 16'hFFFF)
      idle_count <= idle_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (start_packet || fill_low)
      low_slot <= item_data;
  end

  // ===========================================================================
  // Pending beats
  // ===========================================================================

  logic [15:0]  header_sequence;
  logic [15:0]  header_tile;
  logic         header_stamped;
  logic [15:0]  header_frame;
  logic [47:0]  header_time;
  logic [127:0] data_beat;
  logic [5:0]   trailer_count;
  logic [1:0]   trailer_reason;
  logic [2:0]   trailer_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending  <= 1'b0;
      data_pending    <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      header_pending  <= start_packet | (header_pending & ~emit_header);
      data_pending    <= fill_high | (close_packet & odd_slot & ~full_close) | (data_pending & ~emit_data);
      trailer_pending <= close_packet | (trailer_pending & ~emit_trailer);
    end
  end

  // header fields at packet open
  always_ff @(posedge clk) begin
    if (start_packet) begin
      header_sequence <= sequence_number;
      header_tile     <= item_data[15:0];
      header_stamped  <= timestamp_valid;
      header_frame    <= frame_count & {16{timestamp_valid}};
      header_time     <= time_count & {48{timestamp_valid}};
    end
  end

  // full beat, or half-filled beat on close
  always_ff @(posedge clk) begin
    if (fill_high)
      data_beat <= {item_data, low_slot};
    else if (close_packet && odd_slot)
      data_beat <= {64'd0, low_slot};
  end

  always_ff @(posedge clk) begin
    if (close_packet) begin
      trailer_count  <= full_close ? SLOTS : slot_count;
      trailer_reason <= close_reason;
      trailer_flags  <= close_flags;
    end
  end

  // ===========================================================================
  // Emission and CRC
  // ===========================================================================

  logic [127:0] header_beat;
  logic [95:0]  trailer_body;
  logic [127:0] emit_beat;
  logic [31:0]  crc;
  logic [31:0]  crc_header;
  logic [31:0]  crc_data;
  logic [31:0]  crc_zero;
  logic [31:0]  crc_final;

  assign data_index   = emit_index != 5'd0 && emit_index != TRAILER_BEAT;
  assign emit_header  = emit_ready & (emit_index == 5'd0) & header_pending;
  assign emit_data    = emit_ready & data_index & data_pending;
  assign emit_zero    = emit_ready & data_index & ~data_pending & trailer_pending;
  assign emit_trailer = emit_ready & (emit_index == TRAILER_BEAT) & trailer_pending;
  assign emit_any     = emit_header | emit_data | emit_zero | emit_trailer;

  assign header_beat  = {header_time, header_frame, 15'd0, header_stamped, header_tile, header_sequence, SYNC_WORD};
  assign trailer_body = {77'd0, trailer_flags, 6'd0, trailer_reason, 2'd0, trailer_count};

  always_comb begin
    if (emit_header)
      emit_beat = header_beat;
    else if (emit_data)
      emit_beat = data_beat;
    else
      emit_beat = '0;
  end

  // Each source has its own tree, from registers, and the select comes last.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_header[i] = ^(CRC_INITIAL & STATE_128[i]) ^ ^(header_beat & DATA_128[i]);
      crc_zero[i]   = ^(crc & STATE_128[i]);
      crc_data[i]   = crc_zero[i] ^ ^(data_beat & DATA_128[i]);
      crc_final[i]  = ~(^(crc & STATE_96[i]) ^ ^({32'd0, trailer_body} & DATA_96[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      emit_index <= '0;
    else if (emit_any)
      emit_index <= emit_index + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (emit_header)
      crc <= crc_header;
    else if (emit_data)
      crc <= crc_data;
    else if (emit_zero)
      crc <= crc_zero;
  end

  // ===========================================================================
  // Output register and skid
  // ===========================================================================

  logic         out_accept;
  logic         out_skid_valid;
  logic [127:0] out_skid_data;
  logic         out_skid_last;
  logic [127:0] emit_word;

  assign emit_ready = ~out_skid_valid;
  assign out_accept = ~m_pkt_tvalid | m_pkt_tready;
  assign emit_word  = emit_trailer ? {crc_final, trailer_body} : emit_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_pkt_tvalid   <= 1'b0;
      out_skid_valid <= 1'b0;
    end else if (out_accept) begin
      m_pkt_tvalid   <= out_skid_valid | emit_any;
      out_skid_valid <= 1'b0;
    end else begin
      out_skid_valid <= out_skid_valid | emit_any;
    end
  end

  always_ff @(posedge clk) begin
    if (out_accept && (out_skid_valid || emit_any)) begin
      if (out_skid_valid)
        m_pkt_tdata <= out_skid_data;
      else
        m_pkt_tdata <= emit_word;
    end
  end

  // tlast is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_pkt_tlast <= 1'b0;
    else if (out_accept && (out_skid_valid || emit_any))
      m_pkt_tlast <= out_skid_valid ? out_skid_last : emit_trailer;
  end

  always_ff @(posedge clk) begin
    if (!out_accept && emit_any) begin
      out_skid_data <= emit_word;
      out_skid_last <= emit_trailer;
    end
  end

  // ===========================================================================
  // Events and status
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
      slot_filled <= 1'b0;
    end else begin
      packet_sent <= m_pkt_tvalid & m_pkt_tready & m_pkt_tlast;
      slot_filled <= start_packet | fill_low | fill_high;
    end
  end

  assign packet_open = open;

endmodule
