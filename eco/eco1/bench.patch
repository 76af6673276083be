diff -ruN a/tb/wce_tb.sv b/tb/wce_tb.sv
--- a/tb/wce_tb.sv
+++ b/tb/wce_tb.sv
@@ -273,6 +273,7 @@
   localparam logic [7:0] MBIST_FAIL0 = 8'h0a;
   localparam logic [7:0] MBIST_FAIL1 = 8'h0b;
   localparam logic [7:0] PWR_STATUS = 8'h0c;
+  localparam logic [7:0] LANE_STATUS = 8'h0d;
   localparam logic [7:0] DROP_LO = 8'h10;
   localparam logic [7:0] DROP_HI = 8'h11;
   localparam logic [7:0] COMMIT_LO = 8'h12;
@@ -1399,6 +1400,101 @@
       else fail($sformatf("lane %0d changed its byte between bytes", k));
   end
 
+  // lane credit counts as the ports show them, two edges late, since a read shows only when its out_valid
+  // has risen. After a core reset the counts are LANE_CREDIT from the first in_ready on, or unknown until
+  // the next core reset if a credit came in before.
+  int          lane_count [TRACKS];
+  int          last_read [TRACKS];
+  bit          count_known = 1'b0;
+  bit          count_loading = 1'b0;
+  bit          credit_early = 1'b0;
+  logic [31:0] credit_late [2];
+  realtime     drop_time = -1.0;
+  int          drop_lane = -1;
+  realtime     core_release = 0.0;
+  realtime     ring_release = 0.0;
+
+  always @(posedge rst_n) core_release = $realtime;
+  always @(posedge ring_rst_n) ring_release = $realtime;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      count_known = 1'b0;
+      count_loading = 1'b1;
+      credit_early = 1'b0;
+      drop_time = -1.0;
+    end else begin
+      if (out_valid != 32'd0) begin
+        /*verilator unroll_disable*/
+        for (int t = 0; t < TRACKS; t++) begin
+          if (out_valid[t] === 1'b1) last_read[t] = int'(cycle) - 2;
+        end
+      end
+      if (count_loading) begin
+        if (out_credit != 32'd0) credit_early = 1'b1;
+        if (in_ready === 1'b1) begin
+          count_loading = 1'b0;
+          count_known = !credit_early;
+          for (int t = 0; t < TRACKS; t++) begin
+            lane_count[t] = credit_limit;
+          end
+        end
+      end else if (count_known && (out_valid != 32'd0 || credit_late[1] != 32'd0)) begin
+        /*verilator unroll_disable*/
+        for (int t = 0; t < TRACKS; t++) begin
+          if (out_valid[t] === 1'b1) begin
+            if (!credit_late[1][t] && lane_count[t] > 0) lane_count[t]--;
+          end else if (credit_late[1][t]) begin
+            if (lane_count[t] < 15) begin
+              lane_count[t]++;
+            end else if (drop_time < 0.0) begin
+              drop_time = $realtime;
+              drop_lane = t;
+            end
+          end
+        end
+      end
+    end
+    credit_late[1] = credit_late[0];
+    credit_late[0] = out_credit;
+  end
+
+  for (genvar k = 0; k < TRACKS; k++) begin : count_rules
+    lane_count_read: assert property (@(posedge clk) disable iff (!checks_on || !rst_n || !count_known)
+                                      out_valid[k] |-> (lane_count[k] > 0))
+      else fail($sformatf("lane %0d read a byte at a credit count of 0", k));
+  end
+
+  // every read of LANE_STATUS: CREDIT_ERR set eight ring_clk cycles after a drop and clear with none since
+  // the core reset. Each rule starts 24 ring_clk cycles after a release, as the first copies may be old.
+  int         status_index = 0;
+  logic [7:0] status_first;
+  logic [7:0] status_address;
+
+  always @(posedge ring_clk) begin
+    realtime data_edge;
+    if (ring_out_valid !== 1'b1) begin
+      status_index = 0;
+    end else begin
+      if (status_index == 0) status_first = ring_out_data;
+      if (status_index == 1) status_address = ring_out_data;
+      if (status_index == 2 && status_first == {2'b11, NODE} && status_address == LANE_STATUS) begin
+        data_edge = $realtime - RING_PERIOD;
+        if (ring_out_data[7:1] !== 7'd0) fail($sformatf("LANE_STATUS reads %02h, with bits 7:1 set", ring_out_data));
+        if (ring_out_data[0] !== 1'b1 && drop_time >= 0.0 && data_edge >= drop_time + 8.0 * RING_PERIOD
+            && data_edge >= ring_release + 24.0 * RING_PERIOD) begin
+          fail($sformatf("LANE_STATUS reads %02h %0.1f ns after a credit was dropped on lane %0d", ring_out_data,
+                         data_edge - drop_time, drop_lane));
+        end
+        if (ring_out_data[0] !== 1'b0 && count_known && drop_time < 0.0 && rst_n === 1'b1
+            && data_edge >= core_release + 24.0 * RING_PERIOD) begin
+          fail($sformatf("LANE_STATUS reads %02h with no credit dropped since the core reset", ring_out_data));
+        end
+      end
+      if (status_index < 3) status_index++;
+    end
+  end
+
   // waits
   task automatic wait_cycles(input int cycles);
     repeat (cycles) @(posedge clk);
@@ -2577,6 +2673,171 @@
     end
   endtask
 
+  // one credit on each lane of a mask, sampled at the next clk edge
+  task automatic credit_pulse(input logic [31:0] lanes, output realtime sampled);
+    @(posedge clk);
+    #(period_ns * 0.25);
+    credit_burst = lanes;
+    @(posedge clk);
+    sampled = $realtime;
+    #(period_ns * 0.25);
+    credit_burst = '0;
+  endtask
+
+  // A lane at LANE_CREDIT 15 stalls with words left, and 17 credits then come in on the edges from one of
+  // its turns to the turn two later. The count reaches 15 just before the last of those turns, where the
+  // lane reads and takes the last credit. With the packer idle every turn with a credit reads, and turns
+  // come every eight edges.
+  task automatic credit_at_read(input int lane);
+    string what;
+    longint turn;
+    longint read_edge [2];
+    int reads;
+    what = $sformatf("credit at a count of 15 at the edge of lane %0d's read", lane);
+    credit_mode = CREDIT_HOLD;
+    queue_set(lane, 4, 1'b1);
+    wait_cycles(3000);
+    if (outstanding[lane] != 15) fail($sformatf("%s: lane stalled with %0d bytes, expected 15", what, outstanding[lane]));
+
+    // the cycle count after an edge names the next edge, and a byte seen then was read two edges back
+    @(posedge clk);
+    #(period_ns * 0.25);
+    turn = longint'(last_read[lane]) + 8 * ((cycle + 20 - longint'(last_read[lane]) + 7) / 8);
+    reads = 0;
+    while (cycle <= turn + 3) begin
+      if (out_valid[lane] === 1'b1) begin
+        if (reads < 2) read_edge[reads] = cycle - 2;
+        reads++;
+      end
+      if (cycle >= turn - 16 && cycle <= turn) begin
+        credit_burst[lane] = 1'b1;
+        owed[lane]--;
+        outstanding[lane]--;
+      end else begin
+        credit_burst[lane] = 1'b0;
+      end
+      @(posedge clk);
+      #(period_ns * 0.25);
+    end
+    credit_burst[lane] = 1'b0;
+    if (reads != 2 || read_edge[0] != turn - 8 || read_edge[1] != turn) begin
+      fail($sformatf("%s: %0d reads during the credits, first at edge %0d, expected two at the turns %0d and %0d", what, reads,
+                     (reads > 0) ? read_edge[0] : -1, turn - 8, turn));
+    end
+
+    ring_wait(12);
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, what);
+    wait_cycles(400);
+    if (outstanding[lane] != 15) fail($sformatf("%s: lane sent %0d bytes after the credits, expected 15", what, outstanding[lane]));
+    credit_mode = CREDIT_PROMPT;
+    wait_drained(8000, what);
+  endtask
+
+  // Every out_credit bit is high at edges 1 to 21 after a core reset alone, with LANE_CREDIT 1. The count is
+  // loaded after edge 21 whatever the request toggle stood at, so at least 18 credits from the release of the
+  // clk logic at edge 3 come before the load. The sixteenth is dropped and sets CREDIT_ERR, and the load
+  // leaves 1 credit. One or two writes before each round move the toggle.
+  task automatic credits_before_load();
+    string what;
+    what = "credits before the load";
+    for (int round = 0; round < 4; round++) begin
+      int least;
+      int most;
+      logic [7:0] status;
+      repeat (1 + round % 2) begin
+        ring_write(LANE_CREDIT, 8'd1);
+        ring_wait(24);
+      end
+      credit_mode = CREDIT_HOLD;
+      fork
+        core_reset(8);
+        begin
+          wait (rst_n === 1'b0);
+          wait (rst_n === 1'b1);
+          credit_burst = '1;
+          out_credit = '1;
+          for (int edge_number = 1; edge_number <= 21; edge_number++) begin
+            @(posedge clk);
+            if (edge_number == 21) credit_burst = '0;
+            @(negedge clk);
+          end
+        end
+      join
+      credit_limit = 15;
+      wait_ready(3000, what);
+      queue_all(3, 1'b1);
+      wait_cycles(1400);
+
+      least = outstanding[0];
+      most = outstanding[0];
+      for (int t = 1; t < TRACKS; t++) begin
+        if (outstanding[t] < least) least = outstanding[t];
+        if (outstanding[t] > most) most = outstanding[t];
+      end
+      ring_read(LANE_STATUS, status);
+      $display("%s, round %0d: lanes sent %0d to %0d bytes, LANE_STATUS %02h", what, round, least, most, status);
+      if (least != most) begin
+        fail($sformatf("%s: lanes sent from %0d to %0d bytes, though they share one load (round %0d)", what, least, most, round));
+      end else if (least != 1) begin
+        fail($sformatf("%s: lanes sent %0d bytes with LANE_CREDIT 1, where a load after edge 21 leaves 1 (round %0d)", what, least,
+                       round));
+      end
+      if (status !== 8'h01) begin
+        fail($sformatf("%s: a load after edge 21 follows at least 16 credits, but LANE_STATUS reads %02h (round %0d)", what, status,
+                       round));
+      end
+      credit_mode = CREDIT_PROMPT;
+      wait_drained(8000, what);
+      check_counters(what);
+    end
+  endtask
+
+  // release 1.1: a credit beyond 15 is dropped and sets CREDIT_ERR until the next core reset
+  task automatic run_credit_overflow();
+    int lane;
+    realtime sampled;
+    ring_write(LANE_CREDIT, 8'd15);
+    ring_wait(24);
+    core_reset(8);
+    wait_ready(3000, "LANE_CREDIT 15");
+    ring_wait(24);
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, "core reset with LANE_CREDIT 15");
+
+    lane = random_below(TRACKS);
+    credit_at_read(lane);
+
+    // one credit too many on an idle lane of each partition in turn, read at the first data byte that the
+    // copy time covers. The last check below shows that the core resets between them clear the flag.
+    for (int p = 0; p < 4; p++) begin
+      if (p > 0) begin
+        core_reset(8);
+        wait_ready(3000, "core reset between dropped credits");
+      end
+      lane = 8 * p + random_below(8);
+      credit_pulse(32'd1 << lane, sampled);
+      #(sampled + period_ns + 5.0 * RING_PERIOD + 0.5 - $realtime);
+      ring_expect(LANE_STATUS, 8'h01, 8'hff, $sformatf("credit dropped on lane %0d, read eight ring_clk cycles later", lane));
+    end
+
+    // then one on every lane, and each keeps its 15 credits, with the flag set until the core reset
+    credit_pulse('1, sampled);
+    credit_mode = CREDIT_HOLD;
+    queue_all(3, 1'b1);
+    wait_cycles(1400);
+    check_stalled(15, $sformatf("after a credit dropped on lane %0d, then on every lane", lane));
+    ring_expect(LANE_STATUS, 8'h01, 8'hff, "lanes stalled after a dropped credit");
+    credit_mode = CREDIT_PROMPT;
+    wait_drained(8000, "traffic after a dropped credit");
+    check_counters("after a dropped credit");
+    ring_expect(LANE_STATUS, 8'h01, 8'hff, "traffic after a dropped credit");
+    core_reset(8);
+    wait_ready(3000, "core reset after a dropped credit");
+    ring_wait(24);
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, "core reset after a dropped credit");
+
+    credits_before_load();
+  endtask
+
   task automatic run_ring();
     logic [7:0] address;
     logic [7:0] value;
@@ -2605,13 +2866,14 @@
     ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "reset value");
     ring_expect(MBIST_FAIL1, 8'h00, 8'h0f, "reset value");
     ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "running");
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, "reset value");
     ring_expect(DROP_LO, 8'h00, 8'hff, "reset value");
     ring_expect(DROP_HI, 8'h00, 8'hff, "reset value");
     ring_expect(COMMIT_LO, 8'h00, 8'hff, "reset value");
     ring_expect(COMMIT_HI, 8'h00, 8'hff, "reset value");
 
     // unmapped and read-only addresses
-    unmapped = '{8'h06, 8'h07, 8'h0d, 8'h0e, 8'h0f, 8'h14, 8'h15, 8'h3f, 8'h80, 8'hff};
+    unmapped = '{8'h06, 8'h07, 8'h1d, 8'h0e, 8'h0f, 8'h14, 8'h15, 8'h3f, 8'h80, 8'hff};
     for (int i = 0; i < 10; i++) begin
       ring_write(unmapped[i], 8'(random_word()));
       ring_expect(unmapped[i], 8'h00, 8'hff, "unmapped address");
@@ -2621,12 +2883,14 @@
     ring_write(MBIST_STATUS, 8'hff);
     ring_write(MBIST_FAIL0, 8'hff);
     ring_write(PWR_STATUS, 8'hff);
+    ring_write(LANE_STATUS, 8'hff);
     ring_write(COMMIT_LO, 8'hff);
     ring_write(DROP_HI, 8'hff);
     ring_wait(4);
     ring_expect(MBIST_STATUS, 8'h00, 8'h0f, "write to a status register");
     ring_expect(MBIST_FAIL0, 8'h00, 8'hff, "write to a status register");
     ring_expect(PWR_STATUS, PART_ON | CFG_VALID, 8'h07, "write to a status register");
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, "write to a status register");
     ring_expect(COMMIT_LO, 8'h00, 8'hff, "write to a status register");
     ring_expect(DROP_HI, 8'h00, 8'hff, "write to a status register");
 
@@ -2715,6 +2979,63 @@
     check_counters("ring");
   endtask
 
+  // LANE_STATUS from the first packet after a ring reset: 00 until the first status transfer, then 01 for good
+  task automatic status_after_ring_reset(input string what);
+    logic [7:0] value;
+    int first_set;
+    wait (ring_rst_n === 1'b1 && ring_age == 1);
+    first_set = -1;
+    for (int i = 0; i < 8; i++) begin
+      ring_read(LANE_STATUS, value);
+      if (value === 8'h01) begin
+        if (first_set < 0) first_set = i;
+      end else if (value !== 8'h00 || first_set >= 0) begin
+        fail($sformatf("%s: read %0d of LANE_STATUS gives %02h, after %s", what, i, value, (first_set >= 0) ? "01" : "00"));
+      end
+    end
+    if (first_set < 0) begin
+      fail($sformatf("%s: LANE_STATUS still reads 00 at the eighth read", what));
+    end else begin
+      $display("%s: LANE_STATUS read 00 at %0d reads, then 01", what, first_set);
+    end
+  endtask
+
+  // CREDIT_ERR across ring resets alone, and the addresses next to LANE_STATUS while it is set
+  task automatic run_ring_status();
+    int lane;
+    logic [7:0] address;
+    logic [7:0] expected;
+    lane = random_below(TRACKS);
+    ring_expect(LANE_STATUS, 8'h00, 8'hff, "no credit dropped");
+
+    // an idle lane at 8 takes ten credits during a ring reset and drops the last three
+    fork
+      ring_reset(4, 1'b1);
+      begin
+        wait (ring_rst_n === 1'b0);
+        @(posedge clk);
+        #(period_ns * 0.25);
+        credit_burst[lane] = 1'b1;
+        wait_cycles(10);
+        #(period_ns * 0.25);
+        credit_burst[lane] = 1'b0;
+      end
+    join
+    outstanding[lane] = outstanding[lane] - (15 - credit_limit);
+    weights_from_ring();
+    status_after_ring_reset($sformatf("credit dropped on lane %0d during a ring reset", lane));
+
+    ring_reset(4, 1'b1);
+    status_after_ring_reset("ring reset with CREDIT_ERR set");
+
+    for (int b = 0; b < 8; b++) begin
+      address = LANE_STATUS ^ (8'd1 << b);
+      expected = (address == PWR_STATUS) ? (PART_ON | CFG_VALID) : ((address == CTRL) ? ring_register[CTRL] : 8'h00);
+      ring_expect(address, expected, 8'hff, "address next to LANE_STATUS with CREDIT_ERR set");
+    end
+    ring_expect(LANE_STATUS, 8'h01, 8'hff, "after two ring resets");
+  endtask
+
   // an MBIST start in the first packet that the node takes after ring_rst_n rises, byte 0 at the third ring
   // edge, on a clk domain with nothing held. The ring's update after its reset gives the clk domain the reset
   // values and no start (specification, Register ring), so in_ready rises before the start's own update begins
@@ -3126,9 +3447,13 @@
       "resets":   run_resets();
       "phases":   run_phases();
       "eod":      run_eod();
-      "credits":  run_credits();
+      "credits": begin
+        run_credits();
+        run_credit_overflow();
+      end
       "ring": begin
         run_ring();
+        run_ring_status();
         run_ring_start();
       end
       "window":   run_window();
