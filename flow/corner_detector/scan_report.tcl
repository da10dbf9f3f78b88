# Stitching report of a changed top

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/scan.tcl
load_stage $::env(SCAN_STAGE)
set block [ord::get_db_block]

# Follow a scan input back through buffers, delay cells and inverter pairs to the scan cell that drives it
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_scan_cell $cell]} {
      return [$cell getName]
    }
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
        && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Link every scan cell to the one that its scan input follows
set next {}
set cells {}
foreach inst [scan_cells] {
  dict set cells [$inst getName] 1
  set source [scan_source $inst]
  if {$source ne ""} {
    if {[dict exists $next $source]} {
      error "scan-report: $source drives two scan inputs"
    }
    dict set next $source [$inst getName]
  }
}

# Keep the start's order and put each new cell where the chain now takes it
set file [open $::env(SCAN_START_REPORT)]
set lines [split [string trim [read $file]] \n]
close $file
# Split by hand: the names hold backslashes, which list commands would read as escapes
set known {}
foreach line $lines {
  regexp {^(\S+)\s+(\S+)$} $line -> chain cell
  dict set known $cell 1
}
set written {}
set inserted 0
set out [open $::env(SCAN_REPORT) w]
foreach line $lines {
  regexp {^(\S+)\s+(\S+)$} $line -> chain cell
  if {![dict exists $cells $cell]} {
    error "scan-report: $cell of the start's report is not a scan cell of the layout"
  }
  puts $out "$chain $cell"
  dict set written $cell 1
  set follow $cell
  while {[dict exists $next $follow] && ![dict exists $known [dict get $next $follow]]} {
    set follow [dict get $next $follow]
    if {[dict exists $written $follow]} {
      error "scan-report: the chain loops at $follow"
    }
    puts $out "$chain $follow"
    dict set written $follow 1
    incr inserted
  }
}
close $out

set missing [lmap cell [dict keys $cells] {expr {[dict exists $written $cell] ? [continue] : $cell}}]
if {[llength $missing]} {
  error "scan-report: [llength $missing] scan cells are on no chain of the report, such as [lindex $missing 0]"
}
puts "scan-report: [dict size $written] scan cells, $inserted of them new, written to $::env(SCAN_REPORT)"
