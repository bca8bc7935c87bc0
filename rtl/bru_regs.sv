// -----------------------------------------------------------------------------
// bru_regs.sv : core registers, event counters and table access
// -----------------------------------------------------------------------------
module bru_regs (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Crossing from the APB slave
  input  logic                          request,
  input  logic                          held_write,
  input  logic [9:0]                    held_address,
  input  logic [31:0]                   held_data,
  output logic                          acknowledge,
  output logic [31:0]                   read_data,
  output logic                          ready,

  // Label table access
  output logic                          table_valid,
  output logic                          table_write,
  output logic [8:0]                    table_row,
  output logic [31:0]                   table_data,
  input  logic                          table_done,
  input  logic [31:0]                   table_read_data,

  // Configuration and status
  output logic                          cfg_ptype_comp,
  output logic [4:0]                    cfg_default_beam,
  output logic [1:0]                    cfg_default_class,
  output logic [31:0]                   age_period,
  output logic [31:0]                   age_period_next,
  output logic                          age_write,
  input  logic                          init_done,
  input  logic [bru_pkg::EVT_COUNT-1:0] evt
);

  import bru_pkg::*;

  // ===========================================================================
  // Request synchronizer and ready flag
  // ===========================================================================
  logic request_seen;

  bru_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done;
    end
  end

  // ===========================================================================
  // Access sequence
  // ===========================================================================
  logic        accept;
  logic        execute;
  logic        table_wait;
  logic        withdrawn;
  logic        finish;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        is_table;
  logic        is_counter;

  assign accept     = request_seen && ready && !acknowledge && !execute && !table_wait;
  assign is_table   = access_address[9];
  assign is_counter = access_address[9:6] == 4'h1;
  assign finish     = (execute && !is_table) || (table_wait && table_done);

  // Copy the held request once, while request_seen shows it stable. A pclk
  // reset can reload the held registers while a table access still waits.
  logic access_clk;

  bru_clock_gate u_cg_access (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_data    <= held_data;
  end

  // A request withdrawn by a pclk reset completes without acknowledge, so a
  // later request is never answered with this access's data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute     <= 1'b0;
      table_wait  <= 1'b0;
      table_valid <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute     <= accept;
      table_valid <= execute && is_table;

      if (execute && is_table) begin
        table_wait <= 1'b1;
      end else if (table_done) begin
        table_wait <= 1'b0;
      end

      if (accept) begin
        withdrawn <= 1'b0;
      end else if (!request_seen) begin
        withdrawn <= 1'b1;
      end

      if (finish && request_seen && !withdrawn) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign table_write = access_write;
  assign table_row   = access_address[8:0];
  assign table_data  = access_data;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================
  logic        write_ctrl;
  logic        write_age;
  logic [31:0] cfg_age_period;
  logic        config_clk;

  assign write_ctrl = execute && access_write && access_address == ADDR_CTRL[11:2];
  assign write_age  = execute && access_write && access_address == ADDR_AGE_PERIOD[11:2];

  bru_clock_gate u_cg_config (
    .clk       (clk),
    .enable    (write_ctrl || write_age || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ptype_comp    <= 1'b0;
      cfg_default_beam  <= 5'd0;
      cfg_default_class <= 2'd0;
      cfg_age_period    <= AGE_PERIOD_DEFAULT;
    end else begin
      if (write_ctrl) begin
        cfg_ptype_comp    <= access_data[0];
        cfg_default_beam  <= access_data[12:8];
        cfg_default_class <= access_data[17:16];
      end
      if (write_age) begin
        cfg_age_period <= access_data;
      end
    end
  end

  // Tick period
  // The tick count loads the period as it will stand after this cycle, so
  // that a write restarts the count at once.
  assign age_period      = cfg_age_period;
  assign age_period_next = write_age ? access_data : cfg_age_period;
  assign age_write       = write_age;

  // ===========================================================================
  // Event counters
  // ===========================================================================
  logic [EVT_COUNT-1:0]       event_q;
  logic [EVT_COUNT-1:0]       clear;
  logic [EVT_COUNT-1:0]       counter_clk;
  logic [31:0]                count [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= evt;
    end
  end

  // Each counter is clocked only when it counts or is cleared. A clear wins
  // over an event in the same cycle.
  for (genvar i = 0; i < EVT_COUNT; i++) begin : g_counter
    assign clear[i] = execute && access_write && is_counter && access_address[5:0] == 6'(i);

    bru_clock_gate u_gate (
      .clk       (clk),
      .enable    (event_q[i] | clear[i]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear[i]) begin
        value <= 32'd0;
      end else if (value != 32'hFFFF_FFFF) begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // Padding to a power of two keeps the read select in range
  for (genvar i = EVT_COUNT; i < 16; i++) begin : g_padding
    assign count[i] = 32'd0;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic [31:0] register_value;

  // The APB side answers ID and unmapped addresses itself, so only CTRL,
  // AGE_PERIOD, STATUS and the counters reach this decode
  always_comb begin
    register_value = 32'd0;
    if (is_counter) begin
      register_value = count[access_address[3:0]];
    end else begin
      case (access_address[1:0])
        2'd1: begin
          register_value[0]     = cfg_ptype_comp;
          register_value[12:8]  = cfg_default_beam;
          register_value[17:16] = cfg_default_class;
        end
        2'd2: begin
          register_value = age_period;
        end
        default: begin
          register_value[0] = init_done;
        end
      endcase
    end
  end

  logic read_clk;

  bru_clock_gate u_cg_read (
    .clk       (clk),
    .enable    (((execute && !is_table) || (table_wait && table_done)) && !access_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (execute && !is_table) begin
      read_data <= register_value;
    end else begin
      read_data <= table_read_data;
    end
  end

endmodule
