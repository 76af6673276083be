# a nibble joins two pairs, so its trail and lead are 1 or 2 and their sum
# is never below b_longest; bit 0 of the sum leaves the sign of
# bridge_over_b alone
set top wce_seg
set params {HEAD 7}
set files {wce_icg.v wce_span.v wce_seg.v}
set blacklist {g_chunk[3].g_nibble[1].u_nibble.bridge_over_b g_chunk[3].g_nibble[1].u_nibble.bridge_total}
source $::env(CASE)/../../mutants/equivalence.tcl
