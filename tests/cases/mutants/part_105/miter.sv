`include "slot_state.svh"

module part_105_miter #(
  parameter [2:0] HEAD = 3'd0
) (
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
  input  wire [63:0]  read_data,
  input  wire [359:0] other_summaries,
  input  wire [34:0]  even_state,
  input  wire [34:0]  odd_state
);

  analyser_scorers #(
    .HEAD (HEAD)
  ) gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .trk_room        (trk_room),
    .stopped         (stopped),
    .cfg_w_rds       (cfg_w_rds),
    .cfg_w_run       (cfg_w_run),
    .cfg_w_par       (cfg_w_par),
    .probe_ready     (probe_ready),
    .probe_pending   (probe_pending),
    .probe_blocks    (probe_blocks),
    .probe_pointer   (probe_pointer),
    .read_data       (read_data),
    .other_summaries (other_summaries),
    .even_state      (even_state),
    .odd_state       (odd_state)
  );

  gate_analyser_scorers #(
    .HEAD (HEAD)
  ) gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .trk_room        (trk_room),
    .stopped         (stopped),
    .cfg_w_rds       (cfg_w_rds),
    .cfg_w_run       (cfg_w_run),
    .cfg_w_par       (cfg_w_par),
    .probe_ready     (probe_ready),
    .probe_pending   (probe_pending),
    .probe_blocks    (probe_blocks),
    .probe_pointer   (probe_pointer),
    .read_data       (read_data),
    .other_summaries (other_summaries),
    .even_state      (even_state),
    .odd_state       (odd_state)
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

  // the gate's analyser stage 2, joins and weighted sums, which proof.sby
  // cuts from their logic, follow the gold's wherever their inputs do
  genvar s;
  always @* begin
    if (gate.u_seg.chunk == gold.u_seg.chunk) begin
      assume ({gate.u_seg.sum, gate.u_seg.high, gate.u_seg.low, gate.u_seg.lead, gate.u_seg.trail, gate.u_seg.longest}
        == {gold.u_seg.sum, gold.u_seg.high, gold.u_seg.low, gold.u_seg.lead, gold.u_seg.trail, gold.u_seg.longest});
    end
  end

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_cut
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

  // slot control. The gate loads summary_a in every cycle of a search
  always @* begin
    if (started) begin
      assert (`SLOT_REACHABLE(gold));
      assert (`SLOT_BATCH(gold));
      assert (`SLOT_COUNT(gold) == `SLOT_COUNT(gate));
      assert (`SLOT_PHASES(gold) == `SLOT_PHASES(gate));
      assert (gold.u_slot.hold_a_load
        == (gold.u_slot.active && (gold.u_slot.cycle == 6'd2 || gold.u_slot.cycle == 6'd4)));
      assert (gate.u_slot.hold_a_load == gate.u_slot.active);
    end
  end

  // summary_a differs in cycles 2 and 4 of a search only. From cycle 5 the
  // chunk holds, so that the gate's summary_a keeps its value
  always @* begin
    if (started) begin
      assert (gold.u_seg.chunk == gate.u_seg.chunk);
      assert (gold.u_seg.summary_b == gate.u_seg.summary_b);
      if (!(gold.u_slot.active && (gold.u_slot.cycle == 6'd2 || gold.u_slot.cycle == 6'd4))) begin
        assert (gold.u_seg.summary_a == gate.u_seg.summary_a);
      end
      if (`SEARCH_FROM(gate, 5)) begin
        assert (gate.u_seg.summary_a == gate.u_seg.summary);
      end
    end
  end

  // stage 1 of scorers HEAD and HEAD + 8 differs in cycles 3 and 5, where it
  // holds batches 61 and 63, which have no valid path, so the scores agree
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_score
      always @* begin
        if (started) begin
          assert (gold.g_score[s].u_score.head_held == gate.g_score[s].u_score.head_held);
          assert (gold.g_score[s].u_score.valid == gate.g_score[s].u_score.valid);
          assert (gold.g_score[s].u_score.head == gate.g_score[s].u_score.head);
          assert (gold.g_score[s].u_score.score == gate.g_score[s].u_score.score);
          if (!(gold.u_slot.active && (gold.u_slot.cycle == 6'd3 || gold.u_slot.cycle == 6'd5))) begin
            assert (gold.g_score[s].u_score.peak == gate.g_score[s].u_score.peak);
            assert (gold.g_score[s].u_score.longest == gate.g_score[s].u_score.longest);
            assert (gold.g_score[s].u_score.odd == gate.g_score[s].u_score.odd);
          end
        end
      end
    end
  endgenerate

  // outputs
  always @* begin
    if (started) begin
      slot_outputs: assert ({gold.track, gold.probe_track, gold.read_enable, gold.read_block, gold.first_phase,
        gold.first_load, gold.row_load, gold.row, gold.single, gold.full, gold.bypass, gold.even_index, gold.odd_index,
        gold.score_batch, gold.csel_first, gold.last, gold.entry_load, gold.base_load, gold.commit, gold.part_idle}
        == {gate.track, gate.probe_track, gate.read_enable, gate.read_block, gate.first_phase,
        gate.first_load, gate.row_load, gate.row, gate.single, gate.full, gate.bypass, gate.even_index, gate.odd_index,
        gate.score_batch, gate.csel_first, gate.last, gate.entry_load, gate.base_load, gate.commit, gate.part_idle});
      summary_phase: assert (gold.summary_phase == gate.summary_phase);
      summary_first: assert (gold.summary_first == gate.summary_first);
      summary_rows: assert (gold.summary_rows == gate.summary_rows);
      summary_full: assert (gold.summary_full == gate.summary_full);
      summary_settled: assert (gold.summary_settled == gate.summary_settled);
      searched: assert (gold.searched == gate.searched);
      scores_searched: assert (gold.scores_searched == gate.scores_searched);
      heads: assert (gold.heads == gate.heads);
    end
  end

endmodule
