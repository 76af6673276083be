`timescale 1ns/1ps

module wce_part_tb;

  localparam int SLOT = 40;
  localparam int TRACKS = 8;

  logic        clk;
  logic        rst_n;
  logic        blk_valid;
  wire         blk_ready;
  logic [2:0]  blk_track;
  logic        blk_last;
  logic [63:0] blk_data;
  wire         cw_valid;
  wire  [2:0]  cw_track;
  wire  [2:0]  cw_seed;
  wire         cw_last;
  wire  [66:0] cw_data;
  logic [7:0]  trk_room;
  wire         part_idle;
  logic [3:0]  cfg_w_rds;
  logic [3:0]  cfg_w_run;
  logic [3:0]  cfg_w_par;
  logic        bist_en;
  logic [1:0]  bist_op;
  logic [7:0]  bist_addr;
  logic        bist_bg;
  wire  [1:0]  bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  wce_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_track (blk_track),
    .blk_last  (blk_last),
    .blk_data  (blk_data),
    .cw_valid  (cw_valid),
    .cw_track  (cw_track),
    .cw_seed   (cw_seed),
    .cw_last   (cw_last),
    .cw_data   (cw_data),
    .trk_room  (trk_room),
    .part_idle (part_idle),
    .cfg_w_rds (cfg_w_rds),
    .cfg_w_run (cfg_w_run),
    .cfg_w_par (cfg_w_par),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  wce_part_watch watch (
    .clk       (clk),
    .rst_n     (rst_n),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_track (blk_track),
    .blk_last  (blk_last),
    .cw_valid  (cw_valid),
    .cw_track  (cw_track),
    .cw_last   (cw_last),
    .trk_room  (trk_room),
    .part_idle (part_idle),
    .bist_en   (bist_en)
  );

  string       test_name;
  real         period_ns;
  int          errors;
  string       last_message;
  longint      cycle;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    if (message == last_message) return;
    last_message = message;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    while (wce_watch::faults.size() > 0) begin
      fail(wce_watch::faults.pop_front());
    end
  end

  // block offered, and blocks accepted and codewords seen since the partition reset
  logic       offer;
  logic [2:0] offer_track;
  logic       offer_last;
  int         accepted [TRACKS];
  int         committed [TRACKS];
  int         position;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int t = 0; t < TRACKS; t++) begin
        accepted[t] = 0;
        committed[t] = 0;
      end
      position = 0;
    end else begin
      if (blk_valid && blk_ready === 1'b1) begin
        accepted[blk_track]++;
        offer = 1'b0;
      end
      if (cw_valid === 1'b1) committed[cw_track]++;
      position = (position + 1) % (TRACKS * SLOT);
    end
  end

  // inputs change at the falling edge, away from the gated clocks' edges

  always @(negedge clk) begin
    blk_valid = offer;
    blk_track = offer_track;
    blk_last = offer_last;
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // a block is handed over at a falling edge and taken at the first edge with blk_ready
  task automatic send_block(input int track, input bit last);
    @(negedge clk);
    offer_track = 3'(track);
    offer_last = last;
    blk_data = {random_word(), random_word()};
    offer = 1'b1;
    blk_valid = 1'b1;
    blk_track = offer_track;
    blk_last = offer_last;
    while (offer) @(negedge clk);
  endtask

  // the partition reset at its minimum of 16 cycles; the first cycle after it is cycle 0 of slot 0
  task automatic partition_reset();
    @(negedge clk);
    rst_n = 1'b0;
    offer = 1'b0;
    blk_valid = 1'b0;
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic bit settled();
    for (int t = 0; t < TRACKS; t++) begin
      if (accepted[t] != committed[t]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_counts(input string what);
    int waited;
    waited = 0;
    while (!settled() && waited < 70 * TRACKS * SLOT) begin
      @(posedge clk);
      waited++;
    end
    for (int t = 0; t < TRACKS; t++) begin
      if (accepted[t] != committed[t]) begin
        fail($sformatf("%s: track %0d took %0d blocks and committed %0d", what, t, accepted[t], committed[t]));
      end
    end
  endtask

  // single-block data sets on the odd tracks, each taken in another cycle of the slot before its track's,
  // so that the window probe at the end of that slot meets a block just accepted, held and stored
  task automatic run_sweep();
    int offset;
    partition_reset();
    for (int round = 0; round < 10; round++) begin
      for (int q = 0; q < 4; q++) begin
        offset = (4 * round + q) % SLOT;
        while (position != (2 * q * SLOT + offset + TRACKS * SLOT - 1) % (TRACKS * SLOT)) @(negedge clk);
        send_block(2 * q + 1, 1'b1);
      end
      wait_cycles(2 * TRACKS * SLOT - 300);
    end
    check_counts("sweep");
  endtask

  // random blocks and gaps, tracks held without room so that windows fill, a partition reset in mid
  // traffic, and every data set ended at the close
  bit room_changes;

  always @(negedge clk) begin
    if (room_changes && random_below(100) == 0) trk_room = 8'(random_word() | random_word());
  end

  task automatic run_random();
    bit open_set [TRACKS];
    partition_reset();
    room_changes = 1'b1;
    for (int i = 0; i < 500; i++) begin
      if (i == 200) begin
        partition_reset();
        for (int t = 0; t < TRACKS; t++) open_set[t] = 1'b0;
      end
      if (random_below(4) == 0) wait_cycles(random_below(60));
      begin
        int track;
        bit last;
        track = (random_below(3) == 0) ? 5 : random_below(TRACKS);
        last = random_below(6) == 0;
        send_block(track, last);
        open_set[track] = !last;
      end
    end
    room_changes = 1'b0;
    @(negedge clk);
    trk_room = 8'hff;
    for (int t = 0; t < TRACKS; t++) begin
      if (open_set[t]) send_block(t, 1'b1);
    end
    check_counts("random");
  endtask

  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    period_ns = 0.0;
    rst_n = 1'b1;
    offer = 1'b0;
    offer_track = 3'd0;
    offer_last = 1'b0;
    blk_valid = 1'b0;
    blk_track = 3'd0;
    blk_last = 1'b0;
    blk_data = 64'd0;
    trk_room = 8'hff;
    room_changes = 1'b0;
    cfg_w_rds = 4'd4;
    cfg_w_run = 4'd2;
    cfg_w_par = 4'd1;
    bist_en = 1'b0;
    bist_op = 2'b00;
    bist_addr = 8'd0;
    bist_bg = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'd0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    begin
      real period;
      if (!$value$plusargs("period_ns=%f", period)) period = 1.176;
      period_ns = period;
    end
    fork
      begin
        #(period_ns * 200000.0);
        $display("ERROR: watchdog, the run did not end");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "sweep":  run_sweep();
      "random": run_random();
      default:  fail($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(20);
    begin
      int blocks;
      blocks = 0;
      for (int t = 0; t < TRACKS; t++) blocks += committed[t];
      $display("%0d cycles, %0d codewords since the last partition reset", cycle, blocks);
      if (blocks == 0) fail("no codeword was committed");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
