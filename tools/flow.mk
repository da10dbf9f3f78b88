# Synthesis, layout and equivalence commands

THREADS ?= 4

# Run the synthesis script; its settings come from the environment
synthesis = $(SYNTH) tools/synth.tcl

# Run a layout script with a log: $(call layout,LOG,SCRIPT)
layout = $(PNR) -no_splash -threads $(THREADS) -exit -log $(1) $(2)

# Prove a placed netlist against the RTL with scan held off: $(call equivalence,FOLDER)
equivalence = sh tools/equiv.sh $(1)
