# Read-back of a timing view

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "liberty: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set liberty [setting LIBERTY]
set top [setting LIBERTY_CELL]
set wrapper [setting LIBERTY_WRAPPER]
set clock [setting LIBERTY_CLOCK]
foreach file [list $liberty $wrapper] {
  if {![file readable $file]} {
    puts "liberty: FAIL missing $file"
    exit 1
  }
}

# Read the view and find its cell
if {[catch {read_liberty $liberty} message]} {
  puts "liberty: FAIL $liberty does not read: $message"
  exit 1
}
set cells [get_lib_cells -quiet */$top]
if {[llength $cells] != 1} {
  puts "liberty: FAIL $liberty holds [llength $cells] cells named $top"
  exit 1
}
puts "liberty: cell [get_full_name $cells]"

# Link the cell in a wrapper that has the netlist's ports, each tied to the pin of its name
read_verilog $wrapper
if {[catch {link_design model_check} message]} {
  puts "liberty: FAIL the wrapper does not link: $message"
  exit 1
}
set instance [get_cells u_model]
set pins [get_pins -of_objects $instance]
set open [lmap pin $pins {expr {[llength [get_nets -quiet -of_objects $pin]] ? [continue] : [get_full_name $pin]}}]
puts "liberty: pins [llength $pins] ports [llength [get_ports *]] open [llength $open]"

# Count the arcs, and the clocked ones among them
set arcs [concat {*}[get_timing_edges -of_objects $instance]]
set clocked [concat {*}[get_timing_edges -from [get_pins -quiet u_model/$clock]]]
puts "liberty: arcs [llength $arcs] clocked [llength $clocked]"
