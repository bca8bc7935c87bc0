--- a/rtl/bru.sv
+++ b/rtl/bru.sv
@@ -166,6 +166,8 @@
   logic [4:0]           cfg_default_beam;
   logic [1:0]           cfg_default_class;
   logic [31:0]          cfg_age_period;
+  logic [31:0]          cfg_age_next;
+  logic                 cfg_age_write;
   logic                 init_done;
   logic [EVT_COUNT-1:0] datapath_evt;
   logic [EVT_COUNT-1:0] egress_evt;
@@ -242,6 +244,8 @@
     .cfg_default_beam  (cfg_default_beam),
     .cfg_default_class (cfg_default_class),
     .cfg_age_period    (cfg_age_period),
+    .cfg_age_next      (cfg_age_next),
+    .cfg_age_write     (cfg_age_write),
     .init_done         (init_done),
     .evt               (datapath_evt)
   );
@@ -369,7 +373,9 @@
     .cfg_ptype_comp    (cfg_ptype_comp),
     .cfg_default_beam  (cfg_default_beam),
     .cfg_default_class (cfg_default_class),
-    .cfg_age_period    (cfg_age_period),
+    .age_period        (cfg_age_period),
+    .age_period_next   (cfg_age_next),
+    .age_write         (cfg_age_write),
     .init_done         (init_done),
     .evt               (evt)
   );
--- a/rtl/bru_aging.sv
+++ b/rtl/bru_aging.sv
@@ -6,6 +6,8 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic [31:0] cfg_age_period,
+  input  logic [31:0] cfg_age_next,
+  input  logic        cfg_age_write,
   // fragment header taken
   input  logic        touch_valid,
   input  logic [8:0]  touch_index,
@@ -41,21 +43,23 @@
   logic                touched_clk;
 
   // Age tick, counted down from the period in two halves to keep the
-  // borrow chain short
+  // borrow chain short. The count reloads from the period's next value, so
+  // a write restarts it in the write's own cycle, and a tick due in that
+  // cycle is dropped with the old count.
   logic [15:0] count_low;
   logic [15:0] count_high;
   logic        count_one;
 
   assign count_one = (count_high == '0) && (count_low == 16'd1);
-  assign tick      = (cfg_age_period != '0) && count_one;
+  assign tick      = (cfg_age_period != '0) && count_one && !cfg_age_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count_low  <= '0;
       count_high <= '0;
-    end else if (count_one || ((count_high == '0) && (count_low == '0))) begin
-      count_low  <= cfg_age_period[15:0];
-      count_high <= cfg_age_period[31:16];
+    end else if (count_one || ((count_high == '0) && (count_low == '0)) || cfg_age_write) begin
+      count_low  <= cfg_age_next[15:0];
+      count_high <= cfg_age_next[31:16];
     end else if (count_low != '0) begin
       count_low  <= count_low - 16'd1;
     end else begin
--- a/rtl/bru_datapath.sv
+++ b/rtl/bru_datapath.sv
@@ -60,6 +60,8 @@
   input  logic [4:0]           cfg_default_beam,
   input  logic [1:0]           cfg_default_class,
   input  logic [31:0]          cfg_age_period,
+  input  logic [31:0]          cfg_age_next,
+  input  logic                 cfg_age_write,
   output logic                 init_done,
   output logic [bru_pkg::EVT_COUNT-1:0] evt
 );
@@ -305,6 +307,8 @@
     .rst_n          (rst_n),
     .scan_en        (scan_en),
     .cfg_age_period (cfg_age_period),
+    .cfg_age_next   (cfg_age_next),
+    .cfg_age_write  (cfg_age_write),
     .touch_valid    (frag_valid && (frag_type != 3'd3) && (frag_type != 3'd4)),
     .touch_index    (frag_index),
     .live_valid     (live_valid),
--- a/rtl/bru_pkg.sv
+++ b/rtl/bru_pkg.sv
@@ -31,6 +31,9 @@
   localparam logic [11:0] ADDR_STATUS     = 12'h00C;
   localparam logic [11:0] ADDR_COUNTERS   = 12'h100;
   localparam logic [11:0] ADDR_LABELS     = 12'h800;
-  localparam logic [31:0] ID_VALUE        = 32'h4252_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h4252_0101;
+
+  // Tick period from reset, 2**23 cycles
+  localparam logic [31:0] AGE_PERIOD_DEFAULT = 32'h0080_0000;
 
 endpackage
--- a/rtl/bru_regs.sv
+++ b/rtl/bru_regs.sv
@@ -27,7 +27,9 @@
   output logic                          cfg_ptype_comp,
   output logic [4:0]                    cfg_default_beam,
   output logic [1:0]                    cfg_default_class,
-  output logic [31:0]                   cfg_age_period,
+  output logic [31:0]                   age_period,
+  output logic [31:0]                   age_period_next,
+  output logic                          age_write,
   input  logic                          init_done,
   input  logic [bru_pkg::EVT_COUNT-1:0] evt
 );
@@ -125,8 +127,11 @@
   // ===========================================================================
   // Configuration registers
   // ===========================================================================
-  logic write_ctrl;
-  logic write_age;
+  logic        write_ctrl;
+  logic        write_age;
+  logic [31:0] cfg_age_period;
+  logic        age_written;
+  logic        age_written_next;
 
   assign write_ctrl = execute && access_write && access_address == ADDR_CTRL[11:2];
   assign write_age  = execute && access_write && access_address == ADDR_AGE_PERIOD[11:2];
@@ -149,6 +154,24 @@
     end
   end
 
+  // Default tick period
+  // The register stays 0 until its first write, so only the default's own
+  // bit needs the written flag. The tick count loads the period as it will
+  // stand after this cycle, so that a write restarts the count at once.
+  assign age_written_next = age_written || write_age;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      age_written <= 1'b0;
+    end else begin
+      age_written <= age_written_next;
+    end
+  end
+
+  assign age_period      = cfg_age_period | (AGE_PERIOD_DEFAULT & {32{!age_written}});
+  assign age_period_next = (write_age ? access_data : cfg_age_period) | (AGE_PERIOD_DEFAULT & {32{!age_written_next}});
+  assign age_write       = write_age;
+
   // ===========================================================================
   // Event counters
   // ===========================================================================
@@ -216,7 +239,7 @@
           register_value[17:16] = cfg_default_class;
         end
         2'd2: begin
-          register_value = cfg_age_period;
+          register_value = age_period;
         end
         default: begin
           register_value[0] = init_done;
