// -----------------------------------------------------------------------------
// bru_bank.sv : one bank slice of the cell store
// -----------------------------------------------------------------------------
module bru_bank #(
  parameter int WB_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // buffered write
  input  logic        push_valid,
  input  logic [8:0]  push_addr,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_mask,
  // egress read, always served
  input  logic        read_valid,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_capture,
  // SRAM
  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  output logic [63:0] sram_bm,
  input  logic [63:0] sram_dout,
  // flow control and write fence
  output logic        full,
  output logic [5:0]  pushed,
  output logic [5:0]  written
);

  localparam int POINTER_BITS = (WB_DEPTH > 4) ? 3 : ((WB_DEPTH > 2) ? 2 : 1);

  logic [WB_DEPTH-1:0][8:0]  entry_addr;
  logic [WB_DEPTH-1:0][63:0] entry_data;
  logic [WB_DEPTH-1:0][7:0]  entry_mask;
  logic [POINTER_BITS-1:0]   head;
  logic [POINTER_BITS-1:0]   tail;
  logic [POINTER_BITS:0]     count;
  logic [POINTER_BITS:0]     count_next;
  logic                      drain;
  logic                      direct;
  logic                      store;
  logic [7:0]                write_mask;
  logic                      buffer_clk;

  // Port schedule
  assign drain  = !read_valid && (count != '0);
  assign direct = !read_valid && (count == '0) && push_valid;
  assign store  = push_valid && !direct;

  assign sram_ren   = read_valid;
  assign sram_wen   = drain || direct;
  assign sram_men   = read_valid || drain || direct;
  assign sram_addr  = read_valid ? read_addr : (drain ? entry_addr[head] : push_addr);
  assign sram_din   = drain ? entry_data[head] : push_data;
  assign write_mask = drain ? entry_mask[head] : push_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sram_bm[8*i +: 8] = {8{write_mask[i]}};
    end
  end

  // Write buffer
  bru_clock_gate u_cg (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (tail == POINTER_BITS'(i)) begin
        entry_addr[i] <= push_addr;
        entry_data[i] <= push_data;
        entry_mask[i] <= push_mask;
      end
    end
  end

  assign count_next = count + POINTER_BITS'(store) - POINTER_BITS'(drain);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      full        <= 1'b0;
      pushed      <= '0;
      written     <= '0;
    end else begin
      if (store) begin
        tail <= (tail == POINTER_BITS'(WB_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (drain) begin
        head <= (head == POINTER_BITS'(WB_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count       <= count_next;
      full        <= (count_next == (POINTER_BITS+1)'(WB_DEPTH));
      pushed      <= pushed + 6'(push_valid);
      written     <= written + 6'(drain || direct);
    end
  end

  // Read capture at the SRAM pins
  // The SRAM output holds its data until the next read, so the capture loads
  // only in the cycle after a read and sees the same value.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  bru_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture <= sram_dout;
  end

endmodule
