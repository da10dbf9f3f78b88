+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/strip/corner_strip_pkg.sv
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/region_ram.sv
rtl/lib/surface_ram.sv
rtl/strip/strip_queue.sv
rtl/strip/surface_store.sv
rtl/strip/patch_window.sv
rtl/strip/sobel_array.sv
rtl/strip/tensor_accumulator.sv
rtl/strip/harris_score.sv
rtl/strip/corner_strip.sv
rtl/top/event_ingress.sv
rtl/top/region_store.sv
rtl/top/event_dispatch.sv
rtl/top/result_merge.sv
rtl/top/event_egress.sv
rtl/top/control_regs.sv
rtl/top/corner_detector.sv
model/corner_model_pkg.sv
tb/readout_pkg.sv
tb/event_readout_model.sv
tb/bench_pkg.sv
tb/axi_lite_master.sv
tb/corner_tests_pkg.sv
tb/corner_detector_tb.sv
