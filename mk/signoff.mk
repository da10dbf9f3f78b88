# Whole sign-off of both levels

SIGNOFF_CORES ?= 8

# Judge a release with SIGNOFF_FLAGS=--release, which fails any open item
SIGNOFF_FLAGS ?=

# Sign-off's extraction of each top, run alone ahead of its views
TOP_EXTRACTION := build/signoff_extraction/corner_detector
GRADE_EXTRACTION := build/signoff_extraction/corner_detector_125
R13_EXTRACTION := build/signoff_extraction/corner_detector_1_3
R141_EXTRACTION := build/signoff_extraction/corner_detector_1_4_1

# Run one step of the whole sign-off and note it when it fails: $(call signoff_step,NAME,COMMAND)
signoff_step = { $(2); } || failed="$$failed $(1)";

# Rebuild each level to GDS and its hand-off views, run the sign-off command on it, then the project's own
# checks. The partition comes first, then the release 1.0 top, then release 1.2, the 125 MHz grade: its
# partition configuration on the partition's layout, its own top and the top's hand-off. Release 1.3 follows,
# both levels of the grade laid out again with spare cells, with their spare checks and hand-off, and last
# release 1.4.1, release 1.4 with four defects mended, laid out again at both levels as release 1.3. Releases
# 1.1 and 1.4, ECOs on the layouts of releases 1.0 and 1.3, are judged at commit 4d1179d, where their stages
# run. Each top's timing views are written on sign-off's extraction, so that step runs before them, or the views
# would differ from the committed ones.
signoff:
	@failed=""; \
	$(call signoff_step,strip-layout,$(MAKE) --no-print-directory strip-signoff-files) \
	$(call signoff_step,strip-views,$(MAKE) --no-print-directory handoff-strip-views HANDOFF_RELEASE=1.1) \
	$(call signoff_step,strip-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip.toml) \
	$(call signoff_step,top-layout,$(MAKE) --no-print-directory top-gds) \
	$(call signoff_step,top-extraction,signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(TOP_EXTRACTION) \
	  signoff/corner_detector.toml) \
	$(call signoff_step,top-views,$(MAKE) --no-print-directory handoff-top-views HANDOFF_RELEASE=1.0 \
	  HANDOFF_TOP_SIGNOFF=$(TOP_EXTRACTION)) \
	$(call signoff_step,top-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector.toml) \
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing) \
	$(call signoff_step,checks,$(MAKE) --no-print-directory checks) \
	$(call signoff_step,grade-sources,$(MAKE) --no-print-directory grade-sources) \
	$(call signoff_step,grade-strip-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip_125.toml) \
	$(call signoff_step,grade-layout,$(MAKE) --no-print-directory grade-gds) \
	$(call signoff_step,grade-extraction,signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(GRADE_EXTRACTION) \
	  signoff/corner_detector_125.toml) \
	$(call signoff_step,grade-views,$(MAKE) --no-print-directory handoff-top-views HANDOFF_RELEASE=1.2 \
	  HANDOFF_TOP_SIGNOFF=$(GRADE_EXTRACTION)) \
	$(call signoff_step,grade-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector_125.toml) \
	$(call signoff_step,grade-flat-timing,$(MAKE) --no-print-directory grade-flat-timing) \
	$(call signoff_step,grade-checks,$(MAKE) --no-print-directory grade-checks) \
	$(call signoff_step,grade-handoff,$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.2) \
	$(call signoff_step,r13-strip-layout,$(MAKE) --no-print-directory r13-strip-signoff-files) \
	$(call signoff_step,r13-strip-views,$(MAKE) --no-print-directory handoff-strip-views HANDOFF_RELEASE=1.3) \
	$(call signoff_step,r13-strip-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip_1_3.toml) \
	$(call signoff_step,r13-layout,$(MAKE) --no-print-directory r13-gds) \
	$(call signoff_step,r13-extraction,signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(R13_EXTRACTION) \
	  signoff/corner_detector_1_3.toml) \
	$(call signoff_step,r13-views,$(MAKE) --no-print-directory handoff-top-views HANDOFF_RELEASE=1.3 \
	  HANDOFF_TOP_SIGNOFF=$(R13_EXTRACTION)) \
	$(call signoff_step,r13-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector_1_3.toml) \
	$(call signoff_step,r13-flat-timing,$(MAKE) --no-print-directory r13-flat-timing) \
	$(call signoff_step,r13-checks,$(MAKE) --no-print-directory r13-checks) \
	$(call signoff_step,r13-spare-check,$(MAKE) --no-print-directory r13-spare-check) \
	$(call signoff_step,r13-handoff,$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.3) \
	$(call signoff_step,r141-strip-layout,$(MAKE) --no-print-directory r141-strip-signoff-files) \
	$(call signoff_step,r141-strip-views,$(MAKE) --no-print-directory handoff-strip-views HANDOFF_RELEASE=1.4.1) \
	$(call signoff_step,r141-strip-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip_1_4_1.toml) \
	$(call signoff_step,r141-layout,$(MAKE) --no-print-directory r141-gds) \
	$(call signoff_step,r141-extraction,signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(R141_EXTRACTION) \
	  signoff/corner_detector_1_4_1.toml) \
	$(call signoff_step,r141-views,$(MAKE) --no-print-directory handoff-top-views HANDOFF_RELEASE=1.4.1 \
	  HANDOFF_TOP_SIGNOFF=$(R141_EXTRACTION)) \
	$(call signoff_step,r141-signoff,signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector_1_4_1.toml) \
	$(call signoff_step,r141-flat-timing,$(MAKE) --no-print-directory r141-flat-timing) \
	$(call signoff_step,r141-checks,$(MAKE) --no-print-directory r141-checks) \
	$(call signoff_step,r141-spare-check,$(MAKE) --no-print-directory r141-spare-check) \
	$(call signoff_step,r141-handoff,$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.4.1) \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran; see each verdict above"

TARGETS += signoff
.PHONY: signoff
