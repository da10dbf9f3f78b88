# Provisional partition outline

# Stands in for the partition's abstract until its placed outline exists. Outline, pin order and
# supply straps follow doc/floorplan.rst; the obstructions are a guess.
# Usage: tclsh strip_outline.tcl OUT.lef

set out_file [lindex $argv 0]
set width 1111.20
set height 1663.20

set north_pins {
  msg_valid msg_ready msg_job msg_clear_valid {msg_clear_x 8} {msg_clear_y 9}
  msg_set_valid {msg_set_x 8} {msg_set_y 9} {msg_event 40}
}
set south_pins {
  {cfg_k 16} {cfg_threshold 16} res_ready res_valid {res_data 57} clear_done
  {scan_in 4} {scan_out 4} scan_en test_mode rst_n clk
}
set outputs {msg_ready scan_out res_valid res_data clear_done}

# List pins bit by bit, LSB first
proc expand {groups} {
  set names {}
  foreach group $groups {
    lassign $group name bits
    if {$bits eq ""} {
      lappend names [list $name $name]
    } else {
      for {set i 0} {$i < $bits} {incr i} {
        lappend names [list "$name\[$i\]" $name]
      }
    }
  }
  return $names
}

set lef [open $out_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO corner_strip\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN corner_strip 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y ;"

# Signal pins on Metal2, 4.8 um apart, centred on each edge
set pitch 4.8
foreach {edge groups} [list north $north_pins south $south_pins] {
  set pins [expand $groups]
  set x [expr {round(($width - $pitch * ([llength $pins] - 1)) / 2.0 / 0.48) * 0.48}]
  foreach pin $pins {
    lassign $pin name base
    set direction [expr {$base in $outputs ? "OUTPUT" : "INPUT"}]
    set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
    if {$edge eq "north"} {
      set y0 [expr {$height - 1.0}]
      set y1 $height
    } else {
      set y0 0
      set y1 1.0
    }
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER Metal2 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.1}] $y0 [expr {$x + 0.1}] $y1]
    puts $lef "    END\n  END $name"
    set x [expr {$x + $pitch}]
  }
}

# Supply straps on TopMetal1 over the full height
foreach {net use offset} {VDD POWER 20.32 VSS GROUND 45.52} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
  for {set x $offset} {$x + 2.2 < $width} {set x [expr {$x + 50.4}]} {
    puts $lef "    PORT\n      LAYER TopMetal1 ;"
    puts $lef [format "        RECT %.3f 0 %.3f %.3f ;" $x [expr {$x + 2.2}] $height]
    puts $lef "    END"
  }
  puts $lef "  END $net"
}

# Block every routing layer below the straps
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;\n      RECT 0 1.2 $width [expr {$height - 1.2}] ;"
}
puts $lef "  END\nEND corner_strip\n\nEND LIBRARY"
close $lef
puts "strip_outline: wrote $out_file"
