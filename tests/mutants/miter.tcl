# Mutant miter

set top      $::env(MITER_TOP)
set boxes    [expr {[info exists ::env(MITER_BOXES)] ? $::env(MITER_BOXES) : ""}]
set box_args {}
foreach box $boxes {
  lappend box_args --blackboxed-module $box
}

# Elaborate each side flat, with the boxes' pins as its ports
foreach side {gold gate} {
  if {$side eq "gate"} {
    yosys design -stash gold
  }
  puts "miter: reading the $side design"
  yosys read_slang {*}$box_args --top $top {*}$::env(MITER_[string toupper $side]_FILES)
  yosys chformal -remove
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  foreach box $boxes {
    yosys expose -evert t:$box
  }
  yosys rename $top $side
}
yosys design -copy-from gold -as gold gold

# Compare every output and box input, both sides reading the same box outputs
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter

# Drive the clock and hold test mode off
yosys read_verilog -formal $::env(MITER_BENCH)
yosys prep -top $::env(MITER_BENCH_TOP)
yosys flatten

# Start both sides from the same power-up state
# Every register and clock gate latch powers up at 0, so the two sides start alike. The inputs, the
# reset among them, stay free in every step.
yosys setundef -undriven -anyseq
yosys setundef -zero -init

# Write the miter as an AIGER model on the solver's step
yosys clk2fflogic
yosys opt_clean
yosys techmap
yosys opt -fast
yosys dffunmap
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $::env(MITER_OUT).map $::env(MITER_OUT)
puts "miter: wrote $::env(MITER_OUT)"
