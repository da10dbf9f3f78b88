# Release 1.4: corners-only output, a metal-only change of the release 1.3 top

# Synthesize the patched design as release 1.3's top was synthesized: sign-off's reference for the change, and
# the source of the changed cones
R14_BUILD := build/corner_detector_1_4
R14_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R14_SOURCES)/design.json"))["files"]))' 2>/dev/null)
R14_TOP_MAKE = $(R13_TOP_MAKE) TOP_BUILD=$(R14_BUILD) TOP_RTL="$(R14_TOP_RTL)"

r14-synth: $(R14_SOURCES)/corner_detector_1_4.json
	@$(R14_TOP_MAKE) top-synth

TARGETS += r14-synth
.PHONY: r14-synth

# Find the changed inputs of the release 1.3 top and the patched design's cones that fix them, down to the nets
# of the start. The CTRL register and its clock gate are built from one spare cluster's first flop and gate.
R14_START := $(R13_TOP_BUILD)

# Layout sessions on the release 1.3 top, with the release 1.3 partition's views and the grade's constraints.
# These rules run in this make, not in the top flow's, whose own stages must never run in the release 1.4 folder.
R14_ENV = $(TOP_ENV) BUILD=$(R14_BUILD) FLOW_SDC=$(GRADE_TOP_SDC) TOP_SETTINGS="$(R13_TOP_SETTINGS)" \
  MACRO_LEFS="$(TOP_SRAM) views/event_readout.lef $(R13_STRIP_BUILD)/corner_strip.lef" \
  MACRO_SLOW_LIBS="$(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib $(R13_STRIP_BUILD)/corner_strip_slow.lib" \
  MACRO_TYP_LIBS="$(TOP_SRAM_VIEW)_typ_1p20V_25C.lib views/event_readout_typ_1p20V_25C.lib $(R13_STRIP_BUILD)/corner_strip_typ.lib" \
  MACRO_FAST_LIBS="$(TOP_SRAM_VIEW)_fast_1p32V_m55C.lib views/event_readout_fast_1p32V_m40C.lib \
    $(R13_STRIP_BUILD)/corner_strip_fast.lib"
R14_ECO := $(R14_BUILD)/eco
R14_CLUSTER ?= spare_s_c07_r00
R14_CLOCK_GATE := u_control.u_axi_gate.u_cell
R14_MAP := --map 'u_control.corners_only$$_DFF_P_' $(R14_CLUSTER)_ff0 --map u_control.u_control_gate.u_cell $(R14_CLUSTER)_cg
R14_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib \
  $(R13_STRIP_BUILD)/corner_strip_slow.lib
R14_ENGINE = python3 flow/lib/spare_eco.py --old $(R14_START)/7_eco.v --old-def $(R14_START)/final.def \
  --new $(R14_BUILD)/synth.v --liberty $(R14_LIBS) $(R14_MAP) --hold scan_en 0 --hold test_mode 0 \
  --inserted 'scan_out*' --patch $(R14_ECO)/patch.v --cuts $(R14_ECO)/cuts.txt

$(R14_ECO)/patch.v: $(call stamps,$(R14_BUILD)/synth.v $(R14_START)/7_eco.v $(R14_START)/final.def flow/lib/spare_eco.py)
	@mkdir -p $(R14_ECO)
	$(R14_ENGINE) --stage cones

# Map the cones onto the masters that the clusters hold
$(R14_ECO)/mapped.v: $(call stamps,$(R14_ECO)/patch.v tools/synth.tcl)
	@echo "r14: mapping the cones onto the spare masters, log in $(R14_ECO)/map.log"
	@$(R14_ENV) SYNTH_TOP=spare_patch SYNTH_OUT=$(R14_ECO)/map SYNTH_FILES=$(R14_ECO)/patch.v \
	  MACRO_SLOW_LIBS= MACRO_LEFS= SYNTH_DONT_USE="$$(cat $(R14_ECO)/patch.v.dont_use)" SYNTH_GOAL=area \
	  $(call synthesis) > $(R14_ECO)/map.log 2>&1 || { tail -20 $(R14_ECO)/map.log; exit 1; }
	@cp $(R14_ECO)/map/synth.v $@
	@grep -E '^(cells|area)' $(R14_ECO)/map.log

# Give each mapped gate the nearest free spare of its master
$(R14_ECO)/change.tcl: $(call stamps,$(R14_ECO)/mapped.v flow/lib/spare_eco.py)
	@mkdir -p $(R14_BUILD)/reports
	$(R14_ENGINE) --stage assign --mapped $(R14_ECO)/mapped.v --out $@ --report $(R14_BUILD)/reports/spare_choices.txt

# Rewire the routed release 1.3 top: spares into use, changed inputs moved, the CTRL gate onto the register clock
R14_EDIT_ENV = $(R14_ENV) ECO_START=$(R14_START)/7_eco.odb ECO_CHANGE=$(R14_ECO)/change.tcl \
  ECO_CONTROL_GATE=$(R14_CLUSTER)_cg ECO_CONTROL_FLOP=$(R14_CLUSTER)_ff0 ECO_CLOCK_ROOT=$(R14_CLOCK_GATE) \
  ECO_USED=$(R14_BUILD)/reports/used_spares.txt \
  ECO_NETS=$(R14_BUILD)/reports/changed_nets.txt ECO_DEF=$(R14_BUILD)/8_1_edit.def ECO_NETLIST=$(R14_BUILD)/8_1_edit.v

$(R14_BUILD)/8_1_edit.def: $(call stamps,$(R14_ECO)/change.tcl flow/release_1_4/spare_edit.tcl $(R14_START)/7_eco.odb)
	@mkdir -p $(R14_BUILD)/logs $(R14_BUILD)/reports
	$(R14_EDIT_ENV) $(call layout,$(R14_BUILD)/logs/8_1_edit.log,flow/release_1_4/spare_edit.tcl) || { rm -f $@; exit 1; }

# Start from release 1.3's top as make built it, and from the patched synthesis
r14-start:
	@for file in $(R14_START)/7_eco.v $(R14_START)/7_eco.odb $(R14_START)/final.def; do test -f $$file \
	  || { echo "r14: FAIL: no $$file; build release 1.3's top first (make r13-strip-signoff-files r13-gds)"; exit 1; }; done

r14-change r14-edit: r14-start r14-synth
	@$(MAKE) --no-print-directory $(if $(filter r14-change,$@),$(R14_ECO)/change.tcl,$(R14_BUILD)/8_1_edit.def)

TARGETS += r14-start r14-change r14-edit
.PHONY: r14-start r14-change r14-edit

# Time the tapped nets and the moved inputs on release 1.3's sign-off parasitics before the spares are chosen:
# setup at the slow corner, hold at the fast one, each corner alone in its session
R14_START_SIGNOFF := $(R14_BUILD)/start_signoff

$(R14_BUILD)/start_signoff.done: $(call stamps,$(R14_START)/final.def signoff/corner_detector_1_3.toml)
	@mkdir -p $(R14_BUILD)/logs
	@echo "r14: sign-off extraction of release 1.3's final.def, log in $(R14_BUILD)/logs/start_signoff.log"
	@signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(R14_START_SIGNOFF) signoff/corner_detector_1_3.toml \
	  > $(R14_BUILD)/logs/start_signoff.log 2>&1 && grep -q '^PASS  parasitics' $(R14_BUILD)/logs/start_signoff.log \
	  || { tail -5 $(R14_BUILD)/logs/start_signoff.log; echo "r14: sign-off extraction of release 1.3 failed"; exit 1; }
	@touch $@

$(R14_BUILD)/reports/tap_timing_%.txt: $(R14_BUILD)/start_signoff.done $(call stamps,$(R14_ECO)/patch.v flow/release_1_4/tap_timing.tcl)
	@mkdir -p $(@D)
	$(R14_ENV) CORNERS=$* STAGE=$(R14_START)/7_eco.odb TAP_CUTS=$(R14_ECO)/cuts.txt TAP_REPORT=$@ \
	  TAP_SPEF=$(R14_START_SIGNOFF)/parasitics/$(if $(filter fast,$*),fast_1p32V_m40C,slow_1p08V_125C).spef \
	  $(call layout,$(R14_BUILD)/logs/tap_timing_$*.log,flow/release_1_4/tap_timing.tcl)

$(R14_ECO)/change.tcl: $(R14_BUILD)/reports/tap_timing_slow.txt $(R14_BUILD)/reports/tap_timing_fast.txt

# These rules are read only in this make: where the top flow's own rules run in the release 1.4 folder, for its
# synthesis and flat timing, they name the same files
ifneq ($(TOP_BUILD),$(R14_BUILD))

# Route the changed nets alone on Metal2 to Metal5, with every other net held as it is, and splice their wires
# into the edited layout
$(R14_BUILD)/8_2_route.def: $(R14_BUILD)/8_1_edit.def $(call stamps,flow/release_1_4/route_changed.tcl)
	$(R14_ENV) ROUTE_DEF=$(R14_BUILD)/8_1_edit.def ROUTE_NETS=$(R14_BUILD)/reports/changed_nets.txt ROUTE_OUT=$@ \
	  $(call layout,$(R14_BUILD)/logs/8_2_route.log,flow/release_1_4/route_changed.tcl) || { rm -f $@; exit 1; }

$(R14_BUILD)/final.def: $(R14_BUILD)/8_2_route.def $(call stamps,flow/lib/def_splice.py)
	python3 flow/lib/def_splice.py --edited $(R14_BUILD)/8_1_edit.def --routed $(R14_BUILD)/8_2_route.def \
	  --nets $(R14_BUILD)/reports/changed_nets.txt --lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef --out $@ \
	  || { rm -f $@; exit 1; }

$(R14_BUILD)/final.gds: TOP_STRIP_LEF = $(R13_STRIP_BUILD)/corner_strip.lef
$(R14_BUILD)/final.gds: TOP_STRIP_COPY = $(R13_STRIP_BUILD)
$(R14_BUILD)/final.gds: $(R14_BUILD)/final.def $(call stamps,$(R13_STRIP_BUILD)/final.gds flow/lib/gds_merge.py)
	@echo "r14: GDS, log in $(R14_BUILD)/logs/gds.log"
	@$(call top_gds_merge,$<,$@) > $(R14_BUILD)/logs/gds.log 2>&1 || { tail -20 $(R14_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(R14_BUILD)/logs/gds.log

# Read the spliced layout into a database for the hand-off and the checks
$(R14_BUILD)/final.odb: $(R14_BUILD)/final.def $(call stamps,flow/release_1_4/final_database.tcl)
	$(R14_ENV) FINAL_DEF=$(R14_BUILD)/final.def \
	  $(call layout,$(R14_BUILD)/logs/final_database.log,flow/release_1_4/final_database.tcl) || { rm -f $@; exit 1; }

endif

R14_STAGES := route final odb gds
R14_TARGET_route := $(R14_BUILD)/8_2_route.def
R14_TARGET_final := $(R14_BUILD)/final.def
R14_TARGET_odb := $(R14_BUILD)/final.odb
R14_TARGET_gds := $(R14_BUILD)/final.gds

$(addprefix r14-,$(R14_STAGES)): r14-%: r14-start r14-synth
	@$(MAKE) --no-print-directory $(R14_TARGET_$*)

TARGETS += $(addprefix r14-,$(R14_STAGES))
.PHONY: $(addprefix r14-,$(R14_STAGES))

# Hold the release 1.4 layout to the spare plan: the used spares in use, the rest tied and open, and the CTRL
# cluster's gate on the register clock
R14_SPARE_ENV = $(R14_ENV) SPARE_LEVEL=top SPARE_CLUSTERS=$(R13_TOP_CLUSTERS) SPARE_REACH=$(SPARE_REACH) \
  SPARE_USED=$(R14_BUILD)/reports/used_spares.txt SPARE_USED_CLOCK=$(R14_CLOCK_GATE)

r14-spare-check:
	@mkdir -p $(SPARE_CHECK_BUILD)
	@status=0; \
	$(call spare_check,top_1_4,$(R14_SPARE_ENV),$(R14_BUILD)/final.odb,$(R14_BUILD)/reports/used_spares.txt); \
	exit $$status

TARGETS += r14-spare-check
.PHONY: r14-spare-check

# The project's own checks on release 1.4: scan flush of every top chain, whose order and length release 1.3's
# stitching report gives, through the used CTRL flop, and of the partition's chains as in release 1.3, the
# four-state reset run of the patched RTL, and the readout rail
R14_SIGNOFF_RUN ?= build/signoff/corner_detector_1_4

r14-checks: $(R14_SOURCES)/corner_detector_1_4.json
	@for def in $(R13_STRIP_BUILD)/final.def $(R14_BUILD)/final.def; do test -f $$def \
	  || { echo "r14-checks: FAIL: no routed layout $$def"; exit 1; }; done
	@$(MAKE) --no-print-directory checks SCAN_BUILD=build/scan_1_4 \
	  SCAN_STRIP_DEF=$(R13_STRIP_BUILD)/final.def SCAN_STRIP_REPORT=$(R13_STRIP_BUILD)/scan_chains.txt \
	  SCAN_TOP_DEF=$(R14_BUILD)/final.def SCAN_TOP_REPORT=$(R13_TOP_BUILD)/reports/scan_chains.txt \
	  SCAN_TOP_STRIP_LEF=$(R13_STRIP_BUILD)/corner_strip.lef \
	  XPROP_DESIGN=$(R14_SOURCES)/corner_detector_1_4.json XPROP_BUILD=build/xprop_1_4 RAIL_RUN=$(R14_SIGNOFF_RUN)

# Flat timing of the release 1.4 top with the release 1.3 partition, from their sign-off runs
r14-flat-timing:
	@for run in $(R14_SIGNOFF_RUN) $(R13_STRIP_SIGNOFF_RUN); do \
	  test -f $$run/layout/final.v -a -f $$run/parasitics/slow_1p08V_125C.spef \
	  || { echo "r14-flat-timing: FAIL: no sign-off run in $$run"; exit 1; }; done
	@$(MAKE) --no-print-directory flat-timing TOP_BUILD=$(R14_BUILD) TOP_STRIP=$(R13_STRIP_BUILD) \
	  FLAT_TOP_SIGNOFF=$(R14_SIGNOFF_RUN) FLAT_STRIP_SIGNOFF=$(R13_STRIP_SIGNOFF_RUN) FLAT_SDC_func=$(GRADE_TOP_SDC)

TARGETS += r14-checks r14-flat-timing
.PHONY: r14-checks r14-flat-timing

# Picture of the change: the south band with the used spares, the spares left and the changed nets' wires
R14_PICTURE_AREA := 850 0 3150 120

doc/img/corner_detector_1_4_change.png: $(R14_BUILD)/final.def flow/release_1_4/picture.py
	@mkdir -p doc/img
	$(PYTHON_EXE) flow/release_1_4/picture.py --def $< --lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef \
	  $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TOP_SRAM) views/event_readout.lef $(R13_STRIP_BUILD)/corner_strip.lef \
	  --nets $(R14_BUILD)/reports/changed_nets.txt --spares $(R14_BUILD)/reports/used_spares.txt \
	  --area $(R14_PICTURE_AREA) --width 2760 --out $@

r14-picture: doc/img/corner_detector_1_4_change.png

TARGETS += r14-picture
.PHONY: r14-picture

# Show that the check fails when the list names a spare that the change left tied
r14-spare-check-negative:
	@mkdir -p $(SPARE_CHECK_BUILD)
	@test -f $(R14_BUILD)/final.odb || { echo "r14-spare-check-negative: FAIL: no $(R14_BUILD)/final.odb"; exit 1; }
	@{ cat $(R14_BUILD)/reports/used_spares.txt; echo $(R14_CLUSTER)_xor2; } > $(SPARE_CHECK_BUILD)/top_1_4_negative_used.txt
	@log=$(SPARE_CHECK_BUILD)/top_1_4_negative.log; rm -f $$log; \
	if $(R14_SPARE_ENV) SPARE_USED=$(SPARE_CHECK_BUILD)/top_1_4_negative_used.txt STAGE=$(R14_BUILD)/final.odb \
	    SPARE_REPORT=$(SPARE_CHECK_BUILD)/top_1_4_negative.txt $(call layout,$$log,flow/lib/spare_check.tcl) > /dev/null 2>&1; then \
	  echo "r14-spare-check-negative: FAIL: passed with $(R14_CLUSTER)_xor2 listed as used"; exit 1; fi; \
	grep -q "check: FAIL" $$log && grep -qE '^check: [0-9]+ failed$$' $$log \
	  || { echo "r14-spare-check-negative: FAIL: stopped without a verdict"; exit 1; }; \
	echo "r14-spare-check-negative: failed, as it should, with a tied spare listed as used:"; \
	grep 'check: FAIL' $$log | sed 's/^/  /'

TARGETS += r14-spare-check-negative
.PHONY: r14-spare-check-negative

# Simulate the changed layout's netlist against the patched design, and show that release 1.3's fails
R14_CHECK = python3 flow/lib/spare_eco.py --stage check --new $(R14_BUILD)/synth.v --liberty $(R14_LIBS) $(R14_MAP) \
  --hold scan_en 0 --hold test_mode 0 --inserted 'scan_out*' --old-def none --patch none --cuts none

r14-eco-check: $(R14_BUILD)/final.odb
	@$(R14_CHECK) --old $(R14_BUILD)/final.v
	@if $(R14_CHECK) --old $(R14_START)/7_eco.v > $(R14_BUILD)/logs/eco_check_negative.log 2>&1; then \
	  echo "r14-eco-check: FAIL: release 1.3's netlist passed as the patched design"; exit 1; fi; \
	echo "r14-eco-check: release 1.3's netlist fails, as it should: $$(grep -o 'FAIL.*' $(R14_BUILD)/logs/eco_check_negative.log | cut -c1-120)"

TARGETS += r14-eco-check
.PHONY: r14-eco-check

# Show that the mask list fails where a layer outside the metal-only set differs: the same two GDS with Metal5
# left out of the layers allowed to change
r14-masks-negative:
	@test -f build/handoff/1.3/corner_detector.gds -a -f build/handoff/1.4/corner_detector.gds \
	  || { echo "r14-masks-negative: FAIL: run make handoff for releases 1.3 and 1.4 first"; exit 1; }
	@mkdir -p $(R14_BUILD)/negative
	@if $(PYTHON_EXE) flow/lib/gds_xor.py --before build/handoff/1.3/corner_detector.gds \
	    --after build/handoff/1.4/corner_detector.gds --top corner_detector --layer-map $(TOP_PLATFORM)/sg13g2.map \
	    --allowed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 Via4 --out $(R14_BUILD)/negative/mask_list.txt \
	    > $(R14_BUILD)/negative/masks.log 2>&1; then \
	  echo "r14-masks-negative: FAIL: the list passed with Metal5 not allowed"; exit 1; fi
	@echo "r14-masks-negative: failed, as it should: $$(grep -o 'FAIL.*' $(R14_BUILD)/negative/masks.log)"

# Show that the splice fails on a changed net whose routed wires reach TopMetal1
R14_SPLICE_NEGATIVE := build/splice_negative

r14-splice-negative:
	@mkdir -p $(R14_SPLICE_NEGATIVE)
	@printf 'VERSION 5.8 ;\nDESIGN splice_negative ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS 2 ;\n    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;\n    - b ( u1 A ) ( u3 Y ) + USE SIGNAL\n      + ROUTED Metal2 ( 1000 1000 ) ( * 3000 ) ;\nEND NETS\nEND DESIGN\n' \
	  > $(R14_SPLICE_NEGATIVE)/edited.def
	@sed 's|    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;|    - a ( u1 Y ) ( u2 A ) + USE SIGNAL\n      + ROUTED Metal5 ( 0 0 ) TopVia1EWNS\n      NEW TopMetal1 ( 0 0 ) ( 0 5000 ) ;|' \
	  $(R14_SPLICE_NEGATIVE)/edited.def > $(R14_SPLICE_NEGATIVE)/routed.def
	@echo a > $(R14_SPLICE_NEGATIVE)/nets.txt
	@if python3 flow/lib/def_splice.py --edited $(R14_SPLICE_NEGATIVE)/edited.def --routed $(R14_SPLICE_NEGATIVE)/routed.def \
	    --nets $(R14_SPLICE_NEGATIVE)/nets.txt --lef $(TOP_PLATFORM)/lef/sg13g2_tech.lef --out $(R14_SPLICE_NEGATIVE)/out.def \
	    > $(R14_SPLICE_NEGATIVE)/splice.log 2>&1; then \
	  echo "r14-splice-negative: FAIL: a net on TopMetal1 was spliced"; exit 1; fi
	@grep -q 'a has shapes on TopMetal1, TopVia1' $(R14_SPLICE_NEGATIVE)/splice.log \
	  || { echo "r14-splice-negative: FAIL: the splice failed for another reason"; tail -3 $(R14_SPLICE_NEGATIVE)/splice.log; exit 1; }
	@echo "r14-splice-negative: failed, as it should: $$(grep -o 'a has shapes on TopMetal1, TopVia1.*' $(R14_SPLICE_NEGATIVE)/splice.log)"

TARGETS += r14-masks-negative r14-splice-negative
.PHONY: r14-masks-negative r14-splice-negative
