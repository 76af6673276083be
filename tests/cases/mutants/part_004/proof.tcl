# scorer 6 of 16: bit 4 of its path is bit 0 of the batch, which neither the
# state select, the summary select, the head nor the valid compare reads
set top wce_score
set params {CANDIDATES 16 INDEX 6}
set files {wce_join.v wce_score.v}
set blacklist {path path_sum}
source $::env(CASE)/../../mutants/equivalence.tcl
