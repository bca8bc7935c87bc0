// -----------------------------------------------------------------------------
// bru_egress.sv : egress reader and output stream
// -----------------------------------------------------------------------------
module bru_egress (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         init_done,
  input  logic                         cq_valid,
  input  logic [6:0]                   cq_head,
  input  logic [6:0]                   cq_offset,
  input  logic [4:0]                   cq_beam,
  input  logic [1:0]                   cq_class,
  input  logic [1:0]                   cq_proto,
  output logic                         rd_valid,
  output logic [6:0]                   rd_cell,
  output logic [3:0]                   rd_word,
  input  logic [63:0]                  rd_data,
  output logic [6:0]                   lnk_cell,
  input  logic [6:0]                   lnk_next,
  input  logic [bru_pkg::CELLS-1:0]    tail_map,
  output logic                         fr_valid,
  output logic [6:0]                   fr_cell,
  output logic [63:0]                  m_axis_tdata,
  output logic [7:0]                   m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic [4:0]                   m_axis_tdest,
  output logic [15:0]                  m_axis_tuser,
  output logic                         rsv_valid,
  output logic [4:0]                   rsv_beam,
  input  logic                         rsv_ok,
  output logic                         cmt_valid,
  output logic [4:0]                   cmt_beam,
  output logic [31:0]                  cmt_data,
  output logic [bru_pkg::EVT_COUNT-1:0] evt
);

  // A word holds its FIFO credit from issue until it reaches the output
  // register two cycles later, so three entries keep one word per cycle.
  localparam int FIFO_DEPTH = 3;

  // ===========================================================================
  // Completion queue
  // ===========================================================================

  // An entry holds the offset of the packet's last byte in its tail cell
  // instead of the length. The reader stops in the cell that the cell manager
  // marks as the tail, and the descriptor's length is counted at the output.
  typedef struct packed {
    logic [6:0] head;
    logic [6:0] offset;
    logic [4:0] beam;
    logic [1:0] traffic_class;
    logic [1:0] proto;
  } packet_t;

  packet_t cq_entry;
  packet_t next_packet;
  logic    next_valid;
  logic    take;

  assign cq_entry = '{
    head:          cq_head,
    offset:        cq_offset,
    beam:          cq_beam,
    traffic_class: cq_class,
    proto:         cq_proto
  };

  bru_completion_queue #(
    .WIDTH   ($bits(packet_t)),
    .ENTRIES (bru_pkg::CELLS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (cq_valid),
    .push_data  (cq_entry),
    .pop        (take),
    .head_valid (next_valid),
    .head_data  (next_packet)
  );

  // ===========================================================================
  // Ring reservation
  // ===========================================================================
  // The next packet is taken in the cycle the reader issues the last word of
  // the current one, so packets follow each other without a gap. A packet is
  // taken only while no dropped chain is being released, so the reader and
  // the release walk never share the link and release ports.

  logic        active;
  logic        room;
  logic        last_word;
  logic        free;
  logic        dropping;
  logic        start;
  logic        drop;
  logic [15:0] packet_count;

  assign rd_valid  = active && room;
  assign free      = !active || (rd_valid && last_word);
  assign take      = next_valid && free && !dropping && init_done;
  assign rsv_valid = take;
  assign rsv_beam  = next_packet.beam;
  assign start     = take && rsv_ok;
  assign drop      = take && !rsv_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
    end else if (start) begin
      packet_count <= packet_count + 1'b1;
    end
  end

  // ===========================================================================
  // Reader
  // ===========================================================================
  // Every cell but the last holds 16 words, so the link of the current cell
  // is registered one cycle after the cell is entered and is ready long
  // before the cell ends. The tail mark of the next cell is read through that
  // register at the cell's last word.
  //
  // The packet registers load whenever a packet waits and the reader is
  // free, whether or not it starts, so their wide enable does not wait for
  // rsv_ok.

  typedef struct packed {
    logic [4:0]  beam;
    logic [1:0]  traffic_class;
    logic [1:0]  proto;
    logic [3:0]  last_index;
    logic [7:0]  keep;
    logic [15:0] number;
  } stream_t;

  logic [6:0] read_cell;
  logic [3:0] word;
  logic       in_tail;
  logic [6:0] link;
  stream_t    packet;
  logic [3:0] last_index;
  logic [2:0] last_byte;
  logic       head_tail;
  logic       link_tail;

  assign {last_index, last_byte} = next_packet.offset;
  assign head_tail               = tail_map[next_packet.head];
  assign link_tail               = tail_map[link];
  assign rd_cell                 = read_cell;
  assign rd_word                 = word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (rd_valid && last_word) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cell <= '0;
      word      <= '0;
      in_tail   <= 1'b0;
      last_word <= 1'b0;
    end else if (free) begin
      read_cell <= next_packet.head;
      word      <= '0;
      in_tail   <= head_tail;
      last_word <= head_tail && (last_index == '0);
    end else if (rd_valid) begin
      if (word == 4'd15) begin
        read_cell <= link;
        in_tail   <= link_tail;
        last_word <= link_tail && (packet.last_index == '0);
      end else begin
        last_word <= in_tail && (word + 4'd1 == packet.last_index);
      end
      word <= word + 1'b1;
    end
  end

  // Packet registers
  // They load only when a packet waits while the reader is free, which
  // covers every start, and are read only while active is set.
  logic packet_clk;

  bru_clock_gate u_cg_packet (
    .clk       (clk),
    .enable    ((free && next_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
    end else begin
      packet <= '{
        beam:          next_packet.beam,
        traffic_class: next_packet.traffic_class,
        proto:         next_packet.proto,
        last_index:    last_index,
        keep:          8'hFF >> (3'd7 - last_byte),
        number:        packet_count
      };
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
    end else begin
      link <= lnk_next;
    end
  end

  // ===========================================================================
  // Drop on a full ring
  // ===========================================================================

  logic [6:0] drop_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping  <= 1'b0;
      drop_cell <= '0;
    end else if (drop) begin
      dropping  <= 1'b1;
      drop_cell <= next_packet.head;
    end else if (dropping) begin
      if (tail_map[drop_cell]) begin
        dropping <= 1'b0;
      end
      drop_cell <= lnk_next;
    end
  end

  assign lnk_cell = dropping ? drop_cell : read_cell;

  // ===========================================================================
  // Cell release
  // ===========================================================================
  // The reader and the drop walk never release in the same cycle, because a
  // drop starts only once the reader has issued its last word.

  logic read_release;

  assign read_release = rd_valid && (word == 4'd15 || last_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid <= 1'b0;
      fr_cell  <= '0;
    end else begin
      fr_valid <= read_release || dropping;
      fr_cell  <= dropping ? drop_cell : read_cell;
    end
  end

  // ===========================================================================
  // Word sideband through the read latency
  // ===========================================================================

  typedef struct packed {
    logic        last;
    logic [7:0]  keep;
    logic [4:0]  beam;
    logic [15:0] number;
    logic [1:0]  traffic_class;
    logic [1:0]  proto;
  } side_t;

  side_t side_issue;
  side_t side_read;
  side_t side_data;
  logic  read_valid;
  logic  data_valid;

  assign side_issue = '{
    last:          last_word,
    keep:          last_word ? packet.keep : 8'hFF,
    beam:          packet.beam,
    number:        packet.number,
    traffic_class: packet.traffic_class,
    proto:         packet.proto
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid     <= 1'b0;
      data_valid     <= 1'b0;
      side_read.last <= 1'b0;
      side_read.keep <= '0;
      side_data.last <= 1'b0;
      side_data.keep <= '0;
    end else begin
      read_valid     <= rd_valid;
      data_valid     <= read_valid;
      side_read.last <= side_issue.last;
      side_read.keep <= side_issue.keep;
      side_data.last <= side_read.last;
      side_data.keep <= side_read.keep;
    end
  end

  // Packet fields of the sideband
  // They change only in the cycle after the packet registers load, and one
  // cycle later in the second stage, so each stage loads only then.
  logic packet_loaded;
  logic side_loaded;
  logic side_read_clk;
  logic side_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_loaded <= 1'b0;
      side_loaded   <= 1'b0;
    end else begin
      packet_loaded <= free && next_valid;
      side_loaded   <= packet_loaded;
    end
  end

  bru_clock_gate u_cg_side_read (
    .clk       (clk),
    .enable    (packet_loaded || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (side_read_clk)
  );

  bru_clock_gate u_cg_side_data (
    .clk       (clk),
    .enable    (side_loaded || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (side_data_clk)
  );

  always_ff @(posedge side_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_read.beam          <= '0;
      side_read.number        <= '0;
      side_read.traffic_class <= '0;
      side_read.proto         <= '0;
    end else begin
      side_read.beam          <= side_issue.beam;
      side_read.number        <= side_issue.number;
      side_read.traffic_class <= side_issue.traffic_class;
      side_read.proto         <= side_issue.proto;
    end
  end

  always_ff @(posedge side_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_data.beam          <= '0;
      side_data.number        <= '0;
      side_data.traffic_class <= '0;
      side_data.proto         <= '0;
    end else begin
      side_data.beam          <= side_read.beam;
      side_data.number        <= side_read.number;
      side_data.traffic_class <= side_read.traffic_class;
      side_data.proto         <= side_read.proto;
    end
  end

  // ===========================================================================
  // Output FIFO and stage
  // ===========================================================================

  typedef struct packed {
    logic [63:0] data;
    side_t       side;
  } beat_t;

  beat_t beat_in;
  beat_t beat_out;

  assign beat_in = '{data: rd_data, side: side_data};

  bru_output_stage #(
    .WIDTH       ($bits(beat_t)),
    .DEPTH       (FIFO_DEPTH),
    .CLAIM_DELAY (0)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .claim     (rd_valid),
    .room      (room),
    .in_valid  (data_valid),
    .in_data   (beat_in),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (beat_out)
  );

  assign m_axis_tdata = beat_out.data;
  assign m_axis_tkeep = beat_out.side.keep;
  assign m_axis_tlast = beat_out.side.last;
  assign m_axis_tdest = beat_out.side.beam;
  assign m_axis_tuser = beat_out.side.number;

  // ===========================================================================
  // Descriptor commit and events
  // ===========================================================================
  // The commit is registered one cycle after the tlast handshake, so
  // m_axis_tready stops at flip-flops of this unit and never reaches the
  // ring counters.

  logic delivered;

  assign delivered = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // Packet length from the words delivered and the lanes of the last one
  logic [8:0]  beat_count;
  logic [2:0]  final_lane;
  logic [11:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      beat_count <= m_axis_tlast ? 9'd0 : beat_count + 1'b1;
    end
  end

  always_comb begin
    final_lane = '0;
    for (int i = 1; i < 8; i++) begin
      if (beat_out.side.keep[i]) begin
        final_lane = 3'(i);
      end
    end
  end

  assign length = {beat_count, final_lane} + 12'd1;

  logic commit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmt_valid <= 1'b0;
    end else begin
      cmt_valid <= delivered;
    end
  end

  bru_clock_gate u_cg_commit (
    .clk       (clk),
    .enable    (delivered || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmt_beam <= '0;
      cmt_data <= '0;
    end else begin
      cmt_beam <= beat_out.side.beam;
      cmt_data <= {
        beat_out.side.number,
        beat_out.side.traffic_class,
        beat_out.side.proto,
        length
      };
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt <= '0;
    end else begin
      evt                         <= '0;
      evt[bru_pkg::EVT_DELIVERED] <= delivered;
      evt[bru_pkg::EVT_DROP_RING] <= drop;
    end
  end

endmodule
