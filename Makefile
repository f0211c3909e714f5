.DEFAULT_GOAL := place

include flow/Makefile

.PHONY: ci
ci:
	scripts/ci.sh
