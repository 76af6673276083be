// slot control, one analyser and the two scorers that read its summary,
// joined as in wce_part, with the other analysers' summaries, the window's
// read data and the path state's batch states as free inputs. Each output
// is the analyser's summary or a score as the unit that reads it takes it
module analyser_scorers #(
  parameter [2:0] HEAD = 3'd4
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
  input  wire [359:0] other_summaries,
  input  wire [34:0]  even_state,
  input  wire [34:0]  odd_state,
  output wire [2:0]   track,
  output wire [2:0]   probe_track,
  output wire         read_enable,
  output wire [6:0]   read_block,
  output wire         first_phase,
  output wire         first_load,
  output wire [7:0]   row_load,
  output wire [2:0]   row,
  output wire         single,
  output wire         full,
  output wire         bypass,
  output wire [4:0]   even_index,
  output wire [4:0]   odd_index,
  output wire [5:0]   score_batch,
  output wire         csel_first,
  output wire         last,
  output wire         entry_load,
  output wire         base_load,
  output wire         commit,
  output wire         part_idle,
  output wire [44:0]  summary_phase,
  output wire [44:0]  summary_first,
  output wire [44:0]  summary_rows,
  output wire [44:0]  summary_full,
  output wire [44:0]  summary_settled,
  output wire         searched,
  output wire [27:0]  scores_searched,
  output wire [5:0]   heads
);

  wire         chunk_load;
  wire         hold_a_load;
  wire         hold_b_load;
  wire [3:0]   weight_rds;
  wire [3:0]   weight_run;
  wire [3:0]   weight_parity;
  wire [44:0]  summary_a;
  wire [44:0]  summary_b;
  wire [27:0]  scores;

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

  wce_seg #(
    .HEAD (HEAD)
  ) u_seg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .base        (read_data),
    .chunk_load  (chunk_load),
    .hold_a_load (hold_a_load),
    .hold_b_load (hold_b_load),
    .summary_a   (summary_a),
    .summary_b   (summary_b)
  );

  wire [359:0] summaries = (other_summaries & ~(360'h1fffffffffff << (45 * HEAD))) | ({315'd0, summary_a} << (45 * HEAD));

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_score
      wce_score #(
        .CANDIDATES (16),
        .INDEX      (HEAD + 8 * s)
      ) u_score (
        .clk           (clk),
        .rst_n         (rst_n),
        .even_state    (even_state),
        .odd_state     (odd_state),
        .summary       (summaries),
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

  // the path state's joins take summary_a in first_phase. It stores them in
  // its depth-1 states at first_load, and in a depth-2 row at its row_load
  // from summary_b, with a skip in a single-block search. Its prefix and its
  // bypass read the joins of heads 0 and 1 alone
  assign summary_phase = first_phase ? summary_a : 45'd0;
  assign summary_first = first_load ? summary_a : 45'd0;
  assign summary_rows = (row_load != 8'd0 && !single) ? summary_b : 45'd0;

  // summary_a from cycle 5 to 39 of a search of three blocks, which the
  // proof shows equal and the induction then assumes
  assign summary_full = (full && !part_idle && score_batch <= 6'd34) ? summary_a : 45'd0;

  // summary_a outside cycles 2 (batch 61) and 4 (batch 63), likewise
  assign summary_settled = (score_batch == 6'd61 || score_batch == 6'd63) ? 45'd0 : summary_a;

  // batches 0 to 31 reach compare-select in cycles 7 to 38, where the
  // scorers' batch is 2 to 33, and part_idle is low in every cycle of a
  // search from cycle 1
  assign searched = !part_idle && score_batch >= 6'd2 && score_batch <= 6'd33;
  assign scores_searched = searched ? scores : 28'd0;

endmodule
