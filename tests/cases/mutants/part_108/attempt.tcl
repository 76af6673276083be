# the mutant leaves row 3's clock gate shut in reset, so row 3 of the
# depth-2 states keeps its words through a reset. Batches 12 to 15 read the
# row, and every search loads it in cycle 7, before batch 12 reads it in
# cycle 16, so the scores of cycles 7 to 38 of a search do not change. A
# slot without a search leaves the words of before the reset, whose scores
# compare-select drops at its restart (select_commit).
# Unmatched are the row and its gate's enable, both batch states and every
# scorer's stage-1 registers and score. The joins stay matched, so that
# both rows load the same words.
# scan_en is held at 0, since a scan shift opens the row gates in every
# cycle.
# A word is read up to 12 cycles after its load, so the scores are proved
# by an induction 18 cycles deep on their cone, cut at the data inputs of
# the gated registers but for row 3.
set top state_scorers
set harness state_scorers.v
set params {}
set files {wce_icg.v wce_slot.v wce_join.v wce_pstate.v wce_score.v}
set clock_gate clock_gate_latch.v
set held {scan_en 1'b0}
set registers_only 1
set also_matched {u_pstate.joined*}
set blacklist {u_pstate.g_row[3].u_row_icg.enable u_pstate.g_row[3].u_row_icg.u_cell.ENA u_pstate.even_state u_pstate.odd_state even_state odd_state scores}
for {set h 0} {$h < 8} {incr h} {
  lappend blacklist u_pstate.g_row\[3\].second_state\[$h\]
}
for {set s 0} {$s < 16} {incr s} {
  foreach name {even_state odd_state final_state peak longest odd score} {
    lappend blacklist g_score\[$s\].u_score.$name
  }
}
set deep {18 {w:scores_searched %ci*:-$dffe[D] w:u_pstate.g_row?3?.second_state* %ci4 %u}}
source $::env(CASE)/../../mutants/equivalence.tcl

source $::env(CASE)/../../mutants/select_commit.tcl
