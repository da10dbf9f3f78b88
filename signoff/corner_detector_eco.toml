# Top level, release 1.1: the counters as an ECO on the release 1.0 layout
include = "signoff/corner_detector.limits.toml"
design = "build/eco/design.json"
patience = 4

# The layout judged: the final one, or with -D layout=8_1_counters the change before the ECO on sign-off's
# parasitics, whose extraction that ECO reads
[vars]
layout = "final"

[files]
synth = "build/eco/synth.v"
def = "build/eco/$layout.def"
gds = "build/eco/final.gds"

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
lef = "build/corner_strip/corner_strip.lef"
gds = "build/corner_strip/final.gds"
lib = { slow = "build/corner_strip/corner_strip_slow.lib", typical = "build/corner_strip/corner_strip_typ.lib", fast = "build/corner_strip/corner_strip_fast.lib" }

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
sdc = ["constraints/corner_detector_func.sdc"]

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

# Release 1.0's placement, pins and outline stay, and TopMetal2 carries the same supply straps
[frozen]
start = "build/corner_detector/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
layers = ["TopMetal2"]
# The 73 gates that the ECO deletes because they fed only the replaced inputs (build/eco/reports/8_1_counters_deleted.txt): the read data multiplexer and
# decode, the response decode, and the buffers that drove s_axi_rdata[31:16] from a tie
except = [
  "_06645_", "_06647_", "_06700_", "_08572_", "_08573_",
  "_08574_", "_08575_", "_08576_", "_08577_", "_08578_", "_08580_", "_08581_", "_08582_",
  "_08583_", "_08584_", "_08585_", "_08586_", "_08587_", "_08589_", "_08590_", "_08591_",
  "_08592_", "_08593_", "_08594_", "_08595_", "_08596_", "_08597_", "_08598_", "_08599_",
  "_08600_", "_08601_", "_08602_", "_08603_", "_08604_", "_08605_", "_08606_", "_08607_",
  "_08608_", "_08609_", "_08610_", "_08611_", "_08612_", "_08613_", "_08614_", "_08615_",
  "_12366_", "_12367_", "_12368_", "_12369_", "_12414_", "_12415_", "_12416_", "_12417_",
  "_12418_", "_12419_", "_12420_", "_12421_", "_12422_", "_12423_", "_12424_", "_12425_",
  "_12426_", "_12427_", "_12428_", "_12429_", "hold11953", "hold12001", "load_slew9370", "rebuffer1862",
  "rebuffer2571", "rebuffer2610", "rebuffer2611", "rebuffer2926",
]
reason = "the gates that fed only the read data, the response decode and the constant upper read data are replaced by the new logic; the check does not count filler, so the south band's filler, which the ECO takes out and puts back, needs no entry"

# Size of the change, from its plan: the band's 20,744 filler cells and up to 150 replaced gates go; the
# refill, about 500 gates and registers of the change list, a tie for each new register, 16 port buffers, about
# 20 clock cells and up to 200 repair buffers come; no cell of the start moves or changes size; only the new and
# changed nets are routed
[[goal]]
figure = "cells_removed"
max = 20900

[[goal]]
figure = "cells_added"
max = 21600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Hand-off views: the committed copies must equal the ones make handoff builds from this layout
[[rebuilt]]
committed = "views/corner_detector.lef"
built = "build/handoff/corner_detector.lef"

[[rebuilt]]
committed = "views/corner_detector_*.lib"
built = "build/handoff/corner_detector_*.lib"
