FLOW_BUILD ?= build/orthez_mcd
FLOW_DESIGN ?= design.json

# The RTL comes from the design description. FLOW_RTL on make's command line
# replaces it while there is none.
FLOW_RTL ?= $(shell python3 flow/design_files.py $(FLOW_DESIGN) files 2>/dev/null)
FLOW_RTL_INCLUDE ?= $(shell python3 flow/design_files.py $(FLOW_DESIGN) inc 2>/dev/null)

# Runs repeat exactly only at a fixed thread count, so the default is one fixed
# count, and a run at another count says so on make's command line.
FLOW_THREADS ?= 8

export FLOW_BUILD FLOW_RTL FLOW_RTL_INCLUDE FLOW_HOME FLOW_THREADS

PLACED_ODB := $(FLOW_BUILD)/place.odb
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
FLOW_RUN = sh flow/run.sh
FLOW_TOP := orthez_mcd
# The constraints source the sign-off command's SDC procedures from outside the checkout, so their
# content is a stage input too.
FLOW_SDC_PROCEDURES := $(shell sed -n 's/^source \(.*sdc\.tcl\)$$/\1/p' constraints/interface.sdc)
FLOW_STAGE_INPUTS = flow/settings.tcl flow/settings_route.tcl flow/common.tcl constraints/func.sdc constraints/interface.sdc \
  $(FLOW_SDC_PROCEDURES) setting:$(FLOW_THREADS)

# timing of a stage at one corner, in a session of its own
flow_report = env REPORT_STAGE=$(1) REPORT_CORNER=$(2) $(FLOW_RUN) report_$(1)_$(2) $(FLOW_OPENROAD) flow/report.tcl

.PHONY: setup synth floorplan pdn place cts grt route eco final views check-floorplan check-slvt check-clocks \
  place-image final-image routing-image signoff-timing signoff-layout signoff-decks FORCE

setup: $(FLOW_BUILD)/platform.done
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/$(FLOW_TOP)_FF.lib

FORCE:

# setup
# The stamp holds the kit's content and the tools' builds, so that a build on a machine with another
# kit or tool starts again, and two builds can be compared stage by stage from their stamps. OpenROAD's
# version line names only its quarter, so its binary, which its usage line names, is hashed.
FLOW_YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
FLOW_OPENROAD_BINARY := $(shell openroad -help 2>&1 | sed -n 's/^Usage: \([^ ]*\).*/\1/p')

$(FLOW_STAMPS)/setup: FORCE
	@test -n "$(FLOW_OPENROAD_BINARY)" || { echo "flow: openroad -help names no binary" >&2; exit 1; }
	@sh flow/stamp.sh $@ flow/setup.sh setting:$(FLOW_HOME) "setting:$(FLOW_YOSYS_VERSION)" $(FLOW_OPENROAD_BINARY) \
	  tree:$(FLOW_HOME)/platforms/asap7

$(FLOW_BUILD)/platform.done: $(FLOW_STAMPS)/setup
	sh flow/setup.sh $(FLOW_BUILD)
	touch $@

# synthesis
$(FLOW_STAMPS)/synth: FORCE $(FLOW_STAMPS)/setup
	@test -n "$(strip $(FLOW_RTL))" || { echo "flow: no RTL, neither $(FLOW_DESIGN) nor FLOW_RTL names any" >&2; exit 1; }
	@sh flow/stamp.sh $@ $(FLOW_RTL) flow/synth.tcl flow/reset_map.v flow/settings.tcl $(FLOW_STAMPS)/setup setting:$(FLOW_RTL_INCLUDE)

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
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/pdn.odb flow/place.tcl flow/scan.tcl flow/settings.tcl flow/common.tcl constraints/func.sdc constraints/interface.sdc \
	  $(FLOW_SDC_PROCEDURES) setting:$(FLOW_THREADS)

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place
	$(FLOW_RUN) place $(FLOW_OPENROAD) flow/place.tcl

# clock tree, repaired at both corners, then reported at each
$(FLOW_STAMPS)/cts: FORCE $(FLOW_BUILD)/place.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/place.odb flow/cts.tcl flow/clock_gates.tcl flow/scan.tcl flow/report.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts
	$(FLOW_RUN) cts $(FLOW_OPENROAD) flow/cts.tcl
	$(call flow_report,cts,slow)
	$(call flow_report,cts,fast)

# global route with repair; detailed route and fill
$(FLOW_STAMPS)/grt: FORCE $(FLOW_BUILD)/cts.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/cts.odb flow/grt.tcl flow/repair.tcl flow/clock_gates.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/grt.odb: $(FLOW_STAMPS)/grt
	$(FLOW_RUN) grt $(FLOW_OPENROAD) flow/grt.tcl

$(FLOW_STAMPS)/route: FORCE $(FLOW_BUILD)/grt.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/grt.odb flow/route.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route
	$(FLOW_RUN) route $(FLOW_OPENROAD) flow/route.tcl

# parasitics of the routed database, so that an ECO change does not extract it again
$(FLOW_STAMPS)/extract_route: FORCE $(FLOW_BUILD)/route.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/route.odb flow/extract.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/route.spef: $(FLOW_STAMPS)/extract_route
	env EXTRACT_STAGE=route $(FLOW_RUN) extract_route $(FLOW_OPENROAD) flow/extract.tcl

# timing closure on the routed database with extracted parasitics
$(FLOW_STAMPS)/eco: FORCE $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco.sh flow/extract.tcl \
	  flow/repair.tcl flow/port_balance.tcl flow/clock_gates.tcl flow/scan.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco
	sh flow/eco.sh $(FLOW_OPENROAD)

# final database, DEF, netlist, SPEF and GDS, then timing on the extracted parasitics
$(FLOW_STAMPS)/final: FORCE $(FLOW_BUILD)/eco.odb
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/eco.odb flow/final.tcl flow/gds.sh flow/report.tcl $(FLOW_STAGE_INPUTS)

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/final
	$(FLOW_RUN) final $(FLOW_OPENROAD) flow/final.tcl
	$(FLOW_RUN) gds sh flow/gds.sh $(FLOW_BUILD)
	$(call flow_report,final,slow)
	$(call flow_report,final,fast)

# hand-off views of the final database, one OpenROAD session a corner, mode or layout view
FLOW_VIEWS := $(FLOW_BUILD)/views

$(FLOW_STAMPS)/views: FORCE $(FLOW_BUILD)/final.gds
	@sh flow/stamp.sh $@ $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v \
	  flow/views.tcl flow/scan.tcl flow/chains.tcl constraints/shift.sdc $(FLOW_STAGE_INPUTS)

# The GDS, netlist and SPEF are the final stage's files under the views' names, linked rather
# than copied for their size. The kit has one set of extraction rules, so the SPEF of every
# corner is the one extraction.
$(FLOW_VIEWS)/$(FLOW_TOP)_FF.lib: $(FLOW_STAMPS)/views
	mkdir -p $(FLOW_VIEWS)
	ln -f $(FLOW_BUILD)/final.gds $(FLOW_VIEWS)/$(FLOW_TOP).gds
	ln -f $(FLOW_BUILD)/final.v $(FLOW_VIEWS)/$(FLOW_TOP).v
	ln -f $(FLOW_BUILD)/final.spef $(FLOW_VIEWS)/$(FLOW_TOP)_SS.spef
	ln -f $(FLOW_BUILD)/final.spef $(FLOW_VIEWS)/$(FLOW_TOP)_TT.spef
	ln -f $(FLOW_BUILD)/final.spef $(FLOW_VIEWS)/$(FLOW_TOP)_FF.spef
	env VIEW=layout $(FLOW_RUN) views_layout $(FLOW_OPENROAD) flow/views.tcl
	env VIEW=func $(FLOW_RUN) views_func $(FLOW_OPENROAD) flow/views.tcl
	env VIEW=shift $(FLOW_RUN) views_shift $(FLOW_OPENROAD) flow/views.tcl
	env VIEW=SS $(FLOW_RUN) views_SS $(FLOW_OPENROAD) flow/views.tcl
	env VIEW=TT $(FLOW_RUN) views_TT $(FLOW_OPENROAD) flow/views.tcl
	env VIEW=FF $(FLOW_RUN) views_FF $(FLOW_OPENROAD) flow/views.tcl

# The text views that integration reads, into views/ for a commit. It copies what this build
# holds and builds nothing, so that it cannot run the flow again.
FLOW_VIEW_TEXTS := $(FLOW_TOP).lef $(FLOW_TOP)_SS.lib $(FLOW_TOP)_TT.lib $(FLOW_TOP)_FF.lib $(FLOW_TOP)_func.sdc \
  $(FLOW_TOP)_shift.sdc $(FLOW_TOP)_feedthrough.txt
.PHONY: copy-views check-views
copy-views:
	mkdir -p views
	cp $(addprefix $(FLOW_VIEWS)/,$(FLOW_VIEW_TEXTS)) views/

# The committed LEF against this build's GDS and the RTL's ports, and the feedthrough pin
# order against the LEF; CHECK_VIEWS names another folder of text views.
CHECK_VIEWS ?= views
check-views:
	$(PYTHON_EXE) scripts/check_views.py --lef $(CHECK_VIEWS)/$(FLOW_TOP).lef --gds $(FLOW_VIEWS)/$(FLOW_TOP).gds \
	  --layer-map $(FLOW_BUILD)/klayout.lyt --feedthrough $(CHECK_VIEWS)/$(FLOW_TOP)_feedthrough.txt \
	  --top $(FLOW_TOP) --rtl $(FLOW_RTL) models/*.sv

# the floorplan and scan targets, held against the placed database
check-floorplan: $(FLOW_BUILD)/place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# the specification's SLVT share, on the latest stage's database or on CHECK_ODB
check-slvt:
	$(FLOW_OPENROAD) scripts/slvt_share.tcl

# insertion delay, skew and port registers of each clock, one corner a session
check-clocks:
	CLOCK_CORNER=slow $(FLOW_OPENROAD) scripts/clock_report.tcl
	CLOCK_CORNER=fast $(FLOW_OPENROAD) scripts/clock_report.tcl

# sign-off groups on this build's layout; -D stage=place judges an earlier database
SIGNOFF_STAGE ?= final
signoff-timing signoff-layout signoff-decks: signoff-%:
	signoff run signoff/orthez_mcd.toml --only $* -D build=$(FLOW_BUILD) -D stage=$(SIGNOFF_STAGE) \
	  --out $(FLOW_BUILD)/signoff_$*

# layout pictures of the final database, or of the stage that IMAGE_STAGE names, into the
# build folder: final.png with macros, cells, feedthrough stages and pins, and
# final_routing.png with the routing. A picture draws the database as it stands and never
# reruns the flow. Highlights and labels need the GUI, which Qt's offscreen platform runs
# without a display.
IMAGE_STAGE ?= final
image_run = QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$(IMAGE_STAGE) IMAGE_VIEW=$(1) \
  $(FLOW_RUN) image_$(IMAGE_STAGE)_$(1) $(FLOW_OPENROAD) -gui flow/image.tcl

place-image: IMAGE_STAGE = place
place-image final-image:
	$(call image_run,layout)

routing-image:
	$(call image_run,routing)

# Content digests of each stage's outputs in the build folder, so that two builds can be compared
# stage by stage. The SPEF is hashed without its date line and the GDS without its timestamps, since
# both carry the time they were written. In runs 016 and 017 the databases of two builds still
# differed in one stored count, with equal logs and equal extracted SPEF.
.PHONY: digests
digests:
	set -o pipefail; cd $(FLOW_BUILD) && $(PYTHON_EXE) $(CURDIR)/scripts/content_digest.py $(notdir $(wildcard $(addprefix $(FLOW_BUILD)/,synth.v floorplan.odb pdn.odb place.odb \
	  cts.odb grt.odb route.odb route.spef eco_*.odb eco_*.spef eco.odb final.odb final.v final.spef final.gds))) \
	  | tee digests.txt
