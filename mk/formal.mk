# Formal proof that the last frozen slot stays empty

FORMAL_BUILD   := build/formal
FORMAL_JOB     := tests/formal/frozen_slot.sby
FORMAL_JOBS    ?= 2
FORMAL_TIMEOUT ?= 1200
FORMAL_MUTANT  := $(FORMAL_BUILD)/surface_store_mutant.sv

# Room counted after the pop, so that a bank can reach four entries at an edge that writes
FORMAL_ROOM        := assign room[bank] = 4'(count) + 4'(needed) <= 4'(WRITE_DEPTH);
FORMAL_ROOM_MUTANT := assign room[bank] = 4'(count) - 4'(count != '0) + 4'(needed) <= 4'(WRITE_DEPTH);

# Run one task of the job, print its progress and keep the exit code in the log: $(call formal_run,TASK)
formal_run = mkdir -p $(FORMAL_BUILD); \
  { timeout $(FORMAL_TIMEOUT) sby -j $(FORMAL_JOBS) -f -d $(FORMAL_BUILD)/$(1) $(FORMAL_JOB) $(1) 2>&1; \
    echo "formal: exit $$?"; } | tee $(FORMAL_BUILD)/$(1).log \
  | awk '/Copy |Warning: Treating|Checking assumptions|Removing directory|Skipping step|^formal: exit/ { next } \
    / engine_0: [0-9]+ \+ : Var/ && $$5 % 100 != 0 { next } \
    { sub(/^SBY +[0-9:]+ (\[[^]]*\] )?/, "formal: $(1): "); print; fflush() }'

formal:
	@echo "formal: proof by k-induction of $(FORMAL_JOB), log in $(FORMAL_BUILD)/proof.log"
	@start=$$(date +%s); $(call formal_run,proof); \
	echo "formal: proof took $$(( $$(date +%s) - start )) s"
	@grep -q '^formal: exit 0$$' $(FORMAL_BUILD)/proof.log && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/proof.log \
	  && grep -q 'successful proof by k-induction' $(FORMAL_BUILD)/proof.log \
	  || { echo "formal: FAIL, the claim is not proved"; exit 1; }
	@echo "formal: PASS, slot 3 of every bank's frozen list is empty at every merge"

formal-negative:
	@mkdir -p $(FORMAL_BUILD)
	@grep -qF "$(FORMAL_ROOM)" rtl/strip/surface_store.sv \
	  || { echo "formal-negative: FAIL, the room check to mutate is not in rtl/strip/surface_store.sv"; exit 1; }
	@awk -v old="$(FORMAL_ROOM)" -v new="$(FORMAL_ROOM_MUTANT)" \
	  '{ at = index($$0, old); if (at) { $$0 = substr($$0, 1, at - 1) new; changed++ } print } \
	  END { exit changed != 1 }' rtl/strip/surface_store.sv > $(FORMAL_MUTANT) \
	  || { echo "formal-negative: FAIL, no mutant written"; exit 1; }
	@echo "formal-negative: room counted after the pop in $(FORMAL_MUTANT)"
	@echo "formal-negative: bounded search over 1060 steps (530 cycles), about 2 minutes, log in $(FORMAL_BUILD)/negative.log"
	@start=$$(date +%s); $(call formal_run,negative); \
	echo "formal-negative: search took $$(( $$(date +%s) - start )) s"
	@grep -q '^formal: exit 2$$' $(FORMAL_BUILD)/negative.log && grep -q 'DONE (FAIL, rc=2)' $(FORMAL_BUILD)/negative.log \
	  && grep -q 'failed assertion .*merged_slot_empty' $(FORMAL_BUILD)/negative.log \
	  || { echo "formal-negative: FAIL, the mutant did not fail the claim"; exit 1; }
	@echo "formal-negative: PASS, the mutant fails the claim: $$(grep -o 'g_bank\[[0-9]\]\.merged_slot_empty.* step [0-9]*' \
	  $(FORMAL_BUILD)/negative.log | head -1)"

TARGETS += formal formal-negative
.PHONY: formal formal-negative
