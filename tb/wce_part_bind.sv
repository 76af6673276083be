`timescale 1ns/1ps

// The sign-off bench may not reach inside the design, so this file is left
// out of its file lists and only the project's own runs (flow/tests.mk) read
// it. A build that flattens wce_part has no module to bind to.
bind wce_part wce_part_watch u_watch (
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
