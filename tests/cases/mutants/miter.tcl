set top [lindex $argv 0]
set mutants $::env(CASE)/../../mutants

# the miter's own file, from the case or shared
set miter $::env(CASE)/[lindex $argv 1]
if {![file exists $miter]} {
  set miter $mutants/[lindex $argv 1]
}

# gold from the RTL, gate from the patched copy, each with the harness, and
# the top's parameters as NAME=VALUE
set gold_files {}
set gate_files {}
set params {}
foreach name [lrange $argv 2 end] {
  if {[string match *=* $name]} {
    lappend params -G $name
  } elseif {[file exists $::env(GOLD)/$name]} {
    lappend gold_files $::env(GOLD)/$name
    lappend gate_files $::env(GATE)/$name
  } else {
    lappend gold_files $mutants/$name
    lappend gate_files $mutants/$name
  }
}

# the gate's modules are renamed with the prefix gate_, so that both sides
# are read in one pass and the miter can name each side's registers
set modules {}
foreach path $gate_files {
  set source [open $path]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
    lappend modules $name
  }
}

set copies {}
foreach path $gate_files {
  set source [open $path]
  set text [read $source]
  close $source
  foreach name $modules {
    regsub -all "\\m$name\\M" $text gate_$name text
  }
  set copy gate_[file tail $path]
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  lappend copies $copy
}

yosys read_slang --top $top {*}$params -I $mutants $mutants/clock_gate_latch.v {*}$gold_files {*}$copies $miter
yosys hierarchy -top $top
yosys proc
yosys flatten

# the path state's arrays become registers, which the solvers take better
# than arrays
yosys memory

# the latch model's gated registers take its enable on the ungated clock.
# slang leaves an undefined branch on the latch input and buffers on the
# ports, which formalff does not see through, so both are removed first
yosys opt_clean
yosys opt_expr -mux_undef {t:$dlatch} {%ci1:+[D]} %ci1 {t:$mux} %i
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none {t:$dlatch}
