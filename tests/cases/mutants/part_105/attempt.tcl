# the mutant loads every analyser's summary_a in every cycle of a search.
# The chunk is loaded in cycles 1 to 3 and then holds, so summary_a differs
# only in cycle 4, where it holds block i+1 in place of block i, and in
# cycle 2 of the first search after a reset, where it holds the summary of
# the reset chunk. The path state's joins take summary_a only in first_phase
# (cycle 3), and the scorers' stage 1 takes it in every cycle, but a score
# is taken from stage 1 only for a valid path, and the batches of cycles 2
# and 4 (61 and 63) hold none.
# Each analyser is proved with the two scorers that read it. Unmatched are
# hold_a_load, summary_a and the scorers' stage-1 registers. The harness
# keeps summary_a outside cycles 2 and 4 as summary_settled, so that the
# induction may assume it.
# scan_en is held at 0, since a scan shift opens the hold gates in every
# cycle, and the scorers' batch then no longer marks the cycles in which
# summary_a may differ.
for {set head 0} {$head < 8} {incr head} {
  set top analyser_scorers
  set harness analyser_scorers.v
  set params [list HEAD $head]
  set files {wce_icg.v wce_slot.v wce_span.v wce_seg.v wce_join.v wce_score.v}
  set clock_gate clock_gate_latch.v
  set held {scan_en 1'b0}
  set registers_only 1
  set depth 3
  set blacklist {u_slot.hold_a_load hold_a_load summary_a summaries u_seg.hold_a_load u_seg.u_hold_a_icg.enable u_seg.u_hold_a_icg.u_cell.ENA u_seg.summary_a}
  for {set s 0} {$s < 2} {incr s} {
    foreach name {summary final_state peak longest odd} {
      lappend blacklist g_score\[$s\].u_score.$name
    }
  }
  source $::env(CASE)/../../mutants/equivalence.tcl
}
