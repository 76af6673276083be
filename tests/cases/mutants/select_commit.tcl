# compare-select restarts in cycle 7 of every slot, and the commit in cycle
# 39 of a search reads its best head, so that scores and heads outside
# cycles 7 to 38 of a search reach no output. The gate takes other scores
# and heads there. The harness gives no valid path a score of 3fff, as no
# scorer does. Unmatched are the scores and heads taken and compare-select's
# registers. scan_en is held at 0, since a scan shift opens the track-state
# gates in every cycle.
# The best head of cycle 39 follows 32 updates from the restart in cycle 7,
# so the proof is an induction 36 cycles deep.
foreach name {harness models params gate_params gate_module_params held deep depth clock_gate registers_only also_matched blacklist} {
  unset -nocomplain $name
}
set top select_commit
set harness select_commit.v
set params {SCORES_OUTSIDE 0}
set gate_params {SCORES_OUTSIDE 1}
set files {wce_icg.v wce_slot.v wce_csel.v wce_commit.v}
set clock_gate clock_gate_latch.v
set held {scan_en 1'b0}
set registers_only 1
set depth 36
set blacklist {scores_taken heads_taken best_head u_csel.best_head u_csel.best_score u_commit.best_head}
source $::env(CASE)/../../mutants/equivalence.tcl
