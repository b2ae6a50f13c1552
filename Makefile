# Dindigul-RS ring row

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
STOP_THREADS := 5
THREADS := $(STOP_THREADS)

include tools/tools.mk

# Speed grade of the layouts (constraints/grade.sdc). Each level has one layout,
# built at the 1.2 GHz grade's period and signed off at both grades: the
# configurations signoff/stop.toml and signoff/row.toml judge it at 1.06 GHz,
# signoff/stop_1200.toml and signoff/row_1200.toml at 1.2 GHz.
LAYOUT_PERIOD_PS := 833

# Kit: ASAP7, slow corner for synthesis and layout
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# Synthesis maps to LVT and RVT. The layouts add SLVT, which only setup repair
# and the clock tree's buffers take (flow/common/vt.tcl).
VT_FLAVOURS := LVT RVT
LAYOUT_VT_FLAVOURS := $(VT_FLAVOURS) SLVT
vt_letter = $(patsubst %VT,%,$(1))
CELL_LEFS := $(foreach vt,$(LAYOUT_VT_FLAVOURS) RVT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_letter,$(vt))_1x_220121a.lef)
CELL_LEFS := $(sort $(CELL_LEFS))
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
vt_libs = $(foreach vt,$(sort $(1) RVT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_SLOW_CELL_LIBS := $(call vt_libs,$(VT_FLAVOURS))
SLOW_CELL_LIBS := $(call vt_libs,$(LAYOUT_VT_FLAVOURS))
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export CELL_LIBS = $(SLOW_CELL_LIBS)
export DONT_USE = $(SYNTH_DONT_USE)

# Content stamps. A stage is redone when the content of its inputs or its settings
# change, not their dates, because a checkout lays every file anew.
# $(call content_stamp,STAMP,FILES,SETTINGS). The new sum goes to a file of the
# shell's own, so that make runs side by side may check one stamp at once.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { md5sum $(2) && echo '$(3)'; } > $$$$new || { rm -f $$$$new; false; }; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))

# ---------------------------------------------------------------------------
# Stop partition

STOP_TOP := ring_stop
STOP_BUILD := $(BUILD)/stop
STOP_RTL := $(call json_list,designs/stop.json,["files"])
STOP_CONSTRAINTS := $(wildcard constraints/stop/*.sdc constraints/*.sdc)
STOP_SYNTH_SDC := constraints/stop/func.sdc
STOP_LAYOUT_SDC := constraints/stop/layout.sdc
STOP_MODES := func mbist shift capture
STOP_FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/stop/setup.tcl
# Register sets of 16 bits and more that hold under one enable go behind clock gates.
STOP_CLOCK_GATE_MIN_BITS := 16
STOP_SETTINGS := $(THREADS) $(VT_FLAVOURS) $(LAYOUT_VT_FLAVOURS) $(SYNTH_DONT_USE) gates=$(STOP_CLOCK_GATE_MIN_BITS) period=$(LAYOUT_PERIOD_PS)

stop_env = STAGE_DIR=$(STOP_BUILD) LAYOUT_SDC=$(STOP_LAYOUT_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)

# A row target passes its own THREADS down to the stop targets it needs, and the
# stop's layouts change with the count, so every stop target keeps the stop's.
$(STOP_BUILD)/%: THREADS = $(STOP_THREADS)

$(eval $(call content_stamp,$(STOP_BUILD)/stamps/synth.md5,$(STOP_RTL) $(STOP_CONSTRAINTS) tools/synth.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/floorplan.md5,$(STOP_FLOW_COMMON) flow/stop/floorplan.tcl flow/stop/pdn.tcl flow/stop/scan_swap.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/place_global.md5,$(STOP_FLOW_COMMON) $(STOP_CONSTRAINTS) flow/stop/place_global.tcl flow/stop/scan_stitch.tcl flow/stop/spares.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/place_detail.md5,$(STOP_FLOW_COMMON) $(STOP_CONSTRAINTS) flow/stop/place_detail.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/timing.md5,$(STOP_FLOW_COMMON) $(STOP_CONSTRAINTS) flow/stop/report_timing.tcl,$(STOP_SETTINGS)))

.PHONY: stop-synth stop-floorplan stop-place-global stop-place-detail stop-place stop-timing \
        stop-flow-checks stop-equivalence stop-early stop-check-floorplan stop-picture ci-stop

stop-synth: $(STOP_BUILD)/synth.v
stop-floorplan: $(STOP_BUILD)/floorplan.odb
stop-place-global: $(STOP_BUILD)/place_global.odb
stop-place-detail stop-place: $(STOP_BUILD)/place_detail.odb

$(STOP_BUILD)/synth.v: $(STOP_BUILD)/stamps/synth.md5
	@mkdir -p $(STOP_BUILD)/logs $(STOP_BUILD)/reports
	rm -rf $(STOP_BUILD)/synth_stages
	CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) SYNTH_TOP=$(STOP_TOP) SYNTH_NETLIST=$@.new SYNTH_THREADS=$(THREADS) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CELL_LIBS='$(SYNTH_SLOW_CELL_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' SYNTH_RTL='$(STOP_RTL)' \
	SYNTH_SDC=$(STOP_SYNTH_SDC) SYNTH_STAGES=$(STOP_BUILD)/synth_stages SYNTH_CLOCK_GATE_MIN_BITS=$(STOP_CLOCK_GATE_MIN_BITS) \
	$(SYNTHESIZE) > $(STOP_BUILD)/logs/synth.log 2>&1
	mv $@.new $@

$(STOP_BUILD)/floorplan.odb: $(STOP_BUILD)/stamps/floorplan.md5 $(STOP_BUILD)/synth.v
	$(stop_env) NETLIST=$(STOP_BUILD)/synth.v $(LAYOUT) flow/stop/floorplan.tcl > $(STOP_BUILD)/logs/floorplan.log 2>&1

$(STOP_BUILD)/place_global.odb: $(STOP_BUILD)/stamps/place_global.md5 $(STOP_BUILD)/floorplan.odb
	$(stop_env) $(LAYOUT) flow/stop/place_global.tcl > $(STOP_BUILD)/logs/place_global.log 2>&1

$(STOP_BUILD)/place_detail.odb: $(STOP_BUILD)/stamps/place_detail.md5 $(STOP_BUILD)/place_global.odb
	$(stop_env) $(LAYOUT) flow/stop/place_detail.tcl > $(STOP_BUILD)/logs/place_detail.log 2>&1

# Placed timing, one session a mode
STOP_TIMING_REPORTS := $(foreach mode,$(STOP_MODES),$(STOP_BUILD)/reports/timing_$(mode).rpt)
stop-timing: $(STOP_TIMING_REPORTS)
$(STOP_BUILD)/reports/timing_%.rpt: $(STOP_BUILD)/stamps/timing.md5 $(STOP_BUILD)/place_detail.odb
	@mkdir -p $(@D)
	$(stop_env) MODE=$* MODE_SDC=constraints/stop/$*.sdc \
	$(TIMING) flow/stop/report_timing.tcl > $@ 2>&1

# Checks of the placed stop before sign-off: each mode's constraints, then macros and supply
STOP_CHECKED_SDC := $(STOP_MODES) layout
stop-flow-checks: $(foreach sdc,$(STOP_CHECKED_SDC),$(STOP_BUILD)/reports/constraints_$(sdc).rpt) $(STOP_BUILD)/reports/layout_checks.rpt
$(STOP_BUILD)/reports/constraints_%.rpt: $(STOP_BUILD)/place_detail.odb flow/stop/check_constraints.tcl $(STOP_CONSTRAINTS)
	@mkdir -p $(@D)
	$(stop_env) MODE=$* MODE_SDC=constraints/stop/$*.sdc $(TIMING) flow/stop/check_constraints.tcl > $@.log 2>&1 || { grep -h FAIL $@.log | head -20; false; }
	mv $@.log $@
$(STOP_BUILD)/reports/layout_checks.rpt: $(STOP_BUILD)/place_detail.odb flow/stop/check_layout.tcl
	@mkdir -p $(@D)
	$(stop_env) $(TIMING) flow/stop/check_layout.tcl > $@.log 2>&1 || { grep -h FAIL $@.log | head -20; false; }
	mv $@.log $@

# Equivalence of the placed, scan-stitched netlist with the RTL, scan_en held low
stop-equivalence: $(STOP_BUILD)/reports/equivalence.rpt
$(STOP_BUILD)/reports/equivalence.rpt: $(STOP_BUILD)/place_detail.odb $(STOP_BUILD)/stamps/synth.md5 tools/equivalence.sh
	@mkdir -p $(@D)
	THREADS=$(THREADS) $(EQUIVALENCE) $(STOP_BUILD)/equivalence $(STOP_TOP) $(STOP_BUILD)/place_detail.v \
	    $(STOP_BUILD)/synth_stages east_scan_out scan_en -- $(STOP_RTL) > $@.log 2>&1 || { tail -5 $@.log; false; }
	mv $@.log $@

# Floorplan and scan plan of the placed stop
stop-check-floorplan: $(STOP_BUILD)/reports/check_floorplan.rpt
$(STOP_BUILD)/reports/check_floorplan.rpt: $(STOP_BUILD)/place_detail.odb scripts/check_floorplan.tcl flow/stop/setup.tcl $(STOP_BUILD)/place_global.odb
	@mkdir -p $(@D)
	CHECK_DEF=$(STOP_BUILD)/place_detail.def CHECK_CHAINS=$(STOP_BUILD)/scan_chains.txt \
	$(TIMING) scripts/check_floorplan.tcl > $@.log 2>&1 || { grep -h FAIL $@.log | head -40; false; }
	mv $@.log $@

# Layout picture of the placed stop
stop-picture: $(STOP_BUILD)/place_detail.png
$(STOP_BUILD)/place_detail.png: $(STOP_BUILD)/place_detail.odb flow/common/picture.tcl
	PICTURE_DEF=$(STOP_BUILD)/place_detail.def PICTURE=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads 1 -exit flow/common/picture.tcl > $(STOP_BUILD)/logs/picture.log 2>&1

# Sign-off's early run: constraints of every mode and taps, on the placed stop
stop-early: $(STOP_BUILD)/place_detail.odb
	signoff run signoff/stop.toml --early $(STOP_BUILD)/place_detail.def --out $(STOP_BUILD)/early -j $(THREADS) \
	    > $(STOP_BUILD)/reports/early.rpt 2>&1 || { tail -8 $(STOP_BUILD)/reports/early.rpt; false; }
	tail -3 $(STOP_BUILD)/reports/early.rpt

# CI for the stop: the flow through placement, its checks, equivalence and the early sign-off run
STOP_CI_STEPS := stop-synth stop-floorplan stop-place-global stop-place-detail stop-flow-checks stop-timing \
                 stop-equivalence stop-early stop-check-floorplan
ci-stop:
	@mkdir -p $(STOP_BUILD)/reports
	@rm -f $(STOP_BUILD)/reports/ci_times.txt
	@for step in $(STOP_CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || exit 1; \
	    echo "$$step $$(( $$(date +%s) - start )) s" | tee -a $(STOP_BUILD)/reports/ci_times.txt; \
	done

# Stop back end: clock tree, routing, fill, GDS and the row's views
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CELL_GDS := $(foreach vt,$(LAYOUT_VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_letter,$(vt))_220121a.gds)
export SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS CELL_GDS

STOP_VIEWS := $(STOP_BUILD)/views
STOP_CORNERS := slow fast typical
STOP_VIEW_FILES := $(STOP_VIEWS)/$(STOP_TOP).lef $(foreach corner,$(STOP_CORNERS),$(STOP_VIEWS)/$(STOP_TOP)_$(corner).lib)
STOP_BACK_COMMON := $(STOP_FLOW_COMMON) $(STOP_CONSTRAINTS) flow/stop/corners.tcl flow/stop/report_stage.tcl

$(eval $(call content_stamp,$(STOP_BUILD)/stamps/cts.md5,$(STOP_BACK_COMMON) flow/stop/clock.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/route.md5,$(STOP_BACK_COMMON) flow/stop/route.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/final.md5,$(STOP_BACK_COMMON) flow/stop/final.tcl,$(STOP_SETTINGS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/gds.md5,flow/stop/gds.py,$(CELL_GDS)))
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/views.md5,$(STOP_BACK_COMMON) flow/stop/views.tcl,$(STOP_CORNERS)))

.PHONY: stop stop-cts stop-route stop-final stop-gds stop-views stop-mode-timing stop-pictures stop-scan-chains stop-signoff

stop-cts: $(STOP_BUILD)/cts.odb
stop-route: $(STOP_BUILD)/route_detail.odb
stop-final: $(STOP_BUILD)/final.odb
stop-gds: $(STOP_BUILD)/final.gds
stop-views: $(STOP_VIEW_FILES)
stop: stop-place stop-cts stop-route stop-final stop-eco stop-gds stop-views

$(STOP_BUILD)/cts.odb: $(STOP_BUILD)/stamps/cts.md5 $(STOP_BUILD)/place_detail.odb
	$(stop_env) $(LAYOUT) flow/stop/clock.tcl > $(STOP_BUILD)/logs/cts.log 2>&1 || { tail -5 $(STOP_BUILD)/logs/cts.log; false; }
	grep -h -E '^(Slack|Clock: mean)' $(STOP_BUILD)/logs/cts.log

$(STOP_BUILD)/route_detail.odb: $(STOP_BUILD)/stamps/route.md5 $(STOP_BUILD)/cts.odb
	$(stop_env) $(LAYOUT) flow/stop/route.tcl > $(STOP_BUILD)/logs/route.log 2>&1 || { tail -5 $(STOP_BUILD)/logs/route.log; false; }
	grep -h -E '^(Slack|Router|Antenna)|GRT-9011' $(STOP_BUILD)/logs/route.log

$(STOP_BUILD)/final.odb: $(STOP_BUILD)/stamps/final.md5 $(STOP_BUILD)/route_detail.odb
	$(stop_env) $(LAYOUT) flow/stop/final.tcl > $(STOP_BUILD)/logs/final.log 2>&1 || { tail -5 $(STOP_BUILD)/logs/final.log; false; }
	grep -h -E '^(Slack|Design area)' $(STOP_BUILD)/logs/final.log

$(STOP_BUILD)/final.gds: $(STOP_BUILD)/stamps/gds.md5 $(STOP_BUILD)/eco.odb
	$(GDS_MERGE) flow/stop/gds.py $(STOP_BUILD)/eco.def $@.new > $(STOP_BUILD)/logs/gds.log 2>&1 || { tail -3 $(STOP_BUILD)/logs/gds.log; false; }
	mv $@.new $@

# One session a corner, since a view written with several corners loaded gets the slow delays
$(STOP_VIEWS)/$(STOP_TOP)_%.lib: $(STOP_BUILD)/stamps/views.md5 $(STOP_BUILD)/eco.odb
	@mkdir -p $(@D)
	$(stop_env) CORNERS=$* VIEWS_DIR=$(STOP_VIEWS) $(LAYOUT) flow/stop/views.tcl > $(STOP_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -5 $(STOP_BUILD)/logs/views_$*.log; false; }
$(STOP_VIEWS)/$(STOP_TOP).lef: $(STOP_VIEWS)/$(STOP_TOP)_slow.lib

# Timing of each mode after the tree and on the final layout
STOP_MODE_REPORTS := $(foreach stage,cts final,$(foreach mode,$(STOP_MODES),$(STOP_BUILD)/reports/modes_$(stage)_$(mode).rpt))
stop-mode-timing: $(STOP_MODE_REPORTS)
STOP_MODE_SCRIPTS := flow/stop/report_modes.tcl flow/stop/report_stage.tcl flow/stop/corners.tcl $(STOP_CONSTRAINTS)
$(STOP_BUILD)/reports/modes_cts_%.rpt: $(STOP_BUILD)/cts.odb $(STOP_MODE_SCRIPTS)
	$(stop_env) STAGE=cts MODE=$* MODE_SDC=constraints/stop/$*.sdc $(TIMING) flow/stop/report_modes.tcl > $@ 2>&1
$(STOP_BUILD)/reports/modes_final_%.rpt: $(STOP_BUILD)/eco.odb $(STOP_MODE_SCRIPTS)
	$(stop_env) STAGE=eco MODE=$* MODE_SDC=constraints/stop/$*.sdc $(TIMING) flow/stop/report_modes.tcl > $@ 2>&1

# Pictures for the run record: the routed stop and the global-route congestion map
# Spare cells and revision ties, marked on the final layouts
SPARE_PICTURE_MARK := spare_* *revision*
stop-pictures: runs/stop-route.png runs/stop-congestion.png runs/stop-spares.png
runs/stop-route.png: $(STOP_BUILD)/eco.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(STOP_BUILD)/eco.def PICTURE=$@ PICTURE_RESOLUTION=0.28 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads 1 -exit flow/common/picture.tcl > $(STOP_BUILD)/logs/picture_route.log 2>&1
runs/stop-spares.png: $(STOP_BUILD)/eco.odb flow/common/picture_spares.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(STOP_BUILD)/eco.def PICTURE=$@ PICTURE_RESOLUTION=0.2 PICTURE_MARK='$(SPARE_PICTURE_MARK)' PICTURE_MARK_MARGIN=0.8 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/common/picture_spares.tcl > $(STOP_BUILD)/logs/picture_spares.log 2>&1
runs/stop-congestion.png: $(STOP_BUILD)/route_detail.odb flow/stop/congestion.py
	@mkdir -p $(@D)
	python3 flow/stop/congestion.py $(STOP_BUILD)/reports/congestion_map.txt $@

# Chain order of the stitched scan chains, kept in the repository beside its generator
stop-scan-chains: signoff/stop.scan_chains.txt
signoff/stop.scan_chains.txt: $(STOP_BUILD)/place_global.odb
	{ echo "# Generated by 'make stop-scan-chains' from $(STOP_BUILD)/scan_chains.txt, written by flow/stop/scan_stitch.tcl; do not edit"; \
	  cat $(STOP_BUILD)/scan_chains.txt; } > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Row level

include flow/row/row.mk
include flow/row/views.mk
include flow/eco.mk

# ---------------------------------------------------------------------------
# Protocol models, run outside CI

include model/model.mk

# ---------------------------------------------------------------------------
# Own checks on the layouts and netlists

include scripts/sim/sim.mk
include scripts/targets.mk
include scripts/gates.mk
include scripts/paths.mk

# ---------------------------------------------------------------------------
# Tests: what CI runs, as 'make test'

.PHONY: test test-function-stop test-function-row test-early-row

SIGNOFF_THREADS := 8
TEST_STEPS := test-function-stop test-function-row ci-stop test-early-row

test:
	scripts/run_tests.sh $(TEST_STEPS)

# RTL and bench at each level, the stop tested where it stands in the row
test-function-stop:
	signoff run signoff/stop.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/signoff-stop

test-function-row:
	signoff run signoff/row.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/signoff-row

# The row's constraints on its synthesized netlist
test-early-row: row-early

# ---------------------------------------------------------------------------
# Sign-off: every level from the sources to GDS, then the sign-off command and
# the project's own checks. Each step runs even when an earlier one fails.

# Whole runs of each level at each speed grade, on the same layouts: the
# configurations stop and row judge them at 1.06 GHz, stop_1200 and row_1200
# at 1.2 GHz. A trial of the release's layouts passes SIGNOFF_RECORD=--record,
# so that runs/signoff.csv holds its figures. The traffic runs take power and
# IR in the uniform-traffic window, beside the whole runs' MBIST window, and
# the release runs add the release bars.
SIGNOFF_RECORD ?=
GRADES := 1060 1200
grade_suffix = $(if $(filter 1200,$(1)),_1200,)
TRAFFIC_WINDOW := -D power_workload=test=workload -D power_from=uniform_traffic_start_ns -D power_to=uniform_traffic_end_ns

# $(1): the configuration's suffix, $(2): the report's
define grade_runs
.PHONY: stop$(1)-signoff row$(1)-signoff stop$(1)-traffic row$(1)-traffic stop$(1)-release row$(1)-release
stop$(1)-signoff: $$(STOP_BUILD)/final.gds
	signoff run signoff/stop$(1).toml $$(SIGNOFF_RECORD) --out $$(BUILD)/signoff/stop$(1)-full -j $$(THREADS) \
	    > $$(STOP_BUILD)/reports/signoff$(2).rpt 2>&1 || { tail -8 $$(STOP_BUILD)/reports/signoff$(2).rpt; false; }
	tail -3 $$(STOP_BUILD)/reports/signoff$(2).rpt
row$(1)-signoff: $$(ROW_DIR)/final.gds
	signoff run signoff/row$(1).toml $$(SIGNOFF_RECORD) --out $$(BUILD)/signoff/row$(1)-full -j $$(ROW_BACK_THREADS) \
	    > $$(ROW_DIR)/reports/signoff$(2).rpt 2>&1 || { tail -8 $$(ROW_DIR)/reports/signoff$(2).rpt; false; }
	tail -3 $$(ROW_DIR)/reports/signoff$(2).rpt
stop$(1)-traffic:
	signoff run signoff/stop$(1).toml --only power,ir $$(TRAFFIC_WINDOW) --out $$(BUILD)/signoff/stop$(1)-traffic -j $$(THREADS) \
	    > $$(STOP_BUILD)/reports/traffic$(2).rpt 2>&1 || { tail -8 $$(STOP_BUILD)/reports/traffic$(2).rpt; false; }
	tail -3 $$(STOP_BUILD)/reports/traffic$(2).rpt
row$(1)-traffic:
	signoff run signoff/row$(1).toml --only power,ir $$(TRAFFIC_WINDOW) --out $$(BUILD)/signoff/row$(1)-traffic -j $$(ROW_BACK_THREADS) \
	    > $$(ROW_DIR)/reports/traffic$(2).rpt 2>&1 || { tail -8 $$(ROW_DIR)/reports/traffic$(2).rpt; false; }
	tail -3 $$(ROW_DIR)/reports/traffic$(2).rpt
stop$(1)-release:
	signoff run signoff/stop$(1).toml --release --out $$(BUILD)/signoff/stop$(1)-release -j $$(THREADS) \
	    > $$(STOP_BUILD)/reports/release$(2).rpt 2>&1 || { tail -8 $$(STOP_BUILD)/reports/release$(2).rpt; false; }
	tail -3 $$(STOP_BUILD)/reports/release$(2).rpt
row$(1)-release:
	signoff run signoff/row$(1).toml --release --out $$(BUILD)/signoff/row$(1)-release -j $$(ROW_BACK_THREADS) \
	    > $$(ROW_DIR)/reports/release$(2).rpt 2>&1 || { tail -8 $$(ROW_DIR)/reports/release$(2).rpt; false; }
	tail -3 $$(ROW_DIR)/reports/release$(2).rpt
endef
$(eval $(call grade_runs,,))
$(eval $(call grade_runs,_1200,_1200))

# The own checks that read a grade's runs, at 1.2 GHz
.PHONY: row-flat-timing-1200 gate-report-1200
row-flat-timing-1200:
	CLK_PERIOD_PS=833 $(MAKE) --no-print-directory row-flat-timing ROW_FLAT_ROW=$(BUILD)/signoff/row_1200-full \
	    ROW_FLAT_STOP=$(BUILD)/signoff/stop_1200-full ROW_FLAT_DIR=$(ROW_DIR)/flat_1200
gate-report-1200:
	CLK_PERIOD_PS=833 $(MAKE) --no-print-directory gate-report GATES_DIR=$(BUILD)/gates_1200 \
	    GATES_STOP_RUN=$(BUILD)/signoff/stop_1200-full GATES_ROW_RUN=$(BUILD)/signoff/row_1200-full

# Sign-off: every level from the sources to GDS, then the sign-off command and
# the project's own checks. Each step runs even when an earlier one fails.
.PHONY: signoff
SIGNOFF_CHECK_STEPS := stop-check-floorplan stop-mode-timing row-clock-report stop-traffic row-traffic \
	stop_1200-traffic row_1200-traffic row-flat-timing row-flat-timing-1200 row-abstract row-bump-grid \
	row-view-compare row-view-compare-selftest row-abutment row-abutment-1200 sim-netlist targets targets-selftest gate-report \
	gate-report-1200 handoff

# The stop's layout; its whole runs at both grades beside the row's layout;
# the row's whole runs at both grades side by side; then the release runs of
# each grade beside the other checks, since none of them builds anything that
# another reads.
signoff:
	@scripts/run_tests.sh stop; layout=$$?; \
	scripts/run_tests.sh stop-signoff > $(BUILD)/signoff-stop-steps.txt 2>&1 & stop=$$!; \
	scripts/run_tests.sh stop_1200-signoff > $(BUILD)/signoff-stop_1200-steps.txt 2>&1 & stop_1200=$$!; \
	scripts/run_tests.sh row-gds; row_layout=$$?; \
	wait $$stop; stop_whole=$$?; wait $$stop_1200; stop_1200_whole=$$?; \
	cat $(BUILD)/signoff-stop-steps.txt $(BUILD)/signoff-stop_1200-steps.txt; \
	scripts/run_tests.sh row-signoff > $(BUILD)/signoff-row-steps.txt 2>&1 & row=$$!; \
	scripts/run_tests.sh row_1200-signoff; row_1200_whole=$$?; \
	wait $$row; row_whole=$$?; cat $(BUILD)/signoff-row-steps.txt; \
	scripts/run_tests.sh stop-release row-release > $(BUILD)/signoff-release-steps.txt 2>&1 & release=$$!; \
	scripts/run_tests.sh stop_1200-release row_1200-release > $(BUILD)/signoff-release_1200-steps.txt 2>&1 & release_1200=$$!; \
	scripts/run_tests.sh $(SIGNOFF_CHECK_STEPS); checks=$$?; \
	wait $$release; released=$$?; wait $$release_1200; released_1200=$$?; \
	cat $(BUILD)/signoff-release-steps.txt $(BUILD)/signoff-release_1200-steps.txt; \
	test $$layout -eq 0 -a $$row_layout -eq 0 -a $$stop_whole -eq 0 -a $$stop_1200_whole -eq 0 \
	    -a $$row_whole -eq 0 -a $$row_1200_whole -eq 0 -a $$checks -eq 0 -a $$released -eq 0 -a $$released_1200 -eq 0

# ---------------------------------------------------------------------------
# Hand-off set for chip integration (scripts/handoff/handoff.mk)

include scripts/handoff/handoff.mk
