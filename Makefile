# Bancroft-RAS build

.DEFAULT_GOAL := place

include tools/flow.mk

.PHONY: bench signoff ci clean

bench:

signoff:

ci:

clean: clean-flow
