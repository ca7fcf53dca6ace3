SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
CONFIG := signoff/orthez_mcd.toml

.PHONY: all check bench early signoff model clean reset-check

all: place

-include flow/flow.mk
-include model/model.mk

# fast sign-off groups, as CI runs them
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# four-state reset simulation of the synthesized netlist
reset-check:
	BUILD=$(BUILD) bash scripts/reset_xcheck.sh $(BUILD)/orthez_mcd/synth.v

check:
	bash scripts/check.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/orthez_mcd $(BUILD)/signoff
