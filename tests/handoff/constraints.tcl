# Read-back of a mode's constraints

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "constraints: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc [setting CONSTRAINTS_SDC]
set netlist [setting CONSTRAINTS_NETLIST]
set libs [setting CONSTRAINTS_LIBS]
foreach file [list $sdc $netlist {*}$libs] {
  if {![file readable $file]} {
    puts "constraints: FAIL missing $file"
    exit 1
  }
}

# Link the level's netlist against the kit's cells and the macros' views
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design [setting CONSTRAINTS_TOP]} message]} {
  puts "constraints: FAIL $netlist does not link: $message"
  exit 1
}

# Check that the session holds none of sign-off's procedures, before the constraints and after them
proc signoff_commands {} {
  set found [info commands at_mean_arrival]
  lappend found {*}[info commands mean_clock_arrival]
  if {[namespace exists ::clock_arrival]} {
    lappend found ::clock_arrival
  }
  return $found
}
if {[llength [signoff_commands]]} {
  puts "constraints: FAIL the session holds [signoff_commands] before the constraints"
  exit 1
}

# Read the constraints as chip integration would, and count what they set
if {[catch {read_sdc $sdc} message]} {
  puts "constraints: FAIL $sdc does not read: $message"
  exit 1
}
if {[llength [signoff_commands]]} {
  puts "constraints: FAIL $sdc defines [signoff_commands], so it reads sign-off's procedures"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set delays 0
foreach port [get_ports *] {
  if {[llength [get_property $port slack_max]] && [get_property $port slack_max] ne "INF"} {
    incr delays
  }
}
puts "constraints: clocks $clocks timed ports $delays"
