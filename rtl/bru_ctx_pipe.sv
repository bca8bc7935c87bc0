// -----------------------------------------------------------------------------
// bru_ctx_pipe.sv : context pipeline, CRC and store addressing
// -----------------------------------------------------------------------------
module bru_ctx_pipe #(
  parameter int SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         freeze,
  input  logic [4:0]   cfg_default_beam,
  input  logic [1:0]   cfg_default_class,
  // new fragment from the parser
  input  logic         frag_valid,
  input  logic [2:0]   frag_type,
  input  logic [8:0]   frag_index,
  input  logic [10:0]  frag_ppdu_length,
  input  logic [11:0]  frag_total_length,
  input  logic         frag_use_crc,
  input  logic [3:0]   frag_header_length,
  input  logic [1:0]   frag_proto,
  input  logic         frag_labelled,
  input  logic         frag_format,
  input  logic [2:0]   frag_label_tag,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_count,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_format,
  output logic         slot_ok,
  output logic         init_done,
  // context SRAM
  output logic         ctx_men,
  output logic         ctx_wen,
  output logic         ctx_ren,
  output logic [8:0]   ctx_addr,
  output logic [127:0] ctx_din,
  input  logic [127:0] ctx_dout,
  // label results
  input  logic [7:0]   result_ready,
  input  logic [7:0]   result_hit,
  input  logic [7:0][4:0] result_beam,
  input  logic [7:0][1:0] result_class,
  // aging
  output logic         live_valid,
  output logic [8:0]   live_index,
  output logic         live_value,
  output logic         clear_valid,
  output logic [8:0]   clear_index,
  input  logic [8:0]   expire_index,
  output logic         expire_busy,
  // cell manager
  input  logic [7:0]   avail,
  output logic [6:0]   reserve_count,
  output logic [6:0]   return_header,
  output logic [6:0]   return_format,
  output logic [6:0]   return_check,
  output logic         take_valid,
  input  logic [6:0]   take_cell,
  output logic         link_valid,
  output logic [6:0]   link_cell,
  output logic         first_valid,
  output logic [6:0]   first_head,
  output logic [6:0]   first_tail,
  output logic         last_valid,
  output logic [6:0]   last_head,
  output logic [6:0]   last_tail,
  // bank writes
  output logic [3:0]       push_valid,
  output logic [3:0][8:0]  push_addr,
  output logic [3:0][7:0]  push_mask,
  output logic [3:0][63:0] push_data,
  // completion
  output logic         done_valid,
  output logic         done_end,
  output logic         done_full,
  output logic         record_valid,
  output logic [6:0]   record_head,
  output logic [6:0]   record_tail,
  output logic [11:0]  record_length,
  output logic [1:0]   record_proto,
  output logic [6:0]   record_reserve,
  output logic         record_pending,
  output logic [2:0]   record_tag,
  output logic         record_hit,
  output logic [4:0]   record_beam,
  output logic [1:0]   record_class,
  // events
  output logic [bru_pkg::EVT_COUNT-1:0] events
);

  import bru_pkg::*;

  localparam int SLOT_BITS = (SLOTS > 4) ? 3 : 2;

  localparam logic [2:0] T_START  = 3'd0;
  localparam logic [2:0] T_CONT   = 3'd1;
  localparam logic [2:0] T_END    = 3'd2;
  localparam logic [2:0] T_FULL   = 3'd3;
  localparam logic [2:0] T_EXPIRE = 3'd4;

  localparam logic [1:0] S_IDLE    = 2'd0;
  localparam logic [1:0] S_LIVE    = 2'd1;
  localparam logic [1:0] S_DISCARD = 2'd2;

  // ---------------------------------------------------------------------------
  // Context image
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [17:0] spare;
    logic [7:0]  last_byte;
    logic        seq_valid;
    logic [7:0]  seq_expect;
    logic [1:0]  class_code;
    logic [4:0]  beam;
    logic        hit;
    logic [6:0]  tail;
    logic [6:0]  head;
    logic [31:0] crc;
    logic [5:0]  reserve;
    logic [1:0]  proto;
    logic [3:0]  header_length;
    logic        use_crc;
    logic [11:0] total;
    logic [11:0] received;
    logic [1:0]  state;
  } context_t;

  localparam int HEADER_BITS = 39;

  typedef struct packed {
    logic [2:0]           kind;
    logic [8:0]           index;
    logic [SLOT_BITS-1:0] slot;
    logic                 slot_hit;
    logic [10:0]          ppdu_length;
    logic [11:0]          total;
    logic                 use_crc;
    logic [3:0]           header_length;
    logic [1:0]           proto;
    logic                 labelled;
    logic                 format;
    logic [2:0]           tag;
  } frag_t;

  typedef struct packed {
    logic                 has_slot;
    logic [SLOT_BITS-1:0] slot;
    logic [8:0]           index;
    logic                 store;
    logic                 crc_on;
    logic                 reload;
    logic                 abort_chain;
    logic                 is_end;
    logic                 is_full;
    logic                 short_length;
    logic                 seq_end;
    logic                 use_crc;
    logic [11:0]          received;
    logic [11:0]          total;
    logic [3:0]           header_length;
    logic [10:0]          ppdu_length;
    logic [2:0]           stream_header;
    logic [5:0]           reserve;
    logic [1:0]           proto;
    logic                 labelled;
    logic [2:0]           tag;
    logic [EVT_COUNT-1:0] events;
  } info_t;

  typedef struct packed {
    logic                 has_slot;
    logic [SLOT_BITS-1:0] slot;
    logic                 store;
    logic                 crc_on;
    logic                 reload;
    logic                 abort_chain;
    logic                 is_end;
    logic                 is_full;
    logic                 short_length;
    logic                 seq_end;
    logic                 use_crc;
    logic [2:0]           stream_header;
    logic [2:0]           rotate;
    logic                 cells_before;
    logic [11:0]          pdu_length;
    logic [5:0]           reserve;
    logic [1:0]           proto;
    logic                 labelled;
    logic [2:0]           tag;
    logic [EVT_COUNT-1:0] events;
  } data_info_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  count;
    logic        first;
    logic        last;
    logic        format;
  } word_t;

  // ---------------------------------------------------------------------------
  // Slot file
  // ---------------------------------------------------------------------------
  context_t              slot_image [SLOTS];
  logic [SLOTS-1:0]      slot_valid;
  logic [8:0]            slot_index [SLOTS];
  logic [SLOTS-1:0][2:0] slot_pins;
  logic [SLOTS-1:0]      slot_dirty;
  logic [SLOTS-1:0]      slot_pending;
  logic [2:0]            slot_tag   [SLOTS];
  logic [SLOT_BITS-1:0]  victim;
  logic                  advance;

  assign advance = !freeze;

  // ---------------------------------------------------------------------------
  // Context SRAM port: initialisation, reads, write-back from the slots
  // ---------------------------------------------------------------------------
  // A slot is reused only once its image is back in the SRAM, so a read that
  // misses every slot always finds the newest image there.
  logic [9:0]           init_count;
  logic                 lookup_hit;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic                 allocate;
  logic                 read_start;
  context_t             read_image;
  logic                 write_back;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_found;

  always_comb begin
    lookup_hit  = 1'b0;
    lookup_slot = victim;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_valid[i] && (slot_index[i] == frag_index)) begin
        lookup_hit  = 1'b1;
        lookup_slot = SLOT_BITS'(i);
      end
    end
  end

  always_comb begin
    write_found = 1'b0;
    write_slot  = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_valid[i] && slot_dirty[i] && (slot_pins[i] == '0) && !slot_pending[i]) begin
        write_found = 1'b1;
        write_slot  = SLOT_BITS'(i);
      end
    end
  end

  assign allocate   = frag_valid && (frag_type != T_FULL);
  assign read_start = allocate && !lookup_hit;
  assign write_back = init_done && write_found && !read_start;

  assign ctx_ren  = init_done && read_start;
  assign ctx_wen  = !init_done || write_back;
  assign ctx_men  = ctx_ren || ctx_wen;
  assign ctx_addr = !init_done ? init_count[8:0] : (read_start ? frag_index : slot_index[write_slot]);
  assign ctx_din  = init_done ? slot_image[write_slot] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count  <= '0;
      init_done   <= 1'b0;
    end else begin
      if (!init_done) begin
        init_count <= init_count + 10'd1;
        init_done  <= init_count == 10'd511;
      end
    end
  end

  // Read capture
  // The SRAM output holds its data until the next read, so the capture at
  // its pins loads only in the cycle after a read and sees the same value.
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ctx_ren;
    end
  end

  bru_clock_gate u_cg_read (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_image <= ctx_dout;
  end

  // Busy contexts are skipped by the expiry scan
  always_comb begin
    expire_busy = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_valid[i] && (slot_pins[i] != '0) && (slot_index[i] == expire_index)) begin
        expire_busy = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------------
  frag_t                  stage1;
  frag_t                  stage2;
  logic [HEADER_BITS-1:0] slot_header2;
  context_t               slot_header1;
  logic [12:0]            slot_sum2;
  logic                   slot_excess2;
  logic                   slot_cells2;
  logic                   stage1_valid;
  logic                   stage2_valid;
  logic                   merge_format1;
  logic                   merge_format2;
  logic [12:0]            pdu1;
  logic [5:0]             reserve2;

  assign merge_format1 = frag_format || (word_last && word_format);
  assign merge_format2 = stage1.format || (word_valid && !word_first && word_last && word_format);

  always_comb begin
    if (stage1.kind == T_FULL) begin
      pdu1 = 13'(stage1.ppdu_length) - 13'(stage1.header_length);
    end else begin
      pdu1 = 13'(stage1.total) - 13'(stage1.header_length) - (stage1.use_crc ? 13'd4 : 13'd1);
    end
  end

  assign slot_header1 = slot_image[stage1.slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= frag_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 1 registers
  logic stage1_clk;

  bru_clock_gate u_cg_stage1 (
    .clk       (clk),
    .enable    (advance && frag_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1.kind          <= frag_type;
    stage1.index         <= frag_index;
    stage1.slot          <= lookup_slot;
    stage1.slot_hit      <= lookup_hit;
    stage1.ppdu_length   <= frag_ppdu_length;
    stage1.total         <= frag_total_length;
    stage1.use_crc       <= frag_use_crc;
    stage1.header_length <= frag_header_length;
    stage1.proto         <= frag_proto;
    stage1.labelled      <= frag_labelled;
    stage1.format        <= (frag_type != T_EXPIRE) && merge_format1;
    stage1.tag           <= frag_label_tag;
  end

  // Stage 2 registers
  // They load only behind a valid stage 1, and every reader of them is
  // qualified by stage2_valid.
  logic stage2_clk;

  bru_clock_gate u_cg_stage2 (
    .clk       (clk),
    .enable    (advance && stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2         <= stage1;
    slot_header2   <= slot_header1[HEADER_BITS-1:0];
    slot_sum2      <= 13'(slot_header1.received) + 13'(stage1.ppdu_length);
    slot_excess2   <= 13'(slot_header1.received) + 13'(stage1.ppdu_length) > 13'(slot_header1.total);
    slot_cells2    <= slot_header1.received > 12'(slot_header1.header_length);
    stage2.format  <= merge_format2;
    reserve2       <= 6'((pdu1 + 13'd127) >> 7);
  end

  // Format error found after the header phase
  logic late_format;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_format <= 1'b0;
    end else begin
      late_format <= word_valid && !word_first && word_last && word_format && !stage1_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: header phase
  // ---------------------------------------------------------------------------
  context_t    source;
  context_t    header_next;
  info_t       info_next;
  info_t       info3;
  logic        header_write;
  logic        is_live;
  logic [5:0]  reserve_old;
  logic        old_cells;
  logic [12:0] received_sum;
  logic        excess;
  logic        room;

  // Header fields come from the slot on a hit, the whole image from the SRAM
  // on a miss. The slot is read a cycle early: the header phase of the
  // fragment before, two cycles ahead, has written it by then.
  always_comb begin
    source = read_image;
    if (stage2.slot_hit) begin
      source[HEADER_BITS-1:0] = slot_header2;
    end
  end

  assign is_live      = source.state == S_LIVE;
  assign reserve_old  = is_live ? source.reserve : 6'd0;
  // A hit uses the sums formed a cycle early, and only a miss adds here
  assign old_cells    = is_live && (stage2.slot_hit ? slot_cells2
                                                    : read_image.received > 12'(read_image.header_length));
  assign received_sum = stage2.slot_hit ? slot_sum2 : 13'(read_image.received) + 13'(stage2.ppdu_length);
  assign excess       = stage2.slot_hit ? slot_excess2
                                        : 13'(read_image.received) + 13'(stage2.ppdu_length) > 13'(read_image.total);
  assign room         = (9'(avail) + 9'(reserve_old)) >= 9'(reserve2);
  assign header_write = stage2_valid && advance && (stage2.kind != T_FULL);

  always_comb begin
    header_next                = source;
    info_next                  = '0;
    info_next.has_slot         = stage2.kind != T_FULL;
    info_next.slot             = stage2.slot;
    info_next.index            = stage2.index;
    info_next.is_end           = stage2.kind == T_END;
    info_next.is_full          = stage2.kind == T_FULL;
    info_next.use_crc          = source.use_crc;
    info_next.received         = source.received;
    info_next.total            = source.total;
    info_next.header_length    = source.header_length;
    info_next.ppdu_length      = stage2.ppdu_length;
    info_next.stream_header    = 3'd2;
    info_next.proto            = source.proto;
    info_next.labelled         = stage2.labelled;
    info_next.tag              = stage2.tag;
    reserve_count              = '0;
    return_header              = '0;

    case (stage2.kind)
      T_START: begin
        info_next.stream_header = 3'd4;
        info_next.received      = '0;
        info_next.total         = stage2.total;
        info_next.header_length = stage2.header_length;
        info_next.use_crc       = stage2.use_crc;
        info_next.proto         = stage2.proto;
        return_header           = 7'(reserve_old);
        info_next.abort_chain   = old_cells;
        if (stage2.format) begin
          header_next.state                 = S_IDLE;
          info_next.events[EVT_DROP_FORMAT] = 1'b1;
        end else begin
          info_next.events[EVT_ABORT_RESTART] = is_live;
          if (13'(stage2.ppdu_length) > 13'(stage2.total)) begin
            header_next.state                 = S_DISCARD;
            info_next.events[EVT_DROP_LENGTH] = 1'b1;
          end else if (!room) begin
            header_next.state                 = S_DISCARD;
            info_next.events[EVT_DROP_NOCELL] = 1'b1;
          end else begin
            header_next.state         = S_LIVE;
            header_next.received      = 12'(stage2.ppdu_length);
            header_next.total         = stage2.total;
            header_next.use_crc       = stage2.use_crc;
            header_next.header_length = stage2.header_length;
            header_next.proto         = stage2.proto;
            header_next.reserve       = reserve2;
            reserve_count             = 7'(reserve2);
            info_next.store           = 1'b1;
            info_next.crc_on          = 1'b1;
            info_next.reload          = 1'b1;
            info_next.reserve         = reserve2;
          end
        end
      end

      T_CONT, T_END: begin
        if (stage2.format) begin
          header_next.state                 = S_IDLE;
          info_next.abort_chain             = old_cells;
          return_header                     = 7'(reserve_old);
          info_next.events[EVT_DROP_FORMAT] = 1'b1;
        end else if (source.state == S_IDLE) begin
          info_next.events[EVT_DROP_IDLE] = 1'b1;
        end else if (source.state == S_DISCARD) begin
          header_next.state = stage2.kind == T_END ? S_IDLE : S_DISCARD;
        end else if (excess) begin
          header_next.state                 = stage2.kind == T_END ? S_IDLE : S_DISCARD;
          info_next.abort_chain             = old_cells;
          return_header                     = 7'(reserve_old);
          info_next.seq_end                 = (stage2.kind == T_END) && !source.use_crc;
          info_next.events[EVT_DROP_LENGTH] = 1'b1;
        end else begin
          header_next.state      = stage2.kind == T_END ? S_IDLE : S_LIVE;
          header_next.received   = received_sum[11:0];
          info_next.store        = 1'b1;
          info_next.crc_on       = 1'b1;
          info_next.reserve      = source.reserve;
          info_next.short_length = received_sum != 13'(source.total);
          info_next.seq_end      = (stage2.kind == T_END) && !source.use_crc && (received_sum != '0);
        end
      end

      T_FULL: begin
        info_next.stream_header = 3'd2;
        info_next.received      = '0;
        info_next.header_length = stage2.header_length;
        info_next.proto         = stage2.proto;
        if (stage2.format) begin
          info_next.events[EVT_DROP_FORMAT] = 1'b1;
        end else if (avail < 8'(reserve2)) begin
          info_next.events[EVT_DROP_NOCELL] = 1'b1;
        end else begin
          reserve_count     = 7'(reserve2);
          info_next.store   = 1'b1;
          info_next.reload  = 1'b1;
          info_next.reserve = reserve2;
        end
      end

      default: begin
        if (source.state != S_IDLE) begin
          header_next.state             = S_IDLE;
          info_next.abort_chain         = old_cells;
          return_header                 = 7'(reserve_old);
          info_next.events[EVT_EXPIRED] = 1'b1;
        end
      end
    endcase

    if (!stage2_valid || !advance) begin
      reserve_count = '0;
      return_header = '0;
    end
  end

  assign live_valid = header_write;
  assign live_index = stage2.index;
  assign live_value = header_next.state != S_IDLE;

  logic info3_clk;

  bru_clock_gate u_cg_info3 (
    .clk       (clk),
    .enable    (advance && stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (info3_clk)
  );

  always_ff @(posedge info3_clk) begin
    info3 <= info_next;
  end

  // Late format correction: context to idle, reservation returned at once
  assign clear_valid   = late_format && info3.has_slot;
  assign clear_index   = info3.index;
  assign return_format = late_format ? 7'(info3.reserve) : 7'd0;

  // ---------------------------------------------------------------------------
  // Word pipeline, stages 1 to 3
  // ---------------------------------------------------------------------------
  word_t word1;
  word_t word2;
  word_t word3;
  logic  word1_valid;
  logic  word2_valid;
  logic  word3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word2_valid <= 1'b0;
      word3_valid <= 1'b0;
    end else if (advance) begin
      word1_valid <= word_valid;
      word2_valid <= word1_valid;
      word3_valid <= word2_valid;
    end
  end

  // Each word register loads only behind a valid word, and is read only
  // under its own valid.
  logic word1_clk;
  logic word2_clk;
  logic word3_clk;

  bru_clock_gate u_cg_word1 (
    .clk       (clk),
    .enable    (advance && word_valid),
    .scan_en   (scan_en),
    .gated_clk (word1_clk)
  );

  bru_clock_gate u_cg_word2 (
    .clk       (clk),
    .enable    (advance && word1_valid),
    .scan_en   (scan_en),
    .gated_clk (word2_clk)
  );

  bru_clock_gate u_cg_word3 (
    .clk       (clk),
    .enable    (advance && word2_valid),
    .scan_en   (scan_en),
    .gated_clk (word3_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1.data   <= word_data;
    word1.count  <= word_count;
    word1.first  <= word_first;
    word1.last   <= word_last;
    word1.format <= word_format;
  end

  always_ff @(posedge word2_clk) begin
    word2 <= word1;
  end

  always_ff @(posedge word3_clk) begin
    word3 <= word2;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: fragment limits in stream byte positions
  // ---------------------------------------------------------------------------
  data_info_t         info4_next;
  data_info_t         info4;
  logic signed [13:0] store_end_next;
  logic signed [13:0] store_start_next;
  logic signed [13:0] store_end;
  logic signed [13:0] store_start;
  logic signed [13:0] store_offset;
  logic [3:0]         end_clamp_first;
  logic [3:0]         start_clamp_first;
  logic [11:0]        trailer_start;
  logic [11:0]        pdu_next;

  function automatic logic [3:0] clamp8(input logic signed [13:0] value);
    if (value < 0) begin
      return 4'd0;
    end else if (value > 14'sd8) begin
      return 4'd8;
    end else begin
      return value[3:0];
    end
  endfunction

  logic [10:0] word_base_next;
  logic [10:0] word_base;

  assign trailer_start = info3.total - (info3.use_crc ? 12'd4 : 12'd1);
  assign pdu_next      = info3.is_full ? 12'(info3.ppdu_length) - 12'(info3.header_length) :
                                         trailer_start - 12'(info3.header_length);

  always_comb begin
    if (info3.is_full) begin
      store_end_next = 14'(info3.stream_header) + 14'(info3.ppdu_length);
    end else begin
      store_end_next = 14'(info3.stream_header) + 14'(trailer_start) - 14'(info3.received);
    end
    store_start_next = 14'(info3.stream_header) + 14'(info3.header_length) - 14'(info3.received);
    store_offset     = -store_start_next;
    word_base_next = 11'(store_offset >>> 3);
  end

  always_comb begin
    info4_next.has_slot      = info3.has_slot;
    info4_next.slot          = info3.slot;
    info4_next.store         = info3.store;
    info4_next.crc_on        = info3.crc_on;
    info4_next.reload        = info3.reload;
    info4_next.abort_chain   = info3.abort_chain;
    info4_next.is_end        = info3.is_end;
    info4_next.is_full       = info3.is_full;
    info4_next.short_length  = info3.short_length;
    info4_next.seq_end       = info3.seq_end;
    info4_next.use_crc       = info3.use_crc;
    info4_next.stream_header = info3.stream_header;
    info4_next.rotate        = store_offset[2:0];
    info4_next.cells_before  = info3.received > 12'(info3.header_length);
    info4_next.pdu_length    = pdu_next;
    info4_next.reserve       = info3.reserve;
    info4_next.proto         = info3.proto;
    info4_next.labelled      = info3.labelled;
    info4_next.tag           = info3.tag;
    info4_next.events        = info3.events;
  end

  logic info4_clk;

  bru_clock_gate u_cg_info4 (
    .clk       (clk),
    .enable    (advance && word3_valid && word3.first),
    .scan_en   (scan_en),
    .gated_clk (info4_clk)
  );

  always_ff @(posedge info4_clk) begin
    info4             <= info4_next;
    store_end         <= store_end_next;
    store_start       <= store_start_next;
    word_base         <= word_base_next;
    end_clamp_first   <= clamp8(store_end_next);
    start_clamp_first <= clamp8(store_start_next);
  end

  word_t word4;
  logic  word4_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word4_valid <= 1'b0;
    end else if (advance) begin
      word4_valid <= word3_valid;
    end
  end

  logic word4_clk;

  bru_clock_gate u_cg_word4 (
    .clk       (clk),
    .enable    (advance && word3_valid),
    .scan_en   (scan_en),
    .gated_clk (word4_clk)
  );

  always_ff @(posedge word4_clk) begin
    word4 <= word3;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: byte classes of each word
  // ---------------------------------------------------------------------------
  logic signed [13:0] end_left;
  logic signed [13:0] store_left;
  logic signed [13:0] end_rest;
  logic signed [13:0] store_rest;
  logic [3:0]         end_clamp_rest;
  logic [3:0]         start_clamp_rest;
  logic [10:0]        word_number;
  logic [10:0]        word_next;
  logic [3:0]         alpdu_low;
  logic [3:0]         store_high;
  logic [3:0]         store_low;
  logic [3:0]         store_from;
  logic [63:0]        wire_order;
  logic [63:0]        crc_shift;
  logic [3:0]         crc_count;
  logic               alpdu_any;
  logic [7:0]         last_byte;
  logic [63:0]        crc_bytes;
  logic [7:0]         store_lanes;

  assign end_left    = word4.first ? store_end : end_rest;
  assign store_left  = word4.first ? store_start : store_rest;
  assign word_number = word4.first ? word_base : word_next;

  always_comb begin
    alpdu_low  = word4.first ? 4'(info4.stream_header) : 4'd0;
    store_high = word4.first ? end_clamp_first : end_clamp_rest;
    if (store_high > word4.count) begin
      store_high = word4.count;
    end
    store_low  = word4.first ? start_clamp_first : start_clamp_rest;
    store_from = store_low > alpdu_low ? store_low : alpdu_low;
    for (int i = 0; i < 8; i++) begin
      wire_order[63 - 8*i -: 8] = word4.data[8*i +: 8];
    end
    crc_shift = wire_order >> {4'd8 - word4.count, 3'b000};
    alpdu_any = (info4.store || info4.seq_end) && (word4.count > alpdu_low);
    crc_count = (info4.crc_on && alpdu_any) ? word4.count - alpdu_low : 4'd0;
    last_byte = crc_shift[7:0];
    for (int i = 0; i < 8; i++) begin
      crc_bytes[8*i +: 8]  = (4'(i) < crc_count) ? crc_shift[8*i +: 8] : 8'd0;
      store_lanes[i]       = info4.store && (4'(i) >= store_from) && (4'(i) < store_high);
    end
  end

  // A cell is taken by the word that stores the first byte of that cell
  logic       take_next;
  logic       first_cell_next;
  logic [2:0] wrap_lane;

  assign wrap_lane       = 3'd0 - info4.rotate;
  assign take_next       = (info4.rotate == '0) ? (store_lanes[0] && (word_number[3:0] == 4'd0))
                                                : (store_lanes[wrap_lane] && (word_number[3:0] == 4'd15));
  assign first_cell_next = (info4.rotate == '0) ? (word_number[9:4] == '0) : (word_number == '1);

  // Stage 4 and 5 registers, both behind a valid word in stage 4
  logic stage5_clk;

  bru_clock_gate u_cg_stage5 (
    .clk       (clk),
    .enable    (advance && word4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    end_rest         <= end_left - 14'sd8;
    store_rest       <= store_left - 14'sd8;
    end_clamp_rest   <= clamp8(end_left - 14'sd8);
    start_clamp_rest <= clamp8(store_left - 14'sd8);
    word_next        <= word_number + 11'd1;
  end

  // Stage 5 inputs
  word_t       word5;
  logic        word5_valid;
  data_info_t  info5;
  logic [63:0] crc_data5;
  logic [3:0]  crc_count5;
  logic        alpdu_any5;
  logic [7:0]  last_byte5;
  logic [7:0]  store_lanes5;
  logic [10:0] store_word5;
  logic        take5;
  logic        first_cell5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word5_valid <= 1'b0;
    end else if (advance) begin
      word5_valid <= word4_valid;
    end
  end

  always_ff @(posedge stage5_clk) begin
    word5        <= word4;
    crc_data5    <= crc_bytes;
    crc_count5   <= crc_count;
    alpdu_any5   <= alpdu_any;
    last_byte5   <= last_byte;
    store_lanes5 <= store_lanes;
    store_word5  <= word_number;
    take5        <= take_next;
    first_cell5  <= first_cell_next;
  end

  logic info5_clk;

  bru_clock_gate u_cg_info5 (
    .clk       (clk),
    .enable    (advance && word4_valid && word4.first),
    .scan_en   (scan_en),
    .gated_clk (info5_clk)
  );

  always_ff @(posedge info5_clk) begin
    info5 <= info4;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: CRC fold, cells and bank addresses
  // ---------------------------------------------------------------------------
  context_t    slot_data;
  logic [31:0] active_crc;
  logic [7:0]  active_last;
  logic [6:0]  active_head;
  logic [6:0]  active_tail;
  logic        active_cells;
  logic [7:0]  active_seq;
  logic        active_seq_valid;
  logic [31:0] base_crc;
  logic [7:0]  base_last;
  logic [6:0]  base_head;
  logic [6:0]  base_tail;
  logic        base_cells;
  logic [7:0]  base_seq;
  logic        base_seq_valid;
  logic [31:0] crc_next;
  logic [7:0]  last_next;
  logic [63:0] rotated;
  logic [7:0]  low_mask;
  logic [7:0]  high_mask;
  logic [10:0] high_word;
  logic        hold5;
  logic        low_new;
  logic        high_new;
  logic [6:0]  low_cell;
  logic [6:0]  high_cell;
  logic [6:0]  head_next;
  logic [6:0]  tail_next;
  logic        cells_next;
  logic [7:0]  seq_received;
  logic        seq_check;
  logic        seq_mismatch;
  logic [7:0]  seq_next;
  logic        seq_valid_next;
  logic        stage5_go;

  assign stage5_go = advance && word5_valid;
  assign slot_data = slot_image[info5.slot];

  always_comb begin
    if (info5.reload) begin
      base_crc    = 32'hFFFF_FFFF;
      base_last   = slot_data.last_byte;
      base_head   = slot_data.head;
      base_tail   = slot_data.tail;
      base_cells  = 1'b0;
    end else begin
      base_crc    = slot_data.crc;
      base_last   = slot_data.last_byte;
      base_head   = slot_data.head;
      base_tail   = slot_data.tail;
      base_cells  = info5.cells_before;
    end
    base_seq       = slot_data.seq_expect;
    base_seq_valid = slot_data.seq_valid;
    if (!word5.first) begin
      base_crc       = active_crc;
      base_last      = active_last;
      base_head      = active_head;
      base_tail      = active_tail;
      base_cells     = active_cells;
      base_seq       = active_seq;
      base_seq_valid = active_seq_valid;
    end
  end

  // The CRC also runs over the trailer, so a good packet leaves a zero remainder
  bru_crc32 u_crc (
    .crc_in  (base_crc),
    .data    (crc_data5),
    .count   (crc_count5),
    .crc_out (crc_next)
  );

  assign last_next = alpdu_any5 ? last_byte5 : base_last;


  bru_aligner u_aligner (
    .in_data   (word5.data),
    .in_mask   (store_lanes5),
    .rotate    (info5.rotate),
    .out_data  (rotated),
    .low_mask  (low_mask),
    .high_mask (high_mask)
  );

  // A word never needs two new cells, because its high part starts a cell
  // only when its low part ends the one before
  assign high_word = store_word5 + 11'd1;
  assign hold5     = (low_mask == '0) && (high_mask != '0) && !word5.last;
  assign low_new    = take5 && (info5.rotate == '0);
  assign high_new   = take5 && (info5.rotate != '0);
  assign take_valid = stage5_go && take5;
  assign low_cell   = low_new ? take_cell : base_tail;
  assign high_cell  = high_new ? take_cell : base_tail;
  assign tail_next  = take5 ? take_cell : base_tail;
  assign head_next  = (take5 && first_cell5) ? take_cell : base_head;
  assign cells_next = base_cells || take5;
  assign link_valid = !first_cell5;

  // The old chain of a replaced or aborted packet is released before this
  // fragment takes its first cell, so the take can fall back on it.
  assign first_valid = stage5_go && word5.first && info5.abort_chain;
  assign first_head  = slot_data.head;
  assign first_tail  = slot_data.tail;
  assign link_cell  = base_tail;

  // Sequence number at an end with a sequence trailer. It moves on at every
  // well-formed end of a live context that received an ALPDU byte, also one
  // dropped for its length.
  assign seq_received   = last_next;
  assign seq_check      = word5.last && info5.seq_end && !word5.format;
  assign seq_mismatch   = seq_check && base_seq_valid && (seq_received != base_seq);
  assign seq_next       = seq_check ? seq_received + 8'd1 : base_seq;
  assign seq_valid_next = seq_check || base_seq_valid;

  // Data-phase image and stage 6 registers, both behind a valid word in
  // stage 5
  logic stage6_clk;

  bru_clock_gate u_cg_stage6 (
    .clk       (clk),
    .enable    (stage5_go),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    active_crc       <= crc_next;
    active_last      <= last_next;
    active_head      <= head_next;
    active_tail      <= tail_next;
    active_cells     <= cells_next;
    active_seq       <= seq_next;
    active_seq_valid <= seq_valid_next;
  end

  // Stage 6 registers
  logic            word6_valid;
  logic            word6_last;
  logic            word6_format;
  data_info_t      info6;
  logic [3:0]      bank_valid6;
  logic [3:0][8:0] bank_addr6;
  logic [3:0][7:0] bank_mask6;
  logic [63:0]     rotated6;
  logic            hold6;
  logic [3:0]      join6;
  logic [55:0]     held6;
  logic [6:0]      head6;
  logic [6:0]      tail6;
  logic            cells6;
  logic [31:0]     crc6;
  logic            seq_mismatch6;
  logic            label_pending6;
  logic [2:0]      label_tag6;
  logic            label_hit6;
  logic [4:0]      label_beam6;
  logic [1:0]      label_class6;

  // A word that stores only the start of a packet word holds that part back,
  // and the next word of its fragment writes it with its own low part, which
  // goes to the same bank, cell and row. The first word of every packet thus
  // costs bank 0 one write instead of two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word6_valid <= 1'b0;
      bank_valid6 <= '0;
      hold6       <= 1'b0;
    end else if (advance) begin
      word6_valid <= word5_valid;
      for (int b = 0; b < 4; b++) begin
        bank_valid6[b] <= word5_valid && ((((low_mask != '0) || hold6) && (store_word5[1:0] == 2'(b)))
                                       || ((high_mask != '0) && !hold5 && (high_word[1:0] == 2'(b))));
      end
      if (word5_valid) begin
        hold6 <= hold5;
      end
    end
  end

  always_ff @(posedge stage6_clk) begin
    word6_last    <= word5.last;
    word6_format  <= word5.format;
    rotated6      <= rotated;
    for (int b = 0; b < 4; b++) begin
      join6[b] <= hold6 && (store_word5[1:0] == 2'(b));
      if (store_word5[1:0] == 2'(b)) begin
        bank_addr6[b] <= {low_cell, store_word5[3:2]};
        bank_mask6[b] <= hold6 ? (low_mask | bank_mask6[b]) : low_mask;
      end else begin
        bank_addr6[b] <= {high_cell, high_word[3:2]};
        bank_mask6[b] <= high_mask;
      end
    end
    head6         <= head_next;
    tail6         <= tail_next;
    cells6        <= cells_next;
    crc6          <= crc_next;
    seq_mismatch6 <= seq_mismatch;
    // A full PPDU takes the default route once, with its first word
    if (info5.is_full) begin
      label_pending6 <= info5.labelled;
      label_tag6     <= info5.tag;
      label_hit6     <= 1'b1;
      if (word5.first) begin
        label_beam6  <= cfg_default_beam;
        label_class6 <= cfg_default_class;
      end
    end else begin
      label_pending6 <= slot_pending[info5.slot];
      label_tag6     <= slot_tag[info5.slot];
      label_hit6     <= slot_data.hit;
      label_beam6    <= slot_data.beam;
      label_class6   <= slot_data.class_code;
    end
  end

  // Held part, in the lanes below the rotation
  logic held_clk;

  bru_clock_gate u_cg_held (
    .clk       (clk),
    .enable    (stage5_go && hold5),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held6 <= rotated[55:0];
  end

  logic info6_clk;

  bru_clock_gate u_cg_info6 (
    .clk       (clk),
    .enable    (stage5_go && word5.first),
    .scan_en   (scan_en),
    .gated_clk (info6_clk)
  );

  always_ff @(posedge info6_clk) begin
    info6 <= info5;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: bank writes, end checks, aborts and events
  // ---------------------------------------------------------------------------
  logic stage6_go;
  logic format6;
  logic finish6;
  logic check_fail6;
  logic length_fail6;

  assign stage6_go    = advance && word6_valid;
  assign push_valid   = advance ? bank_valid6 : 4'd0;
  assign push_addr    = bank_addr6;
  assign push_mask    = bank_mask6;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      push_data[b] = rotated6;
      for (int i = 0; i < 7; i++) begin
        if (join6[b] && (3'(i) < info6.rotate)) begin
          push_data[b][8*i +: 8] = held6[8*i +: 8];
        end
      end
    end
  end

  assign format6      = word6_format || info6.events[EVT_DROP_FORMAT];
  assign finish6      = stage6_go && word6_last && info6.store && !format6;
  assign length_fail6 = info6.is_end && info6.short_length;
  assign check_fail6  = info6.is_end && !info6.short_length
                     && (info6.use_crc ? (crc6 != '0) : seq_mismatch6);

  assign last_valid = stage6_go && word6_last && info6.store && cells6
                   && (format6 || (info6.is_end && (length_fail6 || check_fail6)));
  assign last_head  = head6;
  assign last_tail  = tail6;


  assign return_check   = (finish6 && info6.is_end && (length_fail6 || check_fail6)) ?
                          7'(info6.reserve) : 7'd0;
  assign record_valid   = finish6 && (info6.is_full || (info6.is_end && !length_fail6 && !check_fail6));
  assign record_head    = head6;
  assign record_tail    = tail6;
  assign record_length  = info6.pdu_length;
  assign record_proto   = info6.proto;
  assign record_reserve = 7'(info6.reserve);
  assign record_pending = label_pending6;
  assign record_tag     = label_tag6;
  assign record_hit     = label_hit6;
  assign record_beam    = label_beam6;
  assign record_class   = label_class6;
  assign done_valid     = stage6_go && word6_last;
  assign done_end       = info6.is_end;
  assign done_full      = info6.is_full;

  always_comb begin
    events = '0;
    if (stage6_go && word6_last) begin
      if (format6) begin
        events[EVT_DROP_FORMAT] = 1'b1;
      end else begin
        events = info6.events;
        if (info6.store && info6.is_end) begin
          events[EVT_DROP_LENGTH] = length_fail6;
          events[EVT_DROP_CHECK]  = check_fail6;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot file updates
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] victim_ok;
  logic             victim_found;
  logic             stage0_pin;
  logic             stage5_unpin;

  assign stage0_pin   = frag_valid && allocate;
  assign stage5_unpin = stage5_go && word5.last && info5.has_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      victim_ok[i] = !slot_valid[i] || ((slot_pins[i] == '0) && !slot_dirty[i] && !slot_pending[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim       <= '0;
      victim_found <= 1'b0;
    end else begin
      victim_found <= 1'b0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (victim_ok[i]) begin
          victim       <= SLOT_BITS'(i);
          victim_found <= 1'b1;
        end
      end
    end
  end

  assign slot_ok = victim_found && init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_pins    <= '0;
      slot_dirty   <= '0;
      slot_pending <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (stage0_pin && (lookup_slot == SLOT_BITS'(i))) begin
          slot_valid[i] <= 1'b1;
        end
        slot_pins[i] <= slot_pins[i]
                      + 3'(stage0_pin && (lookup_slot == SLOT_BITS'(i)))
                      - 3'(stage5_unpin && (info5.slot == SLOT_BITS'(i)));
        if ((header_write && (stage2.slot == SLOT_BITS'(i)))
            || (stage5_go && info5.has_slot && (info5.slot == SLOT_BITS'(i)))
            || (clear_valid && (info3.slot == SLOT_BITS'(i)))
            || (slot_pending[i] && result_ready[slot_tag[i]])) begin
          slot_dirty[i] <= 1'b1;
        end else if (write_back && (write_slot == SLOT_BITS'(i))) begin
          slot_dirty[i] <= 1'b0;
        end
        if (stage5_go && word5.first && info5.reload && info5.has_slot && (info5.slot == SLOT_BITS'(i))) begin
          slot_pending[i] <= info5.labelled;
        end else if (result_ready[slot_tag[i]]) begin
          slot_pending[i] <= 1'b0;
        end
      end
    end
  end

  // One gate a slot, open in any cycle that loads a field of the slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic       index_load;
    logic       header_load;
    logic       clear_load;
    logic       data_load;
    logic       reload_load;
    logic       label_load;
    logic       slot_clk;
    context_t   image;
    logic [8:0] index;
    logic [2:0] tag;

    assign index_load  = stage0_pin && !lookup_hit && (lookup_slot == SLOT_BITS'(i));
    assign header_load = header_write && (stage2.slot == SLOT_BITS'(i));
    assign clear_load  = clear_valid && (info3.slot == SLOT_BITS'(i));
    assign data_load   = stage5_go && word5.last && info5.has_slot && (info5.slot == SLOT_BITS'(i));
    assign reload_load = stage5_go && word5.first && info5.reload && info5.has_slot && (info5.slot == SLOT_BITS'(i));
    assign label_load  = slot_pending[i] && result_ready[tag];

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (index_load || header_load || clear_load || data_load || reload_load || label_load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (index_load) begin
        index <= frag_index;
      end
      if (header_load) begin
        if (!stage2.slot_hit) begin
          image <= source;
        end
        image[HEADER_BITS-1:0] <= header_next[HEADER_BITS-1:0];
      end
      if (clear_load) begin
        image.state <= S_IDLE;
      end
      if (data_load) begin
        image.crc        <= crc_next;
        image.last_byte  <= last_next;
        image.head       <= head_next;
        image.tail       <= tail_next;
        image.seq_expect <= seq_next;
        image.seq_valid  <= seq_valid_next;
      end
      // A start without label takes the default route at once
      if (reload_load) begin
        tag <= info5.tag;
        if (!info5.labelled) begin
          image.hit        <= 1'b1;
          image.beam       <= cfg_default_beam;
          image.class_code <= cfg_default_class;
        end
      end else if (label_load) begin
        image.hit        <= result_hit[tag];
        image.beam       <= result_beam[tag];
        image.class_code <= result_class[tag];
      end
    end

    assign slot_image[i] = image;
    assign slot_index[i] = index;
    assign slot_tag[i]   = tag;
  end

endmodule
