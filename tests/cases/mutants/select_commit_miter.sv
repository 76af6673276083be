`include "slot_state.svh"

module select_commit_miter (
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
  input  wire [279:0] first_states,
  input  wire [223:0] scores,
  input  wire [47:0]  heads,
  input  wire [223:0] other_scores,
  input  wire [47:0]  other_heads
);

  select_commit #(
    .SCORES_OUTSIDE (0)
  ) gold (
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
    .read_data     (read_data),
    .first_states  (first_states),
    .scores        (scores),
    .heads         (heads),
    .other_scores  (other_scores),
    .other_heads   (other_heads)
  );

  gate_select_commit #(
    .SCORES_OUTSIDE (1)
  ) gate (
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
    .read_data     (read_data),
    .first_states  (first_states),
    .scores        (scores),
    .heads         (heads),
    .other_scores  (other_scores),
    .other_heads   (other_heads)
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

  // invariants
  wire [20:0] gold_track_states [0:7];
  wire [20:0] gate_track_states [0:7];

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_track
      assign gold_track_states[t] = gold.u_commit.g_track[t].state_held;
      assign gate_track_states[t] = gate.u_commit.g_track[t].state_held;
    end
  endgenerate

  always @* begin
    if (started) begin
      assert (`SLOT_REACHABLE(gold));
      assert (`SLOT_COUNT(gold) == `SLOT_COUNT(gate));
      assert (`SLOT_PHASES(gold) == `SLOT_PHASES(gate));
      assert (gold.u_slot.hold_a_load == gate.u_slot.hold_a_load);
      assert (gold.u_commit.entry_state == gate.u_commit.entry_state);
      assert (gold.u_commit.held_base == gate.u_commit.held_base);
      assert (gold_track_states == gate_track_states);
      if (`SEARCH_FROM(gold, 8)) begin
        assert (gold.u_csel.best_score == gate.u_csel.best_score);
        assert (gold.u_csel.best_head == gate.u_csel.best_head);
      end
    end
  end

  // outputs
  always @* begin
    if (started) begin
      entry: assert (gold.entry == gate.entry);
      cw_valid: assert (gold.cw_valid == gate.cw_valid);
      cw_track: assert (gold.cw_track == gate.cw_track);
      cw_seed: assert (gold.cw_seed == gate.cw_seed);
      cw_last: assert (gold.cw_last == gate.cw_last);
      cw_data: assert (gold.cw_data == gate.cw_data);
      slot_outputs: assert ({gold.track, gold.probe_track, gold.read_enable, gold.read_block, gold.part_idle}
        == {gate.track, gate.probe_track, gate.read_enable, gate.read_block, gate.part_idle});
    end
  end

endmodule
