# Simulator commands of the checks

CHECK_SIM_THREADS ?= 4

# Compile and run a file list in four states, every register from X: $(call four_state_run,FILE_LIST,TOP,LOG)
four_state_run = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_SIM_THREADS) \
  --build-threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps > $(3) 2>&1
