# Strip partition of the event corner detector, release 1.5 (125 MHz grade with quiet spare cells): the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock at 125 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Outline of release 1.0, unchanged: 1,111.20 x 1,663.20 um
[[goal]]
figure = "die_area_um2"
max = 1850000

# Power on the workload, typical corner: two thirds of release 1.3's rise over release 1.2 recovered
[[goal]]
figure = "power_mw"
max = 8.75
