# Top level of the event corner detector, release 1.5 (125 MHz grade with quiet spare cells, carrying the corners-only output): the specification's targets
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock at 125 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0

# Register clock, the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.0

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 40.0
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Scored-event bus and the register clock's phase output
[[timing.port]]
name = ["score_*", "axi_phase"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AXI4-Lite
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained rate with events spread over the strips, at 125 MHz
[[goal]]
figure = "bench_mevents_per_s"
min = 70.0

# Acceptance at the readout macro to the scored word at the south pins
[[goal]]
figure = "bench_latency_cycles"
max = 30

# Outline of release 1.0, unchanged: 4,615.20 x 2,075.22 um
[[goal]]
figure = "die_area_um2"
max = 9600000

# Power on the workload, typical corner, with the four partitions: two thirds of release 1.3's rise over release 1.2 recovered
[[goal]]
figure = "power_mw"
max = 54.2
