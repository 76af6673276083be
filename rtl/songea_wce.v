module songea_wce (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [255:0] in_data,
  input  wire [19:0]  in_track,
  input  wire [3:0]   in_lane_valid,
  input  wire [3:0]   in_last,
  output wire [255:0] out_data,
  output wire [31:0]  out_valid,
  input  wire [31:0]  out_credit,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,
  input  wire         pwr_off_req,
  output wire         pwr_off_ack,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [47:0]  scan_in,
  output wire [47:0]  scan_out
);

  wire         core_rst_n;
  reg          reset_n;
  wire         ring_rst_sync_n;
  reg          ring_reset_n;
  wire         ready;
  wire [31:0]  lane_valid;

  wire         clamp_open;
  wire         part_rst_n;
  wire         request_seen;
  wire         parts_on;
  wire         parts_on_next;
  wire         flush;

  wire [3:0]   blk_valid;
  wire [3:0]   blk_ready;
  wire [11:0]  blk_track;
  wire [3:0]   blk_last;
  wire [255:0] blk_data;
  wire         blocks_empty;
  wire [15:0]  drop_count;
  wire [15:0]  commit_count;

  wire [3:0]   cw_valid;
  wire [11:0]  cw_track;
  wire [11:0]  cw_seed;
  wire [3:0]   cw_last;
  wire [267:0] cw_data;
  wire [3:0]   part_idle;
  wire [7:0]   part_fail;
  wire [31:0]  trk_room;

  wire [3:0]   packer_idle;
  wire [3:0]   buffer_empty;
  wire [3:0]   buffer_fail;

  wire         bist_en;
  wire [1:0]   bist_op;
  wire [7:0]   bist_addr;
  wire         bist_bg;
  wire         mbist_running;
  wire         mbist_done;
  wire         mbist_pass;
  wire         mbist_refused;
  wire [11:0]  mbist_fail;
  wire         start_allowed;

  wire [18:0]  config_hold;
  wire         config_request;
  wire         config_ack;
  wire         config_valid;
  wire [3:0]   w_rds;
  wire [3:0]   w_run;
  wire [3:0]   w_par;
  wire [3:0]   lane_credit;
  wire         enable;
  wire         credit_load;
  wire         mbist_start;
  wire [50:0]  status;
  wire [50:0]  status_hold;
  wire         status_request;
  wire         status_ack;

  // raw partition outputs
  wire         part0_blk_ready;
  wire         part0_cw_valid;
  wire [2:0]   part0_cw_track;
  wire [2:0]   part0_cw_seed;
  wire         part0_cw_last;
  wire [66:0]  part0_cw_data;
  wire         part0_idle;
  wire [1:0]   part0_bist_fail;
  wire [9:0]   part0_scan_out;

  wire         part1_blk_ready;
  wire         part1_cw_valid;
  wire [2:0]   part1_cw_track;
  wire [2:0]   part1_cw_seed;
  wire         part1_cw_last;
  wire [66:0]  part1_cw_data;
  wire         part1_idle;
  wire [1:0]   part1_bist_fail;
  wire [9:0]   part1_scan_out;

  wire         part2_blk_ready;
  wire         part2_cw_valid;
  wire [2:0]   part2_cw_track;
  wire [2:0]   part2_cw_seed;
  wire         part2_cw_last;
  wire [66:0]  part2_cw_data;
  wire         part2_idle;
  wire [1:0]   part2_bist_fail;
  wire [9:0]   part2_scan_out;

  wire         part3_blk_ready;
  wire         part3_cw_valid;
  wire [2:0]   part3_cw_track;
  wire [2:0]   part3_cw_seed;
  wire         part3_cw_last;
  wire [66:0]  part3_cw_data;
  wire         part3_idle;
  wire [1:0]   part3_bist_fail;
  wire [9:0]   part3_scan_out;

  wire         accept_next;
  wire         send_next;
  wire         off_ack;
  wire         room_enable;

  // core reset
  wce_rst_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // the synchroniser output gates the ports and resets the power controller,
  // and a registered copy resets the other flops to keep the port gates off
  // the large reset net
  always @(posedge clk) begin
    reset_n <= core_rst_n;
  end

  // ring reset in the clk domain, which holds off beats and searches while
  // the ring node is in reset and clears the start reference of the
  // configuration copy. Only the registered copy is used as data, since the
  // synchroniser output falls at any time in the cycle and flops that sample
  // it at one edge could take different values
  wce_rst_sync u_ring_reset_sync (
    .clk         (clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  always @(posedge clk) begin
    ring_reset_n <= ring_rst_sync_n;
  end

  // formatter port, where a start request holds in_ready low for a cycle even
  // when it is refused, which keeps the start check off the in_ready path
  assign accept_next = config_valid & enable & parts_on_next & ~bist_en & ~mbist_start & ring_reset_n;
  assign in_ready = ready & core_rst_n;

  // blocks may be offered in the next cycle, where the synchroniser output
  // covers the edge at which the power controller resets, since the
  // distribution's own reset follows a cycle later
  assign send_next = parts_on_next & ~bist_en & ~mbist_start & core_rst_n;

  wce_dist u_dist (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (ready),
    .in_data       (in_data),
    .in_track      (in_track),
    .in_lane_valid (in_lane_valid),
    .in_last       (in_last),
    .accept_next   (accept_next),
    .send_next     (send_next),
    .flush         (flush),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_track     (blk_track),
    .blk_last      (blk_last),
    .blk_data      (blk_data),
    .cw_valid      (cw_valid),
    .blocks_empty  (blocks_empty),
    .drop_count    (drop_count),
    .commit_count  (commit_count)
  );

  // power control
  wce_pwr u_pwr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pwr_off_req   (pwr_off_req),
    .parts_idle    (&part_idle),
    .codeword_seen (|cw_valid),
    .packers_idle  (&packer_idle),
    .mbist_running (mbist_running),
    .clamp_open    (clamp_open),
    .part_rst_n    (part_rst_n),
    .pwr_off_ack   (off_ack),
    .request_seen  (request_seen),
    .parts_on      (parts_on),
    .parts_on_next (parts_on_next),
    .flush         (flush)
  );

  // the partitions are clamped and in reset from the moment rst_n asserts
  assign pwr_off_ack = off_ack | ~core_rst_n;

  assign room_enable = parts_on & ~request_seen & config_valid & ~bist_en & ~mbist_start & ring_reset_n;

  // partition 0
  wce_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .blk_valid (blk_valid[0]),
    .blk_ready (part0_blk_ready),
    .blk_track (blk_track[2:0]),
    .blk_last  (blk_last[0]),
    .blk_data  (blk_data[63:0]),
    .cw_valid  (part0_cw_valid),
    .cw_track  (part0_cw_track),
    .cw_seed   (part0_cw_seed),
    .cw_last   (part0_cw_last),
    .cw_data   (part0_cw_data),
    .trk_room  (trk_room[7:0]),
    .part_idle (part0_idle),
    .cfg_w_rds (w_rds),
    .cfg_w_run (w_run),
    .cfg_w_par (w_par),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (part0_bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[9:0]),
    .scan_out  (part0_scan_out)
  );

  wce_clamp u_clamp0 (
    .clamp_open     (clamp_open),
    .test_mode      (test_mode),
    .part_blk_ready (part0_blk_ready),
    .part_cw_valid  (part0_cw_valid),
    .part_cw_track  (part0_cw_track),
    .part_cw_seed   (part0_cw_seed),
    .part_cw_last   (part0_cw_last),
    .part_cw_data   (part0_cw_data),
    .part_idle_in   (part0_idle),
    .part_bist_fail (part0_bist_fail),
    .part_scan_out  (part0_scan_out),
    .blk_ready      (blk_ready[0]),
    .cw_valid       (cw_valid[0]),
    .cw_track       (cw_track[2:0]),
    .cw_seed        (cw_seed[2:0]),
    .cw_last        (cw_last[0]),
    .cw_data        (cw_data[66:0]),
    .part_idle      (part_idle[0]),
    .bist_fail      (part_fail[1:0]),
    .scan_out       (scan_out[9:0])
  );

  wce_obuf u_obuf0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cw_valid     (cw_valid[0]),
    .cw_track     (cw_track[2:0]),
    .cw_last      (cw_last[0]),
    .cw_data      (cw_data[66:0]),
    .flush        (flush),
    .room_enable  (room_enable),
    .trk_room     (trk_room[7:0]),
    .credit_load  (credit_load),
    .credit_value (lane_credit),
    .out_credit   (out_credit[7:0]),
    .out_valid    (lane_valid[7:0]),
    .out_data     (out_data[63:0]),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_fail    (buffer_fail[0]),
    .packer_idle  (packer_idle[0]),
    .buffer_empty (buffer_empty[0])
  );

  // partition 1
  wce_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .blk_valid (blk_valid[1]),
    .blk_ready (part1_blk_ready),
    .blk_track (blk_track[5:3]),
    .blk_last  (blk_last[1]),
    .blk_data  (blk_data[127:64]),
    .cw_valid  (part1_cw_valid),
    .cw_track  (part1_cw_track),
    .cw_seed   (part1_cw_seed),
    .cw_last   (part1_cw_last),
    .cw_data   (part1_cw_data),
    .trk_room  (trk_room[15:8]),
    .part_idle (part1_idle),
    .cfg_w_rds (w_rds),
    .cfg_w_run (w_run),
    .cfg_w_par (w_par),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (part1_bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:10]),
    .scan_out  (part1_scan_out)
  );

  wce_clamp u_clamp1 (
    .clamp_open     (clamp_open),
    .test_mode      (test_mode),
    .part_blk_ready (part1_blk_ready),
    .part_cw_valid  (part1_cw_valid),
    .part_cw_track  (part1_cw_track),
    .part_cw_seed   (part1_cw_seed),
    .part_cw_last   (part1_cw_last),
    .part_cw_data   (part1_cw_data),
    .part_idle_in   (part1_idle),
    .part_bist_fail (part1_bist_fail),
    .part_scan_out  (part1_scan_out),
    .blk_ready      (blk_ready[1]),
    .cw_valid       (cw_valid[1]),
    .cw_track       (cw_track[5:3]),
    .cw_seed        (cw_seed[5:3]),
    .cw_last        (cw_last[1]),
    .cw_data        (cw_data[133:67]),
    .part_idle      (part_idle[1]),
    .bist_fail      (part_fail[3:2]),
    .scan_out       (scan_out[19:10])
  );

  wce_obuf u_obuf1 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cw_valid     (cw_valid[1]),
    .cw_track     (cw_track[5:3]),
    .cw_last      (cw_last[1]),
    .cw_data      (cw_data[133:67]),
    .flush        (flush),
    .room_enable  (room_enable),
    .trk_room     (trk_room[15:8]),
    .credit_load  (credit_load),
    .credit_value (lane_credit),
    .out_credit   (out_credit[15:8]),
    .out_valid    (lane_valid[15:8]),
    .out_data     (out_data[127:64]),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_fail    (buffer_fail[1]),
    .packer_idle  (packer_idle[1]),
    .buffer_empty (buffer_empty[1])
  );

  // partition 2
  wce_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .blk_valid (blk_valid[2]),
    .blk_ready (part2_blk_ready),
    .blk_track (blk_track[8:6]),
    .blk_last  (blk_last[2]),
    .blk_data  (blk_data[191:128]),
    .cw_valid  (part2_cw_valid),
    .cw_track  (part2_cw_track),
    .cw_seed   (part2_cw_seed),
    .cw_last   (part2_cw_last),
    .cw_data   (part2_cw_data),
    .trk_room  (trk_room[23:16]),
    .part_idle (part2_idle),
    .cfg_w_rds (w_rds),
    .cfg_w_run (w_run),
    .cfg_w_par (w_par),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (part2_bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[29:20]),
    .scan_out  (part2_scan_out)
  );

  wce_clamp u_clamp2 (
    .clamp_open     (clamp_open),
    .test_mode      (test_mode),
    .part_blk_ready (part2_blk_ready),
    .part_cw_valid  (part2_cw_valid),
    .part_cw_track  (part2_cw_track),
    .part_cw_seed   (part2_cw_seed),
    .part_cw_last   (part2_cw_last),
    .part_cw_data   (part2_cw_data),
    .part_idle_in   (part2_idle),
    .part_bist_fail (part2_bist_fail),
    .part_scan_out  (part2_scan_out),
    .blk_ready      (blk_ready[2]),
    .cw_valid       (cw_valid[2]),
    .cw_track       (cw_track[8:6]),
    .cw_seed        (cw_seed[8:6]),
    .cw_last        (cw_last[2]),
    .cw_data        (cw_data[200:134]),
    .part_idle      (part_idle[2]),
    .bist_fail      (part_fail[5:4]),
    .scan_out       (scan_out[29:20])
  );

  wce_obuf u_obuf2 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cw_valid     (cw_valid[2]),
    .cw_track     (cw_track[8:6]),
    .cw_last      (cw_last[2]),
    .cw_data      (cw_data[200:134]),
    .flush        (flush),
    .room_enable  (room_enable),
    .trk_room     (trk_room[23:16]),
    .credit_load  (credit_load),
    .credit_value (lane_credit),
    .out_credit   (out_credit[23:16]),
    .out_valid    (lane_valid[23:16]),
    .out_data     (out_data[191:128]),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_fail    (buffer_fail[2]),
    .packer_idle  (packer_idle[2]),
    .buffer_empty (buffer_empty[2])
  );

  // partition 3
  wce_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .blk_valid (blk_valid[3]),
    .blk_ready (part3_blk_ready),
    .blk_track (blk_track[11:9]),
    .blk_last  (blk_last[3]),
    .blk_data  (blk_data[255:192]),
    .cw_valid  (part3_cw_valid),
    .cw_track  (part3_cw_track),
    .cw_seed   (part3_cw_seed),
    .cw_last   (part3_cw_last),
    .cw_data   (part3_cw_data),
    .trk_room  (trk_room[31:24]),
    .part_idle (part3_idle),
    .cfg_w_rds (w_rds),
    .cfg_w_run (w_run),
    .cfg_w_par (w_par),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_addr (bist_addr),
    .bist_bg   (bist_bg),
    .bist_fail (part3_bist_fail),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[39:30]),
    .scan_out  (part3_scan_out)
  );

  wce_clamp u_clamp3 (
    .clamp_open     (clamp_open),
    .test_mode      (test_mode),
    .part_blk_ready (part3_blk_ready),
    .part_cw_valid  (part3_cw_valid),
    .part_cw_track  (part3_cw_track),
    .part_cw_seed   (part3_cw_seed),
    .part_cw_last   (part3_cw_last),
    .part_cw_data   (part3_cw_data),
    .part_idle_in   (part3_idle),
    .part_bist_fail (part3_bist_fail),
    .part_scan_out  (part3_scan_out),
    .blk_ready      (blk_ready[3]),
    .cw_valid       (cw_valid[3]),
    .cw_track       (cw_track[11:9]),
    .cw_seed        (cw_seed[11:9]),
    .cw_last        (cw_last[3]),
    .cw_data        (cw_data[267:201]),
    .part_idle      (part_idle[3]),
    .bist_fail      (part_fail[7:6]),
    .scan_out       (scan_out[39:30])
  );

  wce_obuf u_obuf3 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .cw_valid     (cw_valid[3]),
    .cw_track     (cw_track[11:9]),
    .cw_last      (cw_last[3]),
    .cw_data      (cw_data[267:201]),
    .flush        (flush),
    .room_enable  (room_enable),
    .trk_room     (trk_room[31:24]),
    .credit_load  (credit_load),
    .credit_value (lane_credit),
    .out_credit   (out_credit[31:24]),
    .out_valid    (lane_valid[31:24]),
    .out_data     (out_data[255:192]),
    .bist_en      (bist_en),
    .bist_op      (bist_op),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .bist_fail    (buffer_fail[3]),
    .packer_idle  (packer_idle[3]),
    .buffer_empty (buffer_empty[3])
  );

  // write driver port
  assign out_valid = lane_valid & {32{core_rst_n}};

  // mbist, where a start carried by the first update after a core reset
  // finds the configuration invalid although config_valid rises with it
  assign start_allowed = parts_on & ~request_seen & config_valid & ~credit_load & blocks_empty & (&buffer_empty);

  wce_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (mbist_start),
    .start_allowed (start_allowed),
    .part_fail     (part_fail),
    .buffer_fail   (buffer_fail),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .running       (mbist_running),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .refused       (mbist_refused),
    .fail          (mbist_fail)
  );

  // configuration and status transfer
  assign status = {commit_count, drop_count, config_valid, pwr_off_ack, clamp_open, mbist_fail, mbist_refused, mbist_pass, mbist_done, mbist_running};

  wce_cfg u_cfg (
    .clk            (clk),
    .rst_n          (reset_n),
    .ring_rst_n     (ring_reset_n),
    .scan_en        (scan_en),
    .config_hold    (config_hold),
    .config_request (config_request),
    .config_ack     (config_ack),
    .config_valid   (config_valid),
    .w_rds          (w_rds),
    .w_run          (w_run),
    .w_par          (w_par),
    .lane_credit    (lane_credit),
    .enable         (enable),
    .credit_load    (credit_load),
    .mbist_start    (mbist_start),
    .status         (status),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

  wce_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_hold    (config_hold),
    .config_request (config_request),
    .config_ack     (config_ack),
    .config_valid   (config_valid),
    .status_hold    (status_hold),
    .status_request (status_request),
    .status_ack     (status_ack)
  );

  // top chains are stitched at scan insertion
  assign scan_out[47:40] = 8'd0;

endmodule
