# Top level: implementation settings
include = "signoff/corner_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/corner_detector/synth.v"
def = "build/corner_detector/final.def"
gds = "build/corner_detector/final.gds"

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
