# Strip partition, release 1.4.1: release 1.4 with four defects mended, laid out again at 8.0 ns with spare-cell
# clusters as release 1.3, to the grade's locked targets
include = "signoff/corner_strip_1_3.limits.toml"
# The partition's sources with the patches of releases 1.1, 1.4 and 1.4.1, bench runs at 8.0 ns
design = "build/r141/corner_strip_1_4_1.json"

[files]
synth = "build/corner_strip_1_4_1/synth.v"
def = "build/corner_strip_1_4_1/final.def"
gds = "build/corner_strip_1_4_1/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's region memories, for the bench, which runs the whole design
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "event_readout"
lef = "views/event_readout.lef"
lib = { slow = "views/event_readout_slow_1p08V_125C.lib", typical = "views/event_readout_typ_1p20V_25C.lib", fast = "views/event_readout_fast_1p32V_m40C.lib" }
model = ["build/r141/src/tb/event_readout_model.sv"]

# Scan flops are swapped after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells and chains are added in layout; the RTL declares the scan ports and ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/corner_strip_1_4_1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corner_strip_shift.sdc"]

# Port budgets of the grade, with the top's side at 3.0 ns as at 8.695 ns (doc/plan.rst)
[[timing.port]]
name = ["msg_*", "cfg_*", "res_ready", "rst_n"]
modes = ["func"]
input_ns = [0.2, 3.0]

[[timing.port]]
name = ["res_valid", "res_data", "clear_done"]
modes = ["func"]
output_ns = [0.0, 3.0]

# msg_ready feeds the top's dispatch decision for all four strips (doc/plan.rst, Release 1.4.1)
[[timing.port]]
name = ["msg_ready"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Scan ports carry no functional traffic; in func they keep the shift budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Hand-off views: the committed copies must equal the ones make handoff builds from this layout
[[rebuilt]]
committed = "views/1.4.1/corner_strip.lef"
built = "build/handoff/1.4.1/corner_strip.lef"

[[rebuilt]]
committed = "views/1.4.1/corner_strip_*.lib"
built = "build/handoff/1.4.1/corner_strip_*.lib"
