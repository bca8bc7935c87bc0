// -----------------------------------------------------------------------------
// bru_complete.sv : label results, completion records, write fence
// -----------------------------------------------------------------------------
module bru_complete #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  // label lookup
  input  logic            claim_valid,
  input  logic [2:0]      claim_tag,
  input  logic            res_valid,
  input  logic            res_hit,
  input  logic [4:0]      res_beam,
  input  logic [1:0]      res_class,
  output logic [7:0]      result_ready,
  output logic [7:0]      result_hit,
  output logic [7:0][4:0] result_beam,
  output logic [7:0][1:0] result_class,
  // finished packet
  input  logic            record_valid,
  input  logic [6:0]      record_head,
  input  logic [6:0]      record_tail,
  input  logic [11:0]     record_length,
  input  logic [1:0]      record_proto,
  input  logic [6:0]      record_reserve,
  input  logic            record_pending,
  input  logic [2:0]      record_tag,
  input  logic            record_hit,
  input  logic [4:0]      record_beam,
  input  logic [1:0]      record_class,
  // write fence
  input  logic [3:0]      bank_push,
  input  logic [3:0][5:0] bank_pushed,
  input  logic [3:0][5:0] bank_written,
  // label miss: chain released, reservation returned
  input  logic            append_busy,
  output logic            miss_append,
  output logic [6:0]      miss_head,
  output logic [6:0]      miss_tail,
  output logic [6:0]      return_label,
  output logic            miss_event,
  output logic [3:0]      count,
  output logic            full,
  // completion queue push
  output logic            cq_valid,
  output logic [6:0]      cq_head,
  output logic [6:0]      cq_offset,
  output logic [4:0]      cq_beam,
  output logic [1:0]      cq_class,
  output logic [1:0]      cq_proto
);

  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : 2;

  // Label results by request tag
  // A tag's old result is cleared from the header of the next labelled PPDU
  // on, until its lookup is sent. The first word of a start can reach the slot
  // file before a late second word sends the lookup, and must not find the old
  // result there.
  logic [2:0] return_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= '0;
      return_tag   <= '0;
    end else begin
      if (claim_valid) begin
        result_ready[claim_tag] <= 1'b0;
      end
      if (res_valid) begin
        result_ready[return_tag] <= 1'b1;
        return_tag               <= return_tag + 3'd1;
      end
    end
  end

  logic result_clk;

  bru_clock_gate u_cg_result (
    .clk       (clk),
    .enable    (res_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_hit[return_tag]   <= res_hit;
    result_beam[return_tag]  <= res_beam;
    result_class[return_tag] <= res_class;
  end

  // Records
  logic [6:0]                 entry_head    [DEPTH];
  logic [6:0]                 entry_tail    [DEPTH];
  logic [6:0]                 entry_offset  [DEPTH];
  logic [1:0]                 entry_proto   [DEPTH];
  logic [6:0]                 entry_reserve [DEPTH];
  logic [DEPTH-1:0]           entry_pending;
  logic [2:0]                 entry_tag     [DEPTH];
  logic                       entry_hit     [DEPTH];
  logic [4:0]                 entry_beam    [DEPTH];
  logic [1:0]                 entry_class   [DEPTH];
  logic [3:0][5:0]            entry_fence   [DEPTH];
  logic [POINTER_BITS-1:0]    read_ptr;
  logic [POINTER_BITS-1:0]    write_ptr;
  logic                       fence_ok;
  logic                       head_ready;
  logic                       pop;
  logic                       pop_hit;

  // Write fence: every bank has written all it was given up to the record.
  // The counters wrap, so a difference of 32 or more means not yet.
  always_comb begin
    fence_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (6'(bank_written[b] - entry_fence[read_ptr][b]) >= 6'd32) begin
        fence_ok = 1'b0;
      end
    end
  end

  assign head_ready  = (count != '0) && !entry_pending[read_ptr] && fence_ok;
  assign pop_hit     = entry_hit[read_ptr];
  assign pop         = head_ready && (pop_hit || !append_busy);
  assign miss_append = head_ready && !pop_hit && !append_busy;
  assign miss_head   = entry_head[read_ptr];
  assign miss_tail   = entry_tail[read_ptr];
  assign return_label = miss_append ? entry_reserve[read_ptr] : 7'd0;
  assign miss_event  = miss_append;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr      <= '0;
      write_ptr     <= '0;
      count         <= '0;
      full          <= 1'b0;
      entry_pending <= '0;
      cq_valid      <= 1'b0;
    end else begin
      if (record_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count    <= count + 4'(record_valid) - 4'(pop);
      full     <= (count + 4'(record_valid) - 4'(pop)) == 4'(DEPTH);
      cq_valid <= pop && pop_hit;
      for (int i = 0; i < DEPTH; i++) begin
        if (record_valid && (write_ptr == POINTER_BITS'(i))) begin
          entry_pending[i] <= record_pending && !result_ready[record_tag];
        end else if (result_ready[entry_tag[i]]) begin
          entry_pending[i] <= 1'b0;
        end
      end
    end
  end

  // One gate a record, open when it is written or takes its label result
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic            write;
    logic            result;
    logic            entry_clk;
    logic [6:0]      head;
    logic [6:0]      tail;
    logic [6:0]      offset;
    logic [1:0]      proto;
    logic [6:0]      reserve;
    logic [2:0]      tag;
    logic            hit;
    logic [4:0]      beam;
    logic [1:0]      traffic_class;
    logic [3:0][5:0] fence;

    assign write  = record_valid && (write_ptr == POINTER_BITS'(i));
    assign result = entry_pending[i] && result_ready[tag];

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (write || result),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        head    <= record_head;
        tail    <= record_tail;
        offset  <= 7'(record_length - 12'd1);
        proto   <= record_proto;
        reserve <= record_reserve;
        tag     <= record_tag;
        for (int b = 0; b < 4; b++) begin
          fence[b] <= bank_pushed[b] + 6'(bank_push[b]);
        end
        if (record_pending && result_ready[record_tag]) begin
          hit           <= result_hit[record_tag];
          beam          <= result_beam[record_tag];
          traffic_class <= result_class[record_tag];
        end else begin
          hit           <= record_hit;
          beam          <= record_beam;
          traffic_class <= record_class;
        end
      end else begin
        hit           <= result_hit[tag];
        beam          <= result_beam[tag];
        traffic_class <= result_class[tag];
      end
    end

    assign entry_head[i]    = head;
    assign entry_tail[i]    = tail;
    assign entry_offset[i]  = offset;
    assign entry_proto[i]   = proto;
    assign entry_reserve[i] = reserve;
    assign entry_tag[i]     = tag;
    assign entry_hit[i]     = hit;
    assign entry_beam[i]    = beam;
    assign entry_class[i]   = traffic_class;
    assign entry_fence[i]   = fence;
  end

  // Queue output
  logic queue_clk;

  bru_clock_gate u_cg_queue (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    cq_head   <= entry_head[read_ptr];
    cq_offset <= entry_offset[read_ptr];
    cq_beam   <= entry_beam[read_ptr];
    cq_class  <= entry_class[read_ptr];
    cq_proto  <= entry_proto[read_ptr];
  end

endmodule
