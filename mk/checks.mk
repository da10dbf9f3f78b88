# Verification checks: scan flush, four-state reset, readout rail current

include tools/checks.mk

CHECK_THREADS ?= 4
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Scan flush inputs: each level's routed layout and the stitching report the flow wrote with it
SCAN_BUILD := build/scan
SCAN_STRIP_DEF ?= build/corner_strip/final.def
SCAN_STRIP_REPORT ?= build/corner_strip/scan_chains.txt
SCAN_TOP_DEF ?= $(firstword $(wildcard build/corner_detector/final.def build/corner_detector/6_final.def \
  build/corner_detector/5_2_route.def))
SCAN_TOP_REPORT ?= build/corner_detector/reports/scan_chains.txt
SCAN_TOP_STRIP_LEF ?= $(firstword $(wildcard build/corner_detector/strip/corner_strip.lef \
  build/corner_strip/corner_strip.lef))
SCAN_CELL_LIB := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_BANK := RM_IHPSG13_1P_512x64_c2_bm_bist
SCAN_REGION_RAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_MACRO_LIBS := $(CHECK_KIT)/sg13g2_sram/lib/$(SCAN_BANK)_typ_1p20V_25C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/$(SCAN_REGION_RAM)_typ_1p20V_25C.lib views/event_readout_typ_1p20V_25C.lib
SCAN_CELL_LEFS := $(CHECK_PLATFORM_LEF)/sg13g2_tech.lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef
SCAN_STRIP_LEFS := $(SCAN_CELL_LEFS) $(CHECK_KIT)/sg13g2_sram/lef/$(SCAN_BANK).lef
SCAN_TOP_LEFS := $(SCAN_CELL_LEFS) $(CHECK_KIT)/sg13g2_sram/lef/$(SCAN_REGION_RAM).lef views/event_readout.lef \
  $(SCAN_TOP_STRIP_LEF)
SCAN_FLUSH := python3 tests/scan/flush.py --liberty $(SCAN_CELL_LIB) --macro-liberty $(SCAN_MACRO_LIBS) \
  --threads $(CHECK_THREADS)

# Copy a level's layout and stitching report, then write its netlist: $(call scan_netlist,LEVEL,DEF,REPORT,LEFS)
define scan_netlist
	@test -n "$(2)" -a -f "$(2)" || { echo "scan-flush: FAIL: no routed $(1) layout ($(2))"; exit 1; }
	@test -f $(3) || { echo "scan-flush: FAIL: no stitching report $(3)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/$(1)
	@cp $(2) $(SCAN_BUILD)/$(1)/layout.def
	@cp $(3) $(SCAN_BUILD)/$(1)/scan_chains.txt
	@echo "scan-flush: $(1): netlist of $(2) ($$(date -r $(2) '+%F %T'))"
	@SCAN_LEFS="$(4)" SCAN_DEF=$(SCAN_BUILD)/$(1)/layout.def SCAN_NETLIST=$(SCAN_BUILD)/$(1)/netlist.v \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit tests/scan/netlist.tcl \
	  > $(SCAN_BUILD)/$(1)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/$(1)/netlist.log; \
	  echo "scan-flush: FAIL: no netlist of $(2)"; exit 1; }
	@grep '^netlist:' $(SCAN_BUILD)/$(1)/netlist.log | sed 's/^/scan-flush: $(1): /'
endef

scan-flush-strip:
	$(call scan_netlist,strip,$(SCAN_STRIP_DEF),$(SCAN_STRIP_REPORT),$(SCAN_STRIP_LEFS))
	@$(SCAN_FLUSH) --level strip --netlist $(SCAN_BUILD)/strip/netlist.v --report $(SCAN_BUILD)/strip/scan_chains.txt \
	  --work $(SCAN_BUILD)/strip

# The top links the partition's netlist in, so the partition's is written first
scan-flush-top: scan-flush-strip
	$(call scan_netlist,top,$(SCAN_TOP_DEF),$(SCAN_TOP_REPORT),$(SCAN_TOP_LEFS))
	@$(SCAN_FLUSH) --level top --netlist $(SCAN_BUILD)/top/netlist.v --report $(SCAN_BUILD)/top/scan_chains.txt \
	  --strip-netlist $(SCAN_BUILD)/strip/netlist.v --strip-report $(SCAN_BUILD)/strip/scan_chains.txt \
	  --work $(SCAN_BUILD)/top

scan-flush: scan-flush-strip scan-flush-top

# Cut chain 2 of the partition in a copy of its netlist; only that chain may fail
SCAN_BROKEN := $(SCAN_BUILD)/strip_broken
scan-flush-negative:
	$(call scan_netlist,strip,$(SCAN_STRIP_DEF),$(SCAN_STRIP_REPORT),$(SCAN_STRIP_LEFS))
	@python3 tests/scan/break_chain.py $(SCAN_BUILD)/strip/netlist.v $(SCAN_BROKEN)/netlist.v --chain 2
	@cp $(SCAN_BUILD)/strip/scan_chains.txt $(SCAN_BROKEN)/scan_chains.txt
	@( $(SCAN_FLUSH) --level strip --netlist $(SCAN_BROKEN)/netlist.v --report $(SCAN_BROKEN)/scan_chains.txt \
	    --work $(SCAN_BROKEN); echo "scan-flush: exit $$?" ) 2>&1 | tee $(SCAN_BROKEN)/flush.log
	@! grep -q '^scan-flush: exit 0$$' $(SCAN_BROKEN)/flush.log \
	  || { echo "scan-flush-negative: FAIL: the cut chain passed"; exit 1; }
	@grep -q '^scan-flush: chain  2: .* after none: FAIL (trace breaks after' $(SCAN_BROKEN)/flush.log \
	  && test $$(grep -c '^scan-flush: chain  [013]: .*: PASS$$' $(SCAN_BROKEN)/flush.log) -eq 3 \
	  || { echo "scan-flush-negative: FAIL: the flush failed, but not on chain 2 alone"; exit 1; }
	@echo "scan-flush-negative: PASS, the flush fails on the cut chain 2 and passes the other three"

# Four-state reset run of the RTL with the readout macro's bench model
XPROP_BUILD := build/xprop
XPROP_DESIGN ?= design.json
XPROP_TIMEOUT ?= 900

# Run the reset bench on a file list, true only on a clean pass: $(call reset_run,FILE_LIST,LOG)
reset_run = echo "reset-x: running the simulator, log in $(2)"; start=$$(date +%s); \
  timeout $(XPROP_TIMEOUT) $(call four_state_run,$(1),reset_tb,$(2)); status=$$?; \
  grep '^reset-x:' $(2); echo "reset-x: exit $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q '^reset-x: PASS' $(2) && ! grep -q 'ERROR' $(2)

reset-x:
	@mkdir -p $(XPROP_BUILD)
	@python3 tests/xprop/file_list.py $(XPROP_BUILD)/reset.f --design $(XPROP_DESIGN)
	@$(call reset_run,$(XPROP_BUILD)/reset.f,$(XPROP_BUILD)/reset.log) \
	  || { grep -m 20 'ERROR' $(XPROP_BUILD)/reset.log; echo "reset-x: FAIL"; exit 1; }

# Take the synchronous reset off score_valid in a copy of the egress; only score_valid may fail
XPROP_NEGATIVE := $(XPROP_BUILD)/negative
XPROP_DROP_RESET := s/if \(!rst_n\) begin\s*score_valid <= 1.b0;\s*end else if \(output_free\)/if (output_free)/ \
  or die "reset-x-negative: the score_valid reset is no longer in rtl/top/event_egress.sv\n"
reset-x-negative:
	@mkdir -p $(XPROP_NEGATIVE)
	@perl -0777 -pe '$(XPROP_DROP_RESET)' rtl/top/event_egress.sv > $(XPROP_NEGATIVE)/event_egress.sv
	@echo "reset-x-negative: score_valid has no reset in $(XPROP_NEGATIVE)/event_egress.sv"
	@python3 tests/xprop/file_list.py $(XPROP_NEGATIVE)/reset.f \
	  --replace rtl/top/event_egress.sv=$(XPROP_NEGATIVE)/event_egress.sv
	@if { $(call reset_run,$(XPROP_NEGATIVE)/reset.f,$(XPROP_NEGATIVE)/reset.log); }; then \
	  echo "reset-x-negative: FAIL: the run passed without the reset"; exit 1; fi
	@grep -q '^reset-x: FAIL score_valid ' $(XPROP_NEGATIVE)/reset.log \
	  && test $$(grep -c '^reset-x: FAIL [a-z_]* ' $(XPROP_NEGATIVE)/reset.log) -eq 1 \
	  && grep -q 'reset-x: FAIL, [0-9]* faults on 1 signals' $(XPROP_NEGATIVE)/reset.log \
	  || { echo "reset-x-negative: FAIL: the run failed, but not on score_valid alone"; exit 1; }
	@echo "reset-x-negative: PASS, the run fails on score_valid alone"

# Readout rail current density from the newest sign-off run that has its current files
RAIL_NETS ?= VDD_RO VSS_RO
RAIL_TECH_LEF ?= $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
RAIL_RUN ?= $(patsubst %/ir/$(firstword $(RAIL_NETS)).current.csv,%,$(firstword $(shell ls -t \
  build/signoff*/ir/$(firstword $(RAIL_NETS)).current.csv build/signoff*/*/ir/$(firstword $(RAIL_NETS)).current.csv \
  2> /dev/null)))

RAIL_LEFS ?= $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(CHECK_KIT)/sg13g2_sram/lef/$(SCAN_BANK).lef \
  $(CHECK_KIT)/sg13g2_sram/lef/$(SCAN_REGION_RAM).lef views/event_readout.lef \
  $(wildcard build/corner_strip/corner_strip.lef)
RAIL_DENSITY := python3 tests/rail/current_density.py --tech-lef $(RAIL_TECH_LEF) --lefs $(RAIL_LEFS)

rail-em:
	@test -n "$(RAIL_RUN)" || { echo "rail-em: FAIL: no sign-off run with ir/$(firstword $(RAIL_NETS)).current.csv" \
	  "under build/signoff*; run the top's sign-off or name a run folder in RAIL_RUN"; exit 1; }
	@echo "rail-em: $(RAIL_NETS) of $(RAIL_RUN)"
	@$(RAIL_DENSITY) --run $(RAIL_RUN) --nets $(RAIL_NETS)

# Rehearse the check on currents from OpenROAD's own grid analysis of a routed layout, not sign-off's
REHEARSAL_TOP_DEF ?= build/corner_detector/final.def
REHEARSAL_STRIP_DEF ?= build/corner_strip/final.def

# Write a run folder with the layout and its currents: $(call rehearse,FOLDER,DEF,LEFS,LIBS,SDC,NETS AND VOLTS)
define rehearse
	@test -f $(2) || { echo "rail-em-rehearsal: FAIL: no layout $(2)"; exit 1; }
	@mkdir -p $(1)/layout
	@cp $(2) $(1)/layout/final.def
	@echo "rail-em-rehearsal: currents of $(2) ($$(date -r $(2) '+%F %T')), log in $(1)/rehearsal.log"
	@REHEARSAL_LEFS="$(3)" REHEARSAL_DEF=$(1)/layout/final.def REHEARSAL_LIBS="$(4)" REHEARSAL_SDC=$(5) \
	  REHEARSAL_NETS="$(6)" REHEARSAL_OUT=$(1) openroad -no_splash -threads $(CHECK_THREADS) -exit \
	  tests/rail/rehearsal.tcl > $(1)/rehearsal.log 2>&1 || { tail -20 $(1)/rehearsal.log; exit 1; }
endef

rail-em-rehearsal:
	$(call rehearse,build/rail/top_rehearsal,$(REHEARSAL_TOP_DEF),$(SCAN_TOP_LEFS),$(SCAN_CELL_LIB) \
	  $(CHECK_KIT)/sg13g2_sram/lib/$(SCAN_REGION_RAM)_typ_1p20V_25C.lib views/event_readout_typ_1p20V_25C.lib \
	  $(SCAN_TOP_STRIP_LEF:.lef=_typ.lib),constraints/corner_detector_func.sdc,VDD_RO 1.2 VSS_RO 0.0)
	@$(RAIL_DENSITY) --run build/rail/top_rehearsal --nets VDD_RO VSS_RO
	$(call rehearse,build/rail/strip_rehearsal,$(REHEARSAL_STRIP_DEF),$(SCAN_STRIP_LEFS),$(SCAN_CELL_LIB) \
	  $(CHECK_KIT)/sg13g2_sram/lib/$(SCAN_BANK)_typ_1p20V_25C.lib,constraints/corner_strip_func.sdc,VDD 1.2 VSS 0.0)
	@$(RAIL_DENSITY) --run build/rail/strip_rehearsal --nets VDD VSS

# A small rail with one TopMetal2 segment at 70 mA on 4 um, where 64 mA is allowed
rail-em-negative:
	@mkdir -p build/rail
	@( $(RAIL_DENSITY) --run tests/rail/over_limit --nets VDD_RO VSS_RO; echo "rail-em: exit $$?" ) 2>&1 \
	  | tee build/rail/negative.log
	@! grep -q '^rail-em: exit 0$$' build/rail/negative.log \
	  || { echo "rail-em-negative: FAIL: the segment over its limit passed"; exit 1; }
	@grep -q '^rail-em: VDD_RO: TopMetal2 .* ratio 1.0938 .*: FAIL$$' build/rail/negative.log \
	  && test $$(grep -c ': FAIL$$' build/rail/negative.log) -eq 1 \
	  || { echo "rail-em-negative: FAIL: the check failed, but not on the one segment over its limit"; exit 1; }
	@echo "rail-em-negative: PASS, the check fails on the one segment over its limit"

# The flow's cut-resistance check (load_wire_values): it must pass on the kit's technology LEF, and stop on one
# without cut resistances and on via values written in ohms where the timer takes kilohms
WIRE_CHECK := build/wire_check
cut-check-negative:
	@mkdir -p $(WIRE_CHECK)
	@for case in good no_cuts units; do \
	  $(STRIP_ENV) THREADS=1 CASE=$$case $(call layout,$(WIRE_CHECK)/$$case.log,tests/wires/cut_check.tcl) \
	    > /dev/null 2>&1; grep -h '^cut-check:' $(WIRE_CHECK)/$$case.log || echo "cut-check: $$case: no verdict"; \
	  done | tee $(WIRE_CHECK)/verdicts.txt
	@grep -q '^cut-check: good: passed$$' $(WIRE_CHECK)/verdicts.txt \
	  || { echo "cut-check-negative: FAIL: the check stopped on the kit's own values"; exit 1; }
	@grep -q '^cut-check: no_cuts: stopped: setup: no cut resistance' $(WIRE_CHECK)/verdicts.txt \
	  || { echo "cut-check-negative: FAIL: a file without cut resistances passed"; exit 1; }
	@grep -q '^cut-check: units: stopped: setup: .* holds .* ohms after setting the kit' $(WIRE_CHECK)/verdicts.txt \
	  || { echo "cut-check-negative: FAIL: via values in the wrong unit passed"; exit 1; }
	@echo "cut-check-negative: PASS, the check passes the kit's values and stops on both faults"

# The correlation target must fail when a routed layout is missing
correlation-negative:
	@mkdir -p $(WIRE_CHECK)
	@! $(MAKE) --no-print-directory correlation TOP_BUILD=$(WIRE_CHECK)/missing > $(WIRE_CHECK)/correlation.log 2>&1 \
	  || { echo "correlation-negative: FAIL: correlation ran without a routed top"; exit 1; }
	@grep -q '^correlation: FAIL: no routed layout $(WIRE_CHECK)/missing/7_eco.odb' $(WIRE_CHECK)/correlation.log \
	  || { echo "correlation-negative: FAIL: correlation failed, but not on the missing layout"; exit 1; }
	@echo "correlation-negative: PASS, correlation fails without a routed layout"

# Run each check, go on after a failure and sum up
CHECKS := scan-flush reset-x rail-em
CHECKS_NEGATIVE := scan-flush-negative reset-x-negative rail-em-negative cut-check-negative correlation-negative

define run_checks
	@failed=""; for check in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=FAILED; failed="$$failed $$check"; fi; \
	  echo "checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; done; \
	test -z "$$failed" || { echo "checks: FAILED:$$failed"; exit 1; }; echo "checks: all passed"
endef

checks:
	$(call run_checks,$(CHECKS))

checks-negative:
	$(call run_checks,$(CHECKS_NEGATIVE))

CHECK_TARGETS := scan-flush scan-flush-strip scan-flush-top scan-flush-negative reset-x reset-x-negative rail-em \
  rail-em-negative rail-em-rehearsal cut-check-negative correlation-negative checks checks-negative
TARGETS += $(CHECK_TARGETS)
.PHONY: $(CHECK_TARGETS)
