# Whole sign-off of both levels

SIGNOFF_CORES ?= 8

# Judge a release with SIGNOFF_FLAGS=--release, which fails any open item
SIGNOFF_FLAGS ?=

# Rebuild each level to GDS and its hand-off views, run the sign-off command on it, then the project's own
# checks and the whole hand-off, which takes sign-off's parasitics
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory strip-signoff-files || failed="$$failed strip-layout"; \
	$(MAKE) --no-print-directory handoff-strip-views || failed="$$failed strip-views"; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_strip.toml || failed="$$failed strip-signoff"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-layout"; \
	$(MAKE) --no-print-directory handoff-top-views || failed="$$failed top-views"; \
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/corner_detector.toml || failed="$$failed top-signoff"; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran; see each verdict above"

TARGETS += signoff
.PHONY: signoff
