# Repair settings of the 125 MHz grade's top, for the layout tool (laypnr)
#
# The layout tool's repair weighs area against period, at 1.2 % of area for 1 % of period by default, and
# stopped the grade's repair on the global routes at +0.30 ns of its 1.0 ns setup margin (run g125-02), which
# the routed wires then took (-0.21 ns). Area is cheap here: the top's logic fills 55 % of the room that the
# partitions leave.
set_opt_config -area_per_period 10
