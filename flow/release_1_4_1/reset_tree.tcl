# Reset tree of release 1.4.1

# Give each wide reset net a buffer for every tile of its loads, placed at their centre
# Sign-off times the reset pins through the synchronizers' bypass against 4.0 ns in func. Left to the
# repairs, the core reset net, whose loads stand in both bands and across the whole die, became chains of
# 30 buffers that follow its route, and reached the farthest pointer registers 5.65 ns after rst_n (run
# r141-top-05). With a buffer a tile, the repairs are left a net of a few dozen loads between the bands and
# fanout trees inside the tiles.
set reset_tile [expr {round(400 * $dbu)}]
set reset_wide 200

# Count the reset pins on each net
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict incr reset_nets [$iterm getNet]
}

# Group each wide net's loads by tile and buffer each group
set reset_buffers 0
dict for {net count} $reset_nets {
  if {$count < $reset_wide} {
    continue
  }
  set name [$net getName]
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [cell_center [$iterm getInst]] x y
    dict lappend tiles "[expr {$x / $reset_tile}] [expr {$y / $reset_tile}]" $iterm
  }
  set index 0
  dict for {tile iterms} $tiles {
    if {[llength $iterms] < 2} {
      continue
    }
    set pins [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    set buffer_name reset_${name}_$index
    set inserted [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $buffer_name \
      -net_name ${buffer_name}_output]
    set buffer [sta::sta_to_db_inst $inserted]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [cell_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set_dont_touch $inserted
    incr index
    incr reset_buffers
  }
  puts "reset_tree: net $name, $count reset pins, [dict size $tiles] tiles, $index buffers"
}
if {!$reset_buffers} {
  error "reset_tree: no reset net with $reset_wide reset pins or more"
}
