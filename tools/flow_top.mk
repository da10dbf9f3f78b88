# Top level tool commands

# Run a layout script with a log: $(call top_layout,LOG,SCRIPT)
top_layout = $(PNR) -threads 4 -exit -log $(1) $(2)

# Run the synthesis script; its settings come from the environment
top_synthesis = $(SYNTH) tools/synth.tcl
