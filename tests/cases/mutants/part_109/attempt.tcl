# the mutant opens analyser 4's stage-1 gate in every cycle out of reset and
# shuts it in reset, so its chunk takes the read data of every cycle and is
# not reset. Its summaries are loaded from the same blocks in cycles 2 and 3,
# and in cycle 4 of a search of three blocks, so summary_b differs only
# after a search of one block and summary_a only after one of one or two.
# The path state joins summary_b into its rows only when the search is not
# single, and scorers 4 and 12 skip summary_a while it is not full. In a
# slot without a search the scorers may still read a changed summary_a, and
# the scores then differ outside cycles 7 to 38 of a search.
# Unmatched are the chunk, both summaries and the two scorers' stage-1
# registers and scores. The harness keeps each summary as the path state
# takes it, summary_a as it stands in a search of three blocks, and the
# scores of cycles 7 to 38 of a search.
# scan_en is held at 0, since a scan shift opens every gate of the analyser
# in every cycle.
# In the induction a slot may be active in cycle 0 without a start, so that
# only the mutant's chunk takes block i, and summary_first would differ in
# cycle 3. Such a slot has counted from cycle 40 or more, so summary_first
# is proved by an induction 30 cycles deep on its cone.
set top analyser_scorers
set harness analyser_scorers.v
set params {HEAD 4}
set files {wce_icg.v wce_slot.v wce_span.v wce_seg.v wce_join.v wce_score.v}
set clock_gate clock_gate_latch.v
set held {scan_en 1'b0}
set registers_only 1
set blacklist {summary_phase summary_settled summary_a summary_b scores summaries u_seg.chunk u_seg.summary_a u_seg.summary_b u_seg.u_chunk_icg.enable u_seg.u_chunk_icg.u_cell.ENA}
for {set s 0} {$s < 2} {incr s} {
  foreach name {summary final_state peak longest odd score} {
    lappend blacklist g_score\[$s\].u_score.$name
  }
}
set deep {30 {w:summary_first %ci*}}
source $::env(CASE)/../../mutants/equivalence.tcl

# compare-select and commit then take the scores only in cycles 7 to 38 of
# a search
source $::env(CASE)/../../mutants/select_commit.tcl
