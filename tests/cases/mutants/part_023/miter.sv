`include "slot_state.svh"

module part_023_miter (
  input  wire         clk,
  input  wire         rst_n,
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
  input  wire [34:0]  entry
);

  state_scorers gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .trk_room      (trk_room),
    .stopped       (stopped),
    .cfg_w_rds     (cfg_w_rds),
    .cfg_w_run     (cfg_w_run),
    .cfg_w_par     (cfg_w_par),
    .probe_ready   (probe_ready),
    .probe_pending (probe_pending),
    .probe_blocks  (probe_blocks),
    .probe_pointer (probe_pointer),
    .summary_a     (summary_a),
    .summary_b     (summary_b),
    .entry         (entry)
  );

  gate_state_scorers gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .trk_room      (trk_room),
    .stopped       (stopped),
    .cfg_w_rds     (cfg_w_rds),
    .cfg_w_run     (cfg_w_run),
    .cfg_w_par     (cfg_w_par),
    .probe_ready   (probe_ready),
    .probe_pending (probe_pending),
    .probe_blocks  (probe_blocks),
    .probe_pointer (probe_pointer),
    .summary_a     (summary_a),
    .summary_b     (summary_b),
    .entry         (entry)
  );

  // both sides start in reset
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the gate's joins and weighted sums, which proof.sby cuts from their
  // logic, follow the gold's wherever their inputs do
  genvar j;
  genvar s;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_join_cut
      always @* begin
        if ({gate.u_pstate.g_join[j].u_join.state, gate.u_pstate.g_join[j].u_join.summary}
            == {gold.u_pstate.g_join[j].u_join.state, gold.u_pstate.g_join[j].u_join.summary}) begin
          assume ({gate.u_pstate.g_join[j].u_join.rds_next, gate.u_pstate.g_join[j].u_join.peak_next,
            gate.u_pstate.g_join[j].u_join.longest_next} == {gold.u_pstate.g_join[j].u_join.rds_next,
            gold.u_pstate.g_join[j].u_join.peak_next, gold.u_pstate.g_join[j].u_join.longest_next});
        end
      end
    end

    for (s = 0; s < 16; s = s + 1) begin : g_score_cut
      always @* begin
        if ({gate.g_score[s].u_score.u_join.state, gate.g_score[s].u_score.u_join.summary}
            == {gold.g_score[s].u_score.u_join.state, gold.g_score[s].u_score.u_join.summary}) begin
          assume ({gate.g_score[s].u_score.u_join.rds_next, gate.g_score[s].u_score.u_join.peak_next,
            gate.g_score[s].u_score.u_join.longest_next} == {gold.g_score[s].u_score.u_join.rds_next,
            gold.g_score[s].u_score.u_join.peak_next, gold.g_score[s].u_score.u_join.longest_next});
        end
        if ({gate.g_score[s].u_score.peak, gate.g_score[s].u_score.longest, gate.g_score[s].u_score.odd,
            gate.g_score[s].u_score.weight_rds, gate.g_score[s].u_score.weight_run,
            gate.g_score[s].u_score.weight_parity} == {gold.g_score[s].u_score.peak,
            gold.g_score[s].u_score.longest, gold.g_score[s].u_score.odd, gold.g_score[s].u_score.weight_rds,
            gold.g_score[s].u_score.weight_run, gold.g_score[s].u_score.weight_parity}) begin
          assume (gate.g_score[s].u_score.weighted == gold.g_score[s].u_score.weighted);
        end
      end
    end
  endgenerate

  // slot control and the path state's own registers
  always @* begin
    if (started) begin
      assert (`SLOT_REACHABLE(gold));
      assert (`SLOT_COUNT(gold) == `SLOT_COUNT(gate));
      assert (`SLOT_PHASES(gold) == `SLOT_PHASES(gate));
      assert (gold.u_slot.hold_a_load == gate.u_slot.hold_a_load);
      assert (gold.u_pstate.prefix_held == gate.u_pstate.prefix_held);
      assert (gold.first_states == gate.first_states);
    end
  end

  // row 7 is loaded in cycle 11 of every search, and its word 6 is read as
  // batch state 31 for the batch of cycle 36, and for that of cycle 4, which
  // holds no valid path
  genvar r;
  genvar h;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_row
      for (h = 0; h < 8; h = h + 1) begin : g_word
        always @* begin
          if (started && (r != 7 || h != 6 || `SEARCH_FROM(gold, 12))) begin
            assert (gold.u_pstate.g_row[r].second_state[h] == gate.u_pstate.g_row[r].second_state[h]);
          end
        end
      end
    end
  endgenerate

  always @* begin
    if (started) begin
      assert (gold.u_pstate.odd_state == gate.u_pstate.odd_state);
      if (gold.u_slot.active && gold.u_slot.cycle != 6'd4) begin
        assert (gold.u_pstate.even_state == gate.u_pstate.even_state);
      end
    end
  end

  // scorers 0 to 7 read the even batch state, stage 1 from cycle 2 of a
  // search but for cycle 5, and the score from cycle 3 but for cycle 6
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_score
      always @* begin
        if (started) begin
          assert (gold.g_score[s].u_score.head_held == gate.g_score[s].u_score.head_held);
          assert (gold.g_score[s].u_score.valid == gate.g_score[s].u_score.valid);
          assert (gold.g_score[s].u_score.head == gate.g_score[s].u_score.head);
          if (s >= 8 || (`SEARCH_FROM(gold, 2) && gold.u_slot.cycle != 6'd5)) begin
            assert (gold.g_score[s].u_score.peak == gate.g_score[s].u_score.peak);
            assert (gold.g_score[s].u_score.longest == gate.g_score[s].u_score.longest);
            assert (gold.g_score[s].u_score.odd == gate.g_score[s].u_score.odd);
          end
          if (s >= 8 || (`SEARCH_FROM(gold, 3) && gold.u_slot.cycle != 6'd6)) begin
            assert (gold.g_score[s].u_score.score == gate.g_score[s].u_score.score);
          end
        end
      end
    end
  endgenerate

  // outputs
  always @* begin
    if (started) begin
      slot_outputs: assert ({gold.track, gold.probe_track, gold.read_enable, gold.read_block, gold.chunk_load,
        gold.hold_a_load, gold.hold_b_load, gold.csel_first, gold.last, gold.entry_load, gold.base_load, gold.commit,
        gold.part_idle} == {gate.track, gate.probe_track, gate.read_enable, gate.read_block, gate.chunk_load,
        gate.hold_a_load, gate.hold_b_load, gate.csel_first, gate.last, gate.entry_load, gate.base_load, gate.commit,
        gate.part_idle});
      first_states: assert (gold.first_states == gate.first_states);
      searched: assert (gold.searched == gate.searched);
      scores_searched: assert (gold.scores_searched == gate.scores_searched);
      heads: assert (gold.heads == gate.heads);
    end
  end

endmodule
