# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR ?= rumur
MODEL_MISSING := rumur not found, install the Debian package rumur
comma := ,

# Window model sizes, which check in under three minutes as they stand
WINDOW_PIXELS ?= 3
WINDOW_MESSAGES ?= 4
WINDOW_WRITE_DEPTH ?= 2

# Halo model sizes, which check in about four minutes as they stand
HALO_MESSAGES ?= 4
HALO_JOB_DEPTH ?= 1
HALO_UPDATE_DEPTH ?= 2
HALO_WRITE_DEPTH ?= 2

# Sizes of the order model in the deadlock sweep
SWEEP_EVENTS ?= 5
SWEEP_DEPTHS ?= 1 2 3

# Build verifier $(1) from source $(2) with sed edits $(3) and $(4) threads
define model_build
	@command -v $(RUMUR) > /dev/null || { echo "model $(1): $(MODEL_MISSING)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@echo "model $(1): generating the verifier"
	@$(RUMUR) --quiet --threads $(4) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@echo "model $(1): compiling"
	@$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Run one verifier, showing every millionth state, then covers, states and time
define model_run
	@echo "model $(1): exploring, log in $(MODEL_BUILD)/$(1).log"
	@start=$$(date +%s); \
	  : > $(MODEL_BUILD)/$(1).log; \
	  ./$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 & pid=$$!; \
	  tail -n +1 --pid=$$pid -f $(MODEL_BUILD)/$(1).log \
	    | grep --line-buffered -E '[0-9]000000 states explored' | sed -u 's/^[[:space:]]*/model $(1):   /'; \
	  wait $$pid; \
	  grep -E '^[[:space:]]*cover' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model $(1): /'; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' \
	    $(MODEL_BUILD)/$(1).log); \
	  echo "model $(1): $$states, $$(( $$(date +%s) - start )) s"
endef

# Pass only on a clean verdict
define model_verdict
	@if grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): passed"; \
	else \
	  sed -n '/following is the error trace/{n;n;p}' $(MODEL_BUILD)/$(1).log \
	    | sed 's/^[[:space:]]*/model $(1): error: /'; \
	  grep -E 'not hit|deadlock' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/model $(1): error: /'; \
	  echo "model $(1): FAILED, trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi
endef

# Check all three models
model: model-order model-window model-halo
	@echo "model: all three models passed"

model-order:
	$(call model_build,order,$(MODEL_SOURCE)/order.m,-e '',$(MODEL_THREADS))
	$(call model_run,order)
	$(call model_verdict,order)

WINDOW_EDITS = -e 's/^  PIXELS: .*;/  PIXELS: $(WINDOW_PIXELS);/' \
  -e 's/^  MESSAGES: .*;/  MESSAGES: $(WINDOW_MESSAGES);/' \
  -e 's/^  WRITE_DEPTH: .*;/  WRITE_DEPTH: $(WINDOW_WRITE_DEPTH);/'

model-window:
	$(call model_build,window,$(MODEL_SOURCE)/window.m,$(WINDOW_EDITS),$(MODEL_THREADS))
	$(call model_run,window)
	$(call model_verdict,window)

HALO_EDITS = -e 's/^  MESSAGES: .*;/  MESSAGES: $(HALO_MESSAGES);/' \
  -e 's/^  JOB_DEPTH: .*;/  JOB_DEPTH: $(HALO_JOB_DEPTH);/' \
  -e 's/^  UPDATE_DEPTH: .*;/  UPDATE_DEPTH: $(HALO_UPDATE_DEPTH);/' \
  -e 's/^  WRITE_DEPTH: .*;/  WRITE_DEPTH: $(HALO_WRITE_DEPTH);/'

model-halo:
	$(call model_build,halo,$(MODEL_SOURCE)/halo.m,$(HALO_EDITS),$(MODEL_THREADS))
	$(call model_run,halo)
	$(call model_verdict,halo)

# Show that merging only the writes still pending at the merge loses a write,
# first after a neighbour update and then after a job of the same strip.
# Two messages suffice, and one thread keeps each trace the shortest one.
UNFROZEN_EDITS := -e 's/^  FROZEN_LIST: .*;/  FROZEN_LIST: false;/' -e 's/^  MESSAGES: .*;/  MESSAGES: 2;/' \
  -e '/^cover/$(comma)$$d'
JOBS_ONLY_EDIT := -e 's/(offer -> (ready/(offer -> (job \& ready/'
WINDOW_ERROR := window differs from the surface in arrival order
UNFROZEN := without the frozen list
TRACE_FIELDS := ^(Rule|End)|^input\.(job|clear_pixel|set_pixel)|^write_fifo\[.\]\.count|^bank
TRACE_FIELDS := $(TRACE_FIELDS)|^stage\[.\]\.(valid|frozen\[.\]\.count|older)|^snapshot

# Print counterexample $(1), which must fail check $(2), as numbered edges with fields $(3)
define model_counterexample
	@if grep -qE '^[[:space:]]*($(2))$$' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): counterexample found, as expected:" \
	    "$$(sed -n '/following is the error trace/{n;n;p}' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"; \
	  sed -n '/^Rule/,/End of the error trace/p' $(MODEL_BUILD)/$(1).log \
	    | grep -E '$(3)' \
	    | grep -v ':Undefined$$' \
	    | awk '/^Rule/ { edge++; sub(/^Rule "cycle", /, ""); sub(/ fired\.$$/, ""); \
	                     print "edge " edge ": " $$0; next } \
	           /^End/ { print; next } \
	           { print "  " $$0 }'; \
	else \
	  echo "model $(1): FAILED, no counterexample $(4)"; exit 1; \
	fi
endef

# Show both counterexamples
model-fail:
	$(call model_build,window_unfrozen,$(MODEL_SOURCE)/window.m,$(UNFROZEN_EDITS),1)
	$(call model_run,window_unfrozen)
	$(call model_counterexample,window_unfrozen,$(WINDOW_ERROR),$(TRACE_FIELDS),$(UNFROZEN))
	$(call model_build,window_unfrozen_jobs,$(MODEL_SOURCE)/window.m,$(UNFROZEN_EDITS) $(JOBS_ONLY_EDIT),1)
	$(call model_run,window_unfrozen_jobs)
	$(call model_counterexample,window_unfrozen_jobs,$(WINDOW_ERROR),$(TRACE_FIELDS),$(UNFROZEN))

# Show that writing an update as soon as it is oldest in its halo queue, without
# waiting for the older jobs that reach the halo, breaks arrival order. Three
# messages suffice, and one thread keeps the trace the shortest one.
UNTAGGED_EDITS := -e 's/:= updates\[s\]\[0\]\.jobs_before = jobs_read\[s\];/:= true;/' \
  -e 's/^  MESSAGES: .*;/  MESSAGES: 3;/' -e '/^liveness/$(comma)$$d'
HALO_ERRORS := $(WINDOW_ERROR)|pixel written ahead of an older message
HALO_FIELDS := ^(Rule|End)|^(head|updates\[.\]\[.\])\.(sequence|clear_pixel|set_pixel|jobs_before)
HALO_FIELDS := $(HALO_FIELDS)|^(head_valid|update_count|jobs_arrived|jobs_read|flight_valid)
HALO_FIELDS := $(HALO_FIELDS)|^write_fifo\[.\]\.(count|entry\[.\]\.(pixel|sequence))|^bank

model-halo-fail:
	$(call model_build,halo_untagged,$(MODEL_SOURCE)/halo.m,$(UNTAGGED_EDITS),1)
	$(call model_run,halo_untagged)
	$(call model_counterexample,halo_untagged,$(HALO_ERRORS),$(HALO_FIELDS),without the halo tags)

# Check the order model for deadlock over every small size.
# Covers are dropped, since some cannot be reached at depth 1.
model-sweep:
	@command -v $(RUMUR) > /dev/null || { echo "model sweep: $(MODEL_MISSING)"; exit 1; }
	@failed=0; \
	for order in $(SWEEP_DEPTHS); do for queue in $(SWEEP_DEPTHS); do for slots in $(SWEEP_DEPTHS); do \
	  name=order_$${order}_$${queue}_$${slots}; \
	  mkdir -p $(MODEL_BUILD); \
	  sed -e 's/^  EVENTS: .*;/  EVENTS: $(SWEEP_EVENTS);/' -e "s/^  ORDER_DEPTH: .*;/  ORDER_DEPTH: $$order;/" \
	      -e "s/^  QUEUE_DEPTH: .*;/  QUEUE_DEPTH: $$queue;/" -e "s/^  RESULT_SLOTS: .*;/  RESULT_SLOTS: $$slots;/" \
	      -e '/^cover/,$$d' $(MODEL_SOURCE)/order.m > $(MODEL_BUILD)/$$name.m; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_BUILD)/$$name.log); \
	  if grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then verdict=passed; \
	  else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  echo "model sweep: events $(SWEEP_EVENTS), order FIFO $$order, queue $$queue, result slots $$slots:" \
	    "$$states states, $$verdict"; \
	done; done; done; \
	test $$failed -eq 0 || { echo "model sweep: $$failed sizes FAILED"; exit 1; }

TARGETS += model model-fail model-halo-fail model-sweep

.PHONY: model model-order model-window model-halo model-fail model-halo-fail model-sweep
