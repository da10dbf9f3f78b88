# Top level synthesis and layout

TOP_BUILD := build/corner_detector
TOP_FLOW := flow/corner_detector
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_SRAM_VIEW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM_LIB := $(TOP_SRAM_VIEW)_slow_1p08V_125C.lib

# Partition views: the partition's abstract, timing views and layout once they exist, else the planned outline.
# A top goal copies them in as make starts, where their content changed, so that no rule here ever runs the
# partition's own stages and the copies keep their dates while the content stays.
TOP_STRIP := build/corner_strip
TOP_STRIP_COPY := $(TOP_BUILD)/strip
TOP_STRIP_FILES := corner_strip.lef corner_strip_slow.lib corner_strip_typ.lib corner_strip_fast.lib final.gds final.odb \
  final.spef
ifneq ($(filter top-% flat-% $(TOP_BUILD)/% doc/img/corner_detector_%,$(MAKECMDGOALS)),)
$(foreach file,$(filter $(notdir $(wildcard $(TOP_STRIP)/*)),$(TOP_STRIP_FILES)),$(eval TOP_TOOK := $(shell \
  mkdir -p $(TOP_STRIP_COPY) && { cmp -s $(TOP_STRIP)/$(file) $(TOP_STRIP_COPY)/$(file) || \
  { cp $(TOP_STRIP)/$(file) $(TOP_STRIP_COPY)/$(file) && echo "top: took $(TOP_STRIP)/$(file)"; }; }))$(if $(TOP_TOOK),$(info $(TOP_TOOK))))
endif
TOP_STRIP_LEF := $(if $(wildcard $(TOP_STRIP)/corner_strip.lef),$(TOP_STRIP_COPY)/corner_strip.lef,$(TOP_BUILD)/corner_strip.lef)
TOP_STRIP_LIB := $(if $(wildcard $(TOP_STRIP)/corner_strip_slow.lib),$(TOP_STRIP_COPY)/corner_strip_slow.lib)
TOP_STRIP_TYP_LIB := $(if $(wildcard $(TOP_STRIP)/corner_strip_typ.lib),$(TOP_STRIP_COPY)/corner_strip_typ.lib)
TOP_STRIP_FAST_LIB := $(if $(wildcard $(TOP_STRIP)/corner_strip_fast.lib),$(TOP_STRIP_COPY)/corner_strip_fast.lib)
TOP_STRIP_VIEWS := $(TOP_STRIP_LEF) $(TOP_STRIP_LIB) $(TOP_STRIP_TYP_LIB) $(TOP_STRIP_FAST_LIB)

# Sources as the design description names them; synthesis keeps the partition as a box
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/corner_detector_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/corner_detector_clocks.sdc constraints/corner_detector_ports.sdc
TOP_SIGNOFF_DIR := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))

# Scan twins are left to the swap after the floorplan
TOP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

TOP_ENV := \
  PLATFORM_DIR=$(TOP_PLATFORM) \
  BUILD=$(TOP_BUILD) \
  THREADS=$(THREADS) \
  KIT_TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef \
  KIT_CELL_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  KIT_SLOW_LIB=$(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  MACRO_LEFS="$(TOP_SRAM) views/event_readout.lef $(TOP_STRIP_LEF)" \
  MACRO_SLOW_LIBS="$(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib $(TOP_STRIP_LIB)" \
  KIT_TYP_LIB=$(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  MACRO_TYP_LIBS="$(TOP_SRAM_VIEW)_typ_1p20V_25C.lib views/event_readout_typ_1p20V_25C.lib $(TOP_STRIP_TYP_LIB)" \
  KIT_FAST_LIB=$(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  MACRO_FAST_LIBS="$(TOP_SRAM_VIEW)_fast_1p32V_m55C.lib views/event_readout_fast_1p32V_m40C.lib $(TOP_STRIP_FAST_LIB)" \
  FLOW_SDC=$(TOP_SDC) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  TOP_SETTINGS="$(TOP_SETTINGS)" \
  PLACE_HOOKS="$(TOP_PLACE_HOOKS)" \
  PORT_HOOKS="$(TOP_PORT_HOOKS)"

# Synthesize with the partition and the readout macro as boxes
$(TOP_BUILD)/synth.v: $(call stamps,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl design.json $(TOP_STRIP_VIEWS))
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: synthesis, log in $(TOP_BUILD)/logs/synth.log"
	@$(TOP_ENV) SYNTH_TOP=corner_detector SYNTH_OUT=$(TOP_BUILD) SYNTH_FILES="$(TOP_RTL)" \
	  SYNTH_BLACKBOXES="corner_strip event_readout" SYNTH_RESETS="rst_n axi_rst_n" \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SDC_HELPER_DIR=$(TOP_SIGNOFF_DIR) \
	  $(call synthesis) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_BUILD)/logs/synth.log

# Write the planned partition outline
$(TOP_BUILD)/corner_strip.lef: $(call stamps,$(TOP_FLOW)/strip_outline.tcl)
	@mkdir -p $(TOP_BUILD)
	tclsh $(TOP_FLOW)/strip_outline.tcl $@

# Floorplan, pins and grid, one saved stage each. Stages depend on their scripts' and inputs' content, as the
# partition's do, and on the stage before by date.
# A grade may name settings files in TOP_SETTINGS that each stage sources with its constraints
TOP_SETTINGS ?=
TOP_SETUP := $(call stamps,$(TOP_FLOW)/setup.tcl flow/lib/setup.tcl flow/lib/scan.tcl flow/lib/utilization.tcl \
  $(TOP_SETTINGS))

$(TOP_BUILD)/2_1_floorplan.odb: $(call stamps,$(TOP_BUILD)/synth.v $(TOP_STRIP_VIEWS) $(TOP_FLOW)/floorplan.tcl) $(TOP_SETUP)
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/synth.v $(call layout,$(TOP_BUILD)/logs/2_1_floorplan.log,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_SETUP) $(call stamps,$(TOP_FLOW)/pins.tcl)
	$(TOP_ENV) $(call layout,$(TOP_BUILD)/logs/2_2_pins.log,$(TOP_FLOW)/pins.tcl)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_pins.odb $(TOP_SETUP) $(call stamps,$(TOP_FLOW)/pdn.tcl)
	$(TOP_ENV) $(call layout,$(TOP_BUILD)/logs/2_3_pdn.log,$(TOP_FLOW)/pdn.tcl)

# Place with scan stitched by location. A release may name scripts in TOP_PLACE_HOOKS that add cells before the
# chains are stitched, and the files they read in TOP_PLACE_INPUTS; the earlier releases name none.
TOP_PLACE_HOOKS ?=
TOP_PLACE_INPUTS ?=
TOP_PORT_HOOKS ?=

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_SETUP) $(call stamps,$(TOP_FLOW)/place.tcl $(TOP_PLACE_HOOKS) \
    $(TOP_PLACE_INPUTS) $(TOP_PORT_HOOKS))
	$(TOP_ENV) $(call layout,$(TOP_BUILD)/logs/3_place.log,$(TOP_FLOW)/place.tcl)

# Clock trunk, branches and leaves, balanced at the slow corner; then repair at the slow and fast corners
# A grade may name scripts in TOP_TREE_HOOKS that adjust the tree before it is saved
TOP_TREE_HOOKS ?=

$(TOP_BUILD)/4_1_tree.odb: $(TOP_BUILD)/3_place.odb $(TOP_SETUP) \
    $(call stamps,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock_tree.tcl $(TOP_STRIP_LIB) $(TOP_TREE_HOOKS))
	$(TOP_ENV) TREE_HOOKS="$(TOP_TREE_HOOKS)" $(call layout,$(TOP_BUILD)/logs/4_1_tree.log,$(TOP_FLOW)/cts.tcl)

TOP_REPORTS := $(call stamps,$(TOP_FLOW)/checks.tcl flow/lib/checks.tcl flow/lib/stage_report.tcl)

$(TOP_BUILD)/4_2_cts.odb: $(TOP_BUILD)/4_1_tree.odb $(call stamps,$(TOP_FLOW)/cts_repair.tcl) $(TOP_REPORTS)
	$(TOP_ENV) CORNERS="slow fast" $(call layout,$(TOP_BUILD)/logs/4_2_cts.log,$(TOP_FLOW)/cts_repair.tcl)

# Hold repair in scan shift, with its own constraints
$(TOP_BUILD)/4_3_shift.odb: $(TOP_BUILD)/4_2_cts.odb $(call stamps,$(TOP_FLOW)/shift_hold.tcl \
    constraints/corner_detector_shift.sdc)
	$(TOP_ENV) FLOW_SDC=constraints/corner_detector_shift.sdc CORNERS="slow fast" \
	  $(call layout,$(TOP_BUILD)/logs/4_3_shift.log,$(TOP_FLOW)/shift_hold.tcl)

# Partition diodes, global route, repair on the routes, antennas and fillers
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_3_shift.odb $(call stamps,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/antennas.tcl)
	$(TOP_ENV) CORNERS="slow fast" $(call layout,$(TOP_BUILD)/logs/5_1_grt.log,$(TOP_FLOW)/global_route.tcl)

# Detailed route and extraction
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call stamps,$(TOP_FLOW)/route.tcl)
	$(TOP_ENV) CORNERS="slow fast" $(call layout,$(TOP_BUILD)/logs/5_2_route.log,$(TOP_FLOW)/route.tcl)

# Mend the last misses on the routed database, on the router's extraction
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_2_route.odb $(call stamps,$(TOP_FLOW)/eco.tcl)
	$(TOP_ENV) CORNERS="slow fast" $(call layout,$(TOP_BUILD)/logs/6_final.log,$(TOP_FLOW)/eco.tcl)

# Extract that layout as sign-off does: the sign-off command's parasitics check on 6_final.def
TOP_ECO_SIGNOFF := $(TOP_BUILD)/eco_signoff
TOP_ECO_SPEF := slow $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast $(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_CORES ?= 8

TOP_SIGNOFF_CONFIG ?= signoff/corner_detector.toml

$(TOP_BUILD)/eco_signoff.done: $(TOP_BUILD)/6_final.odb $(call stamps,$(TOP_SIGNOFF_CONFIG))
	@echo "top: sign-off extraction of 6_final.def, log in $(TOP_BUILD)/logs/eco_signoff.log"
	@signoff run -j $(SIGNOFF_CORES) --only parasitics -D layout=6_final --out $(TOP_ECO_SIGNOFF) \
	  $(TOP_SIGNOFF_CONFIG) > $(TOP_BUILD)/logs/eco_signoff.log 2>&1 \
	  && grep -q '^PASS  parasitics' $(TOP_BUILD)/logs/eco_signoff.log \
	  || { tail -5 $(TOP_BUILD)/logs/eco_signoff.log; echo "top: sign-off extraction of 6_final.def failed"; exit 1; }
	@grep '^PASS  parasitics' $(TOP_BUILD)/logs/eco_signoff.log
	@for spef in $(filter %.spef,$(TOP_ECO_SPEF)); do \
	  test -s $$spef || { echo "top: no sign-off parasitics in $$spef"; exit 1; }; done
	@touch $@

# Mend what sign-off's parasitics show, with a slew limit of 0.75 ns, and write the final netlist and parasitics.
# A release may name scripts in TOP_ECO_HOOKS that change the clock tree on those parasitics first.
TOP_ECO_HOOKS ?=

# A release may mend what the first round leaves in a second, on sign-off's parasitics of the first round's
# layout (TOP_ECO_ROUNDS=2); the first round is then 7_0_eco, and 7_eco stays the layout that the rest reads.
TOP_ECO_ROUNDS ?= 1
TOP_ECO_FIRST := $(if $(filter 2,$(TOP_ECO_ROUNDS)),7_0_eco,7_eco)

$(TOP_BUILD)/$(TOP_ECO_FIRST).odb: $(TOP_BUILD)/eco_signoff.done $(call stamps,$(TOP_FLOW)/eco.tcl $(TOP_ECO_HOOKS))
	$(TOP_ENV) CORNERS="slow fast" ECO_INPUT=6_final ECO_OUTPUT=$(TOP_ECO_FIRST) ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.04 \
	  ECO_MAX_SLEW=0.75 ECO_PARASITICS="$(TOP_ECO_SPEF)" ECO_HOOKS="$(TOP_ECO_HOOKS)" \
	  $(call layout,$(TOP_BUILD)/logs/$(TOP_ECO_FIRST).log,$(TOP_FLOW)/eco.tcl)

ifeq ($(TOP_ECO_ROUNDS),2)
TOP_ECO2_SIGNOFF := $(TOP_BUILD)/eco2_signoff
TOP_ECO2_SPEF := slow $(TOP_ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast $(TOP_ECO2_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(TOP_BUILD)/eco2_signoff.done: $(TOP_BUILD)/7_0_eco.odb $(call stamps,$(TOP_SIGNOFF_CONFIG))
	@echo "top: sign-off extraction of 7_0_eco.def, log in $(TOP_BUILD)/logs/eco2_signoff.log"
	@signoff run -j $(SIGNOFF_CORES) --only parasitics -D layout=7_0_eco --out $(TOP_ECO2_SIGNOFF) \
	  $(TOP_SIGNOFF_CONFIG) > $(TOP_BUILD)/logs/eco2_signoff.log 2>&1 \
	  && grep -q '^PASS  parasitics' $(TOP_BUILD)/logs/eco2_signoff.log \
	  || { tail -5 $(TOP_BUILD)/logs/eco2_signoff.log; echo "top: sign-off extraction of 7_0_eco.def failed"; exit 1; }
	@for spef in $(filter %.spef,$(TOP_ECO2_SPEF)); do \
	  test -s $$spef || { echo "top: no sign-off parasitics in $$spef"; exit 1; }; done
	@touch $@

# The second round may source its own hooks (TOP_ECO2_HOOKS), for example constraints that sign-off reads
# differently from this session
TOP_ECO2_HOOKS ?=

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/eco2_signoff.done $(call stamps,$(TOP_ECO2_HOOKS))
	$(TOP_ENV) CORNERS="slow fast" ECO_INPUT=7_0_eco ECO_OUTPUT=7_eco ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.04 \
	  ECO_MAX_SLEW=0.75 ECO_PARASITICS="$(TOP_ECO2_SPEF)" ECO_HOOKS="$(TOP_ECO2_HOOKS)" \
	  $(call layout,$(TOP_BUILD)/logs/7_eco.log,$(TOP_FLOW)/eco.tcl)
endif

$(TOP_BUILD)/final.def: $(TOP_BUILD)/7_eco.odb
	cp $(TOP_BUILD)/7_eco.def $@

# Merge the kit's cells, the region SRAMs and the partition's layout into the final DEF; the readout macro
# is a black box and stays an empty cell
TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(call stamps,$(TOP_STRIP_COPY)/final.gds flow/lib/gds_merge.py)
	@echo "top: GDS, log in $(TOP_BUILD)/logs/gds.log"
	@$(call top_gds_merge,$<,$@) > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# Merge a top DEF into a GDS: $(call top_gds_merge,DEF,GDS)
top_gds_merge = klayout -zz -rd def=$(1) -rd out=$(2) -rd top=corner_detector \
	  -rd lyt=$(TOP_PLATFORM)/sg13g2.lyt -rd layer_map=$(TOP_PLATFORM)/sg13g2.map \
	  -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM) \
	    views/event_readout.lef $(TOP_STRIP_LEF)" \
	  -rd gds="$(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(TOP_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(TOP_STRIP_COPY)/final.gds" \
	  -rd allow_empty='event_readout|RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  -r flow/lib/gds_merge.py

# Flat timing of both levels, a session for each corner and mode. Each level's netlist and parasitics come from
# its last sign-off run where one has written them, else from its flow, whose one extraction serves both corners.
FLAT_TOP_SIGNOFF ?= build/signoff/corner_detector build/signoff_top_full build/signoff_top_timing
FLAT_STRIP_SIGNOFF ?= build/signoff/corner_strip build/signoff_strip_full
FLAT_BUILD := $(TOP_BUILD)/flat
FLAT_CORNER_NAMES := slow=slow_1p08V_125C fast=fast_1p32V_m40C
flat_signoff = $(firstword $(foreach out,$(1),$(if $(and $(wildcard $(out)/layout/final.v),$(wildcard \
  $(out)/parasitics/slow_1p08V_125C.spef),$(wildcard $(out)/parasitics/fast_1p32V_m40C.spef)),$(out))))
flat_spef_name = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FLAT_CORNER_NAMES)))

FLAT_LIBS_slow := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_LIB) \
  $(TOP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib views/event_readout_slow_1p08V_125C.lib
FLAT_LIBS_fast := $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SRAM_VIEW)_fast_1p32V_m55C.lib \
  $(TOP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib views/event_readout_fast_1p32V_m40C.lib

# Write the partition's flow netlist from its final database
$(FLAT_BUILD)/corner_strip.v: $(TOP_STRIP_COPY)/final.odb
	@mkdir -p $(@D)
	$(TOP_ENV) MACRO_LEFS="$(TOP_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" STAGE=$< NETLIST=$@ \
	  $(call layout,$(TOP_BUILD)/logs/flat_strip_netlist.log,flow/lib/functional_netlist.tcl) > /dev/null

FLAT_TOP_OUT = $(call flat_signoff,$(FLAT_TOP_SIGNOFF))
FLAT_STRIP_OUT = $(call flat_signoff,$(FLAT_STRIP_SIGNOFF))
FLAT_TOP_NETLIST = $(if $(FLAT_TOP_OUT),$(FLAT_TOP_OUT)/layout/final.v,$(TOP_BUILD)/7_eco.v)
FLAT_STRIP_NETLIST = $(if $(FLAT_STRIP_OUT),$(FLAT_STRIP_OUT)/layout/final.v,$(FLAT_BUILD)/corner_strip.v)
flat_top_spef = $(if $(FLAT_TOP_OUT),$(FLAT_TOP_OUT)/parasitics/$(call flat_spef_name,$(1)).spef,$(TOP_BUILD)/7_eco.spef)
flat_strip_spef = $(if $(FLAT_STRIP_OUT),$(FLAT_STRIP_OUT)/parasitics/$(call flat_spef_name,$(1)).spef,$(TOP_STRIP_COPY)/final.spef)

# Run one corner and mode: $(call flat_session,CORNER,MODE,STRIP_SPEF,REPORTS)
FLAT_SDC_func ?= constraints/corner_detector_func.sdc
FLAT_SDC_shift ?= constraints/corner_detector_shift.sdc
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(FLAT_SDC_$(2)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_STRIP_NETLIST=$(FLAT_STRIP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
  FLAT_STRIP_SPEF=$(3) FLAT_REPORTS=$(4) $(call layout,$(4)/$(2)_$(1).log,flow/flat_timing.tcl) > /dev/null

FLAT_INPUTS = $(if $(FLAT_TOP_OUT),,$(TOP_BUILD)/7_eco.odb) $(if $(FLAT_STRIP_OUT),,$(FLAT_BUILD)/corner_strip.v \
  $(TOP_STRIP_COPY)/final.spef)

flat-timing: $(FLAT_INPUTS) flow/flat_timing.tcl flow/lib/annotation.tcl
	@mkdir -p $(FLAT_BUILD)
	@echo "flat: top from $(or $(FLAT_TOP_OUT),the flow), partition from $(or $(FLAT_STRIP_OUT),the flow)"
	@failed=0; $(foreach corner,slow fast,$(foreach mode,func shift, \
	  if $(call flat_session,$(corner),$(mode),$(call flat_strip_spef,$(corner)),$(FLAT_BUILD)); then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  grep -h '^flat: \(FAIL\|$(mode) $(corner) setup\)\|^Error' $(FLAT_BUILD)/$(mode)_$(corner).log | sed "s/^flat:/$$result/";)) \
	  exit $$failed

# Show that flat timing fails on a missing partition SPEF and on one that holds the wires of a single net
flat-timing-negative: $(FLAT_INPUTS) flow/flat_timing.tcl
	@mkdir -p $(FLAT_BUILD)/negative
	@awk '/^\*D_NET/ && ++nets > 1 { exit } { print }' $(call flat_strip_spef,slow) > $(FLAT_BUILD)/negative/one_net.spef
	@$(foreach spef,$(FLAT_BUILD)/negative/missing.spef $(FLAT_BUILD)/negative/one_net.spef, \
	  if $(call flat_session,slow,func,$(spef),$(FLAT_BUILD)/negative); then \
	    echo "flat: passed with the partition SPEF $(spef)"; exit 1; fi; \
	  echo "flat: failed, as it should, with the partition SPEF $(spef): \
	    $$(grep -h 'flat: FAIL\|^Error' $(FLAT_BUILD)/negative/func_slow.log)";)

# Show that the clear paths' check fails where a port must follow its clear within 1.0 ns, which the register
# reset's clears of the AXI valids take 1.7 to 2.3 ns to do at the slow corner
flat-clear-negative: $(FLAT_INPUTS) flow/flat_timing.tcl
	@test -n "$(FLAT_CLEAR_REGISTERS)" || { echo "flat: FAIL: no clear registers named (FLAT_CLEAR_REGISTERS)"; exit 1; }
	@mkdir -p $(FLAT_BUILD)/clear_negative
	@if FLAT_CLEAR_BOUND=1.0 $(call flat_session,slow,func,$(call flat_strip_spef,slow),$(FLAT_BUILD)/clear_negative); then \
	  echo "flat: passed with the ports' clear bound at 1.0 ns"; exit 1; fi
	@grep -q "misses through a port register's clear" $(FLAT_BUILD)/clear_negative/func_slow.log \
	  || { echo "flat: failed for another reason"; grep -h 'flat: FAIL\|^Error' $(FLAT_BUILD)/clear_negative/func_slow.log; exit 1; }
	@echo "flat: failed, as it should, with the ports' clear bound at 1.0 ns: \
	  $$(grep -h 'misses through' $(FLAT_BUILD)/clear_negative/func_slow.log | sed 's/^flat: FAIL //')"

.PHONY: flat-clear-negative

# Clock insertion and skew of a stage, one corner a session: make top-clock STAGE=4_2_cts
TOP_CLOCK_STAGE ?= 4_2_cts
top-clock: $(TOP_BUILD)/$(TOP_CLOCK_STAGE).odb
	@mkdir -p $(TOP_BUILD)/reports
	@for corner in slow fast; do \
	  $(TOP_ENV) CORNERS=$$corner STAGE=$< CLOCK_REPORT=$(TOP_BUILD)/reports/$(TOP_CLOCK_STAGE)_clock_$$corner.txt \
	    SPEF=$(wildcard $(TOP_BUILD)/$(TOP_CLOCK_STAGE).spef) \
	    $(call layout,$(TOP_BUILD)/logs/clock_$$corner.log,$(TOP_FLOW)/clock_report.tcl) > /dev/null || exit 1; \
	  cat $(TOP_BUILD)/reports/$(TOP_CLOCK_STAGE)_clock_$$corner.txt; done

# Trial drop of both supplies on the placed design
$(TOP_BUILD)/reports/ir_trial.log: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/ir_trial.tcl
	$(TOP_ENV) $(call layout,$@,$(TOP_FLOW)/ir_trial.tcl)

# Draw the placement
doc/img/corner_detector_place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(TOP_SRAM) views/event_readout.lef $(TOP_STRIP_LEF)" \
	  DEF_FILE=$(TOP_BUILD)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

# Draw the routed layout
doc/img/corner_detector_route.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(TOP_SRAM) views/event_readout.lef $(TOP_STRIP_LEF)" \
	  DEF_FILE=$< IMAGE_FILE=$@ ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_3_shift.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_2_route.odb
top-final: $(TOP_BUILD)/7_eco.odb
top-gds: $(TOP_BUILD)/final.gds
top-ir: $(TOP_BUILD)/reports/ir_trial.log
top-picture: doc/img/corner_detector_place.png doc/img/corner_detector_route.png

TARGETS += top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-clock top-ir top-picture flat-timing flat-timing-negative
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-clock top-ir top-picture \
  flat-timing flat-timing-negative

# Time each level's routed layout as it stands on the flow's extraction, for comparison with its last sign-off
# run; the layouts are not rebuilt first
CORRELATION_BUILD := build/correlation
correlation: flow/lib/correlation.tcl
	@for stage in $(TOP_BUILD)/7_eco.odb $(STRIP_BUILD)/final.odb; do \
	  test -f $$stage || { echo "correlation: FAIL: no routed layout $$stage"; exit 1; }; done
	@mkdir -p $(CORRELATION_BUILD)/corner_strip $(CORRELATION_BUILD)/corner_detector
	$(STRIP_ENV) CORNERS="slow fast" LEVEL=corner_strip STAGE=$(STRIP_BUILD)/final.odb \
	  BUILD=$(CORRELATION_BUILD)/corner_strip \
	  $(call layout,$(CORRELATION_BUILD)/corner_strip/correlation.log,flow/lib/correlation.tcl) > /dev/null
	$(TOP_ENV) CORNERS="slow fast" LEVEL=corner_detector STAGE=$(TOP_BUILD)/7_eco.odb \
	  BUILD=$(CORRELATION_BUILD)/corner_detector \
	  $(call layout,$(CORRELATION_BUILD)/corner_detector/correlation.log,flow/lib/correlation.tcl) > /dev/null
	@for level in corner_strip corner_detector; do sed "s/^/$$level: /" $(CORRELATION_BUILD)/$$level/routed_summary.txt; done

TARGETS += correlation
.PHONY: correlation
