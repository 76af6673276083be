set clk_period 1176
set ring_period 20000

# The flow's sessions load both corners, and the port budgets then count
# from one register for both. In run 022 that register stood 30.2 ps later
# at FF than the one sign-off picks at FF alone, so the flow read hold at
# the core inputs 30 ps better than sign-off (scan_in[38] to u_part3 at
# +21.2 ps against -9.0 ps). The flow holds them 35 ps earlier.
set input_hold_offset 35

# the flow leaves scan_en and test_mode free, so that the scan enable and
# test mode nets are buffered and the shift paths get hold repair; the
# sign-off modes set them by case analysis
source [file join [file dirname [info script]] songea_wce_common.sdc]

# every sign-off mode holds scan_en and test_mode constant by case analysis
# (0 in func and pdoff, 1 in shift), so no signed-off path starts at them;
# their setup at the core clock would only steer repair to paths that no mode
# has, while hold stays timed so that the shift paths still get hold repair
set_false_path -setup -from [get_ports {scan_en test_mode}]

# the flow repairs slew to 290 ps, 30 ps inside the library limit of 320 ps,
# since the top's global route adds to the slews that placement estimates
# and has no repair of its own (6 ps over the limit on 36 pins in run 016)
set_max_transition 290 [current_design]
