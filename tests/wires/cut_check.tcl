# Negative test of the flow's cut-resistance check (load_wire_values in flow/lib/setup.tcl)
#   CASE=good     the kit's technology LEF: the check must pass
#   CASE=no_cuts  a technology file with no cut resistance: the check must stop
#   CASE=units    via resistances written in ohms where the timer takes kilohms: the check must stop

source flow/lib/setup.tcl

set case $::env(CASE)
switch $case {
  good {}
  no_cuts {
    set ::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF)
  }
  units {
    rename set_layer_rc flow_set_layer_rc
    proc set_layer_rc {args} {
      set at [lsearch -exact $args -resistance]
      if {[lsearch -exact $args -via] >= 0 && $at >= 0} {
        lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * 1000.0}]
      }
      flow_set_layer_rc {*}$args
    }
  }
  default {
    error "cut-check: unknown case $case"
  }
}

if {[catch load_wire_values message]} {
  puts "cut-check: $case: stopped: $message"
} else {
  puts "cut-check: $case: passed"
}
