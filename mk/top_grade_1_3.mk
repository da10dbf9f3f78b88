# Release 1.3: the 125 MHz grade with spare cells
#
# Both levels of the grade are laid out again at 8.0 ns from the sources of release 1.2 (rtl/ with the patches
# of eco/), each in a build folder of its own, with spare-cell clusters placed after the first global placement
# (flow/lib/spares.tcl). The partition runs the partition's stages with the grade's constraints; the top runs
# the grade's top stages on the release 1.3 partition's views. The design descriptions are the grade's.

R13_STRIP_BUILD := build/corner_strip_1_3
# The folder is fixed: the ECO stage reads sign-off's extraction of the DEF that the top's configuration names
R13_TOP_BUILD := build/corner_detector_1_3
R13_FLOW := flow/release_1_3
R13_STRIP_CONFIG := signoff/corner_strip_1_3.toml
R13_TOP_CONFIG := signoff/corner_detector_1_3.toml
R13_SIGNOFF_RUN ?= build/signoff/corner_detector_1_3
R13_STRIP_SIGNOFF_RUN ?= build/signoff/corner_strip_1_3
# The design that the four-state reset run reads, and the tag of the checks' folders
R13_DESIGN ?= $(GRADE_BUILD)/corner_detector_125.json
R13_CHECKS_TAG ?= 1_3

# Run a stage of the partition in its release 1.3 folder, with the grade's constraints and the spare clusters
R13_STRIP_SDC ?= $(GRADE_STRIP_SDC)
R13_STRIP_MAKE = $(MAKE) --no-print-directory STRIP_BUILD=$(R13_STRIP_BUILD) STRIP_SDC=$(R13_STRIP_SDC) \
  STRIP_PLACE_HOOKS=$(R13_FLOW)/strip_spares.tcl STRIP_PLACE_INPUTS=flow/lib/spares.tcl \
  STRIP_SETTINGS=$(R13_FLOW)/strip_settings.tcl

R13_STRIP_STAGES := synth floorplan place cts route final gds views equiv equiv-final check signoff-files
$(addprefix r13-strip-,$(R13_STRIP_STAGES)): r13-strip-%:
	@$(R13_STRIP_MAKE) strip-$*

# Run a stage of the top in its release 1.3 folder: the grade's sources, constraints, settings and tree hooks,
# the release 1.3 partition's views and the spare clusters in the bands
R13_TOP_SETTINGS ?= tools/layout_125.tcl $(R13_FLOW)/top_settings.tcl
R13_TOP_PLACE_HOOKS ?= $(R13_FLOW)/top_spares.tcl
R13_TOP_TREE_HOOKS ?= flow/corner_detector_125/read_clock.tcl
R13_TOP_ECO_HOOKS ?= $(R13_FLOW)/clock_trim.tcl
R13_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(R13_TOP_BUILD) TOP_STRIP=$(R13_STRIP_BUILD) \
  TOP_RTL="$(ECO_TOP_RTL)" TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_SDC_FILES="$(GRADE_TOP_SDC) constraints/corner_detector_clocks.sdc constraints/corner_detector_ports.sdc" \
  TOP_SIGNOFF_CONFIG=$(R13_TOP_CONFIG) TOP_TREE_HOOKS="$(R13_TOP_TREE_HOOKS)" \
  TOP_SETTINGS="$(R13_TOP_SETTINGS)" TOP_PLACE_HOOKS="$(R13_TOP_PLACE_HOOKS)" \
  TOP_PLACE_INPUTS=flow/lib/spares.tcl TOP_PORT_HOOKS=$(R13_FLOW)/port_buffers.tcl \
  TOP_ECO_HOOKS="$(R13_TOP_ECO_HOOKS)"

R13_TOP_STAGES := synth floorplan place cts grt route final gds clock watch
$(addprefix r13-,$(R13_TOP_STAGES)): r13-%: grade-sources
	@$(R13_TOP_MAKE) top-$*

# Plan the clock trim of the ECO stage on sign-off's slow parasitics of 6_final.def, one corner in the session
$(R13_TOP_BUILD)/reports/clock_plan.txt: $(R13_TOP_BUILD)/eco_signoff.done $(call stamps,$(R13_FLOW)/clock_plan.tcl \
    $(TOP_FLOW)/clock_tree.tcl)
	@mkdir -p $(@D)
	$(TOP_ENV) CORNERS=slow STAGE=$(R13_TOP_BUILD)/6_final.odb PLAN_SPEF=$(R13_TOP_BUILD)/eco_signoff/parasitics/slow_1p08V_125C.spef \
	  $(call layout,$(R13_TOP_BUILD)/logs/clock_plan.log,$(R13_FLOW)/clock_plan.tcl)

$(R13_TOP_BUILD)/$(TOP_ECO_FIRST).odb: $(R13_TOP_BUILD)/reports/clock_plan.txt

TARGETS += $(addprefix r13-strip-,$(R13_STRIP_STAGES)) $(addprefix r13-,$(R13_TOP_STAGES))
.PHONY: $(addprefix r13-strip-,$(R13_STRIP_STAGES)) $(addprefix r13-,$(R13_TOP_STAGES))

# The project's own checks on release 1.3: scan flush of every chain of both levels, spare flops included, the
# four-state reset run of the release 1.1 RTL, and the readout rail on the top's sign-off run
r13-checks: grade-sources
	@for def in $(R13_STRIP_BUILD)/final.def $(R13_TOP_BUILD)/final.def; do test -f $$def \
	  || { echo "r13-checks: FAIL: no routed layout $$def"; exit 1; }; done
	@$(MAKE) --no-print-directory checks SCAN_BUILD=build/scan_$(R13_CHECKS_TAG) \
	  SCAN_STRIP_DEF=$(R13_STRIP_BUILD)/final.def SCAN_STRIP_REPORT=$(R13_STRIP_BUILD)/scan_chains.txt \
	  SCAN_TOP_DEF=$(R13_TOP_BUILD)/final.def SCAN_TOP_REPORT=$(R13_TOP_BUILD)/reports/scan_chains.txt \
	  SCAN_TOP_STRIP_LEF=$(R13_STRIP_BUILD)/corner_strip.lef \
	  XPROP_DESIGN=$(R13_DESIGN) XPROP_BUILD=build/xprop_$(R13_CHECKS_TAG) RAIL_RUN=$(R13_SIGNOFF_RUN)

# Flat timing of both release 1.3 levels, from their sign-off runs' netlists and parasitics; flat-clear-negative
# shows the clear paths' check failing, for a release that names clear registers
r13-flat-timing r13-flat-clear-negative:
	@for run in $(R13_SIGNOFF_RUN) $(R13_STRIP_SIGNOFF_RUN); do \
	  test -f $$run/layout/final.v -a -f $$run/parasitics/slow_1p08V_125C.spef \
	  || { echo "r13-flat-timing: FAIL: no sign-off run in $$run"; exit 1; }; done
	@$(MAKE) --no-print-directory $(patsubst r13-%,%,$@) TOP_BUILD=$(R13_TOP_BUILD) TOP_STRIP=$(R13_STRIP_BUILD) \
	  FLAT_TOP_SIGNOFF=$(R13_SIGNOFF_RUN) FLAT_STRIP_SIGNOFF=$(R13_STRIP_SIGNOFF_RUN) FLAT_SDC_func=$(GRADE_TOP_SDC)

TARGETS += r13-checks r13-flat-timing r13-flat-clear-negative
.PHONY: r13-checks r13-flat-timing r13-flat-clear-negative

# Pictures of the release 1.3 top's placement and routed layout
R13_PICTURE = TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(TOP_SRAM) views/event_readout.lef $(R13_STRIP_BUILD)/corner_strip.lef" QT_QPA_PLATFORM=offscreen

doc/img/corner_detector_1_3_place.png: $(R13_TOP_BUILD)/3_place.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(R13_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

doc/img/corner_detector_1_3_route.png: $(R13_TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(R13_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ ROUTES=1 openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

r13-picture: doc/img/corner_detector_1_3_place.png doc/img/corner_detector_1_3_route.png

TARGETS += r13-picture
.PHONY: r13-picture
