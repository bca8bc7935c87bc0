// -----------------------------------------------------------------------------
// bru_datapath.sv : ingress to cell store datapath
// -----------------------------------------------------------------------------
module bru_datapath #(
  parameter int WB_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // ingress stream
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [5:0]           s_axis_tuser,
  // context SRAMs
  output logic                 ctx_men,
  output logic                 ctx_wen,
  output logic                 ctx_ren,
  output logic [8:0]           ctx_addr,
  output logic [127:0]         ctx_din,
  input  logic [127:0]         ctx_dout,
  // bank SRAMs
  output logic [3:0]           bank_men,
  output logic [3:0]           bank_wen,
  output logic [3:0]           bank_ren,
  output logic [3:0][8:0]      bank_addr,
  output logic [3:0][63:0]     bank_din,
  output logic [3:0][63:0]     bank_bm,
  input  logic [3:0][63:0]     bank_dout,
  // label lookup
  output logic                 lkp_valid,
  output logic [1:0]           lkp_type,
  output logic [47:0]          lkp_label,
  input  logic                 lkp_hold,
  input  logic                 res_valid,
  input  logic                 res_hit,
  input  logic [4:0]           res_beam,
  input  logic [1:0]           res_class,
  // completion queue push
  output logic                 cq_valid,
  output logic [6:0]           cq_head,
  output logic [6:0]           cq_offset,
  output logic [4:0]           cq_beam,
  output logic [1:0]           cq_class,
  output logic [1:0]           cq_proto,
  // egress reads
  input  logic                 rd_valid,
  input  logic [6:0]           rd_cell,
  input  logic [3:0]           rd_word,
  output logic [63:0]          rd_data,
  // link table read and cell release
  input  logic [6:0]           lnk_cell,
  output logic [6:0]           lnk_next,
  output logic [127:0]         tail_map,
  input  logic                 fr_valid,
  input  logic [6:0]           fr_cell,
  // configuration and status
  input  logic                 cfg_ptype_comp,
  input  logic [4:0]           cfg_default_beam,
  input  logic [1:0]           cfg_default_class,
  input  logic [31:0]          cfg_age_period,
  input  logic [31:0]          cfg_age_next,
  input  logic                 cfg_age_write,
  output logic                 init_done,
  output logic [bru_pkg::EVT_COUNT-1:0] evt
);

  import bru_pkg::*;

  localparam int RECORDS = 4;

  // ---------------------------------------------------------------------------
  // Ingress and parser
  // ---------------------------------------------------------------------------
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic [5:0]  in_user;
  logic        in_take;
  logic        freeze;
  logic        slot_ok;
  logic        reserve_hold;
  logic        expire_request;
  logic [8:0]  expire_index;
  logic        expire_grant;
  logic        expire_busy;
  logic        frag_valid;
  logic [2:0]  frag_type;
  logic [8:0]  frag_index;
  logic [10:0] frag_ppdu_length;
  logic [11:0] frag_total_length;
  logic        frag_use_crc;
  logic [3:0]  frag_header_length;
  logic [1:0]  frag_proto;
  logic        frag_labelled;
  logic        frag_format;
  logic [2:0]  frag_label_tag;
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_count;
  logic        word_first;
  logic        word_last;
  logic        word_format;
  logic        lkp_pending;
  logic        frag_event;

  bru_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .word_valid    (in_valid),
    .word_data     (in_data),
    .word_keep     (in_keep),
    .word_last     (in_last),
    .word_user     (in_user),
    .word_take     (in_take)
  );

  bru_parser u_parser (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_ptype_comp     (cfg_ptype_comp),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_keep            (in_keep),
    .in_last            (in_last),
    .in_user            (in_user),
    .in_take            (in_take),
    .freeze             (freeze),
    .slot_ok            (slot_ok),
    .reserve_hold       (reserve_hold),
    .lkp_hold           (lkp_hold),
    .expire_request     (expire_request),
    .expire_index       (expire_index),
    .expire_grant       (expire_grant),
    .frag_valid         (frag_valid),
    .frag_type          (frag_type),
    .frag_index         (frag_index),
    .frag_ppdu_length   (frag_ppdu_length),
    .frag_total_length  (frag_total_length),
    .frag_use_crc       (frag_use_crc),
    .frag_header_length (frag_header_length),
    .frag_proto         (frag_proto),
    .frag_labelled      (frag_labelled),
    .frag_format        (frag_format),
    .frag_label_tag     (frag_label_tag),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_count         (word_count),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_format        (word_format),
    .lkp_pending        (lkp_pending),
    .lkp_valid          (lkp_valid),
    .lkp_type           (lkp_type),
    .lkp_label          (lkp_label),
    .frag_event         (frag_event)
  );

  // ---------------------------------------------------------------------------
  // Context pipeline
  // ---------------------------------------------------------------------------
  logic [7:0]           result_ready;
  logic [7:0]           result_hit;
  logic [7:0][4:0]      result_beam;
  logic [7:0][1:0]      result_class;
  logic                 live_valid;
  logic [8:0]           live_index;
  logic                 live_value;
  logic                 clear_valid;
  logic [8:0]           clear_index;
  logic [7:0]           avail;
  logic                 avail_low;
  logic [6:0]           reserve_count;
  logic [6:0]           return_header;
  logic [6:0]           return_format;
  logic [6:0]           return_check;
  logic [6:0]           return_label;
  logic                 take_valid;
  logic [6:0]           take_cell;
  logic                 link_valid;
  logic [6:0]           link_cell;
  logic                 first_valid;
  logic [6:0]           first_head;
  logic [6:0]           first_tail;
  logic                 pipe_last;
  logic                 chain_full;
  logic [6:0]           pipe_head;
  logic [6:0]           pipe_tail;
  logic                 miss_append;
  logic [6:0]           miss_head;
  logic [6:0]           miss_tail;
  logic                 miss_event;
  logic [3:0]           push_valid;
  logic [3:0][8:0]      push_addr;
  logic [3:0][7:0]      push_mask;
  logic [3:0][63:0]     push_data;
  logic                 done_valid;
  logic                 done_end;
  logic                 done_full;
  logic                 record_valid;
  logic [6:0]           record_head;
  logic [6:0]           record_tail;
  logic [11:0]          record_length;
  logic [1:0]           record_proto;
  logic [6:0]           record_reserve;
  logic                 record_pending;
  logic [2:0]           record_tag;
  logic                 record_hit;
  logic [4:0]           record_beam;
  logic [1:0]           record_class;
  logic [EVT_COUNT-1:0] pipe_events;
  logic [3:0]           record_count;
  logic                 record_full;

  bru_ctx_pipe u_ctx_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .freeze             (freeze),
    .cfg_default_beam   (cfg_default_beam),
    .cfg_default_class  (cfg_default_class),
    .frag_valid         (frag_valid),
    .frag_type          (frag_type),
    .frag_index         (frag_index),
    .frag_ppdu_length   (frag_ppdu_length),
    .frag_total_length  (frag_total_length),
    .frag_use_crc       (frag_use_crc),
    .frag_header_length (frag_header_length),
    .frag_proto         (frag_proto),
    .frag_labelled      (frag_labelled),
    .frag_format        (frag_format),
    .frag_label_tag     (frag_label_tag),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_count         (word_count),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_format        (word_format),
    .slot_ok            (slot_ok),
    .init_done          (init_done),
    .ctx_men            (ctx_men),
    .ctx_wen            (ctx_wen),
    .ctx_ren            (ctx_ren),
    .ctx_addr           (ctx_addr),
    .ctx_din            (ctx_din),
    .ctx_dout           (ctx_dout),
    .result_ready       (result_ready),
    .result_hit         (result_hit),
    .result_beam        (result_beam),
    .result_class       (result_class),
    .live_valid         (live_valid),
    .live_index         (live_index),
    .live_value         (live_value),
    .clear_valid        (clear_valid),
    .clear_index        (clear_index),
    .expire_index       (expire_index),
    .expire_busy        (expire_busy),
    .avail              (avail),
    .reserve_count      (reserve_count),
    .return_header      (return_header),
    .return_format      (return_format),
    .return_check       (return_check),
    .take_valid         (take_valid),
    .take_cell          (take_cell),
    .link_valid         (link_valid),
    .link_cell          (link_cell),
    .first_valid        (first_valid),
    .first_head         (first_head),
    .first_tail         (first_tail),
    .last_valid         (pipe_last),
    .last_head          (pipe_head),
    .last_tail          (pipe_tail),
    .push_valid         (push_valid),
    .push_addr          (push_addr),
    .push_mask          (push_mask),
    .push_data          (push_data),
    .done_valid         (done_valid),
    .done_end           (done_end),
    .done_full          (done_full),
    .record_valid       (record_valid),
    .record_head        (record_head),
    .record_tail        (record_tail),
    .record_length      (record_length),
    .record_proto       (record_proto),
    .record_reserve     (record_reserve),
    .record_pending     (record_pending),
    .record_tag         (record_tag),
    .record_hit         (record_hit),
    .record_beam        (record_beam),
    .record_class       (record_class),
    .events             (pipe_events)
  );

  // ---------------------------------------------------------------------------
  // Aging
  // ---------------------------------------------------------------------------
  bru_aging u_aging (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_age_period (cfg_age_period),
    .cfg_age_next   (cfg_age_next),
    .cfg_age_write  (cfg_age_write),
    .touch_valid    (frag_valid && (frag_type != 3'd3) && (frag_type != 3'd4)),
    .touch_index    (frag_index),
    .live_valid     (live_valid),
    .live_index     (live_index),
    .live_value     (live_value),
    .clear_valid    (clear_valid),
    .clear_index    (clear_index),
    .expire_request (expire_request),
    .expire_index   (expire_index),
    .expire_busy    (expire_busy),
    .expire_grant   (expire_grant)
  );

  // ---------------------------------------------------------------------------
  // Cell manager
  // ---------------------------------------------------------------------------
  bru_cell_mgr u_cell_mgr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve_count (reserve_count),
    .return_header (return_header),
    .return_format (return_format),
    .return_check  (return_check),
    .return_label  (return_label),
    .avail_low     (avail_low),
    .avail         (avail),
    .take_valid    (take_valid),
    .take_cell     (take_cell),
    .link_valid    (link_valid),
    .link_cell     (link_cell),
    .first_valid   (first_valid),
    .first_head    (first_head),
    .first_tail    (first_tail),
    .last_valid    (pipe_last || miss_append),
    .last_head     (pipe_last ? pipe_head : miss_head),
    .last_tail     (pipe_last ? pipe_tail : miss_tail),
    .chain_full    (chain_full),
    .fr_valid      (fr_valid),
    .fr_cell       (fr_cell),
    .lnk_cell      (lnk_cell),
    .lnk_next      (lnk_next),
    .tail_map      (tail_map)
  );

  // ---------------------------------------------------------------------------
  // Bank slices
  // ---------------------------------------------------------------------------
  logic [3:0]       bank_full;
  logic [3:0][5:0]  bank_pushed;
  logic [3:0][5:0]  bank_written;
  logic [3:0][63:0] bank_capture;
  logic [1:0]       read_bank1;
  logic [1:0]       read_bank2;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bru_bank #(
      .WB_DEPTH (WB_DEPTH)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push_valid   (push_valid[b]),
      .push_addr    (push_addr[b]),
      .push_data    (push_data[b]),
      .push_mask    (push_mask[b]),
      .read_valid   (rd_valid && (rd_word[1:0] == 2'(b))),
      .read_addr    ({rd_cell, rd_word[3:2]}),
      .read_capture (bank_capture[b]),
      .sram_men     (bank_men[b]),
      .sram_wen     (bank_wen[b]),
      .sram_ren     (bank_ren[b]),
      .sram_addr    (bank_addr[b]),
      .sram_din     (bank_din[b]),
      .sram_bm      (bank_bm[b]),
      .sram_dout    (bank_dout[b]),
      .full         (bank_full[b]),
      .pushed       (bank_pushed[b]),
      .written      (bank_written[b])
    );
  end

  assign freeze = (|bank_full) || record_full || chain_full;

  // Read data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank1 <= '0;
      read_bank2 <= '0;
    end else begin
      read_bank1 <= rd_word[1:0];
      read_bank2 <= read_bank1;
    end
  end

  assign rd_data = bank_capture[read_bank2];

  // ---------------------------------------------------------------------------
  // Completion records and write fence
  // ---------------------------------------------------------------------------
  bru_complete #(
    .DEPTH (RECORDS)
  ) u_complete (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .claim_valid    (lkp_pending),
    .claim_tag      (frag_label_tag),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_beam       (res_beam),
    .res_class      (res_class),
    .result_ready   (result_ready),
    .result_hit     (result_hit),
    .result_beam    (result_beam),
    .result_class   (result_class),
    .record_valid   (record_valid),
    .record_head    (record_head),
    .record_tail    (record_tail),
    .record_length  (record_length),
    .record_proto   (record_proto),
    .record_reserve (record_reserve),
    .record_pending (record_pending),
    .record_tag     (record_tag),
    .record_hit     (record_hit),
    .record_beam    (record_beam),
    .record_class   (record_class),
    .bank_push      (push_valid),
    .bank_pushed    (bank_pushed),
    .bank_written   (bank_written),
    .append_busy    (pipe_last || chain_full),
    .miss_append    (miss_append),
    .miss_head      (miss_head),
    .miss_tail      (miss_tail),
    .return_label   (return_label),
    .miss_event     (miss_event),
    .count          (record_count),
    .full           (record_full),
    .cq_valid       (cq_valid),
    .cq_head        (cq_head),
    .cq_offset      (cq_offset),
    .cq_beam        (cq_beam),
    .cq_class       (cq_class),
    .cq_proto       (cq_proto)
  );

  // ---------------------------------------------------------------------------
  // Starts wait while the store is low and an end may still return cells
  // ---------------------------------------------------------------------------
  logic [3:0] ends_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_open <= '0;
    end else begin
      ends_open <= ends_open
                 + 4'(frag_valid && ((frag_type == 3'd2) || (frag_type == 3'd3)))
                 - 4'(done_valid && (done_end || done_full));
    end
  end

  assign reserve_hold = avail_low && ((ends_open != '0) || (record_count != '0));

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt <= '0;
    end else begin
      evt                  <= pipe_events;
      evt[EVT_FRAG]        <= frag_event;
      evt[EVT_DROP_LABEL]  <= miss_event;
      evt[EVT_DELIVERED]   <= 1'b0;
      evt[EVT_DROP_RING]   <= 1'b0;
    end
  end

endmodule
