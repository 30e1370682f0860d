--- a/tb/tcr_tb.sv
+++ b/tb/tcr_tb.sv
@@ -8,7 +8,7 @@
   localparam int MAX_PROGRAM = 2048;
   localparam int MAX_TABLE = 512;
   localparam int MAX_ARMS = 16;
-  localparam int REPORT_LIMIT = 12;
+  localparam int REPORT_LIMIT = 32;
 
   // program operations, as written by tests/gen_cases.py
   localparam int OP_END = 0;
@@ -534,20 +534,23 @@
   end
 
   // overlapping resets: rst_n and cfg_rst_n low together and released in a
-  // given order, with STATUS read at every transfer from the first one
+  // given order, or cfg_rst_n alone, with STATUS read at every transfer after
+  // the first one
   localparam int FIRST_AT_FOUR = 1;
   localparam int STATE_READ_FIRST = 2;
   localparam int CORE_RAN = 4;
   localparam int CORE_WAITED = 8;
+  localparam int COMMIT_FIRST = 16;
+  localparam int CONFIGURATION_ALONE = 32;
   localparam int OVERLAP_EDGES = 48;
+  localparam int ALONE_EDGES = 16;
   localparam real RESET_MIN_NS = 80.0;
   localparam real RACE_NS = 0.5;
   localparam real SHIFT_STEP_NS = 0.37;
-  localparam int SHIFT_TRIES = 320;
+  localparam int SHIFT_TRIES = 640;
   localparam logic [31:0] CORE_RESET_WORD = 32'h8000_0000;
-
-  // STATUS at the first two transfers after a configuration reset
-  logic [31:0] release_status;
+  localparam logic [31:0] RESET_SEEN = 32'h8;
+  localparam logic [31:0] PENDING = 32'h2;
 
   realtime clk_times [2] = '{0.0, 0.0};
   realtime cfg_times [2] = '{0.0, 0.0};
@@ -573,6 +576,9 @@
     return phase < period - phase ? phase : period - phase;
   endfunction
 
+  // Every transfer that begins at edge n sees rst_n and the core's load
+  // request as they were at edge n - 2. CFG_RESET_SEEN reads 1 at edges 3 and 4
+  // by the reset value of its synchronizer.
   task automatic overlap(int core_ps, int gap_ps, int shift_ps, int flags, int step);
     real core_ns;
     real core_fall;
@@ -585,8 +591,15 @@
     realtime cfg_leaves;
     realtime sample_seen;
     logic core_pin [OVERLAP_EDGES + 1];
+    logic [31:0] expected;
     int begin_edge;
     int first_edge;
+    int ack_edge;
+    bit alone;
+    bit reload;
+    bit commit_first;
+    bit commit_at_once;
+    bit committed;
     bit found;
     bit ran;
     bit done;
@@ -596,6 +609,9 @@
     string trace;
     string order;
 
+    alone = (flags & CONFIGURATION_ALONE) != 0;
+    reload = !alone;
+    commit_first = (flags & COMMIT_FIRST) != 0;
     core_ns = real'(core_ps) / 1000.0;
     core_fall = 0.0;
     cfg_fall = core_ns + real'(gap_ps) / 1000.0 - RESET_MIN_NS;
@@ -604,6 +620,8 @@
       cfg_fall = 0.0;
     end
     first_edge = (flags & FIRST_AT_FOUR) != 0 ? 4 : 3;
+    commit_at_once = 1'b1;
+    committed = 1'b0;
     done = 1'b0;
     pending_cleared = 1'b0;
     seen_cleared = 1'b0;
@@ -615,17 +633,23 @@
     @(posedge clk);
     start = $realtime;
     found = 1'b0;
+    ran = alone;
+    core_sample = 0.0;
     for (int k = 0; k < SHIFT_TRIES && !found; k++) begin
       shift = real'(shift_ps) / 1000.0 + SHIFT_STEP_NS * real'(k);
-      core_rise = start + shift + core_fall + core_ns;
       cfg_rise = start + shift + cfg_fall + RESET_MIN_NS;
-      core_sample = edge_after(core_rise, clk_times, 3);
-      cfg_leaves = edge_after(cfg_rise, cfg_times, 2);
-      ran = core_sample < cfg_leaves;
-      found = edge_distance(core_rise, clk_times) > RACE_NS && edge_distance(core_rise, cfg_times) > RACE_NS
-           && edge_distance(cfg_rise, cfg_times) > RACE_NS
-           && (core_sample > cfg_leaves + RACE_NS || cfg_leaves > core_sample + RACE_NS)
-           && ((flags & CORE_RAN) == 0 || ran) && ((flags & CORE_WAITED) == 0 || !ran);
+      if (alone) begin
+        found = edge_distance(cfg_rise, cfg_times) > RACE_NS;
+      end else begin
+        core_rise = start + shift + core_fall + core_ns;
+        core_sample = edge_after(core_rise, clk_times, 3);
+        cfg_leaves = edge_after(cfg_rise, cfg_times, 2);
+        ran = core_sample < cfg_leaves;
+        found = edge_distance(core_rise, clk_times) > RACE_NS && edge_distance(core_rise, cfg_times) > RACE_NS
+             && edge_distance(cfg_rise, cfg_times) > RACE_NS
+             && (core_sample > cfg_leaves + RACE_NS || cfg_leaves > core_sample + RACE_NS)
+             && ((flags & CORE_RAN) == 0 || ran) && ((flags & CORE_WAITED) == 0 || !ran);
+      end
     end
     if (!found) begin
       fail($sformatf("overlap step %0d: no start within %0d tries gives the asked-for release", step, SHIFT_TRIES));
@@ -634,7 +658,7 @@
     #(shift);
 
     fork
-      begin
+      if (!alone) begin
         #(core_fall);
         rst_n = 1'b0;
         #(core_ns);
@@ -654,10 +678,12 @@
         wait (!cfg_rst_n);
         @(posedge cfg_clk);
         #(2.0);
+        // a commit at edge 3 always begins before the reload, so AT_STROBE = 1
+        // shows that the reload carries it whatever that bit says
         cfg_req = first_edge == 3;
-        cfg_we = 1'b0;
-        cfg_addr = (flags & STATE_READ_FIRST) != 0 ? STATUS_FIRST : STATUS_ADDRESS;
-        cfg_wdata = '0;
+        cfg_we = commit_first;
+        cfg_addr = commit_first ? COMMIT_ADDRESS : (flags & STATE_READ_FIRST) != 0 ? STATUS_FIRST : STATUS_ADDRESS;
+        cfg_wdata = {31'd0, commit_first && reload};
         wait (cfg_rst_n);
         begin_edge = first_edge;
 
@@ -665,34 +691,52 @@
           @(posedge cfg_clk);
           core_pin[n] = rst_n;
           acked = cfg_ack === 1'b1;
+          ack_edge = n - 1;
 
-          if (acked && n - 1 < first_edge) begin
-            fail($sformatf("overlap step %0d: cfg_ack at edge %0d after cfg_rst_n rises", step, n - 1));
+          if (acked && ack_edge < first_edge) begin
+            fail($sformatf("overlap step %0d: cfg_ack at edge %0d after cfg_rst_n rises", step, ack_edge));
+          end else if (acked && cfg_we) begin
+            trace = {trace, $sformatf(" %0d:commit", ack_edge)};
+            if (commit_at_once && ack_edge != begin_edge)
+              fail($sformatf("overlap step %0d: commit from edge %0d acknowledged at edge %0d, expected at once", step,
+                             begin_edge, ack_edge));
+            else if (!commit_at_once && (ack_edge == begin_edge || ack_edge > begin_edge + 11))
+              fail($sformatf("overlap step %0d: commit from edge %0d acknowledged at edge %0d, expected after the reload and by edge %0d",
+                             step, begin_edge, ack_edge, begin_edge + 11));
+            committed = 1'b1;
+            begin_edge = n + 1;
           end else if (acked && cfg_addr == STATUS_FIRST) begin
-            // the state read that began at edge 3 or 4
-            trace = {trace, $sformatf(" %0d:%h", n - 1, cfg_rdata)};
-            if (!core_pin[3] && (n - 1 != 5 || cfg_rdata !== CORE_RESET_WORD))
-              fail($sformatf("overlap step %0d: state read from edge %0d gives 0x%08h at edge %0d, expected 0x%08h at edge 5",
-                             step, begin_edge, cfg_rdata, n - 1, CORE_RESET_WORD));
-            else if (core_pin[3] && (n - 1 > begin_edge + 11 || cfg_rdata !== 32'h0))
+            trace = {trace, $sformatf(" %0d:%h", ack_edge, cfg_rdata)};
+            if (!core_pin[begin_edge - 2] && (ack_edge != begin_edge || cfg_rdata !== CORE_RESET_WORD))
+              fail($sformatf("overlap step %0d: state read from edge %0d gives 0x%08h at edge %0d, expected 0x%08h at once",
+                             step, begin_edge, cfg_rdata, ack_edge, CORE_RESET_WORD));
+            else if (core_pin[begin_edge - 2] && (ack_edge > begin_edge + 11 || cfg_rdata !== 32'h0))
               fail($sformatf("overlap step %0d: state read from edge %0d gives 0x%08h at edge %0d, expected 0 by edge %0d",
-                             step, begin_edge, cfg_rdata, n - 1, begin_edge + 11));
+                             step, begin_edge, cfg_rdata, ack_edge, begin_edge + 11));
             begin_edge = n + 1;
           end else if (acked) begin
-            trace = {trace, $sformatf(" %0d:%h", n - 1, cfg_rdata[3:0])};
-            if (n - 1 != begin_edge) begin
+            trace = {trace, $sformatf(" %0d:%h", ack_edge, cfg_rdata[3:0])};
+            if (ack_edge != begin_edge) begin
               fail($sformatf("overlap step %0d: STATUS read from edge %0d acknowledged at edge %0d", step, begin_edge,
-                             n - 1));
+                             ack_edge));
             end else if (begin_edge <= 4) begin
-              if (cfg_rdata !== release_status)
+              expected = RESET_SEEN | (reload ? PENDING : 32'h0) | {31'd0, !core_pin[begin_edge - 2]};
+              if (cfg_rdata !== expected)
                 fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h, expected 0x%08h", step, begin_edge,
-                               cfg_rdata, release_status));
+                               cfg_rdata, expected));
             end else if (!core_pin[begin_edge - 2]) begin
               if (cfg_rdata !== 32'h3)
                 fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h with rst_n low at edge %0d, expected 0x00000003",
                                step, begin_edge, cfg_rdata, begin_edge - 2));
+            end else if (!reload && !committed) begin
+              // the core runs on its set from before the reset and owes no load
+              if (cfg_rdata !== RESET_SEEN)
+                fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h after a configuration reset alone, expected 0x%08h",
+                               step, begin_edge, cfg_rdata, RESET_SEEN));
+              done = begin_edge >= ALONE_EDGES;
             end else begin
-              // CFG_RESET_SEEN holds until the reload only if the core ran while the configuration side was in reset
+              // CFG_RESET_SEEN holds until the set takes effect only if the core ran while the configuration side was
+              // in reset
               if (cfg_rdata[31:4] != '0 || cfg_rdata[0] || cfg_rdata[2])
                 fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h with the core out of reset", step,
                                begin_edge, cfg_rdata));
@@ -713,10 +757,18 @@
           end
 
           #(2.0);
-          if (n == 3 && first_edge == 4)
+          if (n == 3 && first_edge == 4) begin
+            // the reload has begun at edge 3 if rst_n was high at edge 1, and
+            // a commit at edge 4 then waits for it and takes its own AT_STROBE
+            commit_at_once = !reload || !core_pin[1];
+            cfg_wdata = {31'd0, commit_first && reload && commit_at_once};
             cfg_req = 1'b1;
-          if (acked)
+          end
+          if (acked) begin
+            cfg_we = 1'b0;
             cfg_addr = STATUS_ADDRESS;
+            cfg_wdata = '0;
+          end
         end
         cfg_req = 1'b0;
         if (!done)
@@ -724,6 +776,10 @@
       end
     join
 
+    if (alone) begin
+      $display("cycle %0d: rst_n high, configuration reset alone, STATUS by edge:%s", now, trace);
+      return;
+    end
     if (sample_seen > core_sample + 0.01 || core_sample > sample_seen + 0.01)
       fail($sformatf("overlap step %0d: the core's first sample came at %0.3f ns, not at %0.3f ns", step, sample_seen,
                      core_sample));
@@ -960,8 +1016,6 @@
       seed = 1;
     if (!$value$plusargs("cases=%s", cases))
       cases = "tests/cases";
-    if (!$value$plusargs("release_status=%h", release_status))
-      release_status = 32'h8;
     void'($urandom(seed));
     $readmemh({cases, "/", test_name, ".smp.hex"}, samples);
     $readmemh({cases, "/", test_name, ".exp.hex"}, expected);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -82,6 +82,8 @@
 STATE_READ_FIRST = 2
 CORE_RAN = 4
 CORE_WAITED = 8
+COMMIT_FIRST = 16
+CONFIGURATION_ALONE = 32
 
 
 class Case:
@@ -1580,6 +1582,49 @@
             registers.read_back(case, "tl_t_nom", reset_values.tl_t_nom)
             number += 1
         case.notes.append(f"{label}: {len(outcomes) * len(passes)}")
+
+    # a commit of the reset values as the first transfer, at edge 3 and at edge 4, in each order
+    for label, core_ns, gap_ns, outcomes in orders:
+        for outcome, flags in itertools.product(outcomes, [COMMIT_FIRST, COMMIT_FIRST | FIRST_AT_FOUR]):
+            shift_ps = 1000 + (2371 * number) % 6000
+            values = (0x1E0000 + 0x1000 * number, 1000 + 37 * number)
+            registers.configure(case, tcr_model.Config(tl_t_nom=values[0], cl_f_init=values[1]),
+                                names=["tl_t_nom", "cl_f_init"])
+            registers.commit(case)
+            case.wait(case.time + 30)
+            registers.expect_status(case, st_t=values[0])
+            case.op(OP_OVERLAP, core_ns * 1000, gap_ns * 1000, shift_ps, flags | outcome)
+            case.time += (core_ns + abs(gap_ns) + 1400) * 1000 // 7843
+            registers.expect_flags(case, 0)
+            registers.expect_status(case, st_t=reset_values.tl_t_nom, st_freq=reset_values.cl_f_init)
+            number += 1
+        case.notes.append(f"{label}, commit first: {len(outcomes) * 2}")
+
+    # a configuration reset alone while the core runs, which keeps its set and needs no reload
+    alone_passes = passes + [COMMIT_FIRST, COMMIT_FIRST | FIRST_AT_FOUR]
+    for flags in alone_passes:
+        shift_ps = 1000 + (2371 * number) % 6000
+        values = (0x1E0000 + 0x1000 * number, 1000 + 37 * number)
+        registers.configure(case, tcr_model.Config(tl_t_nom=values[0], cl_f_init=values[1]),
+                            names=["tl_t_nom", "cl_f_init"])
+        registers.commit(case)
+        case.wait(case.time + 30)
+        registers.expect_status(case, st_t=values[0])
+        case.op(OP_OVERLAP, 0, 0, shift_ps, flags | CONFIGURATION_ALONE | CORE_RAN)
+        case.time += 1400 * 1000 // 7843
+        if flags & COMMIT_FIRST:
+            registers.expect_flags(case, 0)
+            registers.expect_status(case, st_t=reset_values.tl_t_nom, st_freq=reset_values.cl_f_init)
+        else:
+            registers.expect_flags(case, registers.CFG_RESET_SEEN)
+            registers.expect_status(case, st_t=values[0], st_freq=values[1])
+            registers.read_back(case, "tl_t_nom", reset_values.tl_t_nom)
+            registers.commit(case)
+            case.wait(case.time + 30)
+            registers.expect_flags(case, 0)
+            registers.expect_status(case, st_t=reset_values.tl_t_nom)
+        number += 1
+    case.notes.append(f"configuration reset alone: {len(alone_passes)}")
     return case
 
 
--- a/tests/cases/overlaps.prg.hex
+++ b/tests/cases/overlaps.prg.hex
@@ -1,5 +1,5 @@
 // generated by tests/gen_cases.py, do not edit
-0000001000004b82000000000000000000000000
+0000001000007c4e000000000000000000000000
 0000000400000000001e00000000000000000000
 0000000400000005000003e80000000000000000
 0000000400000010000000000000000000000000
@@ -240,4 +240,186 @@
 000000050000002500200000803fffff00000000
 00000005000000270000000080ffffff00000000
 000000050000000000200000ffffffff00000000
+0000000400000000001f80000000000000000000
+0000000400000005000007600000000000000000
+0000000400000010000000000000000000000000
+0000000100002834000000000000000000000000
+0000000500000025001f8000803fffff00000000
+000000120001388000009c4000000f4000000014
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001f90000000000000000000
+0000000400000005000007850000000000000000
+0000000400000010000000000000000000000000
+00000001000029dd000000000000000000000000
+0000000500000025001f9000803fffff00000000
+000000120001388000009c400000188300000015
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001fa0000000000000000000
+0000000400000005000007aa0000000000000000
+0000000400000010000000000000000000000000
+0000000100002b86000000000000000000000000
+0000000500000025001fa000803fffff00000000
+0000001200013880ffff63c000000a5600000018
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001fb0000000000000000000
+0000000400000005000007cf0000000000000000
+0000000400000010000000000000000000000000
+0000000100002d2f000000000000000000000000
+0000000500000025001fb000803fffff00000000
+0000001200013880ffff63c00000139900000019
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001fc0000000000000000000
+0000000400000005000007f40000000000000000
+0000000400000010000000000000000000000000
+0000000100002ed8000000000000000000000000
+0000000500000025001fc000803fffff00000000
+0000001200013880fffeee900000056c00000018
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001fd0000000000000000000
+0000000400000005000008190000000000000000
+0000000400000010000000000000000000000000
+0000000100003085000000000000000000000000
+0000000500000025001fd000803fffff00000000
+0000001200013880fffeee9000000eaf00000019
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001fe0000000000000000000
+00000004000000050000083e0000000000000000
+0000000400000010000000000000000000000000
+0000000100003232000000000000000000000000
+0000000500000025001fe000803fffff00000000
+000000120001388000000000000017f200000014
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000001ff0000000000000000000
+0000000400000005000008630000000000000000
+0000000400000010000000000000000000000000
+00000001000033d6000000000000000000000000
+0000000500000025001ff000803fffff00000000
+000000120001388000000000000009c500000015
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002000000000000000000000
+0000000400000005000008880000000000000000
+0000000400000010000000000000000000000000
+000000010000357a000000000000000000000000
+000000050000002500200000803fffff00000000
+0000001200013880000000000000130800000018
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002010000000000000000000
+0000000400000005000008ad0000000000000000
+0000000400000010000000000000000000000000
+000000010000371e000000000000000000000000
+000000050000002500201000803fffff00000000
+000000120001388000000000000004db00000019
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002020000000000000000000
+0000000400000005000008d20000000000000000
+0000000400000010000000000000000000000000
+00000001000038c2000000000000000000000000
+000000050000002500202000803fffff00000000
+0000001200061a80fffcf2c000000e1e00000018
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002030000000000000000000
+0000000400000005000008f70000000000000000
+0000000400000010000000000000000000000000
+0000000100003aa9000000000000000000000000
+000000050000002500203000803fffff00000000
+0000001200061a80fffcf2c00000176100000019
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002040000000000000000000
+00000004000000050000091c0000000000000000
+0000000400000010000000000000000000000000
+0000000100003c90000000000000000000000000
+000000050000002500204000803fffff00000000
+0000001200000000000000000000093400000024
+0000000500000011000000080000000f00000000
+000000050000002500204000803fffff00000000
+00000005000000270000091c80ffffff00000000
+000000050000000000200000ffffffff00000000
+0000000400000010000000000000000000000000
+0000000100003e36000000000000000000000000
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+0000000400000000002050000000000000000000
+0000000400000005000009410000000000000000
+0000000400000010000000000000000000000000
+0000000100003ece000000000000000000000000
+000000050000002500205000803fffff00000000
+0000001200000000000000000000127700000025
+0000000500000011000000080000000f00000000
+000000050000002500205000803fffff00000000
+00000005000000270000094180ffffff00000000
+000000050000000000200000ffffffff00000000
+0000000400000010000000000000000000000000
+0000000100004074000000000000000000000000
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+0000000400000000002060000000000000000000
+0000000400000005000009660000000000000000
+0000000400000010000000000000000000000000
+000000010000410c000000000000000000000000
+000000050000002500206000803fffff00000000
+0000001200000000000000000000044a00000026
+0000000500000011000000080000000f00000000
+000000050000002500206000803fffff00000000
+00000005000000270000096680ffffff00000000
+000000050000000000200000ffffffff00000000
+0000000400000010000000000000000000000000
+00000001000042b2000000000000000000000000
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+0000000400000000002070000000000000000000
+00000004000000050000098b0000000000000000
+0000000400000010000000000000000000000000
+000000010000434a000000000000000000000000
+000000050000002500207000803fffff00000000
+00000012000000000000000000000d8d00000027
+0000000500000011000000080000000f00000000
+000000050000002500207000803fffff00000000
+00000005000000270000098b80ffffff00000000
+000000050000000000200000ffffffff00000000
+0000000400000010000000000000000000000000
+00000001000044f0000000000000000000000000
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+0000000400000000002080000000000000000000
+0000000400000005000009b00000000000000000
+0000000400000010000000000000000000000000
+0000000100004588000000000000000000000000
+000000050000002500208000803fffff00000000
+000000120000000000000000000016d000000034
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
+0000000400000000002090000000000000000000
+0000000400000005000009d50000000000000000
+0000000400000010000000000000000000000000
+0000000100004722000000000000000000000000
+000000050000002500209000803fffff00000000
+000000120000000000000000000008a300000035
+0000000500000011000000000000000f00000000
+000000050000002500200000803fffff00000000
+00000005000000270000000080ffffff00000000
 0000000000000000000000000000000000000000
