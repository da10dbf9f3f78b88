# Bench runs in the simulator named by SIM

ifndef SIM_TOOL_RUNS_MK
SIM_TOOL_RUNS_MK := 1

POPPY_DIR     := build/sim-four-state
POPPY_SEED    ?= 1
POPPY_THREADS ?= 4
POPPY_FLAGS   := --top $(SIM_TOP) --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
                 --timescale 1ns/1ps

TARGETS += sim-four-state

# Compile and run each selected entry; a run passes on exit 0 with BENCH PASS as its last line
sim-four-state:
	@test -n "$(SIM_SELECTED)" || { echo "sim-four-state: no run named $(TEST)"; exit 1; }
	@mkdir -p $(POPPY_DIR)
	@failed=0; total_start=$$(date +%s.%N); \
	$(foreach run,$(SIM_SELECTED), \
	  start=$$(date +%s.%N); \
	  $(SIM) sim -f $(SIM_FILE_LIST) $(POPPY_FLAGS) $(call sim_args,$(run)) +period_ns=$(SIM_PERIOD_NS) \
	    > $(POPPY_DIR)/$(run).log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(tail -1 $(POPPY_DIR)/$(run).log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(POPPY_DIR)/$(run).log; then \
	    printf 'sim-four-state: %-14s PASS  %6.2f s  %s\n' $(run) $$seconds "$$(grep '^FIGURE' $(POPPY_DIR)/$(run).log | tr '\n' ' ')"; \
	  else \
	    printf 'sim-four-state: %-14s FAIL  %6.2f s  exit %s, %s\n' $(run) $$seconds $$status "$$last"; failed=$$((failed + 1)); \
	  fi; ) \
	total=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$total_start }"); \
	echo "sim-four-state: $(words $(SIM_SELECTED)) runs, $$failed failed, $$total s in all"; \
	test $$failed -eq 0

.PHONY: sim-four-state

# Run the bench in a folder that holds its sources and tb/bench.f, with the given plusargs, into a log:
# $(call sim_folder,FOLDER,PLUSARGS,LOG); the status is the simulator's, and the verdict is the log's last line
sim_folder = (cd $(1) && $(SIM) sim -f tb/bench.f $(POPPY_FLAGS) $(2)) > $(3) 2>&1

endif
