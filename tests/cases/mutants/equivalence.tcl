if {![info exists depth]} {
  set depth 4
}
if {![info exists clock_gate]} {
  set clock_gate clock_gate.v
}
if {![info exists models]} {
  set models {}
}

# gold from the RTL, gate from the patched copy, each flattened from the case's top
foreach side {gold gate} {
  set dir $::env([string toupper $side])
  yosys design -reset
  yosys read_verilog $::env(CASE)/../../mutants/$clock_gate
  foreach model $models {
    yosys read_verilog -sv $::env(CASE)/../../mutants/$model
  }
  foreach file $files {
    yosys read_verilog -sv $dir/$file
  }
  if {[info exists harness]} {
    foreach file $harness {
      yosys read_verilog -sv $::env(CASE)/../../mutants/$file
    }
  }
  set side_params $params
  if {$side eq "gate" && [info exists gate_params]} {
    set side_params $gate_params
  }
  foreach {name value} $side_params {
    yosys chparam -set $name $value $top
  }
  if {$side eq "gate" && [info exists gate_module_params]} {
    foreach {module name value} $gate_module_params {
      yosys chparam -set $name $value $module
    }
  }
  yosys hierarchy -check -top $top
  yosys proc
  yosys flatten

  # the latch model's gated registers take its enable on the ungated clock;
  # the AND model has no latch, and its registers load in every step
  yosys formalff -declockgate

  # inputs held for the whole proof. Keep -nounset: a plain connect -set
  # leaves the port's flattened aliases undriven, and so free in the proof.
  if {[info exists held]} {
    foreach {port value} $held {
      yosys delete -input w:$port
      yosys connect -nounset -set $port $value
    }
  }
  yosys opt_clean

  # match points at the ports, the register outputs and the nets named in
  # also_matched only. equiv_simple then proves each register's input cone
  # in one call, in place of one call for every named net of the analysers'
  # and scorers' trees
  if {[info exists registers_only]} {
    yosys select -set hidden w:* x:* %d t:*dff* %x:+\[Q\] t:*dff* %d %d
    if {[info exists also_matched]} {
      foreach pattern $also_matched {
        yosys select -set hidden @hidden w:$pattern %d
      }
    }
    yosys rename -hide @hidden
  }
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

# registers read many cycles after their load, each by a deeper induction
# on the cone that the case selects
if {[info exists deep]} {
  foreach {deep_depth selection} $deep {
    yosys equiv_induct -seq $deep_depth {*}$selection
  }
}
yosys equiv_status -assert
