# Release 1.2: the 125 MHz grade of release 1.1
#
# The grade is a new implementation of the release 1.1 RTL (rtl/ with the patches of eco/, the copy that
# eco-sources makes) at an 8.0 ns core clock. Its top runs the top level's stages with the grade's sources,
# constraints and sign-off configuration in a build folder of its own; the partition's configuration judges
# the partition's layout at 8.0 ns.

GRADE_PERIOD := 8.0
GRADE_BUILD := build/grade
GRADE_TOP_BUILD := build/corner_detector_125
GRADE_TOP_SDC := constraints/corner_detector_125_func.sdc
GRADE_STRIP_SDC := constraints/corner_strip_125_func.sdc
GRADE_TOP_CONFIG := signoff/corner_detector_125.toml
GRADE_STRIP_CONFIG := signoff/corner_strip_125.toml

# Design descriptions of the grade: the release 1.1 sources and bench runs at the grade's period
GRADE_DESIGN_TOOL := flow/lib/grade_design.py

$(GRADE_BUILD)/corner_detector_125.json: $(ECO_BUILD)/sources.done $(call stamps,$(GRADE_DESIGN_TOOL))
	@mkdir -p $(@D)
	@python3 $(GRADE_DESIGN_TOOL) --design $(ECO_BUILD)/design.json --period $(GRADE_PERIOD) --sdc $(GRADE_TOP_SDC) --out $@

$(GRADE_BUILD)/corner_strip_125.json: $(ECO_BUILD)/sources.done $(call stamps,$(GRADE_DESIGN_TOOL) designs/corner_strip.json)
	@mkdir -p $(@D)
	@python3 $(GRADE_DESIGN_TOOL) --design designs/corner_strip.json --period $(GRADE_PERIOD) --sdc $(GRADE_STRIP_SDC) \
	  --bench-from $(ECO_BUILD)/design.json --bench-base design.json --out $@

grade-sources: $(GRADE_BUILD)/corner_detector_125.json $(GRADE_BUILD)/corner_strip_125.json

# Run a stage of the top level for the grade: the top's own rules, in the grade's folder and with its sources,
# constraints and configuration
GRADE_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_RTL="$(ECO_TOP_RTL)" TOP_SDC=$(GRADE_TOP_SDC) \
  TOP_SDC_FILES="$(GRADE_TOP_SDC) constraints/corner_detector_clocks.sdc constraints/corner_detector_ports.sdc" \
  TOP_SIGNOFF_CONFIG=$(GRADE_TOP_CONFIG) TOP_TREE_HOOKS=flow/corner_detector_125/read_clock.tcl \
  TOP_SETTINGS=tools/layout_125.tcl

GRADE_TOP_STAGES := synth floorplan place cts grt route final gds clock watch
$(addprefix grade-,$(GRADE_TOP_STAGES)): grade-%: grade-sources
	@$(GRADE_TOP_MAKE) top-$*

TARGETS += grade-sources $(addprefix grade-,$(GRADE_TOP_STAGES))
.PHONY: grade-sources $(addprefix grade-,$(GRADE_TOP_STAGES))

# Watched endpoints of a top stage, at the slow corner, on the stage's extraction where it has one:
# make grade-watch WATCH_STAGE=5_1_grt. The rule runs inside the top's rules, in the folder they are given.
WATCH_STAGE ?= 7_eco
top-watch: $(TOP_BUILD)/$(WATCH_STAGE).odb
	@mkdir -p $(TOP_BUILD)/reports
	@$(TOP_ENV) CORNERS=slow STAGE=$< WATCH_SPEF=$(wildcard $(TOP_BUILD)/$(WATCH_STAGE).spef) \
	  WATCH_REPORT=$(TOP_BUILD)/reports/$(WATCH_STAGE)_watch.txt \
	  $(call layout,$(TOP_BUILD)/logs/watch_$(WATCH_STAGE).log,flow/corner_detector_125/watch.tcl) > /dev/null \
	  || { tail -5 $(TOP_BUILD)/logs/watch_$(WATCH_STAGE).log; exit 1; }
	@cat $(TOP_BUILD)/reports/$(WATCH_STAGE)_watch.txt

.PHONY: top-watch

# The project's own checks on the grade: scan flush of its chains, the four-state reset run of the release 1.1
# RTL, and the readout rail on the grade's sign-off run
GRADE_SIGNOFF_RUN ?= build/signoff/corner_detector_125
GRADE_STRIP_SIGNOFF_RUN ?= build/signoff/corner_strip_125
grade-checks: grade-sources
	@test -f $(GRADE_TOP_BUILD)/final.def || { echo "grade-checks: FAIL: no routed grade layout $(GRADE_TOP_BUILD)/final.def"; exit 1; }
	@$(MAKE) --no-print-directory checks SCAN_TOP_DEF=$(GRADE_TOP_BUILD)/final.def \
	  SCAN_TOP_REPORT=$(GRADE_TOP_BUILD)/reports/scan_chains.txt SCAN_BUILD=build/scan_125 \
	  XPROP_DESIGN=$(GRADE_BUILD)/corner_detector_125.json XPROP_BUILD=build/xprop_125 RAIL_RUN=$(GRADE_SIGNOFF_RUN)

# Flat timing of both levels of the grade, from their sign-off runs' netlists and parasitics, by the grade's
# constraints
grade-flat-timing:
	@for run in $(GRADE_SIGNOFF_RUN) $(GRADE_STRIP_SIGNOFF_RUN); do \
	  test -f $$run/layout/final.v -a -f $$run/parasitics/slow_1p08V_125C.spef \
	  || { echo "grade-flat-timing: FAIL: no sign-off run in $$run"; exit 1; }; done
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_SIGNOFF=$(GRADE_SIGNOFF_RUN) \
	  FLAT_STRIP_SIGNOFF=$(GRADE_STRIP_SIGNOFF_RUN) FLAT_BUILD=$(GRADE_TOP_BUILD)/flat FLAT_SDC_func=$(GRADE_TOP_SDC)

TARGETS += grade-checks grade-flat-timing
.PHONY: grade-checks grade-flat-timing

# Pictures of the grade's placement and routed layout
GRADE_PICTURE = TECH_LEF=$(TOP_PLATFORM)/lef/sg13g2_tech.lef SC_LEF=$(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(TOP_SRAM) views/event_readout.lef $(STRIP_BUILD)/corner_strip.lef" QT_QPA_PLATFORM=offscreen

doc/img/corner_detector_125_place.png: $(GRADE_TOP_BUILD)/3_place.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(GRADE_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

doc/img/corner_detector_125_route.png: $(GRADE_TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	@mkdir -p doc/img
	$(GRADE_PICTURE) DEF_FILE=$< IMAGE_FILE=$@ ROUTES=1 openroad -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/picture.tcl
	convert $@ -colors 32 PNG8:$@

grade-picture: doc/img/corner_detector_125_place.png doc/img/corner_detector_125_route.png

TARGETS += grade-picture
.PHONY: grade-picture
