// slot control, compare-select and commit of a partition joined as in
// wce_part, with the scores and heads as free inputs. With SCORES_OUTSIDE
// at 1, compare-select takes other_scores and other_heads outside cycles 7
// to 38 of a search
module select_commit #(
  parameter SCORES_OUTSIDE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   trk_room,
  input  wire         stopped,
  input  wire [3:0]   cfg_w_rds,
  input  wire [3:0]   cfg_w_run,
  input  wire [3:0]   cfg_w_par,
  input  wire         probe_ready,
  input  wire         probe_pending,
  input  wire [1:0]   probe_blocks,
  input  wire [6:0]   probe_pointer,
  input  wire [63:0]  read_data,
  input  wire [279:0] first_states,
  input  wire [223:0] scores,
  input  wire [47:0]  heads,
  input  wire [223:0] other_scores,
  input  wire [47:0]  other_heads,
  output wire [2:0]   track,
  output wire [2:0]   probe_track,
  output wire         read_enable,
  output wire [6:0]   read_block,
  output wire         chunk_load,
  output wire         hold_a_load,
  output wire         hold_b_load,
  output wire         first_phase,
  output wire         first_load,
  output wire [7:0]   row_load,
  output wire [2:0]   row,
  output wire         bypass,
  output wire [4:0]   even_index,
  output wire [4:0]   odd_index,
  output wire [5:0]   score_batch,
  output wire         single,
  output wire         full,
  output wire [3:0]   weight_rds,
  output wire [3:0]   weight_run,
  output wire [3:0]   weight_parity,
  output wire         part_idle,
  output wire [34:0]  entry,
  output wire         cw_valid,
  output wire [2:0]   cw_track,
  output wire [2:0]   cw_seed,
  output wire         cw_last,
  output wire [66:0]  cw_data
);

  wire         csel_first;
  wire         last;
  wire         entry_load;
  wire         base_load;
  wire         commit;
  wire [2:0]   best_head;

  wce_slot u_slot (
    .clk           (clk),
    .rst_n         (rst_n),
    .trk_room      (trk_room),
    .stopped       (stopped),
    .cfg_w_rds     (cfg_w_rds),
    .cfg_w_run     (cfg_w_run),
    .cfg_w_par     (cfg_w_par),
    .probe_ready   (probe_ready),
    .probe_pending (probe_pending),
    .probe_blocks  (probe_blocks),
    .probe_pointer (probe_pointer),
    .track         (track),
    .probe_track   (probe_track),
    .read_enable   (read_enable),
    .read_block    (read_block),
    .chunk_load    (chunk_load),
    .hold_a_load   (hold_a_load),
    .hold_b_load   (hold_b_load),
    .first_phase   (first_phase),
    .first_load    (first_load),
    .row_load      (row_load),
    .row           (row),
    .bypass        (bypass),
    .even_index    (even_index),
    .odd_index     (odd_index),
    .score_batch   (score_batch),
    .csel_first    (csel_first),
    .single        (single),
    .full          (full),
    .last          (last),
    .entry_load    (entry_load),
    .base_load     (base_load),
    .commit        (commit),
    .weight_rds    (weight_rds),
    .weight_run    (weight_run),
    .weight_parity (weight_parity),
    .part_idle     (part_idle)
  );

  // batches 0 to 31 reach compare-select in cycles 7 to 38, where the
  // scorers' batch is 2 to 33, and part_idle is low in every cycle of a
  // search from cycle 1
  wire         searched = ~part_idle && score_batch >= 6'd2 && score_batch <= 6'd33;

  // a scorer gives a valid path at most 16,305 (peak, run and parity at
  // their largest weights), so compare-select always takes batch 0 at its
  // restart. The harness keeps that, or a best head from before the restart
  // could stand to the commit
  wire [223:0] scores_valid;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_valid
      assign scores_valid[14 * s +: 14] = (scores[14 * s +: 14] == 14'h3fff) ? 14'h3ffe : scores[14 * s +: 14];
    end
  endgenerate

  wire [223:0] scores_taken = searched ? scores_valid : (SCORES_OUTSIDE != 0) ? other_scores : scores;
  wire [47:0]  heads_taken = (SCORES_OUTSIDE != 0 && !searched) ? other_heads : heads;

  wce_csel u_csel (
    .clk       (clk),
    .rst_n     (rst_n),
    .scores    (scores_taken),
    .heads     (heads_taken),
    .first     (csel_first),
    .best_head (best_head)
  );

  wce_commit u_commit (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .track        (track),
    .entry_load   (entry_load),
    .base_load    (base_load),
    .read_data    (read_data),
    .commit       (commit),
    .best_head    (best_head),
    .first_states (first_states),
    .last         (last),
    .entry        (entry),
    .cw_valid     (cw_valid),
    .cw_track     (cw_track),
    .cw_seed      (cw_seed),
    .cw_last      (cw_last),
    .cw_data      (cw_data)
  );

endmodule
