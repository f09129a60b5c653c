--- a/rtl/core_status.sv
+++ b/rtl/core_status.sv
@@ -22,6 +22,10 @@
   input  logic                 backlog_present,
   input  logic [7:0]           list_count,
 
+  // grant lanes at the ports
+  input  logic [1:0]           grant_valid,
+  input  logic [1:0]           grant_ready,
+
   output logic                 init_done,
   output logic [31:0]          status_word,
   output logic [31:0]          grant_drops,
@@ -87,6 +91,17 @@
     end
   end
 
-  assign status_word = {16'h0000, list_count, 5'b00000, backlog_present, chunk_pending, init_done};
+  // ---------------------------------------------------------------- grant back-pressure
+  logic grant_held;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      grant_held <= 1'b0;
+    end else if (init_done && |(grant_valid & ~grant_ready)) begin
+      grant_held <= 1'b1;
+    end
+  end
+
+  assign status_word = {16'h0000, list_count, 4'b0000, grant_held, backlog_present, chunk_pending, init_done};
 
 endmodule
--- a/rtl/tx_sched.sv
+++ b/rtl/tx_sched.sv
@@ -401,6 +401,8 @@
     .chunk_pending     (chunk_pending),
     .backlog_present   (backlog_present),
     .list_count        (list_count),
+    .grant_valid       ({grant1_valid, grant0_valid}),
+    .grant_ready       ({grant1_ready, grant0_ready}),
     .init_done         (init_done),
     .status_word       (status_word),
     .grant_drops       (grant_drops),
--- a/rtl/tx_sched_pkg.sv
+++ b/rtl/tx_sched_pkg.sv
@@ -42,7 +42,7 @@
   localparam logic [11:0] ADDR_EVICTIONS     = 12'h020;
   localparam logic [11:0] ADDR_BOUNCES       = 12'h024;
   localparam logic [11:0] ADDR_SCRATCH       = 12'h028;
-  localparam logic [31:0] VERSION_VALUE      = 32'h5458_0100;
+  localparam logic [31:0] VERSION_VALUE      = 32'h5458_0101;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
--- a/tb/tx_sched_model.sv
+++ b/tb/tx_sched_model.sv
@@ -22,7 +22,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'd2;
   localparam logic [1:0] RESP_DECERR = 2'd3;
 
-  localparam logic [31:0] VERSION_VALUE = 32'h5458_0100;
+  localparam logic [31:0] VERSION_VALUE = 32'h5458_0101;
 
   function automatic logic [63:0] grant_word(int id, int offset, int prio, int flow);
     logic [63:0] word;
@@ -122,6 +122,7 @@
     longint      last_core_reset;
     bit          core_in_reset;
     longint      core_reset_start;
+    longint      grant_held_cycle;
 
     // chunk sizes that the scheduler may be using
     int          chunk_allowed [$];
@@ -171,6 +172,7 @@
       for (int c = 0; c < 4; c++)
         for (int h = 0; h < HISTORY; h++)
           history[c][h] = 0;
+      grant_held_cycle = -1;
       add_chunk(MAX_BYTES);
     endfunction
 
@@ -429,6 +431,20 @@
     endfunction
 
     // ----------------------------------------------------------------------
+    // Grant lane held by ready
+    // ----------------------------------------------------------------------
+    // The testbench reports each edge at which a lane was valid and not ready
+    // while init_done was 1. STATUS[3] is 1 from the next edge on.
+    function void on_grant_held(longint cycle);
+      if (grant_held_cycle < 0)
+        grant_held_cycle = cycle;
+    endfunction
+
+    function bit grant_held();
+      return grant_held_cycle >= 0;
+    endfunction
+
+    // ----------------------------------------------------------------------
     // Counter history, for reads that race the traffic
     // ----------------------------------------------------------------------
     function void record_cycle(longint cycle);
@@ -517,8 +533,14 @@
         10'h00A: if (data != 32'(scratch))
                    error($sformatf("SCRATCH read %h, expected %h", data, scratch));
         10'h003: begin
-          if (data[31:16] != 0 || data[7:3] != 0 || data[15:8] > rank_entries)
+          if (data[31:16] != 0 || data[7:4] != 0 || data[15:8] > rank_entries)
             error($sformatf("STATUS read %h", data));
+          // A read requested within two edges of a core reset may still see the old bit.
+          if (data[3] && request_cycle >= last_core_reset + 2 &&
+              (grant_held_cycle < 0 || grant_held_cycle >= answer_cycle))
+            error($sformatf("STATUS read %h with grant_held set and no lane held since core reset", data));
+          if (!data[3] && grant_held_cycle >= 0 && grant_held_cycle < request_cycle)
+            error($sformatf("STATUS read %h with grant_held clear, lane held at %0d", data, grant_held_cycle));
           if (core_in_reset && request_cycle >= core_reset_start + 4 && data != 0)
             error($sformatf("STATUS read %h during core reset", data));
         end
--- a/tb/tx_sched_tb.sv
+++ b/tb/tx_sched_tb.sv
@@ -232,6 +232,8 @@
   bit      ar_seen;
   int      core_resets;
   int      axi_resets;
+  bit      init_seen;
+  logic    grant_valid_before [2];
   event    core_reset_hit;
   event    axi_reset_hit;
 
@@ -770,6 +772,27 @@
     end
   endtask
 
+  // The readies rise one edge after init_done, so a lane valid at the edge
+  // before the first ready of a core reset counts as held. From e2 of the
+  // next core reset init_done is 0 again.
+  task automatic monitor_grant_held();
+    bit ready [2];
+    ready[0] = grant0_ready === 1'b1;
+    ready[1] = grant1_ready === 1'b1;
+    if (core_low >= 3)
+      init_seen = 0;
+    if (!init_seen && core_low == 0 && (ready[0] || ready[1])) begin
+      init_seen = 1;
+      if (grant_valid_before[0] || grant_valid_before[1])
+        model.on_grant_held(cycle - 1);
+    end
+    for (int lane = 0; lane < 2; lane++) begin
+      if (init_seen && grant_valid_q[lane] && !ready[lane])
+        model.on_grant_held(cycle);
+      grant_valid_before[lane] = grant_valid_q[lane];
+    end
+  endtask
+
   task automatic drive_core();
     bit          grant_xfer [2];
     bit          setup_xfer;
@@ -1031,6 +1054,7 @@
     end
 
     monitor_core();
+    monitor_grant_held();
     if (axi_edge)
       monitor_axi();
 
@@ -1310,6 +1334,15 @@
                             where, count, backlog, pending, init_done));
   endtask
 
+  // The read is left out of the model's check, so a wrong bit is reported once.
+  task automatic expect_grant_held(bit value, string where);
+    logic [31:0] data;
+    logic [1:0]  response;
+    axi_read(12'h00C, data, response, 0);
+    if (response !== RESP_OKAY || data[3] !== value)
+      model.error($sformatf("%s: STATUS read %h, expected grant_held %0b", where, data, value));
+  endtask
+
   task automatic read_register(logic [11:0] address, output longint value);
     logic [31:0] data;
     logic [1:0]  response;
@@ -1338,6 +1371,19 @@
     model.settle_chunk();
   endtask
 
+  // Both lanes send grants to the drop ID back to back. Its bank takes one
+  // operation in two cycles, so the bank's grant credits run out and the
+  // readies fall while the lanes are valid.
+  task automatic hold_grant_lanes(string where);
+    for (int i = 0; i < 40; i++)
+      for (int lane = 0; lane < 2; lane++)
+        push_grant(lane, drop_id, urand(1 << 24), urand(8), urand(256));
+    wait_lanes_idle(1000);
+    if (!model.grant_held())
+      model.error($sformatf("%s: no grant lane held by ready under a grant flood", where));
+    expect_grant_held(1'b1, where);
+  endtask
+
   // ==========================================================================
   // Start-up
   // ==========================================================================
--- a/tb/tx_sched_tests.svh
+++ b/tb/tx_sched_tests.svh
@@ -1078,6 +1078,15 @@
                               data, response, expected[i]));
     end
 
+    // ---------------------------------------------------------------- grant_held
+    // One grant a cycle on each lane, to free IDs of every bank in turn, is
+    // well within the banks' rate, so no lane waits and STATUS[3] stays 0.
+    for (int i = 0; i < 64; i++)
+      push_grant(i % 2, alloc_id(i % 16), urand(1 << 24), urand(8), urand(256));
+    wait_lanes_idle(200);
+    wait_cycles(40);
+    expect_grant_held(1'b0, "registers, grants with no lane held");
+
     // ---------------------------------------------------------------- counters under traffic
     light_traffic(40, 60);
     grant_delay     = 600;
@@ -1103,6 +1112,12 @@
     for (int a = 8; a <= 9; a++)
       expect_read(12'(a * 4), 32'd0, "EVICTIONS or BOUNCES without a full list");
     expect_idle_status("registers");
+
+    // ---------------------------------------------------------------- grant_held
+    hold_grant_lanes("registers");
+    expect_write(12'h00C, 32'h0000_0000, 4'hF, RESP_SLVERR, "STATUS with grant_held");
+    wait_cycles(100);
+    expect_grant_held(1'b1, "registers, after a write to STATUS");
   endtask
 
   // ==========================================================================
@@ -1166,6 +1181,7 @@
     grant_auto = 0;
     axi_auto   = 0;
     wait_cycles(20);
+    hold_grant_lanes("before the idle core reset");
     core_reset(8);
     descs       = desc_transfers;
     completions = cmpl_transfers;
@@ -1175,6 +1191,7 @@
     wait_cycles(100);
     if (desc_transfers != descs || cmpl_transfers != completions)
       model.error("R4: descriptor or completion after a core reset with nothing set up");
+    expect_grant_held(1'b0, "after the idle core reset");
   endtask
 
   task automatic test_core_reset();
@@ -1182,6 +1199,7 @@
     read_capability();
     set_max_chunk(2048);
     settle_max_chunk();
+    hold_grant_lanes("core reset");
     reset_traffic_start();
     axi_auto_max_chunk = 0;
 
@@ -1191,6 +1209,7 @@
       if (round % 2 == 1)
         wait_cycles(1);
       core_reset_with_accesses((round < 4) ? 8 : urange(8, 20), round);
+      expect_grant_held(1'b0, $sformatf("core reset %0d, in the sweep", round));
       wait_ready(400);
     end
 
@@ -1212,6 +1231,7 @@
 
     initial_reset();
     read_capability();
+    hold_grant_lanes("axi reset");
     reset_traffic_start();
     axi_auto_max_chunk = 1;
 
@@ -1226,6 +1246,7 @@
       axi_reset_with_accesses((round < 5) ? 4 : urange(4, 8));
       wait_cycles(40);
       axi_write(12'h028, 32'h6000_0000 + round, 4'hF, response);
+      expect_grant_held(1'b1, $sformatf("axi reset %0d", round));
     end
 
     axi_auto = 0;
@@ -1239,6 +1260,7 @@
   task automatic test_both_resets();
     initial_reset();
     read_capability();
+    hold_grant_lanes("both resets");
     reset_traffic_start();
     axi_auto_max_chunk = 1;
 
@@ -1267,6 +1289,7 @@
           begin wait_cycles(1); core_reset_with_accesses(9, round); end
         join
       endcase
+      expect_grant_held(1'b0, $sformatf("both resets %0d, in the sweep", round));
       wait_ready(400);
     end
 
