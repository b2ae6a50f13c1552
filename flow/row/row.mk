# Row level: synthesis with the stops as hardened blocks, then floorplan, pins,
# power grid and placement of the top logic. Each stage leaves a database and
# a DEF in build/row, and runs again only when the content of its inputs
# changes (a stamp holds their checksum).

ifeq ($(origin SYNTHESIZE),undefined)
include tools/tools.mk
endif

ROW_DIR := build/row
ROW_THREADS := 4
ROW_PLATFORM := /opt/orfs/flow/platforms/asap7
ROW_MODES := func mbist shift capture
$(ROW_DIR)/%: THREADS = $(ROW_THREADS)

# sources, in dependency order
ROW_RTL := $(sort $(wildcard rtl/common/*.sv)) \
	$(sort $(filter-out rtl/row/ring_row.sv,$(wildcard rtl/row/*.sv))) rtl/row/ring_row.sv

# cells at the slow corner; SLVT is taken only where timing needs it (about 5%
# of the top logic)
ROW_VT := LVT RVT SLVT
ROW_LIB_DIR := $(ROW_PLATFORM)/lib/NLDM
ROW_CELL_LIBS := $(foreach vt,$(ROW_VT),$(ROW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ROW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ROW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ROW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ROW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ROW_TECH_LEF := $(ROW_PLATFORM)/lef/asap7_tech_1x_201209.lef
ROW_CELL_LEFS := $(foreach vt,$(ROW_VT),$(ROW_PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
ROW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*

# The stop's views, once its flow has written them, else the provisional ones
# that flow/row/stop_abstract.tcl makes from the stop's plan.
ROW_STOP_LEF := $(firstword $(wildcard build/stop/views/ring_stop.lef) $(ROW_DIR)/provisional/ring_stop.lef)
ROW_STOP_LIB := $(firstword $(wildcard build/stop/views/ring_stop_slow.lib) $(ROW_DIR)/provisional/ring_stop.lib)

ROW_NETLIST := $(ROW_DIR)/synth/ring_row.v
# The SRAMs' view is read too, though its cells stand only inside the stops, so
# that the constraints find what sign-off finds.
ROW_MACRO_LIBS := $(ROW_STOP_LIB) $(ROW_LIB_DIR)/fakeregfile_64x64.lib
ROW_LAYOUT_ENV := TECH_LEF=$(ROW_TECH_LEF) CELL_LEFS="$(ROW_CELL_LEFS)" MACRO_LEFS="$(ROW_STOP_LEF)" \
	CELL_LIBS="$(ROW_CELL_LIBS)" MACRO_LIBS="$(ROW_MACRO_LIBS)" PLATFORM_DIR=$(ROW_PLATFORM) \
	STAGE_DIR=$(ROW_DIR) NETLIST=$(ROW_NETLIST) LAYOUT_SDC=constraints/row/func.sdc CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) \
	DONT_USE="$(ROW_DONT_USE)" STOP_TYPICAL_ONLY=$(if $(filter $(ROW_DIR)/provisional/%,$(ROW_STOP_LIB)),1,0)

# A stamp is rewritten only when the checksum of its inputs and settings changes.
# The new sum goes to a file of the shell's own, so that make runs side by side
# may check one stamp at once.
ROW_CLOCK_GATE_MIN_BITS := 16
ROW_CLOCK_GATE_NAMES := u_counters.*
ROW_SETTINGS = $(ROW_VT) $(ROW_DONT_USE) $(ROW_THREADS) gates=$(ROW_CLOCK_GATE_MIN_BITS):$(ROW_CLOCK_GATE_NAMES) period=$(LAYOUT_PERIOD_PS)
define row_stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1) && echo '$(ROW_SETTINGS)'; } | sha256sum > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: row-synth row-floorplan row-pins row-pdn row-bumps row-place row-timing row-ir row-early row-early-placed row-crossings row-views ROW_ALWAYS

# provisional stop views
ROW_PROVISIONAL := $(ROW_DIR)/provisional/ring_stop.lef $(ROW_DIR)/provisional/ring_stop.lib
$(ROW_PROVISIONAL) &: flow/row/stop_abstract.tcl
	tclsh flow/row/stop_abstract.tcl $(ROW_DIR)/provisional/ring_stop.lef $(ROW_DIR)/provisional/ring_stop.lib

row-views: $(ROW_STOP_LEF) $(ROW_STOP_LIB)

# synthesis
# Only the flit counters take clock gates (ROW_CLOCK_GATE_NAMES): their 512
# count and 512 snapshot bits, in sets of 16. Gating every eligible set of the
# row (60 bits of MBIST flags and the like, before the counters loaded on
# their events) brought those registers' clock some 70 ps late behind the
# trunk's taps, which widened the view's insertion so far that the abutment
# budget overran, and cost 1,500 more hold buffers for 0.08 mW more power.
ROW_SYNTH_INPUTS := $(ROW_RTL) $(wildcard constraints/row/*.sdc constraints/*.sdc) tools/synth.tcl $(ROW_STOP_LIB) $(ROW_STOP_LEF)
$(ROW_DIR)/synth.stamp: ROW_ALWAYS $(ROW_STOP_LEF) $(ROW_STOP_LIB)
	$(call row_stamp,$(ROW_SYNTH_INPUTS))

$(ROW_NETLIST): $(ROW_DIR)/synth.stamp
	@mkdir -p $(@D)
	CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) SYNTH_TOP=ring_row SYNTH_NETLIST=$@ SYNTH_THREADS=$(ROW_THREADS) SYNTH_DONT_USE="$(ROW_DONT_USE)" \
	SYNTH_CELL_LIBS="$(ROW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(ROW_MACRO_LIBS)" \
	SYNTH_LEFS="$(ROW_TECH_LEF) $(ROW_CELL_LEFS) $(ROW_STOP_LEF)" SYNTH_RTL="$(ROW_RTL)" \
	SYNTH_SDC=constraints/row/func.sdc SYNTH_STAGES=$(ROW_DIR)/synth/stages \
	SYNTH_CLOCK_GATE_MIN_BITS=$(ROW_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_NAMES='$(ROW_CLOCK_GATE_NAMES)' \
	$(SYNTHESIZE) > $(ROW_DIR)/synth/synth.log 2>&1 || (tail -20 $(ROW_DIR)/synth/synth.log; exit 1)
	grep -E "FLOW-040|^wns|^tns" $(ROW_DIR)/synth/synth.log

row-synth: $(ROW_NETLIST)

# layout stages, each from the last one's database
ROW_COMMON := flow/common/read_lefs.tcl flow/common/read_libraries.tcl flow/common/save.tcl flow/row/setup.tcl

$(ROW_DIR)/floorplan.stamp: ROW_ALWAYS $(ROW_NETLIST)
	$(call row_stamp,$(ROW_COMMON) flow/row/floorplan.tcl flow/row/scan_swap.tcl $(ROW_NETLIST) $(ROW_STOP_LEF) $(ROW_STOP_LIB))
$(ROW_DIR)/floorplan.odb: $(ROW_DIR)/floorplan.stamp
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/floorplan.tcl > $(ROW_DIR)/floorplan.log 2>&1 || (tail -20 $(ROW_DIR)/floorplan.log; exit 1)
	grep "^Floorplan:" $(ROW_DIR)/floorplan.log

$(ROW_DIR)/pins.stamp: ROW_ALWAYS $(ROW_DIR)/floorplan.odb
	$(call row_stamp,$(ROW_COMMON) flow/row/pins.tcl $(ROW_DIR)/floorplan.odb)
$(ROW_DIR)/pins.odb: $(ROW_DIR)/pins.stamp
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/pins.tcl > $(ROW_DIR)/pins.log 2>&1 || (tail -20 $(ROW_DIR)/pins.log; exit 1)
	grep "^Pins:" $(ROW_DIR)/pins.log

$(ROW_DIR)/pdn.stamp: ROW_ALWAYS $(ROW_DIR)/pins.odb
	$(call row_stamp,$(ROW_COMMON) flow/row/pdn.tcl flow/row/check_rails.tcl $(ROW_DIR)/pins.odb)
$(ROW_DIR)/pdn.odb: $(ROW_DIR)/pdn.stamp
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/pdn.tcl > $(ROW_DIR)/pdn.log 2>&1 || (tail -20 $(ROW_DIR)/pdn.log; exit 1)
	grep "^Grid:" $(ROW_DIR)/pdn.log
	RAILS_DB=$@ $(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/check_rails.tcl > $(ROW_DIR)/rails.log 2>&1 || (grep "^Rails: FAIL" $(ROW_DIR)/rails.log; tail -2 $(ROW_DIR)/rails.log; exit 1)
	grep "^Rails: PASS" $(ROW_DIR)/rails.log

# bump feed points, for the IR analysis and sign-off's [power] sources
$(ROW_DIR)/bumps.toml: $(ROW_DIR)/pdn.odb flow/row/bumps.tcl
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/bumps.tcl > $(ROW_DIR)/bumps.log 2>&1 || (tail -20 $(ROW_DIR)/bumps.log; exit 1)
	grep "^Bumps:" $(ROW_DIR)/bumps.log
	@grep "^sources\." signoff/row.common.toml | cmp -s - $@ \
	|| { echo "signoff/row.common.toml: [power] sources differ from $@; paste its lines there"; false; }

$(ROW_DIR)/place_global.stamp: ROW_ALWAYS $(ROW_DIR)/pdn.odb
	$(call row_stamp,$(ROW_COMMON) flow/row/place_global.tcl flow/row/revision.tcl flow/row/scan_stitch.tcl flow/row/spares.tcl flow/common/spares.tcl signoff/stop.scan_chains.txt $(ROW_DIR)/pdn.odb $(wildcard constraints/row/*.sdc constraints/*.sdc))
$(ROW_DIR)/place_global.odb: $(ROW_DIR)/place_global.stamp
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/place_global.tcl > $(ROW_DIR)/place_global.log 2>&1 || (tail -20 $(ROW_DIR)/place_global.log; exit 1)
	grep -E "^(Scan stitch|Revision|Spares):" $(ROW_DIR)/place_global.log

$(ROW_DIR)/place_detail.stamp: ROW_ALWAYS $(ROW_DIR)/place_global.odb
	$(call row_stamp,$(ROW_COMMON) flow/row/place_detail.tcl $(ROW_DIR)/place_global.odb)
$(ROW_DIR)/place_detail.odb: $(ROW_DIR)/place_detail.stamp
	$(ROW_LAYOUT_ENV) $(LAYOUT) flow/row/place_detail.tcl > $(ROW_DIR)/place_detail.log 2>&1 || (tail -20 $(ROW_DIR)/place_detail.log; exit 1)
	grep "^Placed:" $(ROW_DIR)/place_detail.log

row-floorplan: $(ROW_DIR)/floorplan.odb
row-pins: $(ROW_DIR)/pins.odb
row-pdn: $(ROW_DIR)/pdn.odb
row-bumps: $(ROW_DIR)/bumps.toml
row-place: $(ROW_DIR)/place_detail.odb

# placed timing at the slow corner, one mode a session, ideal clocks
ROW_TIMING_REPORTS := $(foreach mode,$(ROW_MODES),$(ROW_DIR)/reports/timing_$(mode).txt)
$(ROW_DIR)/reports/timing_%.txt: $(ROW_DIR)/place_detail.odb flow/row/report_timing.tcl constraints/row/%.sdc
	@mkdir -p $(@D)
	$(ROW_LAYOUT_ENV) MODE=$* MODE_SDC=constraints/row/$*.sdc $(TIMING) flow/row/report_timing.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -E "^(Mode|tns|worst slack)" $@

row-timing: $(ROW_TIMING_REPORTS)

# first static IR estimate of the placed row, at the typical corner, with the
# stop's logic power from its own placed netlist
ROW_POWER_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(ROW_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
ROW_STOP_NETLIST := build/stop/place_detail.v
ROW_POWER_ENV := POWER_LIBS="$(ROW_POWER_LIBS)" STOP_NETLIST=$(ROW_STOP_NETLIST)
$(ROW_DIR)/stop_power.tcl: $(ROW_STOP_NETLIST) flow/row/stop_power.tcl
	$(ROW_LAYOUT_ENV) $(ROW_POWER_ENV) MACRO_LEFS=$(ROW_PLATFORM)/lef/fakeregfile_64x64.lef \
	MACRO_LIBS=$(ROW_LIB_DIR)/fakeregfile_64x64.lib $(LAYOUT) flow/row/stop_power.tcl > $(ROW_DIR)/stop_power.log 2>&1 \
	|| (tail -20 $(ROW_DIR)/stop_power.log; exit 1)
	grep "^Stop power:" $(ROW_DIR)/stop_power.log

$(ROW_DIR)/reports/ir.txt: $(ROW_DIR)/place_detail.odb $(ROW_DIR)/bumps.toml $(ROW_DIR)/stop_power.tcl flow/row/ir.tcl
	@mkdir -p $(@D)
	$(ROW_LAYOUT_ENV) $(ROW_POWER_ENV) $(LAYOUT) flow/row/ir.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep "^IR:" $@

row-ir: $(ROW_DIR)/reports/ir.txt

# sign-off's constraint checks on the synthesized netlist and on the placed row;
# with the provisional stop views, which have one view for every corner
ROW_EARLY_VIEWS := $(if $(filter $(ROW_DIR)/provisional/%,$(ROW_STOP_LEF)),-D stop_lef=$(ROW_STOP_LEF)) \
	$(if $(filter $(ROW_DIR)/provisional/%,$(ROW_STOP_LIB)),-D stop_lib_slow=$(ROW_STOP_LIB) \
	-D stop_lib_typical=$(ROW_STOP_LIB) -D stop_lib_fast=$(ROW_STOP_LIB) -D stop_typical_only=1)
row-early: $(ROW_NETLIST)
	signoff run signoff/row.toml -j $(ROW_THREADS) --early $(ROW_NETLIST) --out build/signoff-early-row $(ROW_EARLY_VIEWS)

row-early-placed: $(ROW_DIR)/place_detail.odb
	signoff run signoff/row.toml -j $(ROW_THREADS) --early $(ROW_DIR)/place_detail.def --out build/signoff-early-row-placed $(ROW_EARLY_VIEWS)

# sign-off's crossing check on the placed row, whose netlist it takes as final
row-crossings: $(ROW_DIR)/place_detail.odb
	signoff run signoff/row.toml -j $(ROW_THREADS) --only crossings --out build/signoff-crossings-row \
	-D row_def=$(ROW_DIR)/place_detail.def $(ROW_EARLY_VIEWS)

ROW_ALWAYS:

# Back end: clock trunk and trees, routing, fill and GDS. From the tree on, the
# layout constraints leave scan_en free, so that shift paths are repaired with
# the rest.
ROW_BACK_THREADS := 6
ROW_BACK_ENV = $(ROW_LAYOUT_ENV) LAYOUT_SDC=constraints/row/layout.sdc
ROW_BACK_COMMON := $(ROW_COMMON) flow/common/hold_cells.tcl flow/common/power_recovery.tcl flow/row/corners.tcl flow/stop/report_stage.tcl flow/common/report_cells.tcl \
	$(wildcard constraints/row/*.sdc constraints/*.sdc)
ROW_STOP_VIEWS := $(wildcard build/stop/views/ring_stop_*.lib build/stop/views/ring_stop_insertion_*.txt)
$(ROW_DIR)/cts.odb $(ROW_DIR)/route_detail.odb $(ROW_DIR)/final.odb: THREADS = $(ROW_BACK_THREADS)

# The back end is built on the stop's own views only. make looks for them when
# it reads this file, so a fresh tree builds the stop in one make run and the
# row's back end in a later one, as 'make base' does.
ROW_STOP_VIEW_FILES := build/stop/views/ring_stop.lef $(foreach corner,slow typical fast,build/stop/views/ring_stop_$(corner).lib)
ROW_STOP_VIEWS_MISSING := $(filter-out $(wildcard $(ROW_STOP_VIEW_FILES)),$(ROW_STOP_VIEW_FILES))
.PHONY: row-back-views
row-back-views:
ifneq ($(ROW_STOP_VIEWS_MISSING),)
	@echo "row: the back end needs the stop's views, and make started without $(ROW_STOP_VIEWS_MISSING)" >&2
	@echo "row: run 'make stop' first and the row target in a later make run, or 'make base'" >&2
	@false
endif

.PHONY: row-cts row-route row-final row-gds row-back row-scan-chains row-picture row-signoff row-flat-timing row-clock-report

$(ROW_DIR)/cts.stamp: row-back-views ROW_ALWAYS $(ROW_DIR)/place_detail.odb
	$(call row_stamp,$(ROW_BACK_COMMON) flow/row/clock.tcl flow/row/clock_report.tcl $(ROW_STOP_VIEWS) $(ROW_DIR)/place_detail.odb)
$(ROW_DIR)/cts.odb: $(ROW_DIR)/cts.stamp
	$(ROW_BACK_ENV) $(LAYOUT) flow/row/clock.tcl > $(ROW_DIR)/cts.log 2>&1 || (tail -20 $(ROW_DIR)/cts.log; exit 1)
	grep -E "^(Slack|Clock (tree|repaired) slow: stop|Clock trunk: taps)" $(ROW_DIR)/cts.log

$(ROW_DIR)/route.stamp: ROW_ALWAYS $(ROW_DIR)/cts.odb
	$(call row_stamp,$(ROW_BACK_COMMON) flow/row/route.tcl flow/row/port_buffers.tcl $(ROW_DIR)/cts.odb)
$(ROW_DIR)/route_detail.odb: $(ROW_DIR)/route.stamp
	$(ROW_BACK_ENV) $(LAYOUT) flow/row/route.tcl > $(ROW_DIR)/route.log 2>&1 || (tail -20 $(ROW_DIR)/route.log; exit 1)
	grep -h -E '^(Slack|Router|Antenna)|GRT-9011' $(ROW_DIR)/route.log

$(ROW_DIR)/final.stamp: ROW_ALWAYS $(ROW_DIR)/route_detail.odb
	$(call row_stamp,$(ROW_BACK_COMMON) flow/row/final.tcl $(ROW_DIR)/route_detail.odb)
$(ROW_DIR)/final.odb: $(ROW_DIR)/final.stamp
	$(ROW_BACK_ENV) $(LAYOUT) flow/row/final.tcl > $(ROW_DIR)/final.log 2>&1 || (tail -20 $(ROW_DIR)/final.log; exit 1)
	grep -h -E '^(Slack|Design area)' $(ROW_DIR)/final.log

# GDS: the row's DEF with the kit's cells and the stop's own GDS in each of its instances
ROW_CELL_GDS := $(foreach vt,$(ROW_VT),$(ROW_PLATFORM)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
ROW_STOP_GDS := build/stop/final.gds
$(ROW_DIR)/final.gds: $(ROW_DIR)/eco.odb $(ROW_STOP_GDS) flow/row/gds.py
	$(ROW_BACK_ENV) CELL_GDS="$(ROW_CELL_GDS)" $(GDS_MERGE) flow/row/gds.py $(ROW_DIR)/eco.def $(ROW_STOP_GDS) $@.new \
	    > $(ROW_DIR)/gds.log 2>&1 || (tail -3 $(ROW_DIR)/gds.log; exit 1)
	mv $@.new $@
	cat $(ROW_DIR)/gds.log

row-cts: $(ROW_DIR)/cts.odb
row-route: $(ROW_DIR)/route_detail.odb
row-final: $(ROW_DIR)/final.odb
row-gds: $(ROW_DIR)/final.gds
row-back: row-gds

# Chain order of the stitched row, kept in the repository beside its generator
row-scan-chains: signoff/row.scan_chains.txt
signoff/row.scan_chains.txt: $(ROW_DIR)/place_global.odb
	{ echo "# Generated by 'make row-scan-chains' from $(ROW_DIR)/scan_chains.txt, written by flow/row/scan_stitch.tcl; do not edit"; \
	  cat $(ROW_DIR)/scan_chains.txt; } > $@.new
	mv $@.new $@

# Picture of the routed row for the run record
row-picture: runs/row-route.png runs/row-spares.png
runs/row-spares.png: $(ROW_DIR)/eco.odb flow/common/picture_spares.tcl
	$(ROW_BACK_ENV) PICTURE_DEF=$(ROW_DIR)/eco.def PICTURE=$@ PICTURE_RESOLUTION=0.5 PICTURE_MARK='$(SPARE_PICTURE_MARK)' PICTURE_MARK_MARGIN=1.5 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/common/picture_spares.tcl > $(ROW_DIR)/picture_spares.log 2>&1
runs/row-route.png: $(ROW_DIR)/eco.odb flow/common/picture.tcl
	$(ROW_BACK_ENV) PICTURE_DEF=$(ROW_DIR)/eco.def PICTURE=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -threads 1 -exit flow/common/picture.tcl > $(ROW_DIR)/picture.log 2>&1

# The row's whole runs at each grade are in the Makefile, beside the stop's.

# Flat timing across the hierarchy: the row's and the stop's final netlists and
# parasitics from their sign-off runs, every mode at the slow and fast corners,
# one session each
ROW_FLAT_DIR ?= $(ROW_DIR)/flat
ROW_FLAT_ROW ?= build/signoff/row-full
ROW_FLAT_STOP ?= build/signoff/stop-full
ROW_FLAT_CORNERS ?= slow fast
# ROW_FLAT_PATHS=1 lists the paths under the margins for the baseline tables,
# in OpenSTA, whose JSON path report the listing reads
ROW_FLAT_PATHS ?=
ROW_FLAT_REPORTS := $(foreach mode,$(ROW_MODES),$(foreach corner,$(ROW_FLAT_CORNERS),$(ROW_FLAT_DIR)/$(mode)_$(corner).rpt))
flat_spef = $(1)/parasitics/$(if $(filter slow,$(2)),SS,$(if $(filter fast,$(2)),FF,TT)).spef

$(ROW_FLAT_DIR)/%.rpt: scripts/flat_timing.tcl scripts/path_list.tcl FORCE
	@mkdir -p $(@D) $(@D)/paths
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_ROW_NETLIST=$(ROW_FLAT_ROW)/layout/final.v FLAT_ROW_SPEF=$(call flat_spef,$(ROW_FLAT_ROW),$(word 2,$(subst _, ,$*))) \
	FLAT_STOP_NETLIST=$(ROW_FLAT_STOP)/layout/final.v FLAT_STOP_SPEF=$(call flat_spef,$(ROW_FLAT_STOP),$(word 2,$(subst _, ,$*))) \
	FLAT_CELL_LIBS="$(ROW_CELL_LIBS)" FLAT_MACRO_LIBS="$(ROW_LIB_DIR)/fakeregfile_64x64.lib" \
	$(if $(ROW_FLAT_PATHS),FLAT_PATHS_PREFIX=$(ROW_FLAT_DIR)/paths/flat_$(subst slow,SS,$(subst fast,FF,$(subst typical,TT,$*))) \
	    FLAT_PATHS_SETUP_MARGIN=$(PATHS_SETUP_MARGIN) FLAT_PATHS_HOLD_MARGIN=$(PATHS_FLAT_HOLD_MARGIN) FLAT_PATHS_LIMIT=$(PATHS_LIMIT)) \
	$(if $(ROW_FLAT_PATHS),sta -no_splash -exit,$(TIMING)) scripts/flat_timing.tcl > $@.log 2>&1 || { grep -h "^Flat" $@.log || tail -3 $@.log; false; }
	mv $@.log $@

row-flat-timing: $(ROW_FLAT_REPORTS)
	@grep -h "^Flat .*: setup" $(ROW_FLAT_REPORTS)
	@test "$$(grep -l "^Flat .*: PASS" $(ROW_FLAT_REPORTS) | wc -l)" -eq $(words $(ROW_FLAT_REPORTS)) \
	    || { echo "row-flat-timing: not every report ends in PASS"; false; }

# Insertion delay and skew of the final row: the stops' clock pins and the top's registers
row-clock-report: $(ROW_DIR)/reports/clock_final.txt
$(ROW_DIR)/reports/clock_final.txt: $(ROW_DIR)/eco.odb flow/row/report_clock.tcl flow/row/clock_report.tcl
	@mkdir -p $(@D)
	$(ROW_BACK_ENV) $(TIMING) flow/row/report_clock.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep "^Clock final" $@
