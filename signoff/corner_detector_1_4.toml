# Top level, release 1.4: corners-only output, made in metal and vias on the release 1.3 top with its spare cells,
# on the release 1.3 partition
include = "signoff/corner_detector_1_4.limits.toml"
# The release 1.1 sources with the release 1.4 patches, bench runs at 8.0 ns
design = "build/r14/corner_detector_1_4.json"
patience = 4

# The layout judged: the final one, or with -D layout=8_1_spares the change before its repair on sign-off's
# parasitics, whose extraction that repair reads
[vars]
layout = "final"

[files]
synth = "build/corner_detector_1_4/synth.v"
def = "build/corner_detector_1_4/$layout.def"
gds = "build/corner_detector_1_4/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "event_readout"
lef = "views/event_readout.lef"
lib = { slow = "views/event_readout_slow_1p08V_125C.lib", typical = "views/event_readout_typ_1p20V_25C.lib", fast = "views/event_readout_fast_1p32V_m40C.lib" }
model = ["tb/event_readout_model.sv"]

[[macro]]
name = "corner_strip"
lef = "build/corner_strip_1_3/corner_strip.lef"
gds = "build/corner_strip_1_3/final.gds"
lib = { slow = "build/corner_strip_1_3/corner_strip_slow.lib", typical = "build/corner_strip_1_3/corner_strip_typ.lib", fast = "build/corner_strip_1_3/corner_strip_fast.lib" }

# Run the kit's main DRC deck alone, as a release over 10,000 cells does. On this die the extra rules had
# not ended on any tile after 95 minutes (run top-10); the partition's own runs keep them.
[decks]
extra_rules = false

# Scan flops are swapped after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells and chains are added in layout; the RTL declares the scan ports and ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/corner_detector_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corner_detector_shift.sdc"]

# Column lines of the pixel array pass straight through to the readout macro
[[timing.analog_port]]
name = ["pixel_column*"]
reason = "analog column lines of the pixel array, wired to the readout macro's column pins and not timed"

# Scan ports carry no functional traffic; in func they keep the shift budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Both resets enter through two-stage synchronizers on their own clocks
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by reset_sync on its domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the pins drive the resets directly while the scan clock is slow and the pins are held"

# The readout macro's 6 mA on VDD_RO is in its Liberty leakage
[power]
mode = "func"

# Register bits that the specification fixes at 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10)"

# Address and data bits that the specification ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1 and 0 are ignored; bytes 2 and 3 of K and THRESHOLD are ignored on writes, and a write to EVENTS clears whatever its data"

# Hand-off views: the committed copies must equal the ones make handoff builds from this layout
[[rebuilt]]
committed = "views/1.4/corner_detector.lef"
built = "build/handoff/1.4/corner_detector.lef"

[[rebuilt]]
committed = "views/1.4/corner_detector_*.lib"
built = "build/handoff/1.4/corner_detector_*.lib"

# Release 1.3's cells in their places, pins and outline stay, and the four upper masks are reused: only Metal1 to
# Metal5 and Via1 to Via4 change
[frozen]
start = "build/corner_detector_1_3/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells of release 1.3 are taken into use by rewiring, and no cell is added, removed, moved or resized"

# Size of the change: no cell changes, and at most 100 nets are rerouted, freed nets included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100
