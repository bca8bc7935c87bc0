// -----------------------------------------------------------------------------
// bru_label.sv : two-way label table lookup and table access
// -----------------------------------------------------------------------------
module bru_label (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ram_block,

  // Lookup
  input  logic        lkp_valid,
  input  logic [1:0]  lkp_type,
  input  logic [47:0] lkp_label,
  output logic        lkp_hold,
  output logic        res_valid,
  output logic        res_hit,
  output logic [4:0]  res_beam,
  output logic [1:0]  res_class,

  // Table access
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [8:0]  table_row,
  input  logic [31:0] table_data,
  output logic        table_done,
  output logic [31:0] table_read_data,

  // Label RAM
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_din,
  input  logic [31:0] ram_dout
);

  // ===========================================================================
  // Hash
  // ===========================================================================
  logic [23:0] tag;
  logic [7:0]  set0;
  logic [7:0]  set1;

  assign tag  = lkp_label[23:0] ^ (lkp_type == 2'd0 ? lkp_label[47:24] : 24'd0);
  assign set0 = tag[7:0] ^ tag[15:8] ^ tag[23:16];
  assign set1 = tag[7:0] ^ {tag[14:8], tag[15]} ^ {tag[21:16], tag[23:22]} ^ 8'h5A;

  // ===========================================================================
  // Lookup pipeline
  // ===========================================================================
  // Way 0 is read in the cycle after the request and way 1 in the next, so a
  // lookup every second cycle keeps the RAM busy on its own.
  logic        read_way0;
  logic        read_way1;
  logic        check_way0;
  logic        check_way1;
  logic [23:0] key_tag;
  logic [7:0]  key_set0;
  logic [7:0]  key_set1;
  logic [23:0] compare_tag;
  logic [31:0] row;
  logic        hit;
  logic        way0_hit;
  logic [4:0]  way0_beam;
  logic [1:0]  way0_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_way0  <= 1'b0;
      read_way1  <= 1'b0;
      check_way0 <= 1'b0;
      check_way1 <= 1'b0;
      res_valid  <= 1'b0;
    end else begin
      read_way0  <= lkp_valid;
      read_way1  <= read_way0;
      check_way0 <= read_way1;
      check_way1 <= check_way0;
      res_valid  <= check_way1;
    end
  end

  logic key_clk;
  logic compare_clk;

  bru_clock_gate u_cg_key (
    .clk       (clk),
    .enable    (lkp_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk or negedge rst_n) begin
    if (!rst_n) begin
      key_tag  <= 24'd0;
      key_set0 <= 8'd0;
      key_set1 <= 8'd0;
    end else begin
      key_tag  <= tag;
      key_set0 <= set0;
      key_set1 <= set1;
    end
  end

  bru_clock_gate u_cg_compare (
    .clk       (clk),
    .enable    (read_way1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_tag <= 24'd0;
    end else begin
      compare_tag <= key_tag;
    end
  end

  // RAM output register, with no logic in front of it
  // The table keeps its output until the next read, so the register loads
  // only in the cycle after an access and sees the same value.
  logic ram_access;
  logic row_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_access <= 1'b0;
    end else begin
      ram_access <= ram_men;
    end
  end

  bru_clock_gate u_cg_row (
    .clk       (clk),
    .enable    (ram_access),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= ram_dout;
  end

  assign hit = row[31] && row[23:0] == compare_tag;

  // Way 0 wins when both ways hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way0_hit   <= 1'b0;
      way0_beam  <= 5'd0;
      way0_class <= 2'd0;
      res_hit    <= 1'b0;
      res_beam   <= 5'd0;
      res_class  <= 2'd0;
    end else begin
      way0_hit   <= hit;
      way0_beam  <= row[30:26];
      way0_class <= row[25:24];
      res_hit    <= way0_hit || hit;
      res_beam   <= way0_hit ? way0_beam : row[30:26];
      res_class  <= way0_hit ? way0_class : row[25:24];
    end
  end

  // ===========================================================================
  // Table access
  // ===========================================================================
  logic       table_pending;
  logic       table_grant;
  logic       table_issued;
  logic [4:0] wait_count;
  logic       hold_second;
  logic       hold_start;

  assign table_grant = table_pending && !read_way0 && !read_way1;
  assign hold_start  = table_pending && !table_grant && wait_count == 5'd31 && !lkp_hold;

  // After 32 cycles without a free RAM cycle the input is held for one
  // fragment slot of two cycles, which always leaves the RAM one idle cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_issued  <= 1'b0;
      table_done    <= 1'b0;
      wait_count    <= 5'd0;
      lkp_hold      <= 1'b0;
      hold_second   <= 1'b0;
    end else begin
      table_issued <= table_grant;
      table_done   <= table_issued;

      if (table_valid) begin
        table_pending <= 1'b1;
      end else if (table_grant) begin
        table_pending <= 1'b0;
      end

      if (!table_pending || table_grant) begin
        wait_count <= 5'd0;
      end else if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end

      lkp_hold    <= hold_start || (lkp_hold && !hold_second);
      hold_second <= lkp_hold && !hold_second;
    end
  end

  assign table_read_data = row;

  // ===========================================================================
  // RAM port
  // ===========================================================================
  // The core reset synchronizer blocks the enable so that the table survives
  // a core reset
  assign ram_men  = (read_way0 || read_way1 || table_grant) && !ram_block;
  assign ram_wen  = table_grant && table_write;
  assign ram_ren  = !ram_wen;
  assign ram_addr = read_way0 ? {1'b0, key_set0} : read_way1 ? {1'b1, key_set1} : table_row;
  assign ram_din  = table_data;

endmodule
