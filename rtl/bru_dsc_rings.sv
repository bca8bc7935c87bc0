// -----------------------------------------------------------------------------
// bru_dsc_rings.sv : per-beam descriptor rings and descriptor port
// -----------------------------------------------------------------------------
module bru_dsc_rings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic        rsv_valid,
  input  logic [4:0]  rsv_beam,
  output logic        rsv_ok,
  input  logic        cmt_valid,
  input  logic [4:0]  cmt_beam,
  input  logic [31:0] cmt_data,
  input  logic        dsc_req_valid,
  output logic        dsc_req_ready,
  input  logic [4:0]  dsc_req_beam,
  output logic        dsc_rsp_valid,
  input  logic        dsc_rsp_ready,
  output logic [31:0] dsc_rsp_data,
  output logic        dsc_rsp_empty,
  output logic [31:0] dsc_nonempty,
  output logic        a_men,
  output logic        a_wen,
  output logic [8:0]  a_addr,
  output logic [31:0] a_din,
  output logic        b_men,
  output logic        b_ren,
  output logic [8:0]  b_addr,
  input  logic [31:0] b_dout
);

  localparam int BEAMS = bru_pkg::BEAMS;

  // Response FIFO depth: three pops in flight plus the one that dsc_req_ready
  // may still grant before its claim is counted, for one pop per cycle
  localparam int RSP_DEPTH = 5;

  // ===========================================================================
  // Ring state
  // ===========================================================================
  // used counts committed plus reserved slots, so a ring is full exactly when
  // bit 4 of used is set.

  logic [3:0] head      [BEAMS];
  logic [4:0] committed [BEAMS];
  logic [4:0] used      [BEAMS];

  assign rsv_ok = !used[rsv_beam][4];

  // ===========================================================================
  // Pop request
  // ===========================================================================

  logic       request_valid;
  logic       request_granted;
  logic [4:0] request_beam;
  logic       pop;
  logic       pop_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid   <= 1'b0;
      request_granted <= 1'b0;
      request_beam    <= '0;
    end else begin
      request_valid   <= dsc_req_valid;
      request_granted <= dsc_req_ready;
      request_beam    <= dsc_req_beam;
    end
  end

  assign pop      = request_valid && request_granted;
  assign pop_read = pop && dsc_nonempty[request_beam];

  // ===========================================================================
  // Counters per ring
  // ===========================================================================

  for (genvar b = 0; b < BEAMS; b++) begin : g_ring
    logic       reserve_here;
    logic       commit_here;
    logic       pop_here;
    logic [4:0] committed_next;
    logic       ring_clk;

    assign reserve_here   = rsv_valid && rsv_ok && (rsv_beam == 5'(b));
    assign commit_here    = cmt_valid && (cmt_beam == 5'(b));
    assign pop_here       = pop && dsc_nonempty[b] && (request_beam == 5'(b));
    assign committed_next = committed[b] + 5'(commit_here) - 5'(pop_here);

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (reserve_here || commit_here || pop_here || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    always_ff @(posedge ring_clk or negedge rst_n) begin
      if (!rst_n) begin
        head[b]         <= '0;
        committed[b]    <= '0;
        used[b]         <= '0;
        dsc_nonempty[b] <= 1'b0;
      end else begin
        head[b]         <= head[b] + 4'(pop_here);
        committed[b]    <= committed_next;
        used[b]         <= used[b] + 5'(reserve_here) - 5'(pop_here);
        dsc_nonempty[b] <= (committed_next != '0);
      end
    end
  end

  // ===========================================================================
  // Port A, descriptor write
  // ===========================================================================
  // The slot is made visible to pops at the same edge that loads the write
  // registers, and the macro writes it one edge later. A pop loads its read
  // registers no earlier than that write edge, so the macro reads the slot
  // one edge after the write at the earliest.

  logic [3:0] commit_slot;
  logic       write_clk;

  assign commit_slot = head[cmt_beam] + committed[cmt_beam][3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
    end else begin
      a_men <= cmt_valid;
    end
  end

  bru_clock_gate u_cg_write (
    .clk       (clk),
    .enable    (cmt_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_addr <= '0;
      a_din  <= '0;
    end else begin
      a_addr <= {cmt_beam, commit_slot};
      a_din  <= cmt_data;
    end
  end

  assign a_wen = a_men;

  // ===========================================================================
  // Port B, head read
  // ===========================================================================
  // b_dout is captured with no logic in front of the flip-flop, because the
  // port B access time leaves little of the cycle. A pop of an empty ring
  // reads nothing and still takes its place in the pipeline.

  logic        b_read;
  logic [2:0]  pipe_valid;
  logic [2:0]  pipe_empty;
  logic [31:0] b_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read     <= 1'b0;
      b_addr     <= '0;
      pipe_valid <= '0;
      pipe_empty <= '0;
    end else begin
      b_read     <= pop_read;
      if (pop_read) begin
        b_addr <= {request_beam, head[request_beam]};
      end
      pipe_valid <= {pipe_valid[1:0], pop};
      pipe_empty <= {pipe_empty[1:0], !pop_read};
    end
  end

  assign b_men = b_read;
  assign b_ren = b_read;

  // The capture loads only in the cycle after a port B read, two cycles
  // after its pop, and holds the same value that the port keeps until the
  // next read.
  logic capture_clk;

  bru_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (pipe_valid[1] && !pipe_empty[1]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    b_capture <= b_dout;
  end

  // ===========================================================================
  // Response FIFO and stage
  // ===========================================================================

  logic [32:0] response_in;
  logic [32:0] response_out;

  assign response_in = pipe_empty[2] ? {1'b1, 32'd0} : {1'b0, b_capture};

  bru_output_stage #(
    .WIDTH       (33),
    .DEPTH       (RSP_DEPTH),
    .CLAIM_DELAY (1)
  ) u_response (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .claim     (pop),
    .room      (dsc_req_ready),
    .in_valid  (pipe_valid[2]),
    .in_data   (response_in),
    .out_valid (dsc_rsp_valid),
    .out_ready (dsc_rsp_ready),
    .out_data  (response_out)
  );

  assign dsc_rsp_empty = response_out[32];
  assign dsc_rsp_data  = response_out[31:0];

endmodule
