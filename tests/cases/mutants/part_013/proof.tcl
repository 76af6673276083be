# a nibble joins two pairs, so its trail and lead are 1 or 2 and their sum
# is never below b_longest, which is at most 2; bit 1 of b_lead set leaves
# the sum at 3 or 4 and the sign of bridge_over_b alone
set top wce_seg
set params {HEAD 6}
set files {wce_icg.v wce_span.v wce_seg.v}
set blacklist {g_chunk[5].g_nibble[1].u_nibble.bridge_over_b g_chunk[5].g_nibble[1].u_nibble.lead_taken}
source $::env(CASE)/../../mutants/equivalence.tcl
