# Top level setup

set flow_dir [file dirname [info script]]
source $flow_dir/../lib/setup.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/utilization.tcl

# Find instances by master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}
}
