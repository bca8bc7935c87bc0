// -----------------------------------------------------------------------------
// bru_ingress.sv : ingress stream skid buffer
// -----------------------------------------------------------------------------
module bru_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_done,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [5:0]  s_axis_tuser,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_keep,
  output logic        word_last,
  output logic [5:0]  word_user,
  input  logic        word_take
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic [5:0]  skid_user;
  logic        accept;
  logic        main_load;
  logic        skid_valid_next;
  logic        main_clk;
  logic        skid_clk;

  assign accept          = s_axis_tvalid && s_axis_tready;
  assign main_load       = !word_valid || word_take;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid || accept);

  // Main register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (main_load) begin
      word_valid <= skid_valid || accept;
    end
  end

  // The data load only with a word, and are read only while word_valid is set
  bru_clock_gate u_cg_main (
    .clk       (clk),
    .enable    (main_load && (skid_valid || accept)),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      word_data <= skid_data;
      word_keep <= skid_keep;
      word_last <= skid_last;
      word_user <= skid_user;
    end else begin
      word_data <= s_axis_tdata;
      word_keep <= s_axis_tkeep;
      word_last <= s_axis_tlast;
      word_user <= s_axis_tuser;
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_valid    <= skid_valid_next;
      s_axis_tready <= init_done && !skid_valid_next;
    end
  end

  bru_clock_gate u_cg_skid (
    .clk       (clk),
    .enable    (accept && !main_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_last <= s_axis_tlast;
    skid_user <= s_axis_tuser;
  end

endmodule
