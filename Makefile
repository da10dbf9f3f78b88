# Corner detector build

.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: $(sort $(TARGETS))"

.PHONY: help
