# Release 1.4.1: release 1.4 with four RTL defects mended, both levels laid out again
#
# The sources are rtl/ with the patches of releases 1.1, 1.4 and 1.4.1 in that order. Both levels are laid out
# by release 1.3's rules and scripts, spare clusters included, in build folders of their own: the release 1.3
# rules run in a sub-make with the release's folders, sources, configurations and sign-off runs.

# Release 1.4's sources, whose design description the release 1.4 bench checks read
R14_SOURCES := build/r14
R14_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))

$(R14_SOURCES)/sources.done: $(call stamps,$(ECO_PATCHES) $(R14_PATCHES) $(ECO_ORIGINALS))
	@test -n "$(R14_PATCHES)" || { echo "r14: no patches in eco/release_1_4"; exit 1; }
	$(call patch_sources,r14,$(R14_SOURCES),$(ECO_PATCHES) $(R14_PATCHES))

$(R14_SOURCES)/corner_detector_1_4.json: $(R14_SOURCES)/sources.done $(call stamps,$(GRADE_DESIGN_TOOL))
	@python3 $(GRADE_DESIGN_TOOL) --design $(R14_SOURCES)/design.json --period $(GRADE_PERIOD) --sdc $(GRADE_TOP_SDC) --out $@

r14-sources: $(R14_SOURCES)/corner_detector_1_4.json

TARGETS += r14-sources
.PHONY: r14-sources

# Copy the frozen sources and apply the patches of releases 1.1, 1.4 and 1.4.1, each release's in name order
R141_SOURCES := build/r141
R141_PATCHES := $(sort $(wildcard eco/release_1_4_1/*.patch))

$(R141_SOURCES)/sources.done: $(call stamps,$(ECO_PATCHES) $(R14_PATCHES) $(R141_PATCHES) $(ECO_ORIGINALS))
	@test -n "$(R141_PATCHES)" || { echo "r141: no patches in eco/release_1_4_1"; exit 1; }
	$(call patch_sources,r141,$(R141_SOURCES),$(ECO_PATCHES) $(R14_PATCHES) $(R141_PATCHES))

# Describe both levels at the grade's period; the partition takes its own sources and the bench from the copy
$(R141_SOURCES)/corner_detector_1_4_1.json: $(R141_SOURCES)/sources.done $(call stamps,$(GRADE_DESIGN_TOOL))
	@python3 $(GRADE_DESIGN_TOOL) --design $(R141_SOURCES)/design.json --period $(GRADE_PERIOD) --sdc $(GRADE_TOP_SDC) \
	  --out $@

$(R141_SOURCES)/corner_strip_1_4_1.json: $(R141_SOURCES)/sources.done \
    $(call stamps,$(GRADE_DESIGN_TOOL) designs/corner_strip.json)
	@python3 $(GRADE_DESIGN_TOOL) --design designs/corner_strip.json --period $(GRADE_PERIOD) --sdc $(R141_STRIP_SDC) \
	  --sources-in $(R141_SOURCES)/src --bench-from $(R141_SOURCES)/design.json --bench-base design.json --out $@

r141-sources: $(R141_SOURCES)/corner_detector_1_4_1.json $(R141_SOURCES)/corner_strip_1_4_1.json

TARGETS += r141-sources
.PHONY: r141-sources

# Run a release 1.3 rule for this release: its folders, sources, configurations and sign-off runs
R141_STRIP_BUILD := build/corner_strip_1_4_1
R141_TOP_BUILD := build/corner_detector_1_4_1
R141_STRIP_CONFIG := signoff/corner_strip_1_4_1.toml
R141_STRIP_SDC := constraints/corner_strip_1_4_1_func.sdc
R141_TOP_CONFIG := signoff/corner_detector_1_4_1.toml
R141_SIGNOFF_RUN ?= build/signoff/corner_detector_1_4_1
R141_STRIP_SIGNOFF_RUN ?= build/signoff/corner_strip_1_4_1
# The grade's and release 1.3's top settings, then this release's
R141_TOP_SETTINGS ?= tools/layout_125.tcl $(R13_FLOW)/top_settings.tcl flow/release_1_4_1/top_settings.tcl

# The port registers that asynchronous clears drive, whose paths flat timing times through the clears
R141_CLEAR_REGISTERS := u_ingress.event_ready* u_control.s_axi_bvalid* u_control.s_axi_rvalid*
r141_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)

R141_MAKE = $(MAKE) --no-print-directory R13_STRIP_BUILD=$(R141_STRIP_BUILD) R13_TOP_BUILD=$(R141_TOP_BUILD) \
  R13_STRIP_CONFIG=$(R141_STRIP_CONFIG) R13_TOP_CONFIG=$(R141_TOP_CONFIG) R13_STRIP_SDC=$(R141_STRIP_SDC) \
  R13_SIGNOFF_RUN=$(R141_SIGNOFF_RUN) R13_STRIP_SIGNOFF_RUN=$(R141_STRIP_SIGNOFF_RUN) \
  R13_DESIGN=$(R141_SOURCES)/corner_detector_1_4_1.json R13_CHECKS_TAG=1_4_1 SPARE_CHECK_BUILD=build/spare_check_1_4_1 \
  FLAT_CLEAR_REGISTERS="$(R141_CLEAR_REGISTERS)" \
  R13_TOP_SETTINGS="$(R141_TOP_SETTINGS)" \
  R13_TOP_ECO_HOOKS="$(R13_FLOW)/clock_trim.tcl flow/release_1_4_1/eco_resets.tcl" \
  TOP_ECO_ROUNDS=2 TOP_ECO2_HOOKS="flow/release_1_4_1/eco_resets.tcl flow/release_1_4_1/reset_bypass.tcl" \
  R13_TOP_PLACE_HOOKS="$(R13_FLOW)/top_spares.tcl flow/release_1_4_1/reset_tree.tcl" \
  R13_TOP_TREE_HOOKS="flow/corner_detector_125/read_clock.tcl flow/release_1_4_1/ingress_clock.tcl" \
  STRIP_RTL="$(call r141_files,$(R141_SOURCES)/corner_strip_1_4_1.json)" \
  ECO_TOP_RTL="$(call r141_files,$(R141_SOURCES)/design.json)"

R141_STRIP_STAGES := $(R13_STRIP_STAGES)
$(addprefix r141-strip-,$(R141_STRIP_STAGES)): r141-strip-%: r141-sources
	@$(R141_MAKE) r13-strip-$*

R141_TOP_STAGES := $(R13_TOP_STAGES) checks flat-timing flat-clear-negative spare-check spare-check-negative
$(addprefix r141-,$(R141_TOP_STAGES)): r141-%: r141-sources
	@$(R141_MAKE) r13-$*

TARGETS += $(addprefix r141-strip-,$(R141_STRIP_STAGES)) $(addprefix r141-,$(R141_TOP_STAGES))
.PHONY: $(addprefix r141-strip-,$(R141_STRIP_STAGES)) $(addprefix r141-,$(R141_TOP_STAGES))

# Pictures of the release 1.4.1 top's placement and routed layout
doc/img/corner_detector_1_4_1_place.png: $(R141_TOP_BUILD)/3_place.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(R13_PICTURE:$(R13_STRIP_BUILD)/%=$(R141_STRIP_BUILD)/%) DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

doc/img/corner_detector_1_4_1_route.png: $(R141_TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(R13_PICTURE:$(R13_STRIP_BUILD)/%=$(R141_STRIP_BUILD)/%) DEF_FILE=$< IMAGE_FILE=$@ ROUTES=1 \
	  openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

r141-picture: doc/img/corner_detector_1_4_1_place.png doc/img/corner_detector_1_4_1_route.png

TARGETS += r141-picture
.PHONY: r141-picture

# The sustained rate with bursts of 8 events per strip (runs/release_1_4_1_rate.rst). The release 1.4.1 bench's
# rate cases A and B (test=boundary_rate) run on release 1.4.1's RTL, where each must pass, and on release 1.4's
# RTL, where each must fail on the rate. The probe tb/probes/rate_order.patch adds test=order_rate, which prints
# the rate with the strips' bursts in a new order each round and in six fixed orders and checks nothing; it runs
# on both RTLs in copies of their own. Each seed is a run of its own, in the project's simulator.
R141_RATE       := build/r141_rate
R141_RATE_SEEDS ?= 1 2 3 4
R141_RATE_PROBE := tb/probes/rate_order.patch
R141_RATE_RTLS  := 1.4.1 1.4
# The RTL whose cases must pass; the other's must fail
R141_RATE_PASS  ?= 1.4.1

r141-rate: $(R141_SOURCES)/sources.done $(R14_SOURCES)/sources.done $(R141_RATE_PROBE)
	@rm -rf $(R141_RATE); mkdir -p $(R141_RATE)
	@set -e; for rtl in $(R141_RATE_RTLS); do \
	  for copy in $$rtl $$rtl-probe; do \
	    cp -r $(R141_SOURCES)/src $(R141_RATE)/$$copy; rm -rf $(R141_RATE)/$$copy/rtl; \
	    cp -r $$(test $$rtl = 1.4 && echo $(R14_SOURCES) || echo $(R141_SOURCES))/src/rtl $(R141_RATE)/$$copy/rtl; \
	  done; \
	  patch -s -p1 -d $(R141_RATE)/$$rtl-probe < $(R141_RATE_PROBE); \
	done
	@failed=0; \
	for rtl in $(R141_RATE_RTLS); do for seed in $(R141_RATE_SEEDS); do \
	  log=$(R141_RATE)/$$rtl/boundary_rate.seed$$seed.log; \
	  $(call sim_folder,$(R141_RATE)/$$rtl,+test=boundary_rate +seed=$$seed +period_ns=$(SIM_PERIOD_NS),$$log); \
	  last=$$(tail -1 $$log); \
	  figures=$$(sed -n 's/.*rate: \(case [AB]\), .* \([0-9.]*\) events per cycle$$/\1 \2/p' $$log | paste -sd, -); \
	  if [ $$rtl = $(R141_RATE_PASS) ]; then \
	    if [ "$$last" = "BENCH PASS" ] && [ $$(grep -c ' events per cycle$$' $$log) -eq 2 ]; then verdict=PASS; \
	    else verdict="FAIL, $$last"; failed=$$((failed + 1)); fi; \
	  else \
	    if echo "$$last" | grep -q '^BENCH FAIL: ' && [ $$(grep -c 'ERROR case [AB], .* below ' $$log) -eq 2 ]; then \
	      verdict="PASS, both cases fail on the rate as expected"; \
	    else verdict="FAIL, both cases were to fail on the rate: $$last"; failed=$$((failed + 1)); fi; \
	  fi; \
	  echo "rate: RTL $$rtl, seed $$seed, cases A and B: $$figures events per cycle: $$verdict"; \
	done; done; \
	for rtl in $(R141_RATE_RTLS); do for seed in $(R141_RATE_SEEDS); do \
	  log=$(R141_RATE)/$$rtl-probe/order_rate.seed$$seed.log; \
	  $(call sim_folder,$(R141_RATE)/$$rtl-probe,+test=order_rate +seed=$$seed +period_ns=$(SIM_PERIOD_NS),$$log); \
	  last=$$(tail -1 $$log); \
	  if [ "$$last" != "BENCH PASS" ] || [ $$(grep -c 'probe: columns case' $$log) -ne 15 ]; then \
	    echo "rate: RTL $$rtl, seed $$seed, order probe: FAIL, $$last"; failed=$$((failed + 1)); continue; fi; \
	  sed -n "s/.*probe: \(columns case [0-9]\), \(.*\): .* \([0-9.]*\) events per cycle$$/rate: RTL $$rtl, seed $$seed, probe, \1, \2: \3/p" $$log; \
	done; done; \
	echo "rate: $$failed failed"; test $$failed -eq 0

# Negative case: one seed with release 1.4's RTL as the one whose cases must pass. It passes only when the target
# fails and judges release 1.4's cases, and release 1.4.1's, as failed.
R141_RATE_NEGATIVE := build/r141_rate_negative

r141-rate-negative:
	@mkdir -p $(R141_RATE_NEGATIVE)
	@$(MAKE) --no-print-directory r141-rate R141_RATE=$(R141_RATE_NEGATIVE)/run R141_RATE_PASS=1.4 R141_RATE_SEEDS=1 \
	  > $(R141_RATE_NEGATIVE)/make.log 2>&1; status=$$?; \
	grep '^rate: RTL [0-9.]*, seed 1, cases' $(R141_RATE_NEGATIVE)/make.log; \
	if [ $$status -ne 0 ] && grep -q '^rate: RTL 1.4, seed 1, cases A and B: .*: FAIL, BENCH FAIL' $(R141_RATE_NEGATIVE)/make.log \
	  && grep -q '^rate: RTL 1.4.1, seed 1, cases A and B: .*: FAIL, both cases were to fail' $(R141_RATE_NEGATIVE)/make.log \
	  && grep -q '^rate: 2 failed$$' $(R141_RATE_NEGATIVE)/make.log; then \
	  echo "r141-rate-negative: PASS, the target fails with release 1.4's RTL judged as the one to pass"; \
	else echo "r141-rate-negative: FAIL, the target did not fail as expected (exit $$status)"; exit 1; fi

TARGETS += r141-rate r141-rate-negative
.PHONY: r141-rate r141-rate-negative
