// -----------------------------------------------------------------------------
// bru_cell_mgr.sv : free cells, reservations and link table
// -----------------------------------------------------------------------------
module bru_cell_mgr (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  // reservation count
  input  logic [6:0]                reserve_count,
  input  logic [6:0]                return_header,
  input  logic [6:0]                return_format,
  input  logic [6:0]                return_check,
  input  logic [6:0]                return_label,
  output logic                      avail_low,
  output logic [7:0]                avail,
  // cell taken by the data phase, linked behind the old tail
  input  logic                      take_valid,
  output logic [6:0]                take_cell,
  input  logic                      link_valid,
  input  logic [6:0]                link_cell,
  // aborted chains: first word of a fragment, and last word or label miss
  input  logic                      first_valid,
  input  logic [6:0]                first_head,
  input  logic [6:0]                first_tail,
  input  logic                      last_valid,
  input  logic [6:0]                last_head,
  input  logic [6:0]                last_tail,
  output logic                      chain_full,
  // egress side
  input  logic                      fr_valid,
  input  logic [6:0]                fr_cell,
  input  logic [6:0]                lnk_cell,
  output logic [6:0]                lnk_next,
  output logic [bru_pkg::CELLS-1:0] tail_map
);

  localparam int CELLS  = bru_pkg::CELLS;
  localparam int CHAINS = 4;

  typedef enum logic [2:0] {
    FROM_MAP,
    FROM_WALKER,
    FROM_FIRST,
    FROM_LAST,
    FROM_NONE
  } source_t;

  logic [CELLS-1:0]      free_map;
  logic [CELLS-1:0]      free_next;
  logic [CELLS-1:0][6:0] link;
  logic                  free_any;
  logic [6:0]            free_first;
  logic                  free_any_next;
  logic [6:0]            free_first_next;
  logic                  walk_valid;
  logic [6:0]            walk_head;
  logic [6:0]            walk_tail;
  logic                  walk_skip;
  logic                  walk_last;
  logic [6:0]            walk_next;
  logic                  walk_done;
  source_t               source;
  logic [7:0]            avail_next;

  // ---------------------------------------------------------------------------
  // Cell for the data phase
  // ---------------------------------------------------------------------------
  // A free cell is taken when there is one. Otherwise every cell still owed
  // to a reservation waits to be released, so the cell comes from the walker,
  // or from a chain aborted in this very cycle, and is marked as taken there.
  assign walk_last = walk_head == walk_tail;
  assign walk_next = link[walk_head];

  always_comb begin
    if (free_any) begin
      source    = FROM_MAP;
      take_cell = free_first;
    end else if (walk_valid && !walk_skip) begin
      source    = FROM_WALKER;
      take_cell = walk_head;
    end else if (walk_valid && !walk_last) begin
      source    = FROM_WALKER;
      take_cell = walk_next;
    end else if (first_valid) begin
      source    = FROM_FIRST;
      take_cell = first_head;
    end else if (last_valid) begin
      source    = FROM_LAST;
      take_cell = last_head;
    end else begin
      source    = FROM_NONE;
      take_cell = free_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Free bitmap
  // ---------------------------------------------------------------------------
  // Any free cell will do. The next candidate is searched in the registered
  // bitmap without the current one, which is also kept one-hot, so that
  // neither the late take nor the cells released in this cycle lie on the
  // search path.
  logic             map_taken;
  logic             walker_taken;
  logic             walk_release;
  logic             new_any;
  logic [6:0]       new_cell;
  logic [CELLS-1:0] new_select;
  logic [CELLS-1:0] walk_select;
  logic [CELLS-1:0] release_select;
  logic [CELLS-1:0] free_select;
  logic [CELLS-1:0] free_select_next;
  logic [CELLS-1:0] other_map;
  logic             other_any;
  logic [CELLS-1:0] other_select;
  logic [6:0]       other_first;
  logic             release_q;
  logic [6:0]       release_cell;

  assign map_taken      = take_valid && (source == FROM_MAP);
  assign walker_taken   = take_valid && (source == FROM_WALKER);
  assign walk_release   = walk_valid && !walk_skip && !walker_taken;
  assign new_any        = walk_release || release_q;
  assign new_cell       = walk_release ? walk_head : release_cell;
  assign walk_select    = CELLS'(1) << walk_head;
  assign release_select = CELLS'(1) << release_cell;
  assign new_select     = walk_release ? walk_select : release_select;

  always_comb begin
    free_next = free_map;
    if (map_taken) begin
      free_next = free_next & ~free_select;
    end
    if (walk_release) begin
      free_next = free_next | walk_select;
    end
    if (release_q) begin
      free_next = free_next | release_select;
    end
  end

  // Lowest set bit, one-hot and as a number, in eight-bit groups
  assign other_map = free_map & ~free_select;

  always_comb begin
    logic [15:0] group_any;
    logic [15:0] group_low;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |other_map[8*g +: 8];
    end
    for (int g = 0; g < 16; g++) begin
      group_low[g] = group_any[g] && !(|(group_any & ((16'd1 << g) - 16'd1)));
    end
    other_any = |group_any;
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 8; i++) begin
        other_select[8*g + i] = group_low[g] && other_map[8*g + i]
                             && !(|(other_map[8*g +: 8] & ((8'd1 << i) - 8'd1)));
      end
    end
    other_first = '0;
    for (int i = 0; i < CELLS; i++) begin
      other_first = other_first | (other_select[i] ? 7'(i) : 7'd0);
    end
  end


  always_comb begin
    if (map_taken) begin
      free_any_next    = other_any || new_any;
      free_first_next  = other_any ? other_first : new_cell;
      free_select_next = other_any ? other_select : new_select;
    end else if (free_any) begin
      free_any_next    = 1'b1;
      free_first_next  = free_first;
      free_select_next = free_select;
    end else begin
      free_any_next    = new_any;
      free_first_next  = new_cell;
      free_select_next = new_select;
    end
  end

  // The map and its first free cell change only with a take from the map or
  // a release. With the map empty the first free cell is not read, so it
  // keeps its old value until the next release. Like every gate in front of
  // flip-flops with a reset value, this one is open during reset, so that a
  // reset that never falls in simulation still loads the reset values.
  logic free_clk;

  bru_clock_gate u_cg_free (
    .clk       (clk),
    .enable    (map_taken || walk_release || release_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map    <= '1;
      free_any    <= 1'b1;
      free_first  <= '0;
      free_select <= CELLS'(1);
    end else begin
      free_map    <= free_next;
      free_any    <= free_any_next;
      free_first  <= free_first_next;
      free_select <= free_select_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Release walker and chain queue
  // ---------------------------------------------------------------------------
  // The walker frees one cell per cycle. A chain whose head was taken at
  // once carries a skip flag, and the walker steps over taken cells.
  logic [CHAINS-1:0][6:0] chain_head;
  logic [CHAINS-1:0][6:0] chain_tail;
  logic [CHAINS-1:0]      chain_skip;
  logic [1:0]             chain_read;
  logic [1:0]             chain_write;
  logic [2:0]             chain_count;
  logic [2:0]             chain_count_next;
  logic                   chain_pop;
  logic                   push_first;
  logic                   push_last;
  logic                   direct_first;
  logic                   direct_last;
  logic                   skip_first;
  logic                   skip_last;
  logic                   skip_next;

  assign walk_done    = !walk_valid || (walk_last && !(walk_skip && take_valid && (source == FROM_WALKER)));
  assign chain_pop    = walk_done && (chain_count != '0);
  assign direct_first = walk_done && (chain_count == '0) && first_valid;
  assign direct_last  = walk_done && (chain_count == '0) && !first_valid && last_valid;
  assign push_first   = first_valid && !direct_first;
  assign push_last    = last_valid && !direct_last;
  assign skip_first   = take_valid && (source == FROM_FIRST);
  assign skip_last    = take_valid && (source == FROM_LAST);
  assign skip_next    = take_valid && (source == FROM_WALKER) && walk_skip;

  assign chain_count_next = chain_count + 3'(push_first) + 3'(push_last) - 3'(chain_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_read  <= '0;
      chain_write <= '0;
      chain_count <= '0;
      chain_full  <= 1'b0;
      walk_valid  <= 1'b0;
      walk_head   <= '0;
      walk_tail   <= '0;
      walk_skip   <= 1'b0;
    end else begin
      chain_write <= chain_write + 2'(push_first) + 2'(push_last);
      chain_read  <= chain_read + 2'(chain_pop);
      chain_count <= chain_count_next;
      chain_full  <= chain_count_next > 3'(CHAINS - 2);
      if (chain_pop) begin
        walk_valid <= 1'b1;
        walk_head  <= chain_head[chain_read];
        walk_tail  <= chain_tail[chain_read];
        walk_skip  <= chain_skip[chain_read];
      end else if (direct_first) begin
        walk_valid <= 1'b1;
        walk_head  <= first_head;
        walk_tail  <= first_tail;
        walk_skip  <= skip_first;
      end else if (direct_last) begin
        walk_valid <= 1'b1;
        walk_head  <= last_head;
        walk_tail  <= last_tail;
        walk_skip  <= skip_last;
      end else if (walk_valid) begin
        walk_valid <= !walk_last;
        walk_head  <= walk_next;
        walk_skip  <= skip_next;
      end
    end
  end

  logic chain_clk;

  bru_clock_gate u_cg_chain (
    .clk       (clk),
    .enable    (push_first || push_last),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (push_first) begin
      chain_head[chain_write] <= first_head;
      chain_tail[chain_write] <= first_tail;
      chain_skip[chain_write] <= skip_first;
    end
    if (push_last) begin
      chain_head[chain_write + 2'(push_first)] <= last_head;
      chain_tail[chain_write + 2'(push_first)] <= last_tail;
      chain_skip[chain_write + 2'(push_first)] <= skip_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Link table, one clock gate per row
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < CELLS; i++) begin : g_link
    logic row_clk;

    bru_clock_gate u_cg (
      .clk       (clk),
      .enable    (take_valid && link_valid && (link_cell == 7'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [6:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= take_cell;
    end

    assign link[i] = row_data;
  end

  assign lnk_next = link[lnk_cell];

  // ---------------------------------------------------------------------------
  // Chain tails
  // ---------------------------------------------------------------------------
  // A taken cell is marked as the tail of its chain and the cell it is linked
  // behind loses its mark, so egress finds the last cell of a completed packet
  // without the packet's length.
  logic tail_clk;

  bru_clock_gate u_cg_tail (
    .clk       (clk),
    .enable    (take_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_map <= '0;
    end else begin
      if (link_valid) begin
        tail_map[link_cell] <= 1'b0;
      end
      tail_map[take_cell] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Free and unreserved cells
  // ---------------------------------------------------------------------------
  // The changes are registered first. The count is then one cycle late,
  // which no header phase can see, because fragments are two cycles apart.
  logic [6:0] reserve_q;
  logic [6:0] return_header_q;
  logic [6:0] return_format_q;
  logic [6:0] return_check_q;
  logic [6:0] return_label_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_q       <= '0;
      return_header_q <= '0;
      return_format_q <= '0;
      return_check_q  <= '0;
      return_label_q  <= '0;
      release_q       <= 1'b0;
      release_cell    <= '0;
    end else begin
      reserve_q       <= reserve_count;
      return_header_q <= return_header;
      return_format_q <= return_format;
      return_check_q  <= return_check;
      return_label_q  <= return_label;
      release_q       <= fr_valid;
      release_cell    <= fr_cell;
    end
  end

  assign avail_next = avail - 8'(reserve_q) + 8'(return_header_q) + 8'(return_format_q)
                    + 8'(return_check_q) + 8'(return_label_q) + 8'(release_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avail     <= 8'(CELLS);
      avail_low <= 1'b0;
    end else begin
      avail     <= avail_next;
      avail_low <= avail_next < 8'd32;
    end
  end

endmodule
