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

# cell classes of a stage's database, final unless CLASSIFY_STAGE names another or CLASSIFY_ODB any database
CLASSIFY_STAGE ?= final
CLASSIFY_ODB ?= $(FLOW_BUILD)/$(CLASSIFY_STAGE).odb
CLASSIFY_OUT ?= $(FLOW_BUILD)/reports
.PHONY: classify power-split classify-test
classify:
	@mkdir -p $(CLASSIFY_OUT)
	CLASSIFY_ODB=$(CLASSIFY_ODB) CLASSIFY_REPORT=$(CLASSIFY_OUT)/classes_$(CLASSIFY_STAGE) \
	  $(FLOW_OPENROAD) scripts/cell_classes.tcl

# sign-off power by the cell classes of CLASSIFY_STAGE, which make classify writes
POWER_TSV ?= $(BUILD)/signoff/full/power/instances.tsv
POWER_REPORT ?= $(dir $(POWER_TSV))../report.json
power-split:
	python3 scripts/power_split.py $(POWER_TSV) $(CLASSIFY_OUT)/classes_$(CLASSIFY_STAGE).tsv $(CLASSIFY_OUT)/power_split.txt \
	  $(POWER_REPORT)

# the classifier on the placed database, and its failures on a cell and a power line of no class
classify-test:
	bash scripts/cell_classes_test.sh

check:
	bash scripts/check.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/orthez_mcd $(BUILD)/signoff
