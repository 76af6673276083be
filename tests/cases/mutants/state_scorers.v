// slot control, the path state and the scorers of a partition joined as in
// wce_part, with the analysers' summaries and the commit's entry state as
// free inputs, and the scores as compare-select takes them
module state_scorers (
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
  input  wire [359:0] summary_a,
  input  wire [359:0] summary_b,
  input  wire [34:0]  entry,
  output wire [2:0]   track,
  output wire [2:0]   probe_track,
  output wire         read_enable,
  output wire [6:0]   read_block,
  output wire         chunk_load,
  output wire         hold_a_load,
  output wire         hold_b_load,
  output wire         csel_first,
  output wire         last,
  output wire         entry_load,
  output wire         base_load,
  output wire         commit,
  output wire         part_idle,
  output wire [279:0] first_states,
  output wire         searched,
  output wire [223:0] scores_searched,
  output wire [47:0]  heads
);

  wire         first_phase;
  wire         first_load;
  wire [7:0]   row_load;
  wire [2:0]   row;
  wire         bypass;
  wire [4:0]   even_index;
  wire [4:0]   odd_index;
  wire [5:0]   score_batch;
  wire         single;
  wire         full;
  wire [3:0]   weight_rds;
  wire [3:0]   weight_run;
  wire [3:0]   weight_parity;
  wire [34:0]  even_state;
  wire [34:0]  odd_state;
  wire [223:0] scores;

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

  wce_pstate u_pstate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .entry        (entry),
    .summary_a    (summary_a),
    .summary_b    (summary_b),
    .first_phase  (first_phase),
    .first_load   (first_load),
    .row_load     (row_load),
    .row          (row),
    .single       (single),
    .bypass       (bypass),
    .even_index   (even_index),
    .odd_index    (odd_index),
    .first_states (first_states),
    .even_state   (even_state),
    .odd_state    (odd_state)
  );

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_score
      wce_score #(
        .CANDIDATES (16),
        .INDEX      (s)
      ) u_score (
        .clk           (clk),
        .rst_n         (rst_n),
        .even_state    (even_state),
        .odd_state     (odd_state),
        .summary       (summary_a),
        .batch         (score_batch),
        .full          (full),
        .weight_rds    (weight_rds),
        .weight_run    (weight_run),
        .weight_parity (weight_parity),
        .score         (scores[14 * s +: 14]),
        .head          (heads[3 * s +: 3])
      );
    end
  endgenerate

  // batches 0 to 31 reach compare-select in cycles 7 to 38, where the
  // scorers' batch is 2 to 33, and part_idle is low in every cycle of a
  // search from cycle 1
  assign searched = !part_idle && score_batch >= 6'd2 && score_batch <= 6'd33;
  assign scores_searched = searched ? scores : 224'd0;

endmodule
