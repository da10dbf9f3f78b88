# Whole sign-off of both levels

SIGNOFF_CORES ?= 8

# Rebuild each level to GDS, run the sign-off command on it, then the project's own checks
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory strip-signoff-files || failed="$$failed strip-layout"; \
	signoff run -j $(SIGNOFF_CORES) signoff/corner_strip.toml || failed="$$failed strip-signoff"; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-layout"; \
	signoff run -j $(SIGNOFF_CORES) signoff/corner_detector.toml || failed="$$failed top-signoff"; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran; see each verdict above"

TARGETS += signoff
.PHONY: signoff
