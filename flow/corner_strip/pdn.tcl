# Strip partition power grid

# Join the cells' and the banks' supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 and straps on TopMetal1, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $supply_strap_width \
  -pitch $supply_strap_pitch -offset $supply_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Cross the banks' Metal4 pins with Metal5 straps and join these to the supply pins above
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $supply_pin_layer]

pdngen
