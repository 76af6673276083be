# the mutant loads partition 1's entry state in every cycle of a slot but
# cycle 0, so the state differs only in cycle 1, which neither the depth-1
# states (cycle 3) nor the seed (cycle 39) read. Unmatched are entry_load
# and, since they follow the entry state in cycle 1, the entry, s1 to s3
# and the seed. scan_en is held at 0, since a scan shift loads the track
# states in every cycle and the mutant's entry state would carry that into
# cw_seed.
# The seed is read 39 cycles after the entry state's load, so cw_seed is
# proved by an induction 41 cycles deep on its cone, cut at the data inputs
# of the gated registers, whose enables stay in the cone.
set top search_control
set harness search_control.v
set params {}
set gate_module_params {wce_slot ENTRY_MUTANT 1}
set files {wce_icg.v wce_slot.v wce_join.v wce_pstate.v wce_commit.v}
set clock_gate clock_gate_latch.v
set held {scan_en 1'b0}
set blacklist {u_slot.entry_load entry_load u_commit.entry_load u_commit.entry_state u_commit.entry entry u_pstate.entry u_commit.s1 u_commit.s2 u_commit.s3 u_commit.seed}
set deep {41 {w:cw_seed w:u_commit.cw_seed %ci*:-$dffe[D]}}
source $::env(CASE)/../../mutants/equivalence.tcl
