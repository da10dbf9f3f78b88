# Reset bypass of release 1.4.1's last ECO round

# Tie off the consensus term of the core reset synchronizer's bypass
# Synthesis built the bypass from gates with a term (second stage and rst_n) that keeps it free of glitches
# when test_mode turns (MAP-008). That term is covered by the other two, so it changes no value, but case
# analysis of test_mode can't cut it: in func the pin then reached every register clear of the core, sign-off
# timed it against the reset pins' 4.0 ns bound, and its crossings check found the raw reset past its
# synchronizer (run r141-top-12). The term's rst_n input moves to a tie cell beside the gate.
proc reset_source {net} {
  # Follow a net back through buffers to the port or register that drives it
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set consensus {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_a21oi_* [[$inst getMaster] getName]]} {
    continue
  }
  set a1 [[$inst findITerm A1] getNet]
  set a2 [[$inst findITerm A2] getNet]
  if {$a1 eq "NULL" || $a2 eq "NULL"} {
    continue
  }
  if {[string match {*u_core_reset.second_stage*} [reset_source $a1]] && [reset_source $a2] eq "rst_n"} {
    lappend consensus $inst
  }
}
if {[llength $consensus] != 1} {
  error "reset_bypass: [llength $consensus] gates take rst_n beside the core synchronizer's second stage, not 1"
}
set gate [lindex $consensus 0]
set input [$gate findITerm A2]
set old_net [$input getNet]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] reset_bypass_tie]
set tie_net [odb::dbNet_create $block reset_bypass_tie_low]
[$tie findITerm L_LO] connect $tie_net
$input disconnect
$input connect $tie_net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
if {[$old_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$old_net getWire]
}
puts "reset_bypass: [$gate getName]/A2 moved from [$old_net getName] to a tie cell"
