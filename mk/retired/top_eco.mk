# Release 1.1 change as an ECO on the release 1.0 database

# Synthesize the patched design as the release top is synthesized, but for speed and at a 5 ns period: only the
# changed cones are taken from it, and at the core period the 32-bit counts came out as chains of 18 and more
# gates, whose wires in the south band left them 0.6 to 1.6 ns short after layout
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/sources.done $(call stamps,$(TOP_SDC_FILES) tools/synth.tcl $(TOP_STRIP_VIEWS) mk/top_eco.mk)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: synthesis of the patched design, log in $(ECO_BUILD)/logs/synth.log"
	@$(TOP_ENV) SYNTH_TOP=corner_detector SYNTH_OUT=$(ECO_BUILD) SYNTH_FILES="$(ECO_TOP_RTL)" \
	  SYNTH_BLACKBOXES="corner_strip event_readout" SYNTH_RESETS="rst_n axi_rst_n" SYNTH_GOAL=speed SYNTH_EFFORT=high SYNTH_PERIOD=5.0 \
	  SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_SDC=$(TOP_SDC) SDC_HELPER_DIR=$(TOP_SIGNOFF_DIR) \
	  $(call synthesis) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_BUILD)/logs/synth.log

# List the change: the cones of every input whose fan-in differs from the release netlist's
ECO_LIBS := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib \
  $(STRIP_BUILD)/corner_strip_slow.lib

$(ECO_BUILD)/change.tcl: $(call stamps,$(ECO_BUILD)/synth.v $(TOP_BUILD)/synth.v flow/lib/eco_change.py)
	python3 flow/lib/eco_change.py --old $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v --liberty $(ECO_LIBS) --out $@

# Change the routed release database, then mend what sign-off's parasitics of that layout show. A stage that
# fails its checks leaves no database, so that nothing is built on it.
ECO_ENV = $(TOP_ENV) BUILD=$(ECO_BUILD) CORNERS="slow fast" SHIFT_SDC=constraints/corner_detector_shift.sdc
ECO_SCRIPTS := $(call stamps,$(TOP_FLOW)/functional_eco.tcl) $(TOP_SETUP) $(TOP_REPORTS)
ECO_SIGNOFF := $(ECO_BUILD)/eco_signoff
ECO_SPEF := slow $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef fast $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

$(ECO_BUILD)/8_1_counters.odb: $(TOP_BUILD)/7_eco.odb $(call stamps,$(ECO_BUILD)/change.tcl) $(ECO_SCRIPTS)
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) ECO_START=$(TOP_BUILD)/7_eco.odb ECO_CHANGE=$(ECO_BUILD)/change.tcl ECO_OUTPUT=8_1_counters \
	  $(call layout,$(ECO_BUILD)/logs/8_1_counters.log,$(TOP_FLOW)/functional_eco.tcl) || { rm -f $@; exit 1; }

$(ECO_BUILD)/eco_signoff.done: $(ECO_BUILD)/8_1_counters.odb $(call stamps,signoff/corner_detector_eco.toml)
	@echo "eco: sign-off extraction of 8_1_counters.def, log in $(ECO_BUILD)/logs/eco_signoff.log"
	@signoff run -j $(SIGNOFF_CORES) --only parasitics -D layout=8_1_counters --out $(ECO_SIGNOFF) \
	  signoff/corner_detector_eco.toml > $(ECO_BUILD)/logs/eco_signoff.log 2>&1 \
	  && grep -q '^PASS  parasitics' $(ECO_BUILD)/logs/eco_signoff.log \
	  || { tail -5 $(ECO_BUILD)/logs/eco_signoff.log; echo "eco: sign-off extraction of 8_1_counters.def failed"; exit 1; }
	@for spef in $(filter %.spef,$(ECO_SPEF)); do \
	  test -s $$spef || { echo "eco: no sign-off parasitics in $$spef"; exit 1; }; done
	@touch $@

$(ECO_BUILD)/8_2_eco.odb: $(ECO_BUILD)/eco_signoff.done $(ECO_SCRIPTS)
	$(ECO_ENV) ECO_START=$(ECO_BUILD)/8_1_counters.odb ECO_HELD=$(ECO_BUILD)/reports/8_1_counters_held.txt \
	  ECO_OUTPUT=8_2_eco ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.04 ECO_PARASITICS="$(ECO_SPEF)" \
	  $(call layout,$(ECO_BUILD)/logs/8_2_eco.log,$(TOP_FLOW)/functional_eco.tcl) || { rm -f $@; exit 1; }

$(ECO_BUILD)/final.def: $(ECO_BUILD)/8_2_eco.odb
	cp $(ECO_BUILD)/8_2_eco.def $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call stamps,$(TOP_STRIP_COPY)/final.gds flow/lib/gds_merge.py)
	@echo "eco: GDS, log in $(ECO_BUILD)/logs/gds.log"
	@$(call top_gds_merge,$<,$@) > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

eco-synth: $(ECO_BUILD)/synth.v
eco-change: $(ECO_BUILD)/change.tcl
eco-layout: $(ECO_BUILD)/8_1_counters.odb
eco-final: $(ECO_BUILD)/8_2_eco.odb
eco-gds: $(ECO_BUILD)/final.gds

TARGETS += eco-synth eco-change eco-layout eco-final eco-gds
.PHONY: eco-synth eco-change eco-layout eco-final eco-gds


# Stitching report of the changed top: the release's chains with the new registers where they now stand
$(ECO_BUILD)/reports/scan_chains.txt: $(ECO_BUILD)/8_2_eco.odb $(call stamps,$(TOP_FLOW)/scan_report.tcl)
	$(TOP_ENV) SCAN_STAGE=$(ECO_BUILD)/8_2_eco.odb SCAN_START_REPORT=$(TOP_BUILD)/reports/scan_chains.txt SCAN_REPORT=$@ \
	  $(call layout,$(ECO_BUILD)/logs/scan_report.log,$(TOP_FLOW)/scan_report.tcl)

# The project's own checks on release 1.1: scan flush of the changed chains, the four-state reset run of the
# patched RTL, and the readout rail on the ECO's sign-off run
ECO_SIGNOFF_RUN ?= build/signoff/corner_detector_eco
eco-checks: $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/scan_chains.txt $(ECO_BUILD)/sources.done
	@$(MAKE) --no-print-directory checks SCAN_TOP_DEF=$(ECO_BUILD)/final.def \
	  SCAN_TOP_REPORT=$(ECO_BUILD)/reports/scan_chains.txt SCAN_BUILD=build/scan_eco \
	  XPROP_DESIGN=$(ECO_BUILD)/design.json XPROP_BUILD=build/xprop_eco RAIL_RUN=$(ECO_SIGNOFF_RUN)

TARGETS += eco-checks
.PHONY: eco-checks

# Flat timing of both levels on the ECO layout, from its sign-off run's netlist and parasitics
eco-flat-timing:
	@test -f $(ECO_SIGNOFF_RUN)/layout/final.v -a -f $(ECO_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
	  || { echo "eco-flat-timing: FAIL: no sign-off run of the ECO layout in $(ECO_SIGNOFF_RUN)"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF_RUN) FLAT_BUILD=$(ECO_BUILD)/flat

TARGETS += eco-flat-timing
.PHONY: eco-flat-timing

# Pictures of the south band before and after the ECO: removed cells in blue, added cells in red, filler left out
ECO_BAND_PICTURE = python3 flow/lib/band_picture.py --lefs $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
  --area 900 11 3500 95 --scale 0.6

doc/img/south_band_1_0.png: $(TOP_BUILD)/final.def $(ECO_BUILD)/final.def flow/lib/band_picture.py
	$(ECO_BAND_PICTURE) --def $(TOP_BUILD)/final.def --other $(ECO_BUILD)/final.def --mark removed --out $@

doc/img/south_band_1_1.png: $(ECO_BUILD)/final.def $(TOP_BUILD)/final.def flow/lib/band_picture.py
	$(ECO_BAND_PICTURE) --def $(ECO_BUILD)/final.def --other $(TOP_BUILD)/final.def --mark added --out $@

eco-picture: doc/img/south_band_1_0.png doc/img/south_band_1_1.png

TARGETS += eco-picture
.PHONY: eco-picture
