# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing of the whole hierarchy gives the registers that the top alone
# picks, since the partitions' own registers would move the mean that the
# port budgets count from.
if {[info exists ::port_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference ring_clk]]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# hold of the inputs at the flow's own offset, 0 at sign-off
if {![info exists input_hold_offset]} {
  set input_hold_offset 0
}

# formatter
set formatter_in [get_ports {in_valid in_data[*] in_track[*] in_lane_valid[*] in_last[*]}]
set_input_delay {*}$core -max 470 $formatter_in
set_input_delay {*}$core -min [expr {-$input_hold_offset}] $formatter_in
set_output_delay {*}$core -max 470 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# write driver
set driver_out [get_ports {out_data[*] out_valid[*]}]
set_output_delay {*}$core -max 590 $driver_out
set_output_delay {*}$core -min 0 $driver_out
set_input_delay {*}$core -max 590 [get_ports {out_credit[*]}]
set_input_delay {*}$core -min [expr {-$input_hold_offset}] [get_ports {out_credit[*]}]

# register ring, half the ring period each way
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max [expr {0.5 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan chains 0 to 46 on clk, chain 47 on ring_clk, 40% of the period each way
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 [lrange $core_scan_in 0 1]
set_input_delay {*}$core -min [expr {-$input_hold_offset}] [lrange $core_scan_in 2 end]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[47]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[47]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[47]}]

# asynchronous inputs and outputs, referenced to the clock that samples them
set_input_delay {*}$core 0 [get_ports {rst_n pwr_off_req}]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_output_delay {*}$core 0 [get_ports pwr_off_ack]

# the resets reach only the asynchronous pins of the reset synchronisers,
# whose release is retimed by two stages, so each is bound to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
# removal at those pins cannot be met against an asynchronous edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# pwr_off_req enters a two-stage synchroniser in the power controller
set_max_delay -ignore_clock_latency 1176 -from [get_ports pwr_off_req]
# the synchroniser resolves a hold miss on the request
set_false_path -hold -from [get_ports pwr_off_req]

# pwr_off_ack is a register level that the board samples asynchronously
set_max_delay -ignore_clock_latency 1176 -to [get_ports pwr_off_ack]
# the board synchronises the acknowledge, so it has no hold requirement
set_false_path -hold -to [get_ports pwr_off_ack]

# configuration and status cross between clk and ring_clk as held data under
# a toggle that passes two synchroniser stages, so the data settles long
# before it is taken and every crossing is bound to one core period
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
# same bound from the ring side
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# same for the other direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
