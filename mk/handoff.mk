# Hand-off views of both levels

# Releases of the top. Release 1.1 is the counters' ECO on the layout of release 1.0 and keeps its partition,
# pins and outline; its folder holds the release partition's views, which releases 1.0 to 1.2 share. Release
# 1.2 keeps the release partition's layout, judged by its own configuration at 8.0 ns, and times both levels by
# its own constraints. Releases 1.3 and 1.4.1 have partition layouts of their own, whose views go to the
# release's folder. The top hand-offs of releases 1.1 and 1.4 need their ECO stages, which run at commit 4d1179d.
HANDOFF_RELEASE ?= 1.4.1

HANDOFF_LAYOUT_1.0 := build/corner_detector
HANDOFF_STAGE_1.0 := 7_eco
HANDOFF_CONFIG_1.0 := signoff/corner_detector.toml
HANDOFF_FOLDER_1.0 := build/handoff/1.0
HANDOFF_COMMITTED_1.0 := views/1.0

HANDOFF_LAYOUT_1.1 := build/eco
HANDOFF_STAGE_1.1 := 8_2_eco
HANDOFF_CONFIG_1.1 := signoff/corner_detector_eco.toml
HANDOFF_FOLDER_1.1 := build/handoff
HANDOFF_COMMITTED_1.1 := views
HANDOFF_PREVIOUS_1.1 := 1.0

HANDOFF_LAYOUT_1.2 := build/corner_detector_125
HANDOFF_STAGE_1.2 := 7_eco
HANDOFF_CONFIG_1.2 := signoff/corner_detector_125.toml
HANDOFF_FOLDER_1.2 := build/handoff/1.2
HANDOFF_COMMITTED_1.2 := views/1.2
HANDOFF_PREVIOUS_1.2 := 1.1
HANDOFF_STRIP_CONFIG_1.2 := signoff/corner_strip_125.toml
HANDOFF_STRIP_SDC_FILES_1.2 := constraints/corner_strip_125_func.sdc constraints/corner_strip_shift.sdc \
  constraints/corner_strip_clocks.sdc constraints/corner_strip_ports.sdc
HANDOFF_TOP_SDC_1.2 := constraints/corner_detector_125_func.sdc
HANDOFF_TOP_SDC_FILES_1.2 := $(HANDOFF_TOP_SDC_1.2) constraints/corner_detector_clocks.sdc \
  constraints/corner_detector_ports.sdc

HANDOFF_LAYOUT_1.3 := build/corner_detector_1_3
HANDOFF_STAGE_1.3 := 7_eco
HANDOFF_CONFIG_1.3 := signoff/corner_detector_1_3.toml
HANDOFF_FOLDER_1.3 := build/handoff/1.3
HANDOFF_COMMITTED_1.3 := views/1.3
HANDOFF_PREVIOUS_1.3 := 1.2
HANDOFF_STRIP_CONFIG_1.3 := signoff/corner_strip_1_3.toml
HANDOFF_STRIP_SDC_FILES_1.3 := $(HANDOFF_STRIP_SDC_FILES_1.2)
HANDOFF_TOP_SDC_1.3 := $(HANDOFF_TOP_SDC_1.2)
HANDOFF_TOP_SDC_FILES_1.3 := $(HANDOFF_TOP_SDC_FILES_1.2)
HANDOFF_STRIP_BUILD_1.3 := build/corner_strip_1_3
HANDOFF_STRIP_COMMITTED_1.3 := views/1.3

HANDOFF_LAYOUT_1.4 := build/corner_detector_1_4
HANDOFF_STAGE_1.4 := final
HANDOFF_CONFIG_1.4 := signoff/corner_detector_1_4.toml
HANDOFF_FOLDER_1.4 := build/handoff/1.4
HANDOFF_COMMITTED_1.4 := views/1.4
HANDOFF_PREVIOUS_1.4 := 1.3
HANDOFF_STRIP_CONFIG_1.4 := $(HANDOFF_STRIP_CONFIG_1.3)
HANDOFF_STRIP_SDC_FILES_1.4 := $(HANDOFF_STRIP_SDC_FILES_1.2)
HANDOFF_TOP_SDC_1.4 := $(HANDOFF_TOP_SDC_1.2)
HANDOFF_TOP_SDC_FILES_1.4 := $(HANDOFF_TOP_SDC_FILES_1.2)
HANDOFF_STRIP_BUILD_1.4 := $(HANDOFF_STRIP_BUILD_1.3)
HANDOFF_STRIP_COMMITTED_1.4 := $(HANDOFF_STRIP_COMMITTED_1.3)

HANDOFF_LAYOUT_1.4.1 := build/corner_detector_1_4_1
HANDOFF_STAGE_1.4.1 := 7_eco
HANDOFF_CONFIG_1.4.1 := signoff/corner_detector_1_4_1.toml
HANDOFF_FOLDER_1.4.1 := build/handoff/1.4.1
HANDOFF_COMMITTED_1.4.1 := views/1.4.1
HANDOFF_PREVIOUS_1.4.1 := 1.4
HANDOFF_STRIP_CONFIG_1.4.1 := signoff/corner_strip_1_4_1.toml
HANDOFF_STRIP_SDC_FILES_1.4.1 := constraints/corner_strip_1_4_1_func.sdc $(HANDOFF_STRIP_SDC_FILES_1.2)
HANDOFF_TOP_SDC_1.4.1 := $(HANDOFF_TOP_SDC_1.2)
HANDOFF_TOP_SDC_FILES_1.4.1 := $(HANDOFF_TOP_SDC_FILES_1.2)
HANDOFF_STRIP_BUILD_1.4.1 := build/corner_strip_1_4_1
HANDOFF_STRIP_COMMITTED_1.4.1 := views/1.4.1

ifeq ($(HANDOFF_FOLDER_$(HANDOFF_RELEASE)),)
$(error handoff: no release $(HANDOFF_RELEASE), the releases are 1.0, 1.1, 1.2, 1.3, 1.4 and 1.4.1)
endif

# Each release's partition layout and the folder of its committed views, the release partition's where it
# names none
HANDOFF_STRIP_BUILD := $(or $(HANDOFF_STRIP_BUILD_$(HANDOFF_RELEASE)),$(STRIP_BUILD))
HANDOFF_STRIP_COMMITTED := $(or $(HANDOFF_STRIP_COMMITTED_$(HANDOFF_RELEASE)),views)

# Each release's partition configuration and top constraints, the release 1.0 ones where it names none
HANDOFF_STRIP_CONFIG := $(or $(HANDOFF_STRIP_CONFIG_$(HANDOFF_RELEASE)),signoff/corner_strip.toml)
HANDOFF_STRIP_SDC_FILES := $(or $(HANDOFF_STRIP_SDC_FILES_$(HANDOFF_RELEASE)),$(STRIP_SDC_FILES))
HANDOFF_TOP_SDC := $(or $(HANDOFF_TOP_SDC_$(HANDOFF_RELEASE)),$(TOP_SDC))
HANDOFF_TOP_SDC_FILES := $(or $(HANDOFF_TOP_SDC_FILES_$(HANDOFF_RELEASE)),$(TOP_SDC_FILES))

# The top's layout folder, final stage, sign-off configuration and run can each be named by a caller, such as
# the folders of a later ECO or of a sign-off extraction run
HANDOFF_TOP_LAYOUT ?= $(HANDOFF_LAYOUT_$(HANDOFF_RELEASE))
HANDOFF_TOP_STAGE ?= $(HANDOFF_STAGE_$(HANDOFF_RELEASE))
HANDOFF_TOP_CONFIG ?= $(HANDOFF_CONFIG_$(HANDOFF_RELEASE))
HANDOFF_TOP_SIGNOFF ?= build/signoff/$(basename $(notdir $(HANDOFF_TOP_CONFIG)))
HANDOFF_STRIP_SIGNOFF ?= build/signoff/$(basename $(notdir $(HANDOFF_STRIP_CONFIG)))

HANDOFF := $(HANDOFF_FOLDER_$(HANDOFF_RELEASE))
HANDOFF_COMMITTED := $(HANDOFF_COMMITTED_$(HANDOFF_RELEASE))
HANDOFF_WORK := build/handoff_work/$(HANDOFF_RELEASE)
HANDOFF_CHECKS := build/handoff_checks/$(HANDOFF_RELEASE)
HANDOFF_NEGATIVE := build/handoff_negative/$(HANDOFF_RELEASE)
HANDOFF_NOTES := $(HANDOFF_WORK)/notes
HANDOFF_TOOL := python3 flow/lib/handoff.py
HANDOFF_STAMP := $(call stamps,flow/lib/handoff.py)

HANDOFF_CORNERS := slow typ fast
HANDOFF_CORNER_NAMES := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
handoff_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_CORNER_NAMES)))
HANDOFF_KIT_LEFS := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
handoff_kit_lib = $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(call handoff_corner,$(1)).lib

# Files of each level
HANDOFF_STRIP_VIEWS := $(HANDOFF)/corner_strip.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/corner_strip_$(corner).lib)
HANDOFF_TOP_VIEWS := $(HANDOFF)/corner_detector.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/corner_detector_$(corner).lib)
HANDOFF_MODES_strip := $(shell $(HANDOFF_TOOL) modes $(HANDOFF_STRIP_CONFIG))
HANDOFF_MODES_top := $(shell $(HANDOFF_TOOL) modes $(HANDOFF_TOP_CONFIG))
HANDOFF_READOUT := $(HANDOFF)/event_readout.lef $(HANDOFF)/event_readout.sv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/event_readout_$(call handoff_corner,$(corner)).lib)
HANDOFF_FILES := $(HANDOFF_STRIP_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_READOUT) \
  $(foreach level,corner_strip corner_detector,$(addprefix $(HANDOFF)/$(level),.gds .v .pg.v _slow.spef _fast.spef)) \
  $(foreach mode,$(HANDOFF_MODES_strip),$(HANDOFF)/corner_strip_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES_top),$(HANDOFF)/corner_detector_$(mode).sdc)

# Note the content of what each level's hand-off is made from. The hand-off depends on these notes alone, so
# it never starts a layout stage and takes each level's final database as it stands.
HANDOFF_STRIP_INPUTS := $(addprefix $(HANDOFF_STRIP_BUILD)/,final.odb final.def final.gds corner_strip.lef \
  corner_strip_slow.lib corner_strip_typ.lib corner_strip_fast.lib) $(HANDOFF_STRIP_SDC_FILES)
HANDOFF_TOP_FINAL := $(HANDOFF_TOP_LAYOUT)/$(HANDOFF_TOP_STAGE)
HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_LAYOUT)/final.gds \
  $(HANDOFF_TOP_SDC_FILES) constraints/corner_detector_shift.sdc \
  $(addprefix $(HANDOFF_STRIP_BUILD)/,corner_strip.lef corner_strip_slow.lib corner_strip_typ.lib corner_strip_fast.lib)
handoff_signoff_files = $(1)/report.json $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(call handoff_corner,$(corner)).spef)

$(HANDOFF_WORK)/corner_strip.inputs: FORCE
	@$(HANDOFF_TOOL) inputs $@ --required $(HANDOFF_STRIP_INPUTS) \
	  --optional $(call handoff_signoff_files,$(HANDOFF_STRIP_SIGNOFF))

$(HANDOFF_WORK)/corner_detector.inputs: FORCE
	@$(HANDOFF_TOOL) inputs $@ --required $(HANDOFF_TOP_INPUTS) \
	  --optional $(call handoff_signoff_files,$(HANDOFF_TOP_SIGNOFF)) \
	  $(foreach corner,_slow _typ _fast,$(HANDOFF_TOP_FINAL)$(corner).spef) $(HANDOFF_TOP_FINAL).spef

# Take the partition's views as its flow wrote them, each newer than the final database
$(HANDOFF_STRIP_VIEWS): $(HANDOFF)/%: $(HANDOFF_WORK)/corner_strip.inputs $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) view $(HANDOFF_STRIP_BUILD)/$* $@ --after $(HANDOFF_STRIP_BUILD)/final.odb --notes $(HANDOFF_NOTES) \
	  --generator "make handoff (flow/corner_strip/views.tcl)"

# Write the top's abstract and one timing view a corner, each in a session of its own, with the partitions,
# SRAMs and readout macro timed by their own views at that corner. The sessions write into the release's work
# folder, so that the hand-off leaves the layout folders as they are.
HANDOFF_TOP_BUILD := $(HANDOFF_WORK)/top
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_TOP_ENV := $(TOP_ENV) BUILD=$(HANDOFF_TOP_BUILD) STAGE=$(HANDOFF_TOP_FINAL).odb FLOW_SDC=$(HANDOFF_TOP_SDC) \
  MACRO_LEFS="$(TOP_SRAM) views/event_readout.lef $(HANDOFF_STRIP_BUILD)/corner_strip.lef" \
  MACRO_SLOW_LIBS="$(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib $(HANDOFF_STRIP_BUILD)/corner_strip_slow.lib" \
  MACRO_TYP_LIBS="$(TOP_SRAM_VIEW)_typ_1p20V_25C.lib views/event_readout_typ_1p20V_25C.lib $(HANDOFF_STRIP_BUILD)/corner_strip_typ.lib" \
  MACRO_FAST_LIBS="$(TOP_SRAM_VIEW)_fast_1p32V_m55C.lib views/event_readout_fast_1p32V_m40C.lib \
    $(HANDOFF_STRIP_BUILD)/corner_strip_fast.lib"
HANDOFF_TOP_SCRIPTS := $(call stamps,$(TOP_FLOW)/views.tcl $(TOP_FLOW)/setup.tcl flow/lib/setup.tcl)

$(HANDOFF_TOP_BUILD)/corner_detector.lef: $(HANDOFF_WORK)/corner_detector.inputs $(HANDOFF_TOP_SCRIPTS)
	@mkdir -p $(HANDOFF_TOP_BUILD) $(HANDOFF_LOGS)
	@echo "handoff: top abstract of release $(HANDOFF_RELEASE), log in $(HANDOFF_LOGS)/views_lef.log"
	@$(HANDOFF_TOP_ENV) VIEW=lef $(call layout,$(HANDOFF_LOGS)/views_lef.log,$(TOP_FLOW)/views.tcl) > /dev/null

# The views take the wires of sign-off's extraction where its last run judged this layout, else the flow's
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/corner_detector_func_view.sdc

$(HANDOFF_TOP_BUILD)/corner_detector_%.lib: $(HANDOFF_WORK)/corner_detector.inputs $(HANDOFF_VIEW_SDC) \
    $(HANDOFF_TOP_SCRIPTS)
	@mkdir -p $(HANDOFF_TOP_BUILD) $(HANDOFF_LOGS)
	@spef=$$($(HANDOFF_TOOL) parasitics --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	    --def $(HANDOFF_TOP_LAYOUT)/final.def --signoff $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	    --flow $(HANDOFF_TOP_FINAL)_$*.spef $(HANDOFF_TOP_FINAL).spef) || { echo "$$spef"; exit 1; }; \
	  echo "handoff: top timing view of release $(HANDOFF_RELEASE) at $*, wires from $$spef," \
	    "log in $(HANDOFF_LOGS)/views_$*.log"; \
	  $(HANDOFF_TOP_ENV) CORNERS=$* VIEW=$* FLOW_SDC=$(HANDOFF_VIEW_SDC) VIEW_SPEF=$$spef \
	    $(call layout,$(HANDOFF_LOGS)/views_$*.log,$(TOP_FLOW)/views.tcl) > /dev/null \
	  && echo "timed on the wires of $$spef" > $@.wires

$(HANDOFF_TOP_VIEWS): $(HANDOFF)/%: $(HANDOFF_TOP_BUILD)/% $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) view $< $@ --notes $(HANDOFF_NOTES) --detail $<.wires \
	  --generator "make handoff (flow/corner_detector/views.tcl)"

# Constraints without input drivers, which the timing views would count into every arc
$(HANDOFF_VIEW_SDC): $(call stamps,$(HANDOFF_TOP_SDC_FILES)) $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --source $(HANDOFF_TOP_SDC) --drop set_driving_cell \
	  --generator "make handoff (flow/lib/handoff.py)"

# Copy each level's GDS, the one its last sign-off run judged
$(HANDOFF)/corner_strip.gds: $(HANDOFF_WORK)/corner_strip.inputs $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $(HANDOFF_STRIP_BUILD)/final.gds $@ --report $(HANDOFF_STRIP_SIGNOFF)/report.json \
	  --def $(HANDOFF_STRIP_BUILD)/final.def --notes $(HANDOFF_NOTES)

$(HANDOFF)/corner_detector.gds: $(HANDOFF_WORK)/corner_detector.inputs $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $(HANDOFF_TOP_LAYOUT)/final.gds $@ --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	  --def $(HANDOFF_TOP_LAYOUT)/final.def --notes $(HANDOFF_NOTES)

# Write each level's netlists, with and without supply pins
HANDOFF_NETLIST_SCRIPT := $(call stamps,flow/lib/netlists.tcl)

$(HANDOFF)/corner_strip.v $(HANDOFF)/corner_strip.pg.v &: $(HANDOFF_WORK)/corner_strip.inputs $(HANDOFF_NETLIST_SCRIPT)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "handoff: partition netlists, log in $(HANDOFF_LOGS)/strip_netlists.log"
	@$(STRIP_ENV) STAGE=$(HANDOFF_STRIP_BUILD)/final.odb NETLIST=$(HANDOFF)/corner_strip.v PG_NETLIST=$(HANDOFF)/corner_strip.pg.v \
	  $(call layout,$(HANDOFF_LOGS)/strip_netlists.log,flow/lib/netlists.tcl) > /dev/null
	@for file in corner_strip.v corner_strip.pg.v; do $(HANDOFF_TOOL) note $(HANDOFF)/$$file --notes $(HANDOFF_NOTES) \
	  "$(HANDOFF_STRIP_BUILD)/final.odb, written by flow/lib/netlists.tcl"; done

$(HANDOFF)/corner_detector.v $(HANDOFF)/corner_detector.pg.v &: $(HANDOFF_WORK)/corner_detector.inputs \
    $(HANDOFF_NETLIST_SCRIPT)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "handoff: top netlists of release $(HANDOFF_RELEASE), log in $(HANDOFF_LOGS)/top_netlists.log"
	@$(HANDOFF_TOP_ENV) NETLIST=$(HANDOFF)/corner_detector.v PG_NETLIST=$(HANDOFF)/corner_detector.pg.v \
	  $(call layout,$(HANDOFF_LOGS)/top_netlists.log,flow/lib/netlists.tcl) > /dev/null
	@for file in corner_detector.v corner_detector.pg.v; do $(HANDOFF_TOOL) note $(HANDOFF)/$$file --notes $(HANDOFF_NOTES) \
	  "$(HANDOFF_TOP_FINAL).odb, written by flow/lib/netlists.tcl"; done

# Copy sign-off's parasitics of the slow and fast corners, from a run that judged this very layout
$(HANDOFF)/corner_strip_%.spef: $(HANDOFF_WORK)/corner_strip.inputs $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $(HANDOFF_STRIP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef $@ \
	  --report $(HANDOFF_STRIP_SIGNOFF)/report.json --def $(HANDOFF_STRIP_BUILD)/final.def --notes $(HANDOFF_NOTES)

$(HANDOFF)/corner_detector_%.spef: $(HANDOFF_WORK)/corner_detector.inputs $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef $@ \
	  --report $(HANDOFF_TOP_SIGNOFF)/report.json --def $(HANDOFF_TOP_LAYOUT)/final.def --notes $(HANDOFF_NOTES)

# Concatenate the constraints of each mode that sign-off times, with each clock arrival call marked
$(HANDOFF_WORK)/corner_strip_%_calls.sdc: $(call stamps,$(HANDOFF_STRIP_SDC_FILES) $(HANDOFF_STRIP_CONFIG)) $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --toml $(HANDOFF_STRIP_CONFIG) --mode $* --mark \
	  --generator "make handoff (flow/lib/handoff.py)"

$(HANDOFF_WORK)/corner_detector_%_calls.sdc: $(call stamps,$(HANDOFF_TOP_SDC_FILES) constraints/corner_detector_shift.sdc \
    $(HANDOFF_TOP_CONFIG)) $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --toml $(HANDOFF_TOP_CONFIG) --mode $* --mark \
	  --generator "make handoff (flow/lib/handoff.py)"

# Resolve the calls on each level's final layout with sign-off's parasitics at every corner, so that the
# hand-off constraints source nothing. The top's reference pins come from the layout of its release.
HANDOFF_STRIP_LAYOUT ?= $(HANDOFF_STRIP_BUILD)
HANDOFF_PROCEDURES := $(TOP_SIGNOFF_DIR)/sdc.tcl
HANDOFF_REFERENCE_SCRIPT := $(call stamps,flow/lib/reference_pins.tcl flow/lib/annotation.tcl flow/lib/setup.tcl)
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(call handoff_corner,$(corner)).spef)
.PRECIOUS: $(foreach level,corner_strip corner_detector,$(HANDOFF_WORK)/$(level)_%_calls.sdc $(HANDOFF_WORK)/$(level)_%.references)

# Time with the cell libraries that sign-off reads, the platform's, because the kit's copies of another
# revision move the clock arrivals by fractions of a picosecond and with them the choice of register:
# $(call handoff_reference_env,LAYOUT,SIGNOFF)
handoff_reference_env = KIT_SLOW_LIB=$(call handoff_kit_lib,slow) KIT_TYP_LIB=$(call handoff_kit_lib,typ) \
  KIT_FAST_LIB=$(call handoff_kit_lib,fast) CORNERS="$(HANDOFF_CORNERS)" REFERENCE_DEF=$(1)/final.def \
  REFERENCE_SPEFS="$(call handoff_spefs,$(2))"

$(HANDOFF_WORK)/corner_strip_references.inputs: FORCE
	@$(HANDOFF_TOOL) inputs $@ --required $(HANDOFF_STRIP_LAYOUT)/final.def $(HANDOFF_STRIP_SIGNOFF)/report.json \
	  $(call handoff_spefs,$(HANDOFF_STRIP_SIGNOFF))

$(HANDOFF_WORK)/corner_detector_references.inputs: FORCE
	@$(HANDOFF_TOOL) inputs $@ --required $(HANDOFF_TOP_LAYOUT)/final.def $(HANDOFF_TOP_SIGNOFF)/report.json \
	  $(call handoff_spefs,$(HANDOFF_TOP_SIGNOFF)) $(HANDOFF_STRIP_BUILD)/corner_strip.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STRIP_BUILD)/corner_strip_$(corner).lib)

$(HANDOFF_WORK)/corner_strip_%.references: $(HANDOFF_WORK)/corner_strip_%_calls.sdc \
    $(HANDOFF_WORK)/corner_strip_references.inputs $(HANDOFF_REFERENCE_SCRIPT)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_TOOL) judged $(HANDOFF_STRIP_SIGNOFF)/report.json $(HANDOFF_STRIP_LAYOUT)/final.def
	@echo "handoff: partition $* references, log in $(HANDOFF_LOGS)/corner_strip_$*.log"
	@$(STRIP_ENV) $(call handoff_reference_env,$(HANDOFF_STRIP_LAYOUT),$(HANDOFF_STRIP_SIGNOFF)) REFERENCE_SDC=$< \
	  REFERENCE_CALLS=$@ $(call layout,$(HANDOFF_LOGS)/corner_strip_$*.log,flow/lib/reference_pins.tcl) \
	  > /dev/null || { grep -h 'references: FAIL' $(HANDOFF_LOGS)/corner_strip_$*.log; exit 1; }

$(HANDOFF_WORK)/corner_detector_%.references: $(HANDOFF_WORK)/corner_detector_%_calls.sdc \
    $(HANDOFF_WORK)/corner_detector_references.inputs $(HANDOFF_REFERENCE_SCRIPT)
	@mkdir -p $(HANDOFF_LOGS)
	@$(HANDOFF_TOOL) judged $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TOP_LAYOUT)/final.def
	@echo "handoff: top $* references of release $(HANDOFF_RELEASE), log in $(HANDOFF_LOGS)/corner_detector_$*.log"
	@$(HANDOFF_TOP_ENV) $(call handoff_reference_env,$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_SIGNOFF)) REFERENCE_SDC=$< \
	  REFERENCE_CALLS=$@ $(call layout,$(HANDOFF_LOGS)/corner_detector_$*.log,flow/lib/reference_pins.tcl) \
	  > /dev/null || { grep -h 'references: FAIL' $(HANDOFF_LOGS)/corner_detector_$*.log; exit 1; }

# Write each mode's constraints with the calls replaced by what they resolved to
$(HANDOFF)/corner_strip_%.sdc: $(HANDOFF_WORK)/corner_strip_%.references $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --toml $(HANDOFF_STRIP_CONFIG) --mode $* --references $< \
	  --procedures $(HANDOFF_PROCEDURES) --layout $(HANDOFF_STRIP_LAYOUT)/final.def --parasitics $(HANDOFF_STRIP_SIGNOFF) \
	  --notes $(HANDOFF_NOTES) --generator "make handoff (flow/lib/handoff.py, flow/lib/reference_pins.tcl)"

$(HANDOFF)/corner_detector_%.sdc: $(HANDOFF_WORK)/corner_detector_%.references $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --toml $(HANDOFF_TOP_CONFIG) --mode $* --references $< \
	  --procedures $(HANDOFF_PROCEDURES) --layout $(HANDOFF_TOP_LAYOUT)/final.def --parasitics $(HANDOFF_TOP_SIGNOFF) \
	  --notes $(HANDOFF_NOTES) --generator "make handoff (flow/lib/handoff.py, flow/lib/reference_pins.tcl)"

# Copy the readout macro's views as the project wrote them
$(HANDOFF)/event_readout.lef: views/event_readout.lef $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $< $@ --notes $(HANDOFF_NOTES)

$(HANDOFF)/event_readout_%.lib: views/event_readout_%.lib $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $< $@ --notes $(HANDOFF_NOTES)

$(HANDOFF)/event_readout.sv: rtl/top/event_readout.sv $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) copy $< $@ --notes $(HANDOFF_NOTES)

# Read every view back once. Flat timing of the hand-off's own netlists and parasitics, without derates, is the
# reference for the top's timing model.
HANDOFF_CHECK_SDC := $(HANDOFF_CHECKS)/corner_detector_func_check.sdc
HANDOFF_READBACK := python3 tests/handoff/readback.py

# Expected macro views, supply pins (NAME:USE:LAYER:EDGES) and macros (MASTER:COUNT) of each level
HANDOFF_LEFS_corner_strip := $(STRIP_BANK_LEF)
HANDOFF_SUPPLIES_corner_strip := VDD:POWER:TopMetal1: VSS:GROUND:TopMetal1:
HANDOFF_MACROS_corner_strip := $(STRIP_BANK):4
HANDOFF_LEFS_corner_detector := $(TOP_SRAM) views/event_readout.lef $(HANDOFF)/corner_strip.lef
HANDOFF_SUPPLIES_corner_detector := VDD:POWER:TopMetal2:west+east VSS:GROUND:TopMetal2:west+east \
  VDD_RO:POWER:TopMetal2:north VSS_RO:GROUND:TopMetal2:north
HANDOFF_MACROS_corner_detector := corner_strip:4 RM_IHPSG13_2P_512x32_c2_bm_bist:4 event_readout:1

# Read back a level's abstract and netlists, and a timing view: $(call handoff_level,RESULTS,LEVEL,ABSTRACT)
# and $(call handoff_liberty,RESULTS,LEVEL,LIBERTY,CORNER)
handoff_level = $(HANDOFF_READBACK) --results $(1) level --level $(2) --abstract $(3) \
  --netlist $(HANDOFF)/$(2).v --supply-netlist $(HANDOFF)/$(2).pg.v --lefs "$(HANDOFF_KIT_LEFS) $(HANDOFF_LEFS_$(2))" \
  --supplies "$(HANDOFF_SUPPLIES_$(2))" --macros "$(HANDOFF_MACROS_$(2))"
handoff_liberty = $(HANDOFF_READBACK) --results $(1) liberty --level $(2) --liberty $(3) --corner $(4) \
  --netlist $(HANDOFF)/$(2).v --kit-lib $(call handoff_kit_lib,$(4)) --clock clk

# Read a level's constraints on its netlist, with the macros by their slow views: $(call handoff_sdc,RESULTS,LEVEL,SDC)
HANDOFF_LIBS_corner_strip := $(call handoff_kit_lib,slow) $(STRIP_BANK_LIB)
HANDOFF_LIBS_corner_detector := $(call handoff_kit_lib,slow) $(TOP_SRAM_LIB) views/event_readout_slow_1p08V_125C.lib \
  $(HANDOFF)/corner_strip_slow.lib
handoff_sdc = $(HANDOFF_READBACK) --results $(1) constraints --level $(2) --sdc $(3) --netlist $(HANDOFF)/$(2).v \
  --libs "$(HANDOFF_LIBS_$(2))"

$(HANDOFF_CHECK_SDC): $(call stamps,$(HANDOFF_TOP_SDC_FILES)) $(HANDOFF_STAMP)
	@$(HANDOFF_TOOL) constraints $@ --source $(HANDOFF_TOP_SDC) --drop set_timing_derate \
	  --generator "make handoff (flow/lib/handoff.py)"

handoff_flat = FLAT_CORNER=$(1) FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(HANDOFF_CHECK_SDC) \
  FLAT_TOP_NETLIST=$(HANDOFF)/corner_detector.v FLAT_STRIP_NETLIST=$(HANDOFF)/corner_strip.v \
  FLAT_TOP_SPEF=$(HANDOFF)/corner_detector_$(1).spef FLAT_STRIP_SPEF=$(HANDOFF)/corner_strip_$(1).spef \
  FLAT_REPORTS=$(HANDOFF_CHECKS)/flat $(call layout,$(HANDOFF_CHECKS)/flat/func_$(1).log,flow/flat_timing.tcl) > /dev/null

HANDOFF_MANIFEST = $(HANDOFF_TOOL) manifest $(HANDOFF)/MANIFEST.rst --folder $(HANDOFF) --notes $(HANDOFF_NOTES) \
  --results $(HANDOFF_CHECKS)/results/results.json --release $(HANDOFF_RELEASE) --top $(HANDOFF_TOP_FINAL).odb \
  --config $(HANDOFF_TOP_CONFIG) --signoff corner_strip=$(HANDOFF_STRIP_SIGNOFF)/report.json,$(HANDOFF_STRIP_BUILD)/final.def \
  corner_detector=$(HANDOFF_TOP_SIGNOFF)/report.json,$(HANDOFF_TOP_LAYOUT)/final.def

# Compare the top's views with the committed ones of the release before: the pins and outline must stay, and
# the arcs that came, went or moved are listed
HANDOFF_PREVIOUS := $(HANDOFF_PREVIOUS_$(HANDOFF_RELEASE))
HANDOFF_CHANGES := $(HANDOFF_CHECKS)/release_changes.txt
handoff_release = $(HANDOFF_READBACK) --results $(1) release --level corner_detector --views $(2) --previous $(3) \
  --previous-release $(4) --report $(5)

# Compare both levels' scan chains with those of the release named by HANDOFF_CHAINS_PREVIOUS_<release>: every
# chain must trace end to end in both and run between the same ports, and the lengths are reported
HANDOFF_CHAINS_PREVIOUS_1.3 := 1.2
HANDOFF_CHAINS_STRIP_1.2 := build/handoff/1.2/corner_strip.v
HANDOFF_CHAINS_TOP_1.2 := build/handoff/1.2/corner_detector.v
HANDOFF_CHAINS_PREVIOUS_1.4 := 1.3
HANDOFF_CHAINS_STRIP_1.3 := build/handoff/1.3/corner_strip.v
HANDOFF_CHAINS_TOP_1.3 := build/handoff/1.3/corner_detector.v
HANDOFF_CHAINS_PREVIOUS_1.4.1 := 1.3

# A metal-only release lists the masks that differ from the release it changes, by an XOR of the two tops' GDS,
# layer by layer, and takes the partition's GDS of that release byte for byte
HANDOFF_MASKS_1.4 := 1.3
HANDOFF_MASKS := $(HANDOFF_MASKS_$(HANDOFF_RELEASE))
HANDOFF_MASK_LIST := $(HANDOFF_COMMITTED)/mask_list.txt
HANDOFF_MASK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
HANDOFF_MASK_CHECK = echo "handoff: masks against release $(HANDOFF_MASKS), list in $(HANDOFF)/mask_list.txt"; \
  $(call handoff_masks,$(HANDOFF)/mask_list.txt) || status=1; \
  cmp -s $(HANDOFF)/mask_list.txt $(HANDOFF_MASK_LIST) && echo "handoff: the mask list equals $(HANDOFF_MASK_LIST)" \
    || { echo "handoff: FAIL: the mask list differs from $(HANDOFF_MASK_LIST)"; status=1; }; \
  cmp -s $(HANDOFF_FOLDER_$(HANDOFF_MASKS))/corner_strip.gds $(HANDOFF)/corner_strip.gds \
    && echo "handoff: the partition GDS is release $(HANDOFF_MASKS)'s, byte for byte" \
    || { echo "handoff: FAIL: the partition GDS differs from release $(HANDOFF_MASKS)'s"; status=1; };
handoff_masks = $(PYTHON_EXE) flow/lib/gds_xor.py --before $(HANDOFF_FOLDER_$(HANDOFF_MASKS))/corner_detector.gds \
  --after $(HANDOFF)/corner_detector.gds --top corner_detector --layer-map $(TOP_PLATFORM)/sg13g2.map \
  --allowed $(HANDOFF_MASK_LAYERS) --out $(1)
HANDOFF_CHAINS_PREVIOUS := $(HANDOFF_CHAINS_PREVIOUS_$(HANDOFF_RELEASE))
HANDOFF_CHAINS_REPORT := $(HANDOFF_CHECKS)/scan_chains.txt
handoff_chains = $(HANDOFF_READBACK) --results $(1) chains --release $(HANDOFF_RELEASE) \
  --netlists corner_strip=$(HANDOFF)/corner_strip.v corner_detector=$(HANDOFF)/corner_detector.v \
  --previous-release $(HANDOFF_CHAINS_PREVIOUS) \
  --previous-netlists corner_strip=$(HANDOFF_CHAINS_STRIP_$(HANDOFF_CHAINS_PREVIOUS)) \
  corner_detector=$(HANDOFF_CHAINS_TOP_$(HANDOFF_CHAINS_PREVIOUS)) --report $(HANDOFF_CHAINS_REPORT)

# One result a view and a constraint file, one more for each abstract's second netlist, one a model corner,
# one for the comparison with the release before, and one for the scan chains where a release names one
HANDOFF_CHECK_COUNT := $(words $(HANDOFF_STRIP_VIEWS) $(HANDOFF_TOP_VIEWS) corner_strip corner_detector slow fast \
  $(HANDOFF_MODES_strip) $(HANDOFF_MODES_top) $(HANDOFF_PREVIOUS) $(HANDOFF_CHAINS_PREVIOUS))

handoff: $(HANDOFF_FILES) $(HANDOFF_CHECK_SDC)
	@rm -rf $(HANDOFF_CHECKS)/results $(HANDOFF_CHECKS)/flat
	@mkdir -p $(HANDOFF_CHECKS)/flat
	@echo "handoff: release $(HANDOFF_RELEASE) of the top from $(HANDOFF_TOP_FINAL).odb, checks in $(HANDOFF_CHECKS)"
	@$(foreach level,corner_strip corner_detector, \
	    $(call handoff_level,$(HANDOFF_CHECKS)/results,$(level),$(HANDOFF)/$(level).lef); \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	      $(call handoff_liberty,$(HANDOFF_CHECKS)/results,$(level),$(HANDOFF)/$(level)_$(corner).lib,$(corner));)) \
	  $(foreach mode,$(HANDOFF_MODES_strip),$(call handoff_sdc,$(HANDOFF_CHECKS)/results,corner_strip,$(HANDOFF)/corner_strip_$(mode).sdc);) \
	  $(foreach mode,$(HANDOFF_MODES_top),$(call handoff_sdc,$(HANDOFF_CHECKS)/results,corner_detector,$(HANDOFF)/corner_detector_$(mode).sdc);) \
	  $(foreach corner,slow fast, \
	    echo "handoff: flat timing at $(corner), log in $(HANDOFF_CHECKS)/flat/func_$(corner).log"; \
	    $(call handoff_flat,$(corner)) || grep -h '^flat: FAIL' $(HANDOFF_CHECKS)/flat/func_$(corner).log; \
	    $(HANDOFF_READBACK) --results $(HANDOFF_CHECKS)/results model --corner $(corner) \
	      --model-lib $(HANDOFF)/corner_detector_$(corner).lib --netlist $(HANDOFF)/corner_detector.v \
	      --kit-lib $(call handoff_kit_lib,$(corner)) --sdc $(HANDOFF)/corner_detector_func.sdc \
	      --flat-ports $(HANDOFF_CHECKS)/flat/func_$(corner).ports.txt \
	      --flat-log $(HANDOFF_CHECKS)/flat/func_$(corner).log --flat-files $(addprefix $(HANDOFF)/,corner_detector.v \
	        corner_strip.v corner_detector_$(corner).spef corner_strip_$(corner).spef);) \
	  $(if $(HANDOFF_PREVIOUS),$(call handoff_release,$(HANDOFF_CHECKS)/results,$(HANDOFF), \
	    $(HANDOFF_COMMITTED_$(HANDOFF_PREVIOUS)),$(HANDOFF_PREVIOUS),$(HANDOFF_CHANGES));) \
	  $(if $(HANDOFF_CHAINS_PREVIOUS),$(call handoff_chains,$(HANDOFF_CHECKS)/results);) \
	  $(HANDOFF_READBACK) --results $(HANDOFF_CHECKS)/results summary --expect $(HANDOFF_CHECK_COUNT); status=$$?; \
	  $(if $(HANDOFF_MASKS),$(HANDOFF_MASK_CHECK)) \
	  $(HANDOFF_MANIFEST) || status=1; \
	  exit $$status

# Build the views that sign-off compares with the committed ones, one level at a time. Release 1.0's top
# views go to their own folder, for the sign-off run of that release.
handoff-strip-views: $(HANDOFF_STRIP_VIEWS)
handoff-top-views: $(HANDOFF_TOP_VIEWS)
handoff-views: handoff-strip-views handoff-top-views

handoff-top-views-1.0:
	@$(MAKE) --no-print-directory handoff-top-views HANDOFF_RELEASE=1.0

# Copy the checked views over the committed ones: the partition's to views/, or to its release's folder where it has
# a layout of its own, and the top's to its release's folder
HANDOFF_UPDATES := $(foreach view,$(notdir $(HANDOFF_STRIP_VIEWS)),$(HANDOFF_STRIP_COMMITTED)/$(view)) \
  $(foreach view,$(notdir $(HANDOFF_TOP_VIEWS)),$(HANDOFF_COMMITTED)/$(view)) $(if $(HANDOFF_MASKS),$(HANDOFF_MASK_LIST))

handoff-update: handoff
	@for view in $(HANDOFF_UPDATES); do built=$(HANDOFF)/$$(basename $$view); \
	  cmp -s $$built $$view && echo "handoff-update: $$view unchanged" || \
	  { mkdir -p $$(dirname $$view) && cp $$built $$view && echo "handoff-update: $$view updated"; }; done

# Show that the read-back fails on damaged views: the top's abstract without VDD_RO, the slow Liberty cut in
# half, the slow Liberty handed off as the fast one, func constraints that name a port the top lacks, func
# constraints that source a missing file, the timing views' func constraints, which source sign-off's
# procedures, the fast timing model judged against the slow flat timing of the last make handoff, and the
# top's views with the clk pin moved by one track against the hand-off's own
handoff-negative: $(HANDOFF)/corner_strip.lef $(HANDOFF)/corner_strip_slow.lib $(HANDOFF_TOP_VIEWS) \
    $(addprefix $(HANDOFF)/corner_detector,.v .pg.v _func.sdc) $(HANDOFF_VIEW_SDC)
	@rm -rf $(HANDOFF_NEGATIVE)
	@mkdir -p $(HANDOFF_NEGATIVE)/moved
	@cp $(filter %.lib,$(HANDOFF_TOP_VIEWS)) $(HANDOFF_NEGATIVE)/moved
	@awk '/^  PIN clk$$/ { inside = 1 } inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } \
	  { print }' $(HANDOFF)/corner_detector.lef > $(HANDOFF_NEGATIVE)/moved/corner_detector.lef
	@awk '/^  PIN VDD_RO$$/ { skip = 1 } !skip { print } /^  END VDD_RO$$/ { skip = 0 }' $(HANDOFF)/corner_detector.lef \
	  > $(HANDOFF_NEGATIVE)/corner_detector.lef
	@head -c $$(( $$(stat -c %s $(HANDOFF)/corner_detector_slow.lib) / 2 )) $(HANDOFF)/corner_detector_slow.lib \
	  > $(HANDOFF_NEGATIVE)/corner_detector_slow.lib
	@sed 's/score_ready/score_ready_gone/' $(HANDOFF)/corner_detector_func.sdc > $(HANDOFF_NEGATIVE)/corner_detector_func.sdc
	@sed '1a source $(HANDOFF_NEGATIVE)/missing.tcl' $(HANDOFF)/corner_detector_func.sdc \
	  > $(HANDOFF_NEGATIVE)/corner_detector_func_sourced.sdc
	@failed=0; \
	  if $(call handoff_level,$(HANDOFF_NEGATIVE)/lef,corner_detector,$(HANDOFF_NEGATIVE)/corner_detector.lef) \
	    > $(HANDOFF_NEGATIVE)/lef.log; then echo "handoff-negative: FAIL: the abstract without VDD_RO passed"; failed=1; \
	  else echo "handoff-negative: the abstract without VDD_RO fails: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/lef.log)"; fi; \
	  if $(call handoff_liberty,$(HANDOFF_NEGATIVE)/cut,corner_detector,$(HANDOFF_NEGATIVE)/corner_detector_slow.lib,slow) \
	    > $(HANDOFF_NEGATIVE)/cut.log; then echo "handoff-negative: FAIL: the cut Liberty passed"; failed=1; \
	  else echo "handoff-negative: the cut Liberty fails: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/cut.log)"; fi; \
	  if $(call handoff_liberty,$(HANDOFF_NEGATIVE)/corner,corner_detector,$(HANDOFF)/corner_detector_slow.lib,fast) \
	    > $(HANDOFF_NEGATIVE)/corner.log; then echo "handoff-negative: FAIL: the slow Liberty passed as the fast one"; failed=1; \
	  else echo "handoff-negative: the slow Liberty as the fast one fails: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/corner.log)"; fi; \
	  if $(call handoff_sdc,$(HANDOFF_NEGATIVE)/sdc,corner_detector,$(HANDOFF_NEGATIVE)/corner_detector_func.sdc) \
	    > $(HANDOFF_NEGATIVE)/sdc.log; then echo "handoff-negative: FAIL: constraints on a missing port passed"; failed=1; \
	  else echo "handoff-negative: constraints on a missing port fail: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/sdc.log)"; fi; \
	  if $(call handoff_sdc,$(HANDOFF_NEGATIVE)/sourced,corner_detector,$(HANDOFF_NEGATIVE)/corner_detector_func_sourced.sdc) \
	    > $(HANDOFF_NEGATIVE)/sourced.log; then echo "handoff-negative: FAIL: constraints that source a missing file passed"; failed=1; \
	  else echo "handoff-negative: constraints that source a missing file fail: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/sourced.log)"; fi; \
	  if $(call handoff_sdc,$(HANDOFF_NEGATIVE)/procedures,corner_detector,$(HANDOFF_VIEW_SDC)) \
	    > $(HANDOFF_NEGATIVE)/procedures.log; then echo "handoff-negative: FAIL: constraints that source sign-off's procedures passed"; failed=1; \
	  else echo "handoff-negative: constraints that source sign-off's procedures fail: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/procedures.log)"; fi; \
	  if $(HANDOFF_READBACK) --results $(HANDOFF_NEGATIVE)/model model --corner slow \
	      --model-lib $(HANDOFF)/corner_detector_fast.lib --netlist $(HANDOFF)/corner_detector.v \
	      --kit-lib $(call handoff_kit_lib,slow) --sdc $(HANDOFF)/corner_detector_func.sdc \
	      --flat-ports $(HANDOFF_CHECKS)/flat/func_slow.ports.txt --flat-log $(HANDOFF_CHECKS)/flat/func_slow.log \
	    > $(HANDOFF_NEGATIVE)/model.log; then echo "handoff-negative: FAIL: the fast model passed against slow flat timing"; failed=1; \
	  else echo "handoff-negative: the fast model against slow flat timing fails: $$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/model.log)"; fi; \
	  if $(call handoff_release,$(HANDOFF_NEGATIVE)/release,$(HANDOFF_NEGATIVE)/moved,$(HANDOFF),$(HANDOFF_RELEASE), \
	      $(HANDOFF_NEGATIVE)/release_changes.txt) > $(HANDOFF_NEGATIVE)/release.log; \
	    then echo "handoff-negative: FAIL: the views with clk moved passed"; failed=1; \
	  else echo "handoff-negative: the views with clk moved fail:" \
	    "$$(grep -m1 'FAIL' $(HANDOFF_NEGATIVE)/release.log)"; fi; \
	  exit $$failed

HANDOFF_TARGETS := handoff handoff-views handoff-strip-views handoff-top-views handoff-top-views-1.0 handoff-update \
  handoff-negative
TARGETS += $(HANDOFF_TARGETS)
.PHONY: $(HANDOFF_TARGETS)
