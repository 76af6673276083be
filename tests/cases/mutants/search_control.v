// slot control, commit and path state of a partition joined as in wce_part,
// with every other unit's outputs as free inputs
module search_control (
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
  input  wire [2:0]   best_head,
  input  wire [359:0] summary_a,
  input  wire [359:0] summary_b,
  output wire [2:0]   track,
  output wire [2:0]   probe_track,
  output wire         read_enable,
  output wire [6:0]   read_block,
  output wire         chunk_load,
  output wire         hold_a_load,
  output wire         hold_b_load,
  output wire [5:0]   score_batch,
  output wire         csel_first,
  output wire         full,
  output wire         commit,
  output wire [3:0]   weight_rds,
  output wire [3:0]   weight_run,
  output wire [3:0]   weight_parity,
  output wire         part_idle,
  output wire         cw_valid,
  output wire [2:0]   cw_track_used,
  output wire [2:0]   cw_seed,
  output wire         cw_last,
  output wire [66:0]  cw_data,
  output wire [34:0]  even_state,
  output wire [34:0]  odd_state
);

  wire         first_phase;
  wire         first_load;
  wire [7:0]   row_load;
  wire [2:0]   row;
  wire         bypass;
  wire [4:0]   even_index;
  wire [4:0]   odd_index;
  wire         single;
  wire         last;
  wire         entry_load;
  wire         base_load;
  wire [34:0]  entry;
  wire [279:0] first_states;
  wire [2:0]   commit_track;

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
    .cw_track     (commit_track),
    .cw_seed      (cw_seed),
    .cw_last      (cw_last),
    .cw_data      (cw_data)
  );

  // the packer of the top reads the track only with cw_valid
  assign cw_track_used = cw_valid ? commit_track : 3'd0;

endmodule
