# Corner detector clocks

# Create the core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Derive the AXI clock at the output of the gate in control_regs
# The gate passes one core edge in two, so axi_clk is high for half a core cycle and low for one and a half.
# In shift the gate is held open and the edges follow clk one for one.
create_generated_clock -name axi_clk -source [get_ports clk] -edges $axi_clk_edges \
  [get_pins u_control.u_axi_gate.u_cell/GCLK]

# Add the clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
