// -----------------------------------------------------------------------------
// bru_completion_queue.sv : queue of completed packets, one entry per cell
// -----------------------------------------------------------------------------
module bru_completion_queue #(
  parameter int WIDTH   = 23,
  parameter int ENTRIES = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(ENTRIES);

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [WIDTH-1:0]    entry [ENTRIES];

  // ===========================================================================
  // Storage
  // ===========================================================================
  // Every entry has its own clock gate, opened only in the cycle it is
  // written, so the entries need no load-enable multiplexers. Every queued
  // packet holds at least one of the ENTRIES cells, so at most ENTRIES - 1
  // entries wait behind the head register and the pointers never meet from
  // the full side.

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign write = push && (write_ptr == PTR_BITS'(i));

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // ===========================================================================
  // Pointers and head register
  // ===========================================================================
  // The head register holds the oldest packet, so the 128-way read
  // multiplexer ends in a flip-flop. A push into an empty queue goes straight
  // to the head register and its entry is skipped.

  logic waiting;
  logic refill;
  logic load;

  assign waiting = (write_ptr != read_ptr);
  assign refill  = !head_valid || pop;
  assign load    = refill && (waiting || push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (refill) begin
        head_valid <= waiting || push;
      end
    end
  end

  logic head_clk;

  bru_clock_gate u_cg_head (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= waiting ? entry[read_ptr] : push_data;
    end
  end

endmodule
