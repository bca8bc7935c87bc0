// -----------------------------------------------------------------------------
// bru_output_stage.sv : credit FIFO and two-entry output register
// -----------------------------------------------------------------------------
module bru_output_stage #(
  parameter int WIDTH       = 64,
  parameter int DEPTH       = 3,
  parameter int CLAIM_DELAY = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             claim,
  output logic             room,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_BITS    = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(DEPTH + 2);

  // ===========================================================================
  // Credits
  // ===========================================================================
  // A claim reserves one FIFO entry for a word that will arrive on in_valid
  // later. The credit returns when that word moves into the output register,
  // so the FIFO never overflows. With CLAIM_DELAY = 1 the producer claims one
  // cycle after room granted it, so room itself is counted as pending.

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [CREDIT_BITS-1:0] pending;
  logic                   take;

  assign credits_next = credits + CREDIT_BITS'(claim) - CREDIT_BITS'(take);
  assign pending      = (CLAIM_DELAY != 0) ? CREDIT_BITS'(room) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      room    <= 1'b0;
    end else begin
      credits <= credits_next;
      room    <= enable && (credits_next + pending < CREDIT_BITS'(DEPTH));
    end
  end

  // ===========================================================================
  // FIFO
  // ===========================================================================

  logic [WIDTH-1:0]      store [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  stored;
  logic                  skid_valid;
  logic                  accept;
  logic                  feed_valid;
  logic [WIDTH-1:0]      feed_data;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      oldest;

  // Oldest entry, with the read bounded to the DEPTH entries that exist
  always_comb begin
    oldest = store[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        oldest = store[i];
      end
    end
  end

  // Words pass straight to the output register while the FIFO is empty
  assign stored     = (count != '0);
  assign accept     = !skid_valid;
  assign feed_valid = stored || in_valid;
  assign feed_data  = stored ? oldest : in_data;
  assign take       = feed_valid && accept;
  assign push       = in_valid && (stored || !accept);
  assign pop        = stored && accept;

  // One gate an entry, open in the cycle the entry is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign store[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ===========================================================================
  // Output register and skid entry
  // ===========================================================================
  // out_ready only steers the load enables below, so a sink ready from the
  // port sees no other logic.

  logic             load_out;
  logic [WIDTH-1:0] skid_data;
  logic             out_clk;
  logic             skid_clk;

  assign load_out = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      out_valid  <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  bru_clock_gate u_cg_out (
    .clk       (clk),
    .enable    ((load_out && (skid_valid || take)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= feed_data;
    end
  end

  bru_clock_gate u_cg_skid (
    .clk       (clk),
    .enable    (!load_out && take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= feed_data;
  end

endmodule
