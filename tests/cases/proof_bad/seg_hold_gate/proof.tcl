# analyser 7's summary_b held on the load of summary_a, which changes the
# port; the clock gate is read as a latch so that its enable counts
set top wce_seg
set params {HEAD 7}
set files {wce_icg.v wce_span.v wce_seg.v}
set clock_gate clock_gate_latch.v
set blacklist {u_hold_b_icg.enable u_hold_b_icg.u_cell.ENA}
source $::env(CASE)/../../mutants/equivalence.tcl
