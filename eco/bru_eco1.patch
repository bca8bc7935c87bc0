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
--- a/model/bru_model.py
+++ b/model/bru_model.py
@@ -11,7 +11,8 @@
 EVENT = {name: index for index, name in enumerate(EVENTS)}
 COUNTER_BASE = 0x100
 LABEL_BASE = 0x800
-ID_VALUE = 0x42520100
+ID_VALUE = 0x42520101
+AGE_PERIOD_RESET = 1 << 23
 
 CELLS = 128
 CELL_BYTES = 128
@@ -180,7 +181,7 @@
 
     def reset_core(self):
         self.ctrl = 0
-        self.age_period = 0
+        self.age_period = AGE_PERIOD_RESET
         self.counters = [0] * len(EVENTS)
         self.contexts = [Context() for _ in range(512)]
         self.used_cells = 0
--- a/tb/bru_tb.sv
+++ b/tb/bru_tb.sv
@@ -36,6 +36,7 @@
   localparam logic [7:0] OP_POP_RACE     = 8'h19;
   localparam logic [7:0] OP_RACE_CHECK   = 8'h1A;
   localparam logic [7:0] OP_HOLD_CHECK   = 8'h1B;
+  localparam logic [7:0] OP_CYCLE_LIMIT  = 8'h1C;
   localparam logic [7:0] OP_INFO         = 8'hFF;
 
   localparam int FIG_IN           = 0;
@@ -170,6 +171,9 @@
   // ---------------------------------------------------------------------------
   // Case files
   // ---------------------------------------------------------------------------
+  // The ECO copy's cases, read from the project root
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   string        test_name;
   logic [127:0] commands       [MAX_COMMANDS];
   logic [83:0]  in_words       [MAX_IN];
@@ -209,9 +213,14 @@
       deferred = reason;
   endtask
 
+  // A case can raise the cycle limit, so the time is checked again after each wait.
+  int cycle_limit = MAX_CYCLES;
+
   initial begin
-    #(MAX_CYCLES * 10.0);
-    fail($sformatf("watchdog: no verdict after %0d ns", MAX_CYCLES * 10));
+    do
+      #(MAX_CYCLES * 10.0);
+    while ($realtime < cycle_limit * 10.0);
+    fail($sformatf("watchdog: no verdict after %0.0f ns", $realtime));
   end
 
   // ---------------------------------------------------------------------------
@@ -310,6 +319,8 @@
   int frag_pending = 0;
   bit latency_window      = 1'b0;
   bit full_latency_window = 1'b0;
+  int latency_limit       = END_LATENCY;
+  int full_latency_limit  = FULL_LATENCY;
   int latency_worst       = 0;
   int latency_count       = 0;
   int full_latency_worst  = 0;
@@ -495,8 +506,8 @@
     int beam;
     int latency;
     cycle++;
-    if (cycle > MAX_CYCLES)
-      fail($sformatf("watchdog: run exceeded %0d core_clk cycles", MAX_CYCLES));
+    if (cycle > cycle_limit)
+      fail($sformatf("watchdog: run exceeded %0d core_clk cycles", cycle_limit));
 
     if (rsp_hold && !core_in_reset && (!dsc_rsp_valid || {dsc_rsp_empty, dsc_rsp_data} != rsp_held))
       fail("descriptor response changed or withdrawn before it was taken");
@@ -961,7 +972,9 @@
       $display("%s %s %0.3f", test_name, name, value);
   endtask
 
-  task automatic figure_begin(input int which);
+  // A latency window takes its limit from the command that opens it, or the
+  // uncontended one when the command gives none.
+  task automatic figure_begin(input int which, input int limit);
     @(negedge core_clk);
     case (which)
       FIG_IN: begin
@@ -985,11 +998,13 @@
       FIG_LATENCY: begin
         latency_worst  = 0;
         latency_count  = 0;
+        latency_limit  = limit > 0 ? limit : END_LATENCY;
         latency_window = 1'b1;
       end
       default: begin
         full_latency_worst  = 0;
         full_latency_count  = 0;
+        full_latency_limit  = limit > 0 ? limit : FULL_LATENCY;
         full_latency_window = 1'b1;
       end
     endcase
@@ -1037,18 +1052,19 @@
         latency_window = 1'b0;
         if (latency_count == 0)
           fail("no packet ended by an end PPDU in the latency window");
-        $display("latency window: %0d packets ended by an end PPDU", latency_count);
+        $display("latency window: %0d packets ended by an end PPDU, limit %0d", latency_count, latency_limit);
         figure(as_figure, "eop_to_sop_cycles", real'(latency_worst));
-        if (latency_worst > END_LATENCY)
-          fail($sformatf("eop_to_sop_cycles %0d above %0d", latency_worst, END_LATENCY));
+        if (latency_worst > latency_limit)
+          fail($sformatf("eop_to_sop_cycles %0d above %0d", latency_worst, latency_limit));
       end
       default: begin
         full_latency_window = 1'b0;
         if (full_latency_count == 0)
           fail("no full PPDU in the latency window");
+        $display("latency window: %0d full PPDUs, limit %0d", full_latency_count, full_latency_limit);
         figure(as_figure, "full_ppdu_to_sop_cycles", real'(full_latency_worst));
-        if (full_latency_worst > FULL_LATENCY)
-          fail($sformatf("full PPDU latency %0d above %0d", full_latency_worst, FULL_LATENCY));
+        if (full_latency_worst > full_latency_limit)
+          fail($sformatf("full PPDU latency %0d above %0d", full_latency_worst, full_latency_limit));
       end
     endcase
   endtask
@@ -1137,12 +1153,12 @@
 
     if (!$value$plusargs("test=%s", test_name))
       fail("no +test=NAME given");
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, commands);
-    $readmemh({"tests/cases/", test_name, ".in.hex"}, in_words);
-    $readmemh({"tests/cases/", test_name, ".out.hex"}, out_words);
-    $readmemh({"tests/cases/", test_name, ".pkt.hex"}, descriptors);
+    $readmemh({CASES, test_name, ".cmd.hex"}, commands);
+    $readmemh({CASES, test_name, ".in.hex"}, in_words);
+    $readmemh({CASES, test_name, ".out.hex"}, out_words);
+    $readmemh({CASES, test_name, ".pkt.hex"}, descriptors);
     if (commands[0][127:120] != OP_INFO)
-      fail($sformatf("tests/cases/%s.cmd.hex does not open with its sizes", test_name));
+      fail($sformatf("%s%s.cmd.hex does not open with its sizes", CASES, test_name));
     fragment_total = int'(commands[0][119:96]);
     in_total       = int'(commands[0][95:64]);
     out_total      = int'(commands[0][63:32]);
@@ -1261,8 +1277,15 @@
           wait_sent();
         OP_WAIT_OUT:
           wait_out(int'(a));
-        OP_WAIT_CYCLES:
-          wait_cycles(int'(a));
+        // b[0] counts the wait from the release of the last core reset
+        OP_WAIT_CYCLES: begin
+          if (b[0]) begin
+            while (cycle < release_cycle + int'(c))
+              @(negedge core_clk);
+          end else begin
+            wait_cycles(int'(a));
+          end
+        end
         OP_SINK: begin
           sink_percent     = int'(b);
           response_percent = int'(c);
@@ -1289,7 +1312,7 @@
           armed         = 1'b1;
         end
         OP_FIG_BEGIN:
-          figure_begin(int'(a));
+          figure_begin(int'(a), int'(b));
         OP_FIG_END:
           figure_end(int'(a), b[0]);
         OP_WAIT_BEAT: begin
@@ -1353,6 +1376,8 @@
           if (race_seen[0] == 0 || race_seen[1] == 0)
             defer_fail("no pop was accepted in the cycle of a commit to its ring, or in the next");
         end
+        OP_CYCLE_LIMIT:
+          cycle_limit = int'(b);
         OP_TEST_MODE: begin
           @(negedge core_clk);
           test_mode = a[0];
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -8,7 +8,8 @@
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
-from bru_model import (Alpdu, Bru, EVENTS, LIVE, crc32, COUNTER_BASE, LABEL_BASE, ID_VALUE, CELL_BYTES, LABEL_BYTES,  # noqa: E402
+from bru_model import (Alpdu, Bru, EVENTS, IDLE, LIVE, crc32, COUNTER_BASE, LABEL_BASE, ID_VALUE, AGE_PERIOD_RESET,  # noqa: E402
+                       CELL_BYTES, LABEL_BYTES,
                        fragmented, full_ppdu, ppdu_header, label_rows, label_entry, label_sets, label_tag, self_test,
                        stream_words)
 
@@ -25,6 +26,7 @@
 OP_WAIT_BEAT, OP_POP_DRAIN, OP_NONEMPTY, OP_NOTE = 0x10, 0x11, 0x12, 0x13
 OP_WAIT_RELEASE, OP_ARM_WRITE, OP_APB_POLL, OP_TEST_MODE = 0x14, 0x15, 0x16, 0x17
 OP_COLLISION, OP_POP_RACE, OP_RACE_CHECK, OP_HOLD_CHECK = 0x18, 0x19, 0x1A, 0x1B
+OP_CYCLE_LIMIT = 0x1C
 OP_INFO = 0xFF
 
 FIG_IN, FIG_OUT, FIG_FRAG, FIG_LATENCY, FIG_FULL_LATENCY = 0, 1, 2, 3, 4
@@ -634,10 +636,80 @@
         case.send([case.full_frame(rng.randrange(64), alpdu)])
         case.settle(30)
     case.cmd(OP_FIG_END, FIG_FULL_LATENCY, 0)
+
+    # one- and two-word PPDUs held while the store is low, each shape in a window with its own limit
+    case.note(3)
+    low_store_latency(case)
     closing(case)
     return case
 
 
+def low_store_latency(case, open_starts=116, short_ends=16, tail=48):
+    """Labelled starts are left open until fewer than 32 cells are free, among full PPDUs that nearly all
+    miss. Every start or full PPDU then waits for the end or full PPDU before it."""
+    rng = case.rng
+    case.load_random_labels(6)
+    short = [label for kind, label in case.label_pool if kind == 1]
+    absent = case.random_label(3)
+    case.clear_rows([absent])
+
+    def full(index, label, kind, words=2):
+        low, high = (1, 6 - len(label)) if words == 1 else (max(1, 7 - len(label)), 14 - len(label))
+        pdu = bytes(rng.randrange(256) for _ in range(rng.randint(low, high)))
+        return case.full_frame(index % 64, Alpdu(pdu, label, kind, b""))
+
+    # labelled starts, the last short_ends of them ended later by one word
+    contexts = rng.sample(range(512), open_starts)
+    starts, ends = [], []
+    for number, index in enumerate(contexts):
+        kind, label = rng.choice(case.label_pool)
+        first = rng.randint(max(len(label) + 1, 5), 12)
+        last = rng.randint(5, 6) if number >= open_starts - short_ends else rng.randint(7, 14)
+        alpdu = Alpdu(bytes(rng.randrange(256) for _ in range(first + last - len(label) - 4)), label, kind, b"")
+        start, end = fragmented(alpdu, index & 7, [first], True)
+        starts.append((index >> 3, start))
+        ends.append((index >> 3, end))
+
+    # Full PPDUs back to back, one in 16 found. Each shape of the found one has
+    # its own window: two words (with the starts), one word, and one word
+    # behind two one-word misses.
+    limits = {0: 24, 1: 25, 2: 34}
+    count = 0
+    for shape in range(3):
+        frames = []
+        total = open_starts * 4 + tail if shape == 0 else tail
+        for _ in range(total):
+            place = count % 16
+            if shape == 0 and count % 4 == 0 and count // 4 < open_starts:
+                frames.append(starts[count // 4])
+            elif place == 10 and shape:
+                frames.append(full(count, rng.choice(short), 1, 1))
+            elif place == 10:
+                kind, label = rng.choice(case.label_pool)
+                frames.append(full(count, label, kind))
+            else:
+                frames.append(full(count, absent, 1, 1 if shape == 2 and place in (8, 9) else 2))
+            count += 1
+        case.cmd(OP_FIG_BEGIN, FIG_FULL_LATENCY, limits[shape])
+        case.send(frames)
+        case.settle(40)
+        case.cmd(OP_FIG_END, FIG_FULL_LATENCY, 0)
+    assert 8 <= case.model.free_cells < 32
+
+    # one-word ends, each taken while the one-word miss before it is held
+    case.cmd(OP_FIG_BEGIN, FIG_LATENCY, 25)
+    frames = []
+    for index in range(open_starts - short_ends, open_starts):
+        frames += [full(index, absent, 1, 1), full(index + 1, absent, 1, 1), ends[index]]
+    assert all(len(data) <= 8 for _, data in frames)
+    case.send(frames)
+    case.settle(40)
+    case.cmd(OP_FIG_END, FIG_LATENCY, 0)
+
+    case.send(ends[:open_starts - short_ends])
+    case.settle()
+
+
 # -----------------------------------------------------------------------------
 # Run: formats
 # -----------------------------------------------------------------------------
@@ -1226,6 +1298,11 @@
 # -----------------------------------------------------------------------------
 # Run: aging
 # -----------------------------------------------------------------------------
+# A pass visits 512 contexts, and each expiry may wait 66 cycles for a slot.
+PASS_CYCLES = 512
+EXPIRY_CYCLES = 66
+
+
 def run_aging():
     case = Case("aging", 8)
     opening(case, 0, 1, 1)
@@ -1422,11 +1499,126 @@
     case.settle()
     case.check_counters()
 
+    # A period rewritten mid-count restarts the count. Without the restart a
+    # tick would come about 1,000 cycles after the write and expire the new context
+    # by 3,800 + 578 cycles after it.
+    case.note(10)
+    case.apb_write(0x008, 3000)
+    case.cmd(OP_WAIT_CYCLES, 2000)
+    early = case.packet_frames(17, 3, case.random_alpdu(200, 2, "none"), 2, True)
+    late = case.packet_frames(17, 4, case.random_alpdu(200, 2, "none"), 2, True)
+    case.send([early[0]])
+    case.cmd(OP_WAIT_SENT)
+    period = 2800
+    case.apb_write(0x008, period)
+    case.send([late[0]])
+    case.cmd(OP_WAIT_SENT)
+    case.cmd(OP_WAIT_CYCLES, period * 18 // 10)
+    case.send([late[1]])
+    case.cmd(OP_WAIT_SENT)
+    case.cmd(OP_WAIT_CYCLES, period * 2 // 10 + PASS_CYCLES + 2 * EXPIRY_CYCLES + 300)
+    case.model.expire((17 << 3) | 3)
+    case.send([early[1]])
+    case.settle()
+    case.check_counters()
+
+    # a write of 0 stops the ticks: a quiet context outlives ten periods
+    case.note(11)
+    period = 1000
+    case.apb_write(0x008, period)
+    quiet = case.packet_frames(18, 6, case.random_alpdu(200, 2, "none"), 2, True)
+    case.send([quiet[0]])
+    case.cmd(OP_WAIT_SENT)
+    case.cmd(OP_WAIT_CYCLES, period // 2)
     case.apb_write(0x008, 0)
+    case.apb_read(0x008)
+    case.cmd(OP_WAIT_CYCLES, 10 * period)
+    case.send([quiet[1]])
+    case.settle()
+    case.check_counters()
+
+    # every context open over three passes, touched in every period: none expires
+    case.note(12)
+    assert case.model.used_cells == 0 and all(context.state == IDLE for context in case.model.contexts)
+
+    # Each context is touched once per sweep of 512 two-word fragments, which
+    # takes 2,048 cycles with two idle cycles after each fragment. Two visits of
+    # a context are at least a period less a pass apart. A fragment header holds
+    # the scan for a cycle, so this traffic stretches a pass to about 683 cycles,
+    # and a period of 3,000 still leaves 269 cycles. The ends in the sixth sweep
+    # come after the third pass.
+    period = 3000
+    sweep = 512 * 4
+    stretched_pass = PASS_CYCLES * 4 // 3
+    assert sweep < period - stretched_pass and 5 * sweep > 3 * period + stretched_pass
+    case.apb_write(0x008, period)
+    order = list(range(512))
+    rng.shuffle(order)
+    packets = []
+    for index in order:
+        alpdu = case.random_alpdu(rng.randint(43, 50), 2, "none")
+        packets.append([(index >> 3, frame) for frame in fragmented(alpdu, index & 7, [8] * 5, True)])
+    assert all(9 <= len(data) <= 16 for frames in packets for _, data in frames)
+
+    # 128 LIVE and 384 DISCARD from the first sweep on
+    nocell, delivered = case.model.counters[EVENTS.index("DROP_NOCELL")], len(case.descriptors)
+    case.send([frames[step] for step in range(6) for frames in packets], gap=2)
+    assert case.model.counters[EVENTS.index("DROP_NOCELL")] == nocell + 384
+    assert len(case.descriptors) == delivered + 128
+    case.settle()
+    case.check_counters()
+
     closing(case)
     return case
 
 
+def run_aging_default():
+    """Ticks at the reset period of 2**23 cycles, which is too long for the bench."""
+    case = Case("aging_default", 13)
+    period = AGE_PERIOD_RESET
+    case.cmd(OP_CYCLE_LIMIT, 0, 4 * period + 200000)
+    case.apb_read(0x008)
+    case.sink(SINK_HIGH)
+
+    # Context 1 opens after initialisation, 2 just before the first tick and 3
+    # just after its pass. The second tick expires 1 and 2, and 3 lives on.
+    case.note(1)
+    packets = [case.packet_frames(30, index, case.random_alpdu(100, 2, "none"), 2, True) for index in (1, 2, 3)]
+    case.send([packets[0][0]])
+    case.cmd(OP_WAIT_CYCLES, 0, 1, period - 1500)
+    case.send([packets[1][0]])
+    case.cmd(OP_WAIT_CYCLES, 0, 1, period + PASS_CYCLES + 1000)
+    case.apb_read(COUNTER_BASE + 4 * EVENTS.index("EXPIRED"))
+    case.send([packets[2][0]])
+    case.cmd(OP_WAIT_CYCLES, 0, 1, 2 * period - 1000)
+    case.apb_read(COUNTER_BASE + 4 * EVENTS.index("EXPIRED"))
+    for index in (1, 2):
+        case.model.expire((30 << 3) | index)
+    case.poll(COUNTER_BASE + 4 * EVENTS.index("EXPIRED"), 1000 + PASS_CYCLES + 2 * EXPIRY_CYCLES + 500)
+    case.send([frames[1] for frames in packets])
+    case.settle()
+    case.check_counters()
+    case.drain_rings()
+
+    # AGE_PERIOD written 0 as the first access after a core reset: no tick comes
+    case.note(2)
+    case.model.reset_core()
+    case.flush()
+    case.cmd(OP_CORE_RESET, case.fragments - 1, 0 | (8 << 16), case.fragments, len(case.descriptors))
+    case.cmd(OP_WAIT_INIT)
+    case.apb_write(0x008, 0)
+    case.apb_read(0x008)
+    quiet = case.packet_frames(31, 5, case.random_alpdu(100, 2, "none"), 2, True)
+    case.send([quiet[0]])
+    case.cmd(OP_WAIT_CYCLES, 0, 1, 2 * period + PASS_CYCLES + 2000)
+    case.apb_read(COUNTER_BASE + 4 * EVENTS.index("EXPIRED"))
+    case.send([quiet[1]])
+    case.settle()
+    case.check_counters()
+    case.drain_rings()
+    return case
+
+
 # -----------------------------------------------------------------------------
 # Run: labels
 # -----------------------------------------------------------------------------
@@ -1638,6 +1830,7 @@
             alpdu = case.random_alpdu(rng.randint(600, 1200), rng.choice([0, 1]))
             frames += case.packet_frames(index, 2, alpdu, 2, True, least=300, start_least=300)
         # a backlog first, so that egress is busy when the reset comes
+        case.apb_write(0x008, 0x01000000 << round_number)
         case.sink(SINK_LOW)
         case.send(frames[:4])
         case.cmd(OP_WAIT_SENT)
@@ -1659,10 +1852,11 @@
         case.cmd(OP_APB_READ, COUNTER_BASE, 0, 0xFFFFFFFF, 1)
         case.cmd(OP_WAIT_RELEASE)
         case.cmd(OP_APB_WRITE, case.row_address(spare[1 - round_number]), 0xDEADBEEF, 1)
+        case.cmd(OP_APB_READ, 0x000, ID_VALUE, 0xFFFFFFFF, 0)
         case.cmd(OP_WAIT_INIT)
+        case.apb_read(0x008, AGE_PERIOD_RESET)
         case.check_counters()
         case.apb_read(0x004, 0)
-        case.apb_read(0x008, 0)
         if round_number == 1:
             case.cmd(OP_APB_EITHER, case.row_address(row), before, during)
             case.apb_write(case.row_address(row), before)
@@ -1690,6 +1884,7 @@
     for index in range(8):
         alpdu = case.random_alpdu(rng.randint(600, 1200), rng.choice([0, 1]))
         frames += case.packet_frames(index + 20, 4, alpdu, 2, True, least=300, start_least=300)
+    case.apb_write(0x008, 0x00C00000)
     case.sink(SINK_HIGH)
     trigger = case.fragments + 3
     case.send(frames)
@@ -1698,8 +1893,10 @@
     case.cmd(OP_CORE_RESET, trigger, 5 | (4 << 16), next_fragment, next_packet)
     case.cmd(OP_APB_READ, COUNTER_BASE + 4, 0, 0xFFFFFFFF, 1)
     case.cmd(OP_WAIT_RELEASE)
+    case.cmd(OP_APB_READ, 0x000, ID_VALUE, 0xFFFFFFFF, 0)
     case.cmd(OP_APB_WRITE, case.row_address(spare[0]), 0xDEADBEEF, 1)
     case.cmd(OP_WAIT_INIT)
+    case.apb_read(0x008, AGE_PERIOD_RESET)
     case.cmd(OP_TEST_MODE, 0)
     case.check_counters()
     case.apb_read(0x004, 0)
@@ -1739,9 +1936,13 @@
         row = spare[step]
         old = rng.randrange(1 << 32)
         case.apb_write(case.row_address(row), old)
+        if step == 3:
+            # a period of its own, far above the run, which the APB reset must leave alone
+            case.apb_write(0x008, 0x00A00000)
         new = rng.randrange(1 << 32)
         case.cmd(OP_APB_RESET, case.row_address(row), new, delay, 3 + step)
         case.cmd(OP_APB_READ, 0x000, ID_VALUE, 0xFFFFFFFF, 0)
+        case.apb_read(0x008)
         case.cmd(OP_APB_EITHER, case.row_address(row), old, new)
         case.apb_write(case.row_address(row), old)
         case.apb_read(case.row_address(row), old)
@@ -1760,6 +1961,7 @@
         if step % 2:
             case.cmd(OP_APB_READ, 0x004, case.model.apb_read(0x004), 0xFFFFFFFF, 0)
         case.cmd(OP_APB_READ, 0x000, ID_VALUE, 0xFFFFFFFF, 0)
+        case.apb_read(0x008)
         case.cmd(OP_APB_EITHER, case.row_address(row), old, new)
         case.apb_write(case.row_address(row), old)
         case.apb_read(case.row_address(row), old)
@@ -1824,7 +2026,7 @@
     "workload": run_workload, "frag_rate": run_frag_rate, "latency": run_latency, "formats": run_formats,
     "errors": run_errors, "store_full": run_store_full, "rings": run_rings, "aging": run_aging,
     "labels": run_labels, "core_reset": run_core_reset, "apb_reset": run_apb_reset,
-    "bank_collision": run_bank_collision,
+    "bank_collision": run_bank_collision, "aging_default": run_aging_default,
 }
 
 
