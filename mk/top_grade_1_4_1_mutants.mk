# Bench mutants of release 1.4.1

# Plant each one-line mutant in a copy of release 1.4.1's sources. Its case must pass on the sources and fail on
# the copy with BENCH FAIL and the error that its entry names, since a copy that does not build or run is no catch.
BENCH_MUTANTS      := build/bench_mutants
BENCH_MUTANT_NAMES := score_carry

# Carry word bound one below the middle span, not one above. The carry word then loses its bits 39 to 42, which
# only K trace^2 of 2^39 and more reaches.
BENCH_MUTANT_score_carry_FILE := rtl/strip/harris_score.sv
BENCH_MUTANT_score_carry_LINE := carry_high = middle(high[base], high[base + 1], high[base + 2]) + 1;
BENCH_MUTANT_score_carry_NEW  := carry_high = middle(high[base], high[base + 1], high[base + 2]) - 1;
BENCH_MUTANT_score_carry_RUN  := +test=score_range +seed=1
BENCH_MUTANT_score_carry_SAYS := ERROR word .* score -*[0-9]* sequence [0-9]*, expected .* score

bench_mutant = $(BENCH_MUTANT_$(1)_$(2))

# Run the case on the sources, then on the mutant
$(addprefix bench-mutant-,$(BENCH_MUTANT_NAMES)): bench-mutant-%: $(R141_SOURCES)/sources.done
	@rm -rf $(BENCH_MUTANTS)/$*; mkdir -p $(BENCH_MUTANTS)/$*
	@cp -r $(R141_SOURCES)/src $(BENCH_MUTANTS)/$*/sources
	@cp -r $(R141_SOURCES)/src $(BENCH_MUTANTS)/$*/mutant
	@awk -v old="$(call bench_mutant,$*,LINE)" -v new="$(call bench_mutant,$*,NEW)" \
	  '{ at = index($$0, old); if (at) { $$0 = substr($$0, 1, at - 1) new substr($$0, at + length(old)); changed++ } \
	  print } END { exit changed != 1 }' $(R141_SOURCES)/src/$(call bench_mutant,$*,FILE) \
	  > $(BENCH_MUTANTS)/$*/mutant/$(call bench_mutant,$*,FILE) \
	  || { echo "bench-mutant $*: FAIL, the line to mutate is not once in $(call bench_mutant,$*,FILE)"; exit 1; }
	@echo "bench-mutant $*: planted in $(BENCH_MUTANTS)/$*/mutant/$(call bench_mutant,$*,FILE)"
	@$(call sim_folder,$(BENCH_MUTANTS)/$*/sources,$(call bench_mutant,$*,RUN) +period_ns=$(SIM_PERIOD_NS),$(BENCH_MUTANTS)/$*/sources.log); \
	status=$$?; last=$$(tail -1 $(BENCH_MUTANTS)/$*/sources.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "bench-mutant $*: $(call bench_mutant,$*,RUN) passes on the sources"; \
	else echo "bench-mutant $*: FAIL, $(call bench_mutant,$*,RUN) fails on the sources (exit $$status): $$last"; exit 1; fi
	@$(call sim_folder,$(BENCH_MUTANTS)/$*/mutant,$(call bench_mutant,$*,RUN) +period_ns=$(SIM_PERIOD_NS),$(BENCH_MUTANTS)/$*/mutant.log); \
	status=$$?; last=$$(tail -1 $(BENCH_MUTANTS)/$*/mutant.log); \
	errors=$$(grep -c '$(call bench_mutant,$*,SAYS)' $(BENCH_MUTANTS)/$*/mutant.log); \
	if echo "$$last" | grep -q '^BENCH FAIL: [0-9]* errors, first: ' && [ $$errors -gt 0 ]; then \
	  echo "bench-mutant $*: PASS, $(call bench_mutant,$*,RUN) kills the mutant: $$errors errors of the named kind, first:"; \
	  grep -m1 '$(call bench_mutant,$*,SAYS)' $(BENCH_MUTANTS)/$*/mutant.log | cut -c1-160; \
	else echo "bench-mutant $*: FAIL, the mutant is not caught (exit $$status, $$errors errors of the named kind): $$last"; \
	  exit 1; fi

bench-mutants: $(addprefix bench-mutant-,$(BENCH_MUTANT_NAMES))

# Judge the carry mutant by test=latency, which keeps K at its reset value, and pass only when the target fails
BENCH_MUTANTS_NEGATIVE := build/bench_mutants_negative

bench-mutants-negative:
	@mkdir -p $(BENCH_MUTANTS_NEGATIVE)
	@$(MAKE) --no-print-directory bench-mutant-score_carry BENCH_MUTANTS=$(BENCH_MUTANTS_NEGATIVE)/run \
	  BENCH_MUTANT_score_carry_RUN='+test=latency +seed=1' > $(BENCH_MUTANTS_NEGATIVE)/make.log 2>&1; status=$$?; \
	grep '^bench-mutant ' $(BENCH_MUTANTS_NEGATIVE)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^bench-mutant score_carry: +test=latency +seed=1 passes on the sources$$' \
	    $(BENCH_MUTANTS_NEGATIVE)/make.log \
	  && grep -q '^bench-mutant score_carry: FAIL, the mutant is not caught (exit 0, 0 errors of the named kind): BENCH PASS$$' \
	    $(BENCH_MUTANTS_NEGATIVE)/make.log; then \
	  echo "bench-mutants-negative: PASS, the target fails when the case does not catch the mutant"; \
	else echo "bench-mutants-negative: FAIL, the target did not fail as expected (exit $$status)"; exit 1; fi

TARGETS += bench-mutants bench-mutants-negative
.PHONY: bench-mutants bench-mutants-negative $(addprefix bench-mutant-,$(BENCH_MUTANT_NAMES))
