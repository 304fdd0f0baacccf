# Coolabah-VIQ build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
WORK_HOME ?= $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/viq/base
REPORTS := $(WORK_HOME)/reports/asap7/viq/base
STAMPS := $(WORK_HOME)/stamps
export TMPDIR := /tmp

# Cells kept out
# The platform sets DONT_USE_CELLS and MAKE_TRACKS itself, so these must come
# from the command line to win. Synthesis must not map to DFFHQx4, which has
# no scan twin. After the scan swap, scan flops and clock gates may be
# resized, but only within LVT.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* \
	SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk VIQ_ROOT=$(CURDIR) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl

# Stages from the clock tree on add their settings to the placement's
LAYOUT = $(subst flow/config.mk,flow/layout.mk,$(ORFS)) DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) constraints/viq.sdc flow/config.mk \
	flow/setrc.tcl flow/synth_post.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/setrc.tcl flow/floorplan_pre.tcl \
	flow/tracks.tcl flow/floorplan_post.tcl flow/macros.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_post.tcl
PLACE_INPUTS := flow/config.mk flow/setrc.tcl flow/padding.tcl \
	flow/global_place_pre.tcl flow/matrix_place.tcl flow/global_place_post.tcl \
	flow/scan_stitch.tcl flow/pins.tcl flow/place_repair.tcl flow/place_post.tcl
CTS_INPUTS := flow/layout.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/viq.sdc
GRT_INPUTS := flow/layout.mk flow/grt_pre.tcl flow/clock_trunk.tcl flow/trunk_route.tcl
ROUTE_INPUTS := flow/layout.mk
FINISH_INPUTS := flow/layout.mk

# Rewrite a stage's stamp only when the content of its inputs changed
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan place cts grt route finish eco views check-floorplan check-floorplan-bad signoff-early report-place clean-flow FORCE
FORCE:

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(STAMPS)/synth.sha)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-floorplan

# Placement
place: $(RESULTS)/3_place.odb

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS) $(STAMPS)/floorplan.sha)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-place

# Clock tree, with timing repair against the built tree
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS) $(STAMPS)/place.sha)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT) do-cts

# Global routing, with repair on its parasitics
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(GRT_INPUTS) $(STAMPS)/cts.sha)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(LAYOUT) do-5_1_grt

# Detailed routing and filler cells
route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS) $(STAMPS)/grt.sha)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, extraction, reports and GDS
finish: $(RESULTS)/6_final.gds

$(STAMPS)/finish.sha: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(FINISH_INPUTS) $(STAMPS)/route.sha)

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sha
	$(LAYOUT) do-finish do-gds

# Timing ECO on the routed database, as a flow variant of its own
ECO_RESULTS := $(WORK_HOME)/results/asap7/viq/eco

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco.sha: $(RESULTS)/6_final.gds FORCE
	$(call content_stamp,flow/layout.mk flow/eco.tcl constraints/viq.sdc $(STAMPS)/finish.sha)

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sha
	$(LAYOUT) FLOW_VARIANT=eco VIQ_BASE_RESULTS=$(RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(LAYOUT) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views: GDS, abstract, timing models, netlist, parasitics, SDC
# Each timing model is written in a session with its corner alone, since
# with several loaded the fast model would get slow clock-to-output times.
VIEWS := $(CURDIR)/build/views
VIEW_CORNERS := slow typical fast

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  VIQ_VIEWS=1 VIQ_VIEWS_DIR=$(VIEWS) $(LAYOUT) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/viq.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/viq.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/viq.spef
	cp constraints/viq.sdc $(VIEWS)/viq.sdc
	ls -l $(VIEWS)

# Floorplan rules on the placed database
CHECK_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
	IO_PLACER_H IO_PLACER_V VIQ_UTILIZATION VIQ_ASPECT_RATIO VIQ_KEEPOUT
CHECK = openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl

$(WORK_HOME)/settings.txt: $(STAMPS)/place.sha
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(addprefix print-,$(CHECK_SETTINGS)) > $@

check-floorplan: $(RESULTS)/3_place.odb $(WORK_HOME)/settings.txt
	VIQ_SETTINGS=$(WORK_HOME)/settings.txt VIQ_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	VIQ_PLACE_ODB=$(RESULTS)/3_place.odb $(CHECK)

# The check must fail on a placed database with one pin moved to the wrong edge
check-floorplan-bad: $(RESULTS)/3_place.odb $(WORK_HOME)/settings.txt
	@mkdir -p $(WORK_HOME)/cases
	VIQ_CASE_INPUT=$(RESULTS)/3_place.odb VIQ_CASE_OUTPUT=$(WORK_HOME)/cases/pin_wrong_edge.odb \
	  openroad -exit -no_init -no_splash tests/cases/pin_wrong_edge.tcl
	@if VIQ_SETTINGS=$(WORK_HOME)/settings.txt VIQ_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	  VIQ_PLACE_ODB=$(WORK_HOME)/cases/pin_wrong_edge.odb $(CHECK); then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	else echo "check-floorplan-bad: the check failed as expected"; fi

# Constraints and taps of the placed database
signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/viq.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb \
	  --out $(CURDIR)/build/signoff-early

# Placed reports and picture for runs/
PLACE_REPORT_DIR ?= $(CURDIR)/runs

report-place: $(RESULTS)/3_place.odb
	mkdir -p $(PLACE_REPORT_DIR)
	VIQ_PLACE_ODB=$(RESULTS)/3_place.odb VIQ_RUNS=$(PLACE_REPORT_DIR) \
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl run

clean-flow:
	rm -rf $(WORK_HOME)

# Project checks
include scripts/checks.mk

# Netlist of the placed database, with its scan chains
PLACED_NETLIST := $(RESULTS)/3_place.v

$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	VIQ_ODB=$< VIQ_NETLIST=$@ openroad -exit -no_init -no_splash scripts/write_netlist.tcl

# Cell mix and scan chains of the placed database
placed-checks: $(PLACED_NETLIST)
	$(MAKE) check-cells CELLS_ODB=$(RESULTS)/3_place.odb
	$(MAKE) check-cells-bad CELLS_ODB=$(RESULTS)/3_place.odb
	$(MAKE) scan-flush FINAL_NETLIST=$(PLACED_NETLIST)
	$(MAKE) scan-flush-bad FINAL_NETLIST=$(PLACED_NETLIST)

# Bench, mutants and the lock, by the sign-off command
function:
	signoff run signoff/viq.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) \
	  --out $(CURDIR)/build/signoff-function

# Whole sign-off from a clean checkout: the flow to GDS, the views, the
# project's own checks on the final layout, and the sign-off command
signoff: finish
	$(MAKE) views
	$(MAKE) check-routed
	$(MAKE) check-routed-bad
	$(MAKE) check-cells
	$(MAKE) check-cells-bad
	$(MAKE) scan-flush
	$(MAKE) scan-flush-bad
	$(MAKE) xcheck-netlist NETLIST=$(RESULTS)/6_final.v
	signoff run signoff/viq.toml -j $(NUM_CORES) --record --out $(CURDIR)/build/signoff

# Everything that continuous integration runs, in order
# The placement checks judge constraints, taps, legality and the floorplan
# and scan targets, not slack, so CI places without the timing-driven and
# routability-driven passes, in a build folder of its own. They take about
# 20 of the placement's 35 minutes.
CI_WORK_HOME := $(CURDIR)/build/ci
CI_PLACE := WORK_HOME=$(CI_WORK_HOME) NUM_CORES=$(shell nproc) \
	GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	$(MAKE) function
	$(MAKE) xcheck
	$(MAKE) xcheck-bad
	$(MAKE) $(CI_PLACE) place
	$(MAKE) $(CI_PLACE) check-floorplan
	$(MAKE) $(CI_PLACE) check-floorplan-bad
	$(MAKE) $(CI_PLACE) signoff-early
	$(MAKE) $(CI_PLACE) placed-checks
	@echo "ci: every step passed"

.PHONY: placed-checks function signoff ci

# Routed picture for runs/, drawn by the flow's final report
report-route: $(RESULTS)/6_final.gds
	cp $(REPORTS)/final_all.webp.png runs/route.png

# Clock skew across the wakeup loop's registers, at the slow corner
SKEW_STAGE ?= 6_final
report-skew:
	VIQ_SKEW_ODB=$(RESULTS)/$(SKEW_STAGE).odb \
	VIQ_SKEW_SPEF=$(if $(filter 6_final,$(SKEW_STAGE)),$(RESULTS)/6_final.spef) \
	VIQ_SKEW_REPORT=$(REPORTS)/loop_skew_$(SKEW_STAGE).txt \
	$(LAYOUT) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/report_loop_skew.tcl \
	  RUN_LOG_NAME_STEM=loop_skew_$(SKEW_STAGE) run
