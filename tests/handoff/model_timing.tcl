# Timing model against flat timing at the top's ports

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "model: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "model: FAIL $text"
  exit 1
}

set cell_lib [setting MODEL_CELL_LIB]
set model_lib [setting MODEL_LIB]
set wrapper [setting MODEL_WRAPPER]
set sdc [setting MODEL_SDC]
set flat_ports [setting MODEL_FLAT_PORTS]
set report [setting MODEL_REPORT]
foreach file [list $cell_lib $model_lib $wrapper $sdc $flat_ports] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the flat session's port slacks and the clock arrival that each clock's budgets count from
set in [open $flat_ports]
foreach line [split [read $in] \n] {
  switch -- [lindex $line 0] {
    reference { set reference([lindex $line 1],[lindex $line 2]) [lindex $line 3] }
    port { set flat([lindex $line 1]) [lrange $line 3 4] }
  }
}
close $in
if {![array size flat] || ![array size reference]} {
  fail "$flat_ports holds no port slacks or no clock arrivals"
}

# Link the model in a wrapper; the kit's cells give the drivers that the constraints name
read_liberty $cell_lib
read_liberty $model_lib
read_verilog $wrapper
link_design model_check

# Rewrite the constraints for a model, which has no inner pins and carries no on-chip variation
# The generated clock becomes a virtual clock of its own waveform. Each clock's port budgets count from a
# virtual twin whose source latency is the arrival that the flat session measured at the budgets' reference
# register, since the model cannot name that register.
set in [open $sdc]
set text [read $in]
close $in
if {![regsub -all {\[list -clock ([^\s\]]+)(?: -reference_pin \[get_pins \{[^\}]*\}\])?\]} $text {[list -clock \1_budget]} text]} {
  fail "$sdc counts no budget from a reference register"
}
set twins {
foreach clock [all_clocks] {
  set name [get_name $clock]
  create_clock -name ${name}_budget -period [get_property $clock period] \
    -waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
  model_budget_latency $name
}
}
if {![regsub {create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\]\s+-edges\s+(\S+)\s*\\?\s*\n?\s*\[get_pins[^\]]*\]} \
    $text "model_virtual_clock \\1 \\2 \\3\n$twins" text]} {
  fail "$sdc has no generated clock on an inner pin to replace"
}
regsub -all -line {^\s*set_timing_derate\s.*$} $text {# derate left out} text
regsub -all -line {^\s*set_case_analysis\s.*$} $text {# case analysis left out, as the model's test inputs are free} text

# Make a generated clock's virtual stand-in from its master's edges
proc model_virtual_clock {name master edges} {
  set period [get_property [get_clocks $master] period]
  lassign $edges first second third
  set half [expr {$period / 2.0}]
  create_clock -name $name -period [expr {($third - $first) * $half}] \
    -waveform [list [expr {($first - 1) * $half}] [expr {($second - 1) * $half}]]
}

proc model_budget_latency {name} {
  foreach side {max min} kind {-late -early} {
    if {![info exists ::reference($name,$side)]} {
      fail "the flat session measured no arrival of $name at $side"
    }
    set_clock_latency -source $kind $::reference($name,$side) [get_clocks ${name}_budget]
  }
}

set out [open $report.sdc w]
puts $out $text
close $out
read_sdc $report.sdc
set_propagated_clock [get_clocks clk]

# The model launches and captures on every edge of clk, so a budget clock of a longer period gets the cycles
# of its own period, as the flat session's generated clock does
set model_period [get_property [get_clocks clk] period]
foreach clock [get_clocks *_budget] {
  set cycles [expr {round([get_property $clock period] / $model_period)}]
  if {$cycles > 1} {
    set_multicycle_path -setup -end $cycles -from $clock
    set_multicycle_path -hold -end [expr {$cycles - 1}] -from $clock
    set_multicycle_path -setup -start $cycles -to $clock
    set_multicycle_path -hold -start [expr {$cycles - 1}] -to $clock
    puts "model: [get_name $clock] spans $cycles cycles of the model's clock"
  }
}

# Write each port's slacks in the model and in flat timing
set out [open $report w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![info exists flat($name)]} {
    fail "the flat session has no port $name"
  }
  puts $out [format "port %s %s %s %s %s %s" $name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min] {*}$flat($name)]
  incr count
}
close $out
puts "model: wrote $count ports to $report"
