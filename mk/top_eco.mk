# Release 1.1 change as an ECO on the release 1.0 database

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(shell git ls-files rtl tb model design.json 2>/dev/null)

# Copy the frozen sources and apply the patches in name order
$(ECO_BUILD)/sources.done: $(call stamps,$(ECO_PATCHES) $(ECO_ORIGINALS))
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_ORIGINALS) $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	  d = json.load(open(sys.argv[1])); \
	  fix = lambda names: [sys.argv[2] + "/" + n for n in names]; \
	  d["files"] = fix(d["files"]); d["bench"]["files"] = fix(d["bench"]["files"]); \
	  d["spec"] = sys.argv[2] + "/" + d["spec"] if d["spec"].startswith(("rtl/", "tb/", "model/")) else d["spec"]; \
	  d["model"] = sys.argv[2] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BUILD)/design.json
	@touch $@
	@echo "eco: patched sources in $(ECO_SRC), design file $(ECO_BUILD)/design.json"

eco-sources: $(ECO_BUILD)/sources.done

TARGETS += eco-sources
.PHONY: eco-sources
