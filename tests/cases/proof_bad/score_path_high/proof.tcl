# scorer 6 with bit 9 of its path held at 1, which marks every path invalid
set top wce_score
set params {CANDIDATES 16 INDEX 6}
set files {wce_join.v wce_score.v}
set blacklist {path path_sum}
source $::env(CASE)/../../mutants/equivalence.tcl
