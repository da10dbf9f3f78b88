# Whole sign-off of both levels

SIGNOFF_CORES ?= 8

# Judge a release with SIGNOFF_FLAGS=--release, which fails any open item
SIGNOFF_FLAGS ?=

# Sign-off's extraction of the top, run alone ahead of its views
TOP_EXTRACTION := build/signoff_extraction/corner_detector

# Rebuild each level to GDS and its hand-off views, run the sign-off command on it, then the project's own
# checks and the whole hand-off, which takes sign-off's parasitics. The top's timing views are written on
# sign-off's extraction, so that step runs before them, or the views would differ from the committed ones.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory strip-signoff-files || failed="$$failed strip-layout"; \
	$(MAKE) --no-print-directory handoff-strip-views || failed="$$failed strip-views"; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip.toml || failed="$$failed strip-signoff"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-layout"; \
	signoff run -j $(SIGNOFF_CORES) --only parasitics --out $(TOP_EXTRACTION) signoff/corner_detector.toml \
	  || failed="$$failed top-extraction"; \
	$(MAKE) --no-print-directory handoff-top-views HANDOFF_TOP_SIGNOFF=$(TOP_EXTRACTION) || failed="$$failed top-views"; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector.toml || failed="$$failed top-signoff"; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran; see each verdict above"

TARGETS += signoff
.PHONY: signoff
