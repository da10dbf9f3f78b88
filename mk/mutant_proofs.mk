# Proofs and checks for the mutants that the bench leaves alive

MUTANT_BUILD   := build/mutant_proofs
MUTANT_TIMEOUT ?= 1800
MUTANT_ABC     ?= yosys-abc

# Top mutant 105: the east halo test without its owner term
MUTANT_DISPATCH_FILE     := rtl/top/event_dispatch.sv
MUTANT_DISPATCH_LINE     := assign east_region = candidate.owner != 2'd3 && candidate.column == 3'd4;
MUTANT_DISPATCH_PROOF    := assign east_region = 1'b1 && candidate.column == 3'd4;
MUTANT_DISPATCH_NEGATIVE := assign east_region = candidate.owner != 2'd0 && candidate.column == 3'd4;
MUTANT_DISPATCH_TOP      := event_dispatch
MUTANT_DISPATCH_BENCH    := tests/mutants/dispatch_bench.v
MUTANT_DISPATCH_FILES    := rtl/lib/clock_gate.sv $(MUTANT_DISPATCH_FILE) tests/scan/clock_gate.v
MUTANT_DISPATCH_BOXES    :=
MUTANT_DISPATCH_DEPTH    := 40
MUTANT_DISPATCH_SHOW     := entry_valid entry_owner entry_column entry_evict_valid order_full msg_ready

# Top mutant 95: slot 3 of bank 1 placed without a push
# The negative case places every push of bank 1 in slot 3 as well, which a double push at base 2 exposes.
MUTANT_STORE_FILE     := rtl/strip/surface_store.sv
MUTANT_STORE_LINE     := assign place_first  = pushes != 2'd0 && base == WRITE_COUNT_BITS'(slot);
MUTANT_STORE_PROOF    := assign place_first  = ((bank == 1 && slot == 3) || pushes != 2'd0) && base == WRITE_COUNT_BITS'(slot);
MUTANT_STORE_NEGATIVE := assign place_first  = pushes != 2'd0 && ((bank == 1 && slot == 3) || base == WRITE_COUNT_BITS'(slot));
MUTANT_STORE_TOP      := store_window
MUTANT_STORE_BENCH    := tests/mutants/store_bench.v
MUTANT_STORE_FILES    := rtl/strip/corner_strip_pkg.sv rtl/lib/clock_gate.sv rtl/lib/surface_ram.sv $(MUTANT_STORE_FILE) \
                         rtl/strip/patch_window.sv tests/scan/clock_gate.v tests/formal/formal_cells.sv \
                         tests/formal/store_window.sv
MUTANT_STORE_BOXES    := RM_IHPSG13_1P_512x64_c2_bm_bist
MUTANT_STORE_DEPTH    := 1100
MUTANT_STORE_SHOW     := rst_n head_valid head_clear_banks head_set_banks win_ready

# Top mutant 14: no read of the word being written, proved on region_store and checked in the bench
MUTANT_CLASH_CHECK := tests/mutants/region_clash_check.sv
MUTANT_CLASH_SIM   := $(MUTANT_BUILD)/clash_sim
MUTANT_CLASH_BENCH := $(MUTANT_CLASH_SIM)/obj/corner_detector_tb
MUTANT_CLASH_FILES := $(shell grep -v '^[+$$]' tb/bench.f 2>/dev/null)
MUTANT_CLASH_TB    := $(MUTANT_BUILD)/clash_bench/obj/region_clash_tb
MUTANT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANT_CLASH_JOB   := tests/mutants/region_clash.sby

# Write a mutant of a case's frozen line, failing unless the line is there exactly once: $(call mutant_write,CASE,KIND,FILE)
mutant_write = mkdir -p $(dir $(3)); \
  awk -v old="$(MUTANT_$(1)_LINE)" -v new="$(MUTANT_$(1)_$(2))" \
    '{ at = index($$0, old); if (at) { $$0 = substr($$0, 1, at - 1) new; changed++ } print } \
    END { exit changed != 1 }' $(MUTANT_$(1)_FILE) > $(3) \
  || { echo "mutants: FAIL, the line to mutate is not in $(MUTANT_$(1)_FILE) exactly once"; exit 1; }; \
  echo "mutants: $(3) written"

# Build the miter of a case's RTL against a mutant: $(call mutant_miter,CASE,MUTANT,FOLDER)
mutant_miter = MITER_TOP=$(MUTANT_$(1)_TOP) MITER_BOXES="$(MUTANT_$(1)_BOXES)" \
  MITER_GOLD_FILES="$(MUTANT_$(1)_FILES)" \
  MITER_GATE_FILES="$(patsubst $(MUTANT_$(1)_FILE),$(2),$(MUTANT_$(1)_FILES))" \
  MITER_BENCH=$(MUTANT_$(1)_BENCH) MITER_BENCH_TOP=$(basename $(notdir $(MUTANT_$(1)_BENCH))) \
  MITER_OUT=$(3)/miter.aig yosys -q -l $(3)/miter.log -c tests/mutants/miter.tcl > /dev/null 2>&1 \
  || { tail -20 $(3)/miter.log; echo "mutants: FAIL, no miter written in $(3)"; exit 1; }; \
  echo "mutants: miter $(3)/miter.aig, $$(head -1 $(3)/miter.aig | awk '{ print $$3 " inputs, " $$4 " flip-flops" }')"

# Prove a case's mutant equivalent to the RTL
# Only dprove's own verdict of equivalence passes; a time-out, an undecided end or a crash fails.
mutant_prove = folder=$(MUTANT_BUILD)/$(2); mkdir -p $$folder; \
  echo "mutants: $(2): sequential equivalence of $(MUTANT_$(1)_TOP) with the mutant '$(MUTANT_$(1)_PROOF)'"; \
  $(call mutant_write,$(1),PROOF,$$folder/$(notdir $(MUTANT_$(1)_FILE))); \
  $(call mutant_miter,$(1),$$folder/$(notdir $(MUTANT_$(1)_FILE)),$$folder); \
  start=$$(date +%s); \
  timeout $(MUTANT_TIMEOUT) $(MUTANT_ABC) -c "read_aiger $$folder/miter.aig; print_stats; dprove -v" > $$folder/proof.log 2>&1; \
  echo "mutants: $(2): exit $$?, $$(( $$(date +%s) - start )) s" | tee -a $$folder/proof.log; \
  grep -E 'Latch-corr|K-step|Networks are' $$folder/proof.log | sed 's/^/mutants: $(2):   /'; \
  grep -q '^Networks are equivalent' $$folder/proof.log && grep -q '$(2): exit 0,' $$folder/proof.log \
  || { echo "mutants: $(2): FAIL, the equivalence is not proved (log $$folder/proof.log)"; exit 1; }; \
  echo "mutants: $(2): PASS, the mutant can't be told from the RTL at the outputs"

# Show that a case's negative mutant differs, with a counterexample
mutant_refute = folder=$(MUTANT_BUILD)/$(2); mkdir -p $$folder; \
  echo "mutants: $(2): bounded search over $(MUTANT_$(1)_DEPTH) steps for '$(MUTANT_$(1)_NEGATIVE)'"; \
  $(call mutant_write,$(1),NEGATIVE,$$folder/$(notdir $(MUTANT_$(1)_FILE))); \
  $(call mutant_miter,$(1),$$folder/$(notdir $(MUTANT_$(1)_FILE)),$$folder); \
  start=$$(date +%s); rm -f $$folder/counterexample.txt; \
  timeout $(MUTANT_TIMEOUT) $(MUTANT_ABC) \
    -c "read_aiger $$folder/miter.aig; bmc3 -F $(MUTANT_$(1)_DEPTH); write_cex -n $$folder/counterexample.txt" \
    > $$folder/search.log 2>&1; \
  echo "mutants: $(2): exit $$?, $$(( $$(date +%s) - start )) s" | tee -a $$folder/search.log; \
  grep -q 'Output 0 of miter .* was asserted in frame' $$folder/search.log && test -s $$folder/counterexample.txt \
  || { echo "mutants: $(2): FAIL, no counterexample (log $$folder/search.log)"; exit 1; }; \
  python3 tests/mutants/counterexample.py $$folder/miter.aig.map $$folder/counterexample.txt $(MUTANT_$(1)_SHOW) \
    > $$folder/counterexample_inputs.txt || { echo "mutants: $(2): FAIL, the counterexample can't be read"; exit 1; }; \
  sed 's/^/mutants: $(2):   /' $$folder/counterexample_inputs.txt; \
  echo "mutants: $(2): PASS, the negative mutant fails the equivalence"

# Run a task of the clash proof and keep its exit code in the log: $(call mutant_clash_run,TASK)
mutant_clash_run = mkdir -p $(MUTANT_BUILD); start=$$(date +%s); \
  { timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_BUILD)/clash_$(1) $(MUTANT_CLASH_JOB) $(1) 2>&1; \
    echo "mutants: exit $$?"; } > $(MUTANT_BUILD)/clash_$(1).log; \
  grep -E 'summary: |DONE|^mutants: exit' $(MUTANT_BUILD)/clash_$(1).log \
  | sed 's/^SBY *[0-9:]* *\[[^]]*\] /mutants: clash-$(1):   /; s/^mutants: exit/mutants: clash-$(1): exit/'; \
  echo "mutants: clash-$(1): $$(( $$(date +%s) - start )) s"

mutant-proofs: mutant-proof-dispatch mutant-proof-store mutant-proof-clash mutant-clash-bench

mutant-proof-dispatch:
	@$(call mutant_prove,DISPATCH,dispatch)

mutant-proof-store:
	@$(call mutant_prove,STORE,store)

# Prove that no region memory reads the word being written at one edge
mutant-proof-clash:
	@echo "mutants: clash-proof: k-induction of $(MUTANT_CLASH_JOB) on region_store"
	@$(call mutant_clash_run,proof)
	@grep -q '^mutants: exit 0$$' $(MUTANT_BUILD)/clash_proof.log && grep -q 'DONE (PASS, rc=0)' $(MUTANT_BUILD)/clash_proof.log \
	  && grep -q 'successful proof by k-induction' $(MUTANT_BUILD)/clash_proof.log \
	  || { echo "mutants: clash-proof: FAIL, the claim is not proved"; exit 1; }
	@echo "mutants: clash-proof: PASS, no region memory reads and writes one word at one edge"

# Build the bench with the clash check, then run every entry as make sim does
$(MUTANT_CLASH_BENCH): $(MUTANT_CLASH_FILES) tb/bench.f $(MUTANT_CLASH_CHECK)
	@mkdir -p $(MUTANT_CLASH_SIM)
	@echo "mutants: clash-bench: building the bench with $(MUTANT_CLASH_CHECK)"
	@{ cat $(SIM_FILE_LIST); echo $(MUTANT_CLASH_CHECK); } > $(MUTANT_CLASH_SIM)/bench.f
	@start=$$(date +%s); \
	$(VERILATOR) $(subst $(SIM_DIR)/obj,$(MUTANT_CLASH_SIM)/obj,$(VERILATOR_FLAGS)) -f $(MUTANT_CLASH_SIM)/bench.f \
	  > $(MUTANT_CLASH_SIM)/build.log 2>&1 || { tail -30 $(MUTANT_CLASH_SIM)/build.log; exit 1; }; \
	echo "mutants: clash-bench: built in $$(( $$(date +%s) - start )) s"

mutant-clash-bench: $(MUTANT_CLASH_BENCH)
	@failed=0; \
	$(foreach run,$(SIM_RUNS), \
	  ./$(MUTANT_CLASH_BENCH) $(call sim_args,$(run)) +period_ns=$(SIM_PERIOD_NS) > $(MUTANT_CLASH_SIM)/$(run).log 2>&1; \
	  last=$$(grep -v '^- ' $(MUTANT_CLASH_SIM)/$(run).log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|region_clash_check' $(MUTANT_CLASH_SIM)/$(run).log; then \
	    echo "mutants: clash-bench: $(run) PASS"; \
	  else \
	    echo "mutants: clash-bench: $(run) FAIL, $$last"; failed=$$((failed + 1)); \
	  fi; ) \
	echo "mutants: clash-bench: $(words $(SIM_RUNS)) runs, $$failed failed"; \
	test $$failed -eq 0 || { echo "mutants: clash-bench: FAIL"; exit 1; }; \
	echo "mutants: clash-bench: PASS, no region memory read its write port's word at one edge"

mutant-proofs-negative: mutant-refute-dispatch mutant-refute-store mutant-refute-clash mutant-clash-bench-negative

mutant-refute-dispatch:
	@$(call mutant_refute,DISPATCH,dispatch-negative)

mutant-refute-store:
	@$(call mutant_refute,STORE,store-negative)

# Let events off the sensor; the clash proof must fail
mutant-refute-clash:
	@echo "mutants: clash-negative: bounded search of $(MUTANT_CLASH_JOB) with events off the sensor"
	@$(call mutant_clash_run,negative)
	@grep -q '^mutants: exit 2$$' $(MUTANT_BUILD)/clash_negative.log && grep -q 'DONE (FAIL, rc=2)' $(MUTANT_BUILD)/clash_negative.log \
	  && grep -q 'failed assertion .*region_clash_check' $(MUTANT_BUILD)/clash_negative.log \
	  || { echo "mutants: clash-negative: FAIL, the search found no clash"; exit 1; }
	@echo "mutants: clash-negative: PASS, an event off the sensor makes a clash"

# Read and write one word at one edge; the check must stop the run
mutant-clash-bench-negative:
	@mkdir -p $(MUTANT_BUILD)/clash_bench
	@echo "mutants: clash-bench-negative: building tests/mutants/region_clash_tb.sv"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module region_clash_tb \
	  -j $(SIM_THREADS) -Mdir $(MUTANT_BUILD)/clash_bench/obj -o region_clash_tb +define+FUNCTIONAL \
	  $(MUTANT_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(MUTANT_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v rtl/lib/region_ram.sv $(MUTANT_CLASH_CHECK) \
	  tests/mutants/region_clash_tb.sv > $(MUTANT_BUILD)/clash_bench/build.log 2>&1 \
	  || { tail -20 $(MUTANT_BUILD)/clash_bench/build.log; exit 1; }
	@./$(MUTANT_CLASH_TB) > $(MUTANT_BUILD)/clash_bench/run.log 2>&1; status=$$?; \
	sed 's/^/mutants: clash-bench-negative:   /' $(MUTANT_BUILD)/clash_bench/run.log; \
	test $$status -ne 0 && grep -q 'Assertion failed.*read_write_apart' $(MUTANT_BUILD)/clash_bench/run.log \
	  && ! grep -q 'no clash reported' $(MUTANT_BUILD)/clash_bench/run.log \
	  || { echo "mutants: clash-bench-negative: FAIL, the check let the clash pass"; exit 1; }; \
	echo "mutants: clash-bench-negative: PASS, the check stops the run at the clash"

TARGETS += mutant-proofs mutant-proofs-negative
.PHONY: mutant-proofs mutant-proof-dispatch mutant-proof-store mutant-proof-clash mutant-clash-bench mutant-proofs-negative \
  mutant-refute-dispatch mutant-refute-store mutant-refute-clash mutant-clash-bench-negative

# Release 1.4.1: the survivors in the new strip queue and the changed surface store, on the patched sources
R141_MUTANT_RTL   := build/r141/src/rtl
R141_MUTANT_READY := build/r141/sources.done

# Top mutant 95: entry 4 of strip 0's west update queue never written
# Dispatch sends strip 0 no update for its west halo (halo-edge proof), so the bench holds that halo's updates
# off. The negative case stops entry 4 of the east queue, which strip 1's events fill.
MUTANT_QUEUE0_FILE     := $(R141_MUTANT_RTL)/strip/strip_queue.sv
MUTANT_QUEUE0_LINE     := .enable      (update_push && update_write_pointer == UPDATE_POINTER_BITS'(entry)),
MUTANT_QUEUE0_PROOF    := .enable      (update_push && (side == 0 && entry == 4 ? 1'b0 : update_write_pointer == UPDATE_POINTER_BITS'(entry))),
MUTANT_QUEUE0_NEGATIVE := .enable      (update_push && (side == 1 && entry == 4 ? 1'b0 : update_write_pointer == UPDATE_POINTER_BITS'(entry))),
MUTANT_QUEUE0_TOP      := strip_queue
MUTANT_QUEUE0_BENCH    := tests/mutants/queue_strip0_bench.v
MUTANT_QUEUE0_FILES    := $(R141_MUTANT_RTL)/strip/corner_strip_pkg.sv $(R141_MUTANT_RTL)/lib/clock_gate.sv \
                          $(MUTANT_QUEUE0_FILE) tests/scan/clock_gate.v
MUTANT_QUEUE0_BOXES    :=
MUTANT_QUEUE0_DEPTH    := 40
MUTANT_QUEUE0_SHOW     := rst_n clear_done msg_valid window_free offer_take

# Top mutant 94: entry 3 of strip 3's east update queue never written
MUTANT_QUEUE3_FILE     := $(MUTANT_QUEUE0_FILE)
MUTANT_QUEUE3_LINE     := $(MUTANT_QUEUE0_LINE)
MUTANT_QUEUE3_PROOF    := .enable      (side == 1 && entry == 3 ? 1'b0 : update_push && update_write_pointer == UPDATE_POINTER_BITS'(entry)),
MUTANT_QUEUE3_NEGATIVE := .enable      (side == 0 && entry == 3 ? 1'b0 : update_push && update_write_pointer == UPDATE_POINTER_BITS'(entry)),
MUTANT_QUEUE3_TOP      := strip_queue
MUTANT_QUEUE3_BENCH    := tests/mutants/queue_strip3_bench.v
MUTANT_QUEUE3_FILES    := $(MUTANT_QUEUE0_FILES)
MUTANT_QUEUE3_BOXES    :=
MUTANT_QUEUE3_DEPTH    := 40
MUTANT_QUEUE3_SHOW     := $(MUTANT_QUEUE0_SHOW)

# Top mutant 97: slot 3 of bank 1 placed without a push, the case of mutant 95 above with the offered message
# in place of the head
MUTANT_OFFER_FILE     := $(R141_MUTANT_RTL)/strip/surface_store.sv
MUTANT_OFFER_LINE     := $(MUTANT_STORE_LINE)
MUTANT_OFFER_PROOF    := $(MUTANT_STORE_PROOF)
MUTANT_OFFER_NEGATIVE := $(MUTANT_STORE_NEGATIVE)
MUTANT_OFFER_TOP      := store_window_1_4_1
MUTANT_OFFER_BENCH    := tests/mutants/store_bench_1_4_1.v
MUTANT_OFFER_FILES    := $(R141_MUTANT_RTL)/strip/corner_strip_pkg.sv $(R141_MUTANT_RTL)/lib/clock_gate.sv \
                         $(R141_MUTANT_RTL)/lib/surface_ram.sv $(MUTANT_OFFER_FILE) $(R141_MUTANT_RTL)/strip/patch_window.sv \
                         tests/scan/clock_gate.v tests/formal/formal_cells.sv tests/formal/store_window_1_4_1.sv
MUTANT_OFFER_BOXES    := RM_IHPSG13_1P_512x64_c2_bm_bist
MUTANT_OFFER_DEPTH    := 1100
MUTANT_OFFER_SHOW     := rst_n offer_valid offer_clear_banks offer_set_banks win_ready

R141_HALO_JOB    := tests/mutants/halo_edge.sby
R141_FROZEN_JOB  := tests/formal/frozen_slot_1_4_1.sby
R141_ROOM_MUTANT := $(MUTANT_BUILD)/r141/surface_store_room.sv

# Run a task of a sby job and keep its exit code in the log: $(call r141_sby,JOB,TASK,NAME)
r141_sby = mkdir -p $(MUTANT_BUILD)/r141; start=$$(date +%s); \
  { timeout $(MUTANT_TIMEOUT) sby -f -d $(MUTANT_BUILD)/r141/$(3) $(1) $(2) 2>&1; \
    echo "mutants: exit $$?"; } > $(MUTANT_BUILD)/r141/$(3).log; \
  grep -E 'summary: |DONE|^mutants: exit' $(MUTANT_BUILD)/r141/$(3).log \
  | sed 's/^SBY *[0-9:]* *\[[^]]*\] /mutants: r141-$(3):   /; s/^mutants: exit/mutants: r141-$(3): exit/'; \
  echo "mutants: r141-$(3): $$(( $$(date +%s) - start )) s"

# Pass a sby proof only on its own verdict: $(call r141_proved,NAME,CLAIM)
r141_proved = grep -q '^mutants: exit 0$$' $(MUTANT_BUILD)/r141/$(1).log \
  && grep -q 'DONE (PASS, rc=0)' $(MUTANT_BUILD)/r141/$(1).log \
  && grep -q 'successful proof by k-induction' $(MUTANT_BUILD)/r141/$(1).log \
  || { echo "mutants: r141-$(1): FAIL, the claim is not proved"; exit 1; }; \
  echo "mutants: r141-$(1): PASS, $(2)"

# Pass a sby negative case only on the named failed assertion: $(call r141_refuted,NAME,ASSERTION,RESULT)
r141_refuted = grep -q '^mutants: exit 2$$' $(MUTANT_BUILD)/r141/$(1).log \
  && grep -q 'DONE (FAIL, rc=2)' $(MUTANT_BUILD)/r141/$(1).log \
  && grep -q 'failed assertion .*$(2)' $(MUTANT_BUILD)/r141/$(1).log \
  || { echo "mutants: r141-$(1): FAIL, the claim did not fail"; exit 1; }; \
  echo "mutants: r141-$(1): PASS, $(3)"

r141-mutant-proofs: r141-mutant-proof-halo r141-mutant-proof-queue0 r141-mutant-proof-queue3 r141-mutant-proof-offer \
  r141-mutant-proof-frozen r141-mutant-proof-clash r141-mutant-clash-bench

# Prove that dispatch sends no update to strip 0's west halo or strip 3's east halo
r141-mutant-proof-halo: $(R141_MUTANT_READY)
	@echo "mutants: r141-halo: k-induction of $(R141_HALO_JOB) on event_dispatch"
	@$(call r141_sby,$(R141_HALO_JOB),proof,halo)
	@$(call r141_proved,halo,no update reaches a halo without a neighbour)

r141-mutant-proof-queue0: $(R141_MUTANT_READY)
	@$(call mutant_prove,QUEUE0,r141-queue0)

r141-mutant-proof-queue3: $(R141_MUTANT_READY)
	@$(call mutant_prove,QUEUE3,r141-queue3)

r141-mutant-proof-offer: $(R141_MUTANT_READY)
	@$(call mutant_prove,OFFER,r141-offer)

# Prove the frozen list's slot 3 empty at every merge on the release 1.4.1 pair
r141-mutant-proof-frozen: $(R141_MUTANT_READY)
	@echo "mutants: r141-frozen: k-induction of $(R141_FROZEN_JOB)"
	@$(call r141_sby,$(R141_FROZEN_JOB),proof,frozen)
	@$(call r141_proved,frozen,slot 3 of every bank's frozen list is empty at every merge)

# Check that release 1.4.1 keeps the region memory sources, which the clash proof reads from rtl/
r141-mutant-proof-clash-sources: $(R141_MUTANT_READY)
	@for file in lib/region_ram.sv lib/clock_gate.sv top/region_store.sv; do \
	  cmp -s rtl/$$file $(R141_MUTANT_RTL)/$$file \
	  || { echo "mutants: r141-clash: FAIL, $(R141_MUTANT_RTL)/$$file differs from rtl/$$file"; exit 1; }; \
	done
	@echo "mutants: r141-clash: region_ram, clock_gate and region_store are those of rtl/"

r141-mutant-proof-clash: r141-mutant-proof-clash-sources
	@$(MAKE) --no-print-directory mutant-proof-clash

# Build the release 1.4.1 bench with the clash check, from inside its sources, and run every entry at 8.0 ns
R141_CLASH_SIM    := $(MUTANT_BUILD)/r141/clash_sim
R141_CLASH_BENCH  := $(R141_CLASH_SIM)/obj/corner_detector_tb
R141_CLASH_PERIOD := 8.0

$(R141_CLASH_BENCH): $(R141_MUTANT_READY) $(MUTANT_CLASH_CHECK)
	@mkdir -p $(R141_CLASH_SIM)
	@echo "mutants: r141-clash-bench: building the release 1.4.1 bench with $(MUTANT_CLASH_CHECK)"
	@{ cat build/r141/src/tb/bench.f; echo $(abspath $(MUTANT_CLASH_CHECK)); } > $(R141_CLASH_SIM)/bench.f
	@start=$$(date +%s); \
	cd build/r141/src && $(VERILATOR) $(subst $(SIM_DIR)/obj,$(abspath $(R141_CLASH_SIM))/obj,$(VERILATOR_FLAGS)) \
	  -f $(abspath $(R141_CLASH_SIM))/bench.f > $(abspath $(R141_CLASH_SIM))/build.log 2>&1 \
	  || { tail -30 $(abspath $(R141_CLASH_SIM))/build.log; exit 1; }; \
	echo "mutants: r141-clash-bench: built in $$(( $$(date +%s) - start )) s"

r141-mutant-clash-bench: $(R141_CLASH_BENCH)
	@failed=0; \
	$(foreach run,$(SIM_RUNS), \
	  ./$(R141_CLASH_BENCH) $(call sim_args,$(run)) +period_ns=$(R141_CLASH_PERIOD) > $(R141_CLASH_SIM)/$(run).log 2>&1; \
	  last=$$(grep -v '^- ' $(R141_CLASH_SIM)/$(run).log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|region_clash_check' $(R141_CLASH_SIM)/$(run).log; then \
	    echo "mutants: r141-clash-bench: $(run) PASS"; \
	  else \
	    echo "mutants: r141-clash-bench: $(run) FAIL, $$last"; failed=$$((failed + 1)); \
	  fi; ) \
	echo "mutants: r141-clash-bench: $(words $(SIM_RUNS)) runs, $$failed failed"; \
	test $$failed -eq 0 || { echo "mutants: r141-clash-bench: FAIL"; exit 1; }; \
	echo "mutants: r141-clash-bench: PASS, no region memory read its write port's word at one edge"

r141-mutant-proofs-negative: r141-mutant-refute-halo r141-mutant-refute-queue0 r141-mutant-refute-queue3 \
  r141-mutant-refute-offer r141-mutant-refute-frozen r141-mutant-refute-clash

# Claim the same of strip 1's west halo; the proof must fail
r141-mutant-refute-halo: $(R141_MUTANT_READY)
	@echo "mutants: r141-halo-negative: bounded search of $(R141_HALO_JOB) on strip 1's west halo"
	@$(call r141_sby,$(R141_HALO_JOB),negative,halo-negative)
	@$(call r141_refuted,halo-negative,strip1_no_west_update,strip 0's events reach strip 1's west halo)

r141-mutant-refute-queue0: $(R141_MUTANT_READY)
	@$(call mutant_refute,QUEUE0,r141-queue0-negative)

r141-mutant-refute-queue3: $(R141_MUTANT_READY)
	@$(call mutant_refute,QUEUE3,r141-queue3-negative)

r141-mutant-refute-offer: $(R141_MUTANT_READY)
	@$(call mutant_refute,OFFER,r141-offer-negative)

# Count room after the pop; the frozen-list proof must fail
r141-mutant-refute-frozen: $(R141_MUTANT_READY)
	@mkdir -p $(MUTANT_BUILD)/r141
	@awk -v old="$(FORMAL_ROOM)" -v new="$(FORMAL_ROOM_MUTANT)" \
	  '{ at = index($$0, old); if (at) { $$0 = substr($$0, 1, at - 1) new; changed++ } print } \
	  END { exit changed != 1 }' $(MUTANT_OFFER_FILE) > $(R141_ROOM_MUTANT) \
	  || { echo "mutants: r141-frozen-negative: FAIL, the room check is not in $(MUTANT_OFFER_FILE) exactly once"; exit 1; }
	@echo "mutants: r141-frozen-negative: bounded search of $(R141_FROZEN_JOB) with room counted after the pop"
	@$(call r141_sby,$(R141_FROZEN_JOB),negative,frozen-negative)
	@$(call r141_refuted,frozen-negative,merged_slot_empty,a queue of four entries reaches the merge)

# Run the clash check's negative cases, on the same region memory sources
r141-mutant-refute-clash: r141-mutant-proof-clash-sources
	@$(MAKE) --no-print-directory mutant-refute-clash mutant-clash-bench-negative

TARGETS += r141-mutant-proofs r141-mutant-proofs-negative
.PHONY: r141-mutant-proofs r141-mutant-proof-halo r141-mutant-proof-queue0 r141-mutant-proof-queue3 \
  r141-mutant-proof-offer r141-mutant-proof-frozen r141-mutant-proof-clash-sources r141-mutant-proof-clash \
  r141-mutant-clash-bench r141-mutant-proofs-negative r141-mutant-refute-halo r141-mutant-refute-queue0 \
  r141-mutant-refute-queue3 r141-mutant-refute-offer r141-mutant-refute-frozen r141-mutant-refute-clash
