# the mutant resets bit 23 of row 7's word 6 to 1, a run length bit of the
# depth-2 state that batch 31 reads through even_state. Every search loads
# row 7 in cycle 11, and batch 31 reads it in cycle 35, so the scores of
# cycles 7 to 38 of a search do not change. Batches 60 to 63 read it too,
# but hold no valid path, and a slot without a search leaves the reset
# value, whose scores compare-select drops at its restart (select_commit).
# Unmatched are the word, even_state and, for the eight scorers that read
# even_state, their stage-1 registers and scores. The joins stay matched, so
# that both words load the same value.
# scan_en is held at 0, since a scan shift opens the row gates in every
# cycle.
# The word is read 24 cycles after its load, so the scores are proved by an
# induction 30 cycles deep on their cone, cut at the data inputs of the
# gated registers but for the one that differs.
set top state_scorers
set harness state_scorers.v
set params {}
set files {wce_icg.v wce_slot.v wce_join.v wce_pstate.v wce_score.v}
set clock_gate clock_gate_latch.v
set held {scan_en 1'b0}
set registers_only 1
set also_matched {u_pstate.joined*}
set blacklist {u_pstate.g_row[7].second_state[6] u_pstate.even_state even_state scores}
for {set s 0} {$s < 8} {incr s} {
  foreach name {even_state final_state peak longest odd score} {
    lappend blacklist g_score\[$s\].u_score.$name
  }
}
set deep {30 {w:scores_searched %ci*:-$dffe[D] w:u_pstate.g_row?7?.second_state?6? %ci4 %u}}
source $::env(CASE)/../../mutants/equivalence.tcl

source $::env(CASE)/../../mutants/select_commit.tcl
