FLOW_BUILD ?= build/orthez_mcd
FLOW_DESIGN ?= design.json

# The RTL comes from the design description. FLOW_RTL on make's command line
# replaces it while there is none.
FLOW_RTL ?= $(shell python3 flow/design_files.py $(FLOW_DESIGN) files 2>/dev/null)
FLOW_RTL_INCLUDE ?= $(shell python3 flow/design_files.py $(FLOW_DESIGN) inc 2>/dev/null)

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 8

export FLOW_BUILD FLOW_RTL FLOW_RTL_INCLUDE FLOW_HOME

PLACED_ODB := $(FLOW_BUILD)/place.odb
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
FLOW_RUN = sh flow/run.sh

.PHONY: setup synth floorplan pdn place check-floorplan place-image FORCE

setup: $(FLOW_BUILD)/platform.done
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
place-image: $(FLOW_BUILD)/place.png

FORCE:

# setup
$(FLOW_STAMPS)/setup: FORCE
	@sh flow/stamp.sh $@ flow/setup.sh setting:$(FLOW_HOME)

$(FLOW_BUILD)/platform.done: $(FLOW_STAMPS)/setup
	sh flow/setup.sh $(FLOW_BUILD)
	touch $@

# synthesis
$(FLOW_STAMPS)/synth: FORCE $(FLOW_STAMPS)/setup
	@test -n "$(strip $(FLOW_RTL))" || { echo "flow: no RTL, neither $(FLOW_DESIGN) nor FLOW_RTL names any" >&2; exit 1; }
	@sh flow/stamp.sh $@ $(FLOW_RTL) flow/synth.tcl flow/settings.tcl $(FLOW_STAMPS)/setup setting:$(FLOW_RTL_INCLUDE)

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth $(FLOW_BUILD)/platform.done
	$(FLOW_RUN) synth yosys -c flow/synth.tcl

# floorplan, grid and placement, each from the database of the stage before
$(FLOW_STAMPS)/floorplan: FORCE $(FLOW_BUILD)/synth.v
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/settings.tcl flow/common.tcl

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(FLOW_RUN) floorplan $(FLOW_OPENROAD) flow/floorplan.tcl

$(FLOW_STAMPS)/pdn: FORCE $(FLOW_BUILD)/floorplan.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl flow/settings.tcl flow/common.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_STAMPS)/pdn
	$(FLOW_RUN) pdn $(FLOW_OPENROAD) flow/pdn.tcl

$(FLOW_STAMPS)/place: FORCE $(FLOW_BUILD)/pdn.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/pdn.odb flow/place.tcl flow/scan.tcl flow/settings.tcl flow/common.tcl constraints/func.sdc constraints/interface.sdc

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place
	$(FLOW_RUN) place $(FLOW_OPENROAD) flow/place.tcl

# the floorplan and scan targets, held against the placed database
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_RUN) image $(FLOW_OPENROAD) flow/image.tcl
