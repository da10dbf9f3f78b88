# Scan swap and stitching

# Plain flip-flops of the kit and their scan twins, which add SCD and SCE
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return $net
}

proc is_scan_cell {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc scan_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Swap every plain flip-flop for its twin, with SCE on the enable port.
# The database refuses a master swap where the pins differ, so each twin is a new instance under the old
# name, with the old connections moved over; SCD stays open until the chains are stitched.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  set kept [expr {[llength [scan_cells]] - $swapped}]
  puts "scan: swapped $swapped flip-flops, $kept were scan cells already"
  return $swapped
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order cells along a path that goes north in the west half and back south in the east half
proc chain_order {cells bin} {
  set xs {}
  foreach inst $cells {
    lappend xs [lindex [cell_center $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $cells {
    lassign [cell_center $inst] x y
    set row [expr {$y / $bin}]
    if {$x < $middle} {
      lappend up [list $row $x $inst]
    } else {
      lappend down [list $row $x $inst]
    }
  }
  set order {}
  foreach {side direction} [list $up increasing $down decreasing] {
    set rows [lsort -integer -$direction -unique [lmap item $side {lindex $item 0}]]
    set turn 0
    foreach row $rows {
      set members [lsearch -all -inline -index 0 -integer $side $row]
      set members [lsort -integer -index 1 [expr {$turn ? "-decreasing" : "-increasing"}] $members]
      foreach item $members {
        lappend order [lindex $item 2]
      }
      set turn [expr {!$turn}]
    }
  }
  return $order
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Move the port off its tie-off net and drop what then drives nothing
proc move_output_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Stitch the scan cells into chains of equal length, cut into slices from west to east
proc scan_stitch {chains input output sync_pattern bin report} {
  set cells [scan_cells]
  set total [llength $cells]
  if {$total < $chains} {
    error "scan: $total scan cells for $chains chains"
  }
  set placed {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "scan: [$inst getName] is not placed"
    }
    lappend placed [list [lindex [cell_center $inst] 0] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set out [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set slice [lmap item [lrange $placed $start [expr {$end - 1}]] {lindex $item 1}]
    set start $end
    set order [chain_order $slice $bin]

    # Keep a synchronizer's stage off the end of the chain
    set last [lindex $order end]
    if {[string match $sync_pattern [$last getName]]} {
      for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match $sync_pattern [[lindex $order $i] getName]]} {
          set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
          break
        }
      }
    }

    set previous [port_net "$input\[$chain\]"]
    foreach inst $order {
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set previous [output_net $inst]
      puts $out "$chain [$inst getName]"
    }
    move_output_port "$output\[$chain\]" $previous
    puts "scan: chain $chain has [llength $order] cells"
  }
  close $out
  return $total
}
