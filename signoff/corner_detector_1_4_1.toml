# Top level, release 1.4.1: release 1.4 with four defects mended, laid out again at 8.0 ns with spare-cell clusters
# in its bands as release 1.3, on the release 1.4.1 partition, to the grade's locked targets
include = "signoff/corner_detector_1_4.limits.toml"
# The sources with the patches of releases 1.1, 1.4 and 1.4.1, bench runs at 8.0 ns
design = "build/r141/corner_detector_1_4_1.json"
patience = 4

# The layout judged: the final one, or with -D layout=6_final the flow's layout before the ECO on sign-off's
# parasitics, whose extraction that ECO reads
[vars]
layout = "final"

[files]
synth = "build/corner_detector_1_4_1/synth.v"
def = "build/corner_detector_1_4_1/$layout.def"
gds = "build/corner_detector_1_4_1/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "event_readout"
lef = "views/event_readout.lef"
lib = { slow = "views/event_readout_slow_1p08V_125C.lib", typical = "views/event_readout_typ_1p20V_25C.lib", fast = "views/event_readout_fast_1p32V_m40C.lib" }
model = ["build/r141/src/tb/event_readout_model.sv"]

[[macro]]
name = "corner_strip"
lef = "build/corner_strip_1_4_1/corner_strip.lef"
gds = "build/corner_strip_1_4_1/final.gds"
lib = { slow = "build/corner_strip_1_4_1/corner_strip_slow.lib", typical = "build/corner_strip_1_4_1/corner_strip_typ.lib", fast = "build/corner_strip_1_4_1/corner_strip_fast.lib" }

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

# The register reset pin also clears the two AXI response valids directly; the synchronized register reset holds
# their D input at 0 until the second axi_clk edge after the pin rises, so they leave reset at an edge
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_control.s_axi_bvalid", "u_control.s_axi_rvalid"]
modes = ["func"]
reason = "AXI wants both response valids low while the reset is asserted: the pin clears them asynchronously, and the register reset from reset_sync holds their D at 0 until two axi_clk edges after release, so a recovery miss at release cannot change them"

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
committed = "views/1.4.1/corner_detector.lef"
built = "build/handoff/1.4.1/corner_detector.lef"

[[rebuilt]]
committed = "views/1.4.1/corner_detector_*.lib"
built = "build/handoff/1.4.1/corner_detector_*.lib"

# Cell area: release 1.2's 372,313 um2 and the 40 spare clusters' 11,249 um2 (doc/floorplan_top.rst)
[[goal]]
figure = "cell_area_um2"
max = 383562
