# Patched sources of the releases

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(shell git ls-files rtl tb model design.json 2>/dev/null)

# Copy the frozen sources into a folder, apply patches in the order given, and write the design description
# with the copy's paths: $(call patch_sources,TAG,FOLDER,PATCHES)
define patch_sources
	@rm -rf $(2)/src
	@mkdir -p $(2)/src
	@cp --parents $(ECO_ORIGINALS) $(2)/src
	@for patch in $(3); do \
	  echo "$(1): applying $$patch"; \
	  patch -s -p1 -d $(2)/src --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); \
	  fix = lambda names: [sys.argv[2] + "/" + n for n in names]; \
	  d["files"] = fix(d["files"]); d["bench"]["files"] = fix(d["bench"]["files"]); \
	  d["spec"] = sys.argv[2] + "/" + d["spec"] if d["spec"].startswith(("rtl/", "tb/", "model/")) else d["spec"]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(2)/src/design.json $(2)/src $(2)/design.json
	@touch $(2)/sources.done
	@echo "$(1): patched sources in $(2)/src, design file $(2)/design.json"
endef

# Release 1.1: copy the frozen sources and apply the patches in name order
$(ECO_BUILD)/sources.done: $(call stamps,$(ECO_PATCHES) $(ECO_ORIGINALS))
	$(call patch_sources,eco,$(ECO_BUILD),$(ECO_PATCHES))

eco-sources: $(ECO_BUILD)/sources.done

TARGETS += eco-sources
.PHONY: eco-sources

# The release 1.1 top's sources, as synthesis reads them
ECO_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/design.json"))["files"]))')

# Proof of the event and corner counts on the patched RTL, for the bits that no bench run reaches
COUNT_JOB := tests/formal/event_counter.sby
COUNT_BUILD := build/formal/counts

# Run one task of the count job: $(call count_task,TASK)
count_task = mkdir -p $(COUNT_BUILD); \
  { sby -f -d $(COUNT_BUILD)/$(1) $(COUNT_JOB) $(1) 2>&1; echo "count-proof: exit $$?"; } > $(COUNT_BUILD)/$(1).log; \
  grep -E 'DONE|summary:|Assert failed|successful proof|^count-proof: exit' $(COUNT_BUILD)/$(1).log | sed 's/^SBY *[0-9:]* */count-proof: $(1): /'

# Copy a source with one line changed, or fail where the line is gone: $(call count_mutant,SOURCE,OLD,NEW,COPY)
count_mutant = awk -v old="$(2)" -v new="$(3)" '{ at = index($$0, old); if (at) { $$0 = substr($$0, 1, at - 1) new \
  substr($$0, at + length(old)); changed++ } print } END { exit changed != 1 }' $(1) > $(4) \
  || { echo "count-proof: the line to change is not in $(1)"; exit 1; }

count-proof: $(ECO_BUILD)/sources.done
	@echo "count-proof: k-induction and covers on $(ECO_SRC)/rtl/top/event_counter.sv and control_regs.sv"
	@$(call count_task,proof)
	@grep -q 'DONE (PASS, rc=0)' $(COUNT_BUILD)/proof.log || { echo "count-proof: FAIL, not proved"; exit 1; }
	@$(call count_task,cover)
	@grep -q 'DONE (PASS, rc=0)' $(COUNT_BUILD)/cover.log || { echo "count-proof: FAIL, a cover was not reached"; exit 1; }
	@echo "count-proof: PASS, both counts and the pair read follow the specification in every bit"

# Each proof must fail on a count that loses its top bit and on a read that loses bit 20 of EVENTS
count-proof-negative: $(ECO_BUILD)/sources.done
	@mkdir -p build/formal
	@$(call count_mutant,$(ECO_SRC)/rtl/top/event_counter.sv,event_count <= step(event_count);,event_count <= step(event_count) & 32'h7FFFFFFF;,build/formal/event_counter_mutant.sv)
	@$(call count_mutant,$(ECO_SRC)/rtl/top/control_regs.sv,EVENTS_INDEX: read_value = event_count;,EVENTS_INDEX: read_value = {event_count[31:21]$(comma) 1'b0$(comma) event_count[19:0]};,build/formal/control_regs_mutant.sv)
	@$(call count_task,negative_count)
	@grep -q 'DONE (FAIL, rc=2)' $(COUNT_BUILD)/negative_count.log || { echo "count-proof-negative: FAIL, the broken count passed"; exit 1; }
	@$(call count_task,negative_read)
	@grep -q 'DONE (FAIL, rc=2)' $(COUNT_BUILD)/negative_read.log || { echo "count-proof-negative: FAIL, the broken read passed"; exit 1; }
	@echo "count-proof-negative: PASS, both broken copies fail the proof"

comma := ,
TARGETS += count-proof count-proof-negative
.PHONY: count-proof count-proof-negative
