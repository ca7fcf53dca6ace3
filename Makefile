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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

# four-state reset simulation, of the synthesized netlist unless RESET_NETLIST names another
RESET_NETLIST ?= $(BUILD)/orthez_mcd/synth.v
reset-check:
	BUILD=$(BUILD) bash scripts/reset_xcheck.sh $(RESET_NETLIST)

# gate-level scan shift through every chain of a stage's database, final unless SCAN_STAGE names another
.PHONY: scan-check
scan-check:
	BUILD=$(BUILD) bash scripts/scan_shift.sh $(SCAN_STAGE)

check:
	bash scripts/check.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/orthez_mcd $(BUILD)/signoff
