# Continuous integration

ci:
	bash tests/ci.sh

TARGETS += ci
.PHONY: ci
