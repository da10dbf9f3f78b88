# Bench runs in Verilator

SIM_DIR        := build/sim
SIM_TOP        := corner_detector_tb
SIM_FILE_LIST  := tb/bench.f
SIM_PERIOD_NS  ?= 8.695
SIM_THREADS    ?= 4
VERILATOR      ?= verilator

# Runs, each named after its plusargs
SIM_RUNS := workload latency resets axi_phase boundaries backpressure axi halo_bank random_seed1 random_seed2 model_cases stress

SIM_ARGS_random_seed1 := +test=random +seed=1
SIM_ARGS_random_seed2 := +test=random +seed=2

sim_args = $(or $(SIM_ARGS_$(1)),+test=$(1))

SIM_SOURCES := $(shell grep -v '^[+$$]' $(SIM_FILE_LIST) 2>/dev/null)
SIM_BINARY  := $(SIM_DIR)/obj/$(SIM_TOP)

# Select the runs of one test, or all
SIM_SELECTED := $(strip $(if $(TEST),$(foreach run,$(SIM_RUNS),$(if $(filter $(TEST),$(run) $(firstword $(subst _seed, ,$(run)))),$(run))),$(SIM_RUNS)))

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                   --top-module $(SIM_TOP) -j $(SIM_THREADS) -Mdir $(SIM_DIR)/obj -o $(SIM_TOP)

TARGETS += sim sim-build

$(SIM_BINARY): $(SIM_SOURCES) $(SIM_FILE_LIST)
	@mkdir -p $(SIM_DIR)
	@echo "sim: building the bench"
	@start=$$(date +%s); \
	$(VERILATOR) $(VERILATOR_FLAGS) -f $(SIM_FILE_LIST) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/build.log; exit 1; }; \
	echo "sim: built in $$(( $$(date +%s) - start )) s"

sim-build: $(SIM_BINARY)

# Run each selected entry; a run passes when its last line is BENCH PASS
sim: $(SIM_BINARY)
	@test -n "$(SIM_SELECTED)" || { echo "sim: no run named $(TEST)"; exit 1; }
	@failed=0; total_start=$$(date +%s.%N); \
	$(foreach run,$(SIM_SELECTED), \
	  start=$$(date +%s.%N); \
	  ./$(SIM_BINARY) $(call sim_args,$(run)) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(run).log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$(run).log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$(run).log; then \
	    printf 'sim: %-14s PASS  %6.2f s  %s\n' $(run) $$seconds "$$(grep '^FIGURE' $(SIM_DIR)/$(run).log | tr '\n' ' ')"; \
	  else \
	    printf 'sim: %-14s FAIL  %6.2f s  %s\n' $(run) $$seconds "$$last"; failed=$$((failed + 1)); \
	  fi; ) \
	total=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$total_start }"); \
	echo "sim: $(words $(SIM_SELECTED)) runs, $$failed failed, $$total s in all"; \
	test $$failed -eq 0

.PHONY: sim sim-build

# Runs in the simulator
-include tools/sim.mk
