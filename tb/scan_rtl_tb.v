`timescale 1ns / 1ps

module scan_rtl_tb;

  localparam real CLK_PERIOD  = 1.176;
  localparam real RING_PERIOD = 20.0;
  localparam integer CORE_RESET_CYCLES = 8;
  localparam integer RING_RESET_CYCLES = 4;
  localparam integer WAIT_LIMIT = 3000;
  localparam integer PHASE_CYCLES = 500;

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
  reg  [47:0]  wrong;
  integer      misses;
  integer      samples;
  integer      open_samples;
  integer      test_samples;
  integer      shift_samples;
  integer      off_samples;
  integer      waited;
  integer      seed;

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

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(3.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // the chains are not stitched in the RTL, so every bit must read 0 at
  // every change and at every clk edge
  task sample;
    integer bit_index;
    reg fresh;
    begin
      if (scan_out !== 48'd0) begin
        misses = misses + 1;
        fresh = 1'b0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
          if (scan_out[bit_index] !== 1'b0 && !wrong[bit_index]) begin
            wrong[bit_index] = 1'b1;
            fresh = 1'b1;
          end
        end
        if (fresh) begin
          $display("FAIL scan_rtl: scan_out is %012h at %0t ps (scan_en %b, test_mode %b, pwr_off_ack %b)",
                   scan_out, $time, scan_en, test_mode, pwr_off_ack);
        end
      end
    end
  endtask

  always @(scan_out) begin
    if (checking) sample;
  end

  always @(negedge clk) begin
    if (checking) begin
      sample;
      samples = samples + 1;
      if (!scan_en && !test_mode && pwr_off_ack === 1'b0) open_samples = open_samples + 1;
      if (!scan_en && test_mode) test_samples = test_samples + 1;
      if (scan_en && test_mode) shift_samples = shift_samples + 1;
      if (!test_mode && pwr_off_ack === 1'b1) off_samples = off_samples + 1;
    end
  end

  // a scan bit that changes at random in every shift cycle
  always @(posedge clk) begin
    if (scan_en) begin
      scan_in <= #(0.1) {$random(seed), $random(seed)};
    end
  end

  task wait_ack;
    input value;
    input [8*24-1:0] what;
    begin
      waited = 0;
      while (pwr_off_ack !== value && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (pwr_off_ack !== value) begin
        $display("FAIL scan_rtl: pwr_off_ack did not go to %b within %0d clk cycles %0s", value, WAIT_LIMIT, what);
        misses = misses + 1;
      end
    end
  endtask

  task core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  initial begin
    checking = 1'b0;
    wrong = 48'd0;
    misses = 0;
    samples = 0;
    open_samples = 0;
    test_samples = 0;
    shift_samples = 0;
    off_samples = 0;
    seed = 17;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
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

    // both resets, checked from the first clk edge in reset
    @(posedge clk);
    #(0.1);
    checking = 1'b1;
    sample;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // function with the clamps open
    wait_ack(1'b0, "after the reset");
    repeat (PHASE_CYCLES) @(negedge clk);

    // test mode, then shift
    test_mode = 1'b1;
    repeat (PHASE_CYCLES) @(negedge clk);
    scan_en = 1'b1;
    repeat (PHASE_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    scan_in = 48'd0;
    repeat (PHASE_CYCLES) @(negedge clk);
    test_mode = 1'b0;

    // partitions off and on again, after a reset clears what the shift left
    core_reset;
    wait_ack(1'b0, "after the second reset");
    pwr_off_req = 1'b1;
    wait_ack(1'b1, "on the request");
    repeat (PHASE_CYCLES) @(negedge clk);
    pwr_off_req = 1'b0;
    wait_ack(1'b0, "once the request fell");
    repeat (PHASE_CYCLES) @(negedge clk);

    if (open_samples == 0 || test_samples == 0 || shift_samples == 0 || off_samples == 0) begin
      $display("FAIL scan_rtl: a phase was not reached (%0d clamps open, %0d test mode, %0d shift, %0d partitions off)",
               open_samples, test_samples, shift_samples, off_samples);
      misses = misses + 1;
    end
    if (misses == 0) begin
      $display("pass scan_rtl: scan_out held 0 in %0d clk cycles, %0d with the clamps open, %0d in test mode, %0d in shift and %0d with the partitions off",
               samples, open_samples, test_samples, shift_samples, off_samples);
    end else begin
      $display("FAIL scan_rtl: %0d samples missed, bits %012h read other than 0", misses, wrong);
    end
    $finish;
  end

endmodule
