// -----------------------------------------------------------------------------
// bru_aging.sv : live and touched bitmaps, expiry scan
// -----------------------------------------------------------------------------
module bru_aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] cfg_age_period,
  input  logic [31:0] cfg_age_next,
  input  logic        cfg_age_write,
  // fragment header taken
  input  logic        touch_valid,
  input  logic [8:0]  touch_index,
  // context state written by the header phase
  input  logic        live_valid,
  input  logic [8:0]  live_index,
  input  logic        live_value,
  input  logic        clear_valid,
  input  logic [8:0]  clear_index,
  // expiry request to the parser
  output logic        expire_request,
  output logic [8:0]  expire_index,
  input  logic        expire_busy,
  input  logic        expire_grant
);

  localparam int CONTEXTS = bru_pkg::CONTEXTS;

  logic [CONTEXTS-1:0] live;
  logic [CONTEXTS-1:0] touched;
  logic                tick;
  logic                pass_active;
  logic                pass_pending;
  logic [8:0]          scan_index;
  logic                scan_live;
  logic                scan_touched;
  logic                scan_expire;
  logic                scan_step;
  logic                scan_clear;
  logic                touch_q;
  logic [8:0]          touch_index_q;
  logic                live_clk;
  logic                touched_clk;

  // Age tick, counted down from the period in two halves to keep the
  // borrow chain short. The count reloads from the period's next value, so
  // a write restarts it in the write's own cycle, and a tick due in that
  // cycle is dropped with the old count.
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        count_one;

  assign count_one = (count_high == '0) && (count_low == 16'd1);
  assign tick      = (cfg_age_period != '0) && count_one && !cfg_age_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low  <= '0;
      count_high <= '0;
    end else if (count_one || ((count_high == '0) && (count_low == '0)) || cfg_age_write) begin
      count_low  <= cfg_age_next[15:0];
      count_high <= cfg_age_next[31:16];
    end else if (count_low != '0) begin
      count_low  <= count_low - 16'd1;
    end else begin
      count_low  <= 16'hFFFF;
      count_high <= count_high - 16'd1;
    end
  end

  // Scan over every context, one per cycle unless an expiry waits for a slot
  assign scan_live      = live[scan_index];
  assign scan_touched   = touched[scan_index];
  assign scan_expire    = pass_active && scan_live && !scan_touched && !expire_busy;
  assign expire_index   = scan_index;
  assign scan_step      = pass_active && !touch_q && (!scan_expire || expire_grant);
  assign scan_clear     = pass_active && !touch_q && scan_live && scan_touched;

  // The request is registered. It can be stale by one cycle only after a
  // fragment header, and the parser grants no expiry in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expire_request <= 1'b0;
    end else begin
      expire_request <= scan_expire && !expire_grant;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_pending <= 1'b0;
      scan_index   <= '0;
    end else begin
      if (scan_step) begin
        scan_index <= scan_index + 9'd1;
      end
      if (scan_step && (scan_index == 9'(CONTEXTS - 1))) begin
        pass_active  <= pass_pending || tick;
        pass_pending <= 1'b0;
      end else if (tick) begin
        pass_active  <= 1'b1;
        pass_pending <= pass_active;
      end
    end
  end

  // Bitmaps, one write port each. The header phase and the late format
  // correction never write in the same cycle, and the scan clears a touched
  // bit only in a cycle without a fragment header.
  logic                live_write;
  logic [8:0]          live_address;
  logic                live_data;
  logic                touched_write;
  logic [8:0]          touched_address;
  logic [CONTEXTS-1:0] live_select;
  logic [CONTEXTS-1:0] touched_select;

  // Both bitmaps are written a cycle late, to keep the header phase and the
  // header decode off the 512-bit select. A context whose bit is still old
  // is in flight, so the scan skips it anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_write    <= 1'b0;
      live_address  <= '0;
      live_data     <= 1'b0;
      touch_q       <= 1'b0;
      touch_index_q <= '0;
    end else begin
      live_write    <= live_valid || clear_valid;
      live_address  <= live_valid ? live_index : clear_index;
      live_data     <= live_valid && live_value;
      touch_q       <= touch_valid;
      touch_index_q <= touch_index;
    end
  end

  assign touched_write   = touch_q || scan_clear;
  assign touched_address = touch_q ? touch_index_q : scan_index;

  bru_decoder512 u_live_decoder (
    .address (live_address),
    .select  (live_select)
  );

  bru_decoder512 u_touched_decoder (
    .address (touched_address),
    .select  (touched_select)
  );

  bru_clock_gate u_cg_live (
    .clk       (clk),
    .enable    (live_write),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  bru_clock_gate u_cg_touched (
    .clk       (clk),
    .enable    (touched_write),
    .scan_en   (scan_en),
    .gated_clk (touched_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (live_select[i]) begin
          live[i] <= live_data;
        end
      end
    end
  end

  always_ff @(posedge touched_clk or negedge rst_n) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (touched_select[i]) begin
          touched[i] <= touch_q;
        end
      end
    end
  end

endmodule
