if {![info exists depth]} {
  set depth 4
}

# gold from the RTL, gate from the patched copy, each flattened from the case's top
foreach side {gold gate} {
  set dir $::env([string toupper $side])
  yosys design -reset
  yosys read_verilog $::env(CASE)/../../mutants/clock_gate.v
  foreach file $files {
    yosys read_verilog -sv $dir/$file
  }
  if {[info exists harness]} {
    yosys read_verilog -sv $::env(CASE)/../../mutants/$harness
  }
  set side_params $params
  if {$side eq "gate" && [info exists gate_params]} {
    set side_params $gate_params
  }
  foreach {name value} $side_params {
    yosys chparam -set $name $value $top
  }
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename -top $side
  yosys design -stash $side
}

# the mutated nets themselves differ, so they are left unmatched and every
# other net and port must be proved equal
set names [open blacklist w]
foreach name $blacklist {
  puts $names $name
}
close $names

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys equiv_make -blacklist blacklist gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct -seq $depth
yosys equiv_status -assert
