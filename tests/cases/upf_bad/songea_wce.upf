upf_version 2.1

# supplies
create_supply_port VDD_AO -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set ss_ao -function {power VDD_AO} -function {ground VSS}
create_supply_set ss_sw -function {power VDD_SW} -function {ground VSS}

# domains; no retention or power switch, since the partitions restart under
# synchronous reset and the board switches VDD_SW
create_power_domain PD_AO -include_scope -supply {primary ss_ao}
create_power_domain PD_SW -elements {u_part0 u_part1 u_part2 u_part3} -supply {primary ss_sw}

# supply states
add_power_state ss_ao \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state ss_sw \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# domain and block states
add_power_state PD_SW \
  -state RUN {-logic_expr {ss_sw == ON}} \
  -state OFF {-logic_expr {ss_sw == OFF}}
add_power_state PD_AO \
  -state RUN {-logic_expr {ss_ao == ON && PD_SW == RUN}} \
  -state PARTS_OFF {-logic_expr {ss_ao == ON && PD_SW == OFF}} \
  -state PARTS_ONLY {-logic_expr {ss_ao == OFF && PD_SW == RUN}}

# existing clamp cells, in the bit order of rtl/wce_clamp.v
set low_ports {}
foreach {port width} {blk_ready 1 cw_valid 1 cw_track 3 cw_seed 3 cw_last 1 cw_data 67 part_idle 1 scan_out 10} {
  if {$width == 1} {
    lappend low_ports $port
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend low_ports "$port\[$bit\]"
    }
  }
}

set low_cells {}
set high_cells {}
set fail_ports {}
foreach part {0 1 2 3} {
  set index 0
  foreach port $low_ports {
    lappend low_cells [list "u_clamp$part/low\[$index\]/u_gate" "u_part$part/$port"]
    incr index
  }
  foreach bit {0 1} {
    lappend high_cells [list "u_clamp$part/high\[$bit\]/u_gate" "u_part$part/bist_fail\[$bit\]"]
  }
  lappend fail_ports "u_part$part/bist_fail"
}
set left_out [concat $fail_ports u_part2/part_idle]

# The clamps are kit gates written in the RTL. Each strategy names them with
# -instance, so that tools take them as its isolation cells and insert none;
# -no_isolation would instead leave the partition outputs with no strategy,
# and a power-aware check would report them as unisolated crossings.
# test_mode also opens every clamp, for scan shift with VDD_SW on.
set_isolation clamp_low -domain PD_SW -applies_to outputs -exclude_elements $left_out \
  -isolation_supply ss_ao -clamp_value 0 -isolation_signal clamp_open -isolation_sense low \
  -location parent -instance $low_cells
set_isolation clamp_high -domain PD_SW -applies_to outputs -elements $fail_ports \
  -isolation_supply ss_ao -clamp_value 1 -isolation_signal clamp_enable -isolation_sense low \
  -location parent -instance $high_cells

# both rails are at 0.7 V
set_level_shifter no_shift -domain PD_SW -applies_to both -no_shift
