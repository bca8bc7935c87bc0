// -----------------------------------------------------------------------------
// bru.sv : burst reassembly unit top level
// -----------------------------------------------------------------------------
module bru #(
  parameter int WB_DEPTH = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        preset_n,

  // Ingress stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [5:0]  s_axis_tuser,

  // Egress stream
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [4:0]  m_axis_tdest,
  output logic [15:0] m_axis_tuser,

  // Descriptor port
  input  logic        dsc_req_valid,
  output logic        dsc_req_ready,
  input  logic [4:0]  dsc_req_beam,
  output logic        dsc_rsp_valid,
  input  logic        dsc_rsp_ready,
  output logic [31:0] dsc_rsp_data,
  output logic        dsc_rsp_empty,
  output logic [31:0] dsc_nonempty,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import bru_pkg::*;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_reset_n;
  logic apb_reset_n;
  logic label_block;

  bru_reset_sync_core u_rst_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n),
    .label_block (label_block)
  );

  bru_reset_sync u_rst_apb (
    .clk         (pclk),
    .async_rst_n (preset_n),
    .test_mode   (test_mode),
    .rst_n       (apb_reset_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // ===========================================================================
  // Internal nets
  // ===========================================================================

  // Context RAMs
  logic         ctx_men;
  logic         ctx_wen;
  logic         ctx_ren;
  logic [8:0]   ctx_addr;
  logic [127:0] ctx_din;
  logic [127:0] ctx_dout;
  logic [127:0] ctx_bm;

  // Bank RAMs
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_din;
  logic [3:0][63:0] bank_bm;
  logic [3:0][63:0] bank_dout;

  // Label lookup
  logic        lkp_valid;
  logic [1:0]  lkp_type;
  logic [47:0] lkp_label;
  logic        lkp_hold;
  logic        res_valid;
  logic        res_hit;
  logic [4:0]  res_beam;
  logic [1:0]  res_class;

  // Label RAM
  logic        lbl_men;
  logic        lbl_wen;
  logic        lbl_ren;
  logic [8:0]  lbl_addr;
  logic [31:0] lbl_din;
  logic [31:0] lbl_dout;
  logic [31:0] lbl_bm;

  // Completion queue
  logic        cq_valid;
  logic [6:0]  cq_head;
  logic [6:0]  cq_offset;
  logic [4:0]  cq_beam;
  logic [1:0]  cq_class;
  logic [1:0]  cq_proto;

  // Egress reads and cell release
  logic         rd_valid;
  logic [6:0]   rd_cell;
  logic [3:0]   rd_word;
  logic [63:0]  rd_data;
  logic [6:0]   lnk_cell;
  logic [6:0]   lnk_next;
  logic [127:0] tail_map;
  logic         fr_valid;
  logic [6:0]   fr_cell;

  // Ring reservation and commit
  logic        rsv_valid;
  logic [4:0]  rsv_beam;
  logic        rsv_ok;
  logic        cmt_valid;
  logic [4:0]  cmt_beam;
  logic [31:0] cmt_data;

  // Descriptor RAM
  logic        dsc_a_men;
  logic        dsc_a_wen;
  logic [8:0]  dsc_a_addr;
  logic [31:0] dsc_a_din;
  logic        dsc_b_men;
  logic        dsc_b_ren;
  logic [8:0]  dsc_b_addr;
  logic [31:0] dsc_b_dout;
  logic        dsc_low;
  logic [31:0] dsc_a_bm;
  logic [31:0] dsc_b_bm;
  logic [31:0] dsc_b_din;

  // Configuration and status
  logic                 cfg_ptype_comp;
  logic [4:0]           cfg_default_beam;
  logic [1:0]           cfg_default_class;
  logic [31:0]          cfg_age_period;
  logic [31:0]          cfg_age_next;
  logic                 cfg_age_write;
  logic                 init_done;
  logic [EVT_COUNT-1:0] datapath_evt;
  logic [EVT_COUNT-1:0] egress_evt;
  logic [EVT_COUNT-1:0] evt;

  // APB crossing
  logic        apb_request;
  logic        apb_held_write;
  logic [9:0]  apb_held_address;
  logic [31:0] apb_held_data;
  logic        apb_acknowledge;
  logic [31:0] apb_read_data;
  logic        core_ready;

  // Label table access
  logic        table_valid;
  logic        table_write;
  logic [8:0]  table_row;
  logic [31:0] table_data;
  logic        table_done;
  logic [31:0] table_read_data;

  // ===========================================================================
  // Data path
  // ===========================================================================
  bru_datapath #(
    .WB_DEPTH (WB_DEPTH)
  ) u_datapath (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tuser      (s_axis_tuser),
    .ctx_men           (ctx_men),
    .ctx_wen           (ctx_wen),
    .ctx_ren           (ctx_ren),
    .ctx_addr          (ctx_addr),
    .ctx_din           (ctx_din),
    .ctx_dout          (ctx_dout),
    .bank_men          (bank_men),
    .bank_wen          (bank_wen),
    .bank_ren          (bank_ren),
    .bank_addr         (bank_addr),
    .bank_din          (bank_din),
    .bank_bm           (bank_bm),
    .bank_dout         (bank_dout),
    .lkp_valid         (lkp_valid),
    .lkp_type          (lkp_type),
    .lkp_label         (lkp_label),
    .lkp_hold          (lkp_hold),
    .res_valid         (res_valid),
    .res_hit           (res_hit),
    .res_beam          (res_beam),
    .res_class         (res_class),
    .cq_valid          (cq_valid),
    .cq_head           (cq_head),
    .cq_offset         (cq_offset),
    .cq_beam           (cq_beam),
    .cq_class          (cq_class),
    .cq_proto          (cq_proto),
    .rd_valid          (rd_valid),
    .rd_cell           (rd_cell),
    .rd_word           (rd_word),
    .rd_data           (rd_data),
    .lnk_cell          (lnk_cell),
    .lnk_next          (lnk_next),
    .tail_map          (tail_map),
    .fr_valid          (fr_valid),
    .fr_cell           (fr_cell),
    .cfg_ptype_comp    (cfg_ptype_comp),
    .cfg_default_beam  (cfg_default_beam),
    .cfg_default_class (cfg_default_class),
    .cfg_age_period    (cfg_age_period),
    .cfg_age_next      (cfg_age_next),
    .cfg_age_write     (cfg_age_write),
    .init_done         (init_done),
    .evt               (datapath_evt)
  );

  // ===========================================================================
  // Egress
  // ===========================================================================
  bru_egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .cq_valid      (cq_valid),
    .cq_head       (cq_head),
    .cq_offset     (cq_offset),
    .cq_beam       (cq_beam),
    .cq_class      (cq_class),
    .cq_proto      (cq_proto),
    .rd_valid      (rd_valid),
    .rd_cell       (rd_cell),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .lnk_cell      (lnk_cell),
    .lnk_next      (lnk_next),
    .tail_map      (tail_map),
    .fr_valid      (fr_valid),
    .fr_cell       (fr_cell),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .rsv_valid     (rsv_valid),
    .rsv_beam      (rsv_beam),
    .rsv_ok        (rsv_ok),
    .cmt_valid     (cmt_valid),
    .cmt_beam      (cmt_beam),
    .cmt_data      (cmt_data),
    .evt           (egress_evt)
  );

  // ===========================================================================
  // Descriptor rings
  // ===========================================================================
  bru_dsc_rings u_rings (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .rsv_valid     (rsv_valid),
    .rsv_beam      (rsv_beam),
    .rsv_ok        (rsv_ok),
    .cmt_valid     (cmt_valid),
    .cmt_beam      (cmt_beam),
    .cmt_data      (cmt_data),
    .dsc_req_valid (dsc_req_valid),
    .dsc_req_ready (dsc_req_ready),
    .dsc_req_beam  (dsc_req_beam),
    .dsc_rsp_valid (dsc_rsp_valid),
    .dsc_rsp_ready (dsc_rsp_ready),
    .dsc_rsp_data  (dsc_rsp_data),
    .dsc_rsp_empty (dsc_rsp_empty),
    .dsc_nonempty  (dsc_nonempty),
    .a_men         (dsc_a_men),
    .a_wen         (dsc_a_wen),
    .a_addr        (dsc_a_addr),
    .a_din         (dsc_a_din),
    .b_men         (dsc_b_men),
    .b_ren         (dsc_b_ren),
    .b_addr        (dsc_b_addr),
    .b_dout        (dsc_b_dout)
  );

  // ===========================================================================
  // Label lookup
  // ===========================================================================
  bru_label u_label (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .ram_block       (label_block),
    .lkp_valid       (lkp_valid),
    .lkp_type        (lkp_type),
    .lkp_label       (lkp_label),
    .lkp_hold        (lkp_hold),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_beam        (res_beam),
    .res_class       (res_class),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_row       (table_row),
    .table_data      (table_data),
    .table_done      (table_done),
    .table_read_data (table_read_data),
    .ram_men         (lbl_men),
    .ram_wen         (lbl_wen),
    .ram_ren         (lbl_ren),
    .ram_addr        (lbl_addr),
    .ram_din         (lbl_din),
    .ram_dout        (lbl_dout)
  );

  // ===========================================================================
  // Registers and APB
  // ===========================================================================
  assign evt = datapath_evt | egress_evt;

  bru_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request           (apb_request),
    .held_write        (apb_held_write),
    .held_address      (apb_held_address),
    .held_data         (apb_held_data),
    .acknowledge       (apb_acknowledge),
    .read_data         (apb_read_data),
    .ready             (core_ready),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_data        (table_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .cfg_ptype_comp    (cfg_ptype_comp),
    .cfg_default_beam  (cfg_default_beam),
    .cfg_default_class (cfg_default_class),
    .age_period        (cfg_age_period),
    .age_period_next   (cfg_age_next),
    .age_write         (cfg_age_write),
    .init_done         (init_done),
    .evt               (evt)
  );

  bru_apb u_apb (
    .clk          (pclk),
    .rst_n        (apb_reset_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .request      (apb_request),
    .held_write   (apb_held_write),
    .held_address (apb_held_address),
    .held_data    (apb_held_data),
    .acknowledge  (apb_acknowledge),
    .read_data    (apb_read_data),
    .core_ready   (core_ready)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  // Whole-word writes on the context, label and descriptor RAMs
  assign ctx_bm    = '1;
  assign lbl_bm    = '1;
  assign dsc_a_bm  = '1;
  assign dsc_low   = 1'b0;
  assign dsc_b_bm  = '0;
  assign dsc_b_din = '0;

  bru_sram_512x64 u_ctx_ram0 (
    .clk  (core_clk),
    .men  (ctx_men),
    .wen  (ctx_wen),
    .ren  (ctx_ren),
    .addr (ctx_addr),
    .din  (ctx_din[63:0]),
    .bm   (ctx_bm[63:0]),
    .dout (ctx_dout[63:0])
  );

  bru_sram_512x64 u_ctx_ram1 (
    .clk  (core_clk),
    .men  (ctx_men),
    .wen  (ctx_wen),
    .ren  (ctx_ren),
    .addr (ctx_addr),
    .din  (ctx_din[127:64]),
    .bm   (ctx_bm[127:64]),
    .dout (ctx_dout[127:64])
  );

  bru_sram_512x64 u_bank0_ram (
    .clk  (core_clk),
    .men  (bank_men[0]),
    .wen  (bank_wen[0]),
    .ren  (bank_ren[0]),
    .addr (bank_addr[0]),
    .din  (bank_din[0]),
    .bm   (bank_bm[0]),
    .dout (bank_dout[0])
  );

  bru_sram_512x64 u_bank1_ram (
    .clk  (core_clk),
    .men  (bank_men[1]),
    .wen  (bank_wen[1]),
    .ren  (bank_ren[1]),
    .addr (bank_addr[1]),
    .din  (bank_din[1]),
    .bm   (bank_bm[1]),
    .dout (bank_dout[1])
  );

  bru_sram_512x64 u_bank2_ram (
    .clk  (core_clk),
    .men  (bank_men[2]),
    .wen  (bank_wen[2]),
    .ren  (bank_ren[2]),
    .addr (bank_addr[2]),
    .din  (bank_din[2]),
    .bm   (bank_bm[2]),
    .dout (bank_dout[2])
  );

  bru_sram_512x64 u_bank3_ram (
    .clk  (core_clk),
    .men  (bank_men[3]),
    .wen  (bank_wen[3]),
    .ren  (bank_ren[3]),
    .addr (bank_addr[3]),
    .din  (bank_din[3]),
    .bm   (bank_bm[3]),
    .dout (bank_dout[3])
  );

  bru_sram_512x32 u_lbl_ram (
    .clk  (core_clk),
    .men  (lbl_men),
    .wen  (lbl_wen),
    .ren  (lbl_ren),
    .addr (lbl_addr),
    .din  (lbl_din),
    .bm   (lbl_bm),
    .dout (lbl_dout)
  );

  // Port A writes and port B reads
  bru_sram_2p_512x32 u_dsc_ram (
    .a_clk  (core_clk),
    .a_men  (dsc_a_men),
    .a_wen  (dsc_a_wen),
    .a_ren  (dsc_low),
    .a_addr (dsc_a_addr),
    .a_din  (dsc_a_din),
    .a_bm   (dsc_a_bm),
    .a_dout (),
    .b_clk  (core_clk),
    .b_men  (dsc_b_men),
    .b_wen  (dsc_low),
    .b_ren  (dsc_b_ren),
    .b_addr (dsc_b_addr),
    .b_din  (dsc_b_din),
    .b_bm   (dsc_b_bm),
    .b_dout (dsc_b_dout)
  );

endmodule
