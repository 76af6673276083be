`timescale 1ns / 1ps

module four_state_power_down_tb;

  localparam real CLK_PERIOD  = 1.176;
  localparam real RING_PERIOD = 20.0;
  localparam [5:0] NODE = 6'h15;
  localparam integer RING_RESET_CYCLES = 4;
  localparam integer WAIT_LIMIT = 20000;
  localparam integer TRAFFIC_CYCLES = 4000;
  localparam integer OFF_CYCLES = 3000;
  localparam integer AFTER_CYCLES = 4000;

  reg          clk;
  reg          ring_clk;
  reg          rst_n;
  reg          ring_rst_n;
  reg          in_valid;
  reg  [255:0] in_data;
  reg  [19:0]  in_track;
  reg  [3:0]   in_lane_valid;
  reg  [3:0]   in_last;
  reg  [31:0]  out_credit;
  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;
  reg          pwr_off_req;
  reg          scan_en;
  reg          test_mode;
  reg  [47:0]  scan_in;
  wire         in_ready;
  wire [255:0] out_data;
  wire [31:0]  out_valid;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire         pwr_off_ack;
  wire [47:0]  scan_out;

  reg          checking;
  reg          traffic;
  reg          ring_traffic;
  reg          supply_off;
  reg          taken;
  integer      cycle;
  integer      misses;
  integer      accepted;
  integer      accepted_off;
  integer      accepted_on;
  integer      accepted_back;
  integer      bytes_sent;
  integer      bytes_off;
  integer      ring_packets;
  integer      lane;
  integer      place;
  integer      seed;
  integer      pending [0:31];
  reg  [31:0]  seen;
  reg  [1023:0] dump_file;

  songea_wce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_track       (in_track),
    .in_lane_valid  (in_lane_valid),
    .in_last        (in_last),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_credit     (out_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, the ring clock offset from the core clock
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  task miss;
    input [4:0] index;
    input [8*24-1:0] name;
    input [255:0] value;
    begin
      misses = misses + 1;
      if (!seen[index]) begin
        seen[index] = 1'b1;
        $display("FAIL power_down: %0s is %0h at %0t ps, cycle %0d", name, value, $time, cycle);
      end
    end
  endtask

  // ports and the clamp outputs, every cycle from the end of the reset
  always @(negedge clk) begin
    if (checking) begin
      cycle = cycle + 1;
      if (^in_ready === 1'bx) miss(0, "in_ready", in_ready);
      if (^out_valid === 1'bx) miss(1, "out_valid", out_valid);
      if (^pwr_off_ack === 1'bx) miss(2, "pwr_off_ack", pwr_off_ack);
      if (^scan_out === 1'bx) miss(3, "scan_out", scan_out);
      for (lane = 0; lane < 32; lane = lane + 1) begin
        if (out_valid[lane] === 1'b1 && ^out_data[8*lane +: 8] === 1'bx) miss(4, "out_data", out_data);
      end
      if (^dut.blk_ready === 1'bx) miss(5, "clamped blk_ready", dut.blk_ready);
      if (^dut.cw_valid === 1'bx) miss(6, "clamped cw_valid", dut.cw_valid);
      if (^dut.cw_track === 1'bx) miss(7, "clamped cw_track", dut.cw_track);
      if (^dut.cw_seed === 1'bx) miss(8, "clamped cw_seed", dut.cw_seed);
      if (^dut.cw_last === 1'bx) miss(9, "clamped cw_last", dut.cw_last);
      if (^dut.cw_data === 1'bx) miss(10, "clamped cw_data", dut.cw_data);
      if (^dut.part_idle === 1'bx) miss(11, "clamped part_idle", dut.part_idle);
      if (^dut.part_fail === 1'bx) miss(12, "clamped bist_fail", dut.part_fail);
      if (^dut.trk_room === 1'bx) miss(13, "trk_room", dut.trk_room);
      if (supply_off && in_ready === 1'b1) miss(14, "in_ready while off", in_ready);
      if (supply_off && pwr_off_ack !== 1'b1) miss(15, "pwr_off_ack while off", pwr_off_ack);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if (^ring_out_valid === 1'bx) miss(16, "ring_out_valid", ring_out_valid);
      if (^ring_out_data === 1'bx) miss(17, "ring_out_data", ring_out_data);
    end
  end

  // formatter, with a new beat after each accepted one and beats offered
  // whenever traffic runs, in_ready or not
  always @(posedge clk) begin
    taken = (in_valid === 1'b1 && in_ready === 1'b1);
    if (taken) begin
      accepted = accepted + 1;
      if (supply_off) accepted_off = accepted_off + 1;
    end
  end

  always @(negedge clk) begin
    if (!traffic) begin
      in_valid = 1'b0;
    end else if (!in_valid || taken) begin
      in_valid = 1'b1;
      for (place = 0; place < 4; place = place + 1) begin
        in_data[64*place +: 32] = $random(seed);
        in_data[64*place + 32 +: 32] = $random(seed);
        in_track[5*place +: 5] = $random(seed);
        in_lane_valid[place] = ($random(seed) & 3) != 0;
        in_last[place] = ($random(seed) & 15) == 0;
      end
    end
  end

  // write driver, one credit back for each byte a few cycles later
  always @(negedge clk) begin
    for (lane = 0; lane < 32; lane = lane + 1) begin
      out_credit[lane] = 1'b0;
      if (pending[lane] > 0 && ($random(seed) & 3) == 0) begin
        out_credit[lane] = 1'b1;
        pending[lane] = pending[lane] - 1;
      end
    end
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 32; lane = lane + 1) begin
      if (out_valid[lane] === 1'b1) begin
        pending[lane] = pending[lane] + 1;
        bytes_sent = bytes_sent + 1;
        if (supply_off) bytes_off = bytes_off + 1;
      end
    end
  end

  // register ring, with status reads, weight writes and an MBIST start
  task ring_packet;
    input [7:0] first;
    input [7:0] second;
    input [7:0] third;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = first;
      @(negedge ring_clk);
      ring_in_data = second;
      @(negedge ring_clk);
      ring_in_data = third;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
      repeat (3) @(negedge ring_clk);
      ring_packets = ring_packets + 1;
    end
  endtask

  initial begin
    wait (ring_traffic);
    while (ring_traffic) begin
      ring_packet({2'b01, NODE}, 8'h0c, 8'h00);
      ring_packet({2'b00, NODE}, 8'h01, 8'h05);
      ring_packet({2'b01, NODE}, 8'h10, 8'h00);
      ring_packet({2'b01, NODE}, 8'h12, 8'h00);
      ring_packet({2'b00, NODE}, 8'h01, 8'h04);
      if (supply_off) begin
        ring_packet({2'b00, NODE}, 8'h08, 8'h01);
        ring_packet({2'b01, NODE}, 8'h09, 8'h00);
      end
      ring_packet({2'b01, 6'h22}, 8'h03, 8'h00);
    end
  end

  task wait_for;
    input acknowledge;
    input expected;
    reg [8*12-1:0] name;
    integer waited;
    begin
      name = acknowledge ? "pwr_off_ack" : "in_ready";
      waited = 0;
      while ((acknowledge ? pwr_off_ack : in_ready) !== expected && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited >= WAIT_LIMIT) begin
        $display("FAIL power_down: %0s did not become %0d within %0d cycles", name, expected, WAIT_LIMIT);
        misses = misses + 1;
        finish_run;
      end
      $display("note power_down: %0s became %0d at cycle %0d", name, expected, cycle);
    end
  endtask

  task finish_run;
    begin
      if (accepted_on == 0 || accepted == accepted_back) begin
        $display("FAIL power_down: %0d beats accepted before the request and %0d after the power-up",
                 accepted_on, accepted - accepted_back);
        misses = misses + 1;
      end
      $display("note power_down: %0d beats accepted, %0d before the request, %0d while off and %0d after the power-up",
               accepted, accepted_on, accepted_off, accepted - accepted_back);
      $display("note power_down: %0d lane bytes sent, %0d while off, and %0d ring packets", bytes_sent, bytes_off,
               ring_packets);
      if (misses == 0) begin
        $display("pass power_down: no unknown port or clamp output through traffic, %0d cycles off and the power-up",
                 OFF_CYCLES);
      end
      $display("power-down run ended with %0d unknown samples", misses);
      $finish;
    end
  endtask

  // the run
  initial begin
    checking = 1'b0;
    traffic = 1'b0;
    ring_traffic = 1'b0;
    supply_off = 1'b0;
    cycle = 0;
    misses = 0;
    accepted = 0;
    accepted_off = 0;
    accepted_on = 0;
    accepted_back = 0;
    bytes_sent = 0;
    bytes_off = 0;
    ring_packets = 0;
    seed = 17;
    taken = 1'b0;
    seen = 32'd0;
    for (lane = 0; lane < 32; lane = lane + 1) begin
      pending[lane] = 0;
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "power_down.vcd";
    end
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    in_valid = 1'b0;
    in_data = 256'd0;
    in_track = 20'd0;
    in_lane_valid = 4'd0;
    in_last = 4'd0;
    out_credit = 32'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    pwr_off_req = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 48'd0;

    // reset, then traffic with the partitions on
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    checking = 1'b1;
    wait_for(1'b0, 1'b1);
    traffic = 1'b1;
    ring_traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    accepted_on = accepted;

    // handshake, then the partitions lose their supply, and the top's own
    // instances are dumped from here for the check of its flops
    pwr_off_req = 1'b1;
    wait_for(1'b1, 1'b1);
    repeat (4) @(negedge clk);
    $display("note power_down: supply off at %0t ps, cycle %0d", $time, cycle);
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    $dumpvars(0, dut.u_reset_sync);
    $dumpvars(0, dut.u_ring_reset_sync);
    $dumpvars(0, dut.u_dist);
    $dumpvars(0, dut.u_pwr);
    $dumpvars(0, dut.u_clamp0);
    $dumpvars(0, dut.u_clamp1);
    $dumpvars(0, dut.u_clamp2);
    $dumpvars(0, dut.u_clamp3);
    $dumpvars(0, dut.u_obuf0);
    $dumpvars(0, dut.u_obuf1);
    $dumpvars(0, dut.u_obuf2);
    $dumpvars(0, dut.u_obuf3);
    $dumpvars(0, dut.u_mbist);
    $dumpvars(0, dut.u_cfg);
    $dumpvars(0, dut.u_ring);
    supply_off = 1'b1;
    force dut.part0_blk_ready = 1'bx;
    force dut.part0_cw_valid = 1'bx;
    force dut.part0_cw_track = 3'bx;
    force dut.part0_cw_seed = 3'bx;
    force dut.part0_cw_last = 1'bx;
    force dut.part0_cw_data = 67'bx;
    force dut.part0_idle = 1'bx;
    force dut.part0_bist_fail = 2'bx;
    force dut.part0_scan_out = 10'bx;
    force dut.part1_blk_ready = 1'bx;
    force dut.part1_cw_valid = 1'bx;
    force dut.part1_cw_track = 3'bx;
    force dut.part1_cw_seed = 3'bx;
    force dut.part1_cw_last = 1'bx;
    force dut.part1_cw_data = 67'bx;
    force dut.part1_idle = 1'bx;
    force dut.part1_bist_fail = 2'bx;
    force dut.part1_scan_out = 10'bx;
    force dut.part2_blk_ready = 1'bx;
    force dut.part2_cw_valid = 1'bx;
    force dut.part2_cw_track = 3'bx;
    force dut.part2_cw_seed = 3'bx;
    force dut.part2_cw_last = 1'bx;
    force dut.part2_cw_data = 67'bx;
    force dut.part2_idle = 1'bx;
    force dut.part2_bist_fail = 2'bx;
    force dut.part2_scan_out = 10'bx;
    force dut.part3_blk_ready = 1'bx;
    force dut.part3_cw_valid = 1'bx;
    force dut.part3_cw_track = 3'bx;
    force dut.part3_cw_seed = 3'bx;
    force dut.part3_cw_last = 1'bx;
    force dut.part3_cw_data = 67'bx;
    force dut.part3_idle = 1'bx;
    force dut.part3_bist_fail = 2'bx;
    force dut.part3_scan_out = 10'bx;
    repeat (OFF_CYCLES) @(negedge clk);

    // supply back, then the request falls
    release dut.part0_blk_ready;
    release dut.part0_cw_valid;
    release dut.part0_cw_track;
    release dut.part0_cw_seed;
    release dut.part0_cw_last;
    release dut.part0_cw_data;
    release dut.part0_idle;
    release dut.part0_bist_fail;
    release dut.part0_scan_out;
    release dut.part1_blk_ready;
    release dut.part1_cw_valid;
    release dut.part1_cw_track;
    release dut.part1_cw_seed;
    release dut.part1_cw_last;
    release dut.part1_cw_data;
    release dut.part1_idle;
    release dut.part1_bist_fail;
    release dut.part1_scan_out;
    release dut.part2_blk_ready;
    release dut.part2_cw_valid;
    release dut.part2_cw_track;
    release dut.part2_cw_seed;
    release dut.part2_cw_last;
    release dut.part2_cw_data;
    release dut.part2_idle;
    release dut.part2_bist_fail;
    release dut.part2_scan_out;
    release dut.part3_blk_ready;
    release dut.part3_cw_valid;
    release dut.part3_cw_track;
    release dut.part3_cw_seed;
    release dut.part3_cw_last;
    release dut.part3_cw_data;
    release dut.part3_idle;
    release dut.part3_bist_fail;
    release dut.part3_scan_out;
    supply_off = 1'b0;
    $display("note power_down: supply on at %0t ps, cycle %0d", $time, cycle);
    repeat (20) @(negedge clk);
    pwr_off_req = 1'b0;
    wait_for(1'b1, 1'b0);
    accepted_back = accepted;
    wait_for(1'b0, 1'b1);
    repeat (AFTER_CYCLES) @(negedge clk);
    traffic = 1'b0;
    ring_traffic = 1'b0;
    repeat (200) @(negedge clk);
    finish_run;
  end

endmodule
