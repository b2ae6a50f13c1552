# Revision 2 of the row (release 1.3): the specification change of
# eco/rev2.patch, made in metal on release 1.2's final row with spare cells.
# The base is release 1.2 as the release builds it (make base); everything
# here reads it and writes only under build/rev2.

REV2_DIR := $(BUILD)/rev2
REV2_SOURCE := $(REV2_DIR)/source
REV2_ROW := $(REV2_DIR)/row
REV2_SYNTH := $(REV2_DIR)/synth
REV2_PATCH := eco/rev2.patch
REV2_THREADS := 4
REV2_BASE_DB := $(ROW_DIR)/eco.odb
REV2_BASE_DEF := $(ROW_DIR)/eco.def
REV2_REPORT := $(REV2_ROW)/change.tsv
$(REV2_DIR)/%: THREADS = $(REV2_THREADS)

.PHONY: rev2 rev2-source rev2-synth rev2-row rev2-gds rev2-signoff

# Patched copy of the RTL and testbench. The copy is laid afresh whenever the
# patch or a source changes, so that no file of an earlier patch survives.
REV2_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv models/*.sv))
$(REV2_SOURCE)/applied: $(REV2_PATCH) $(REV2_COPIED)
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r --parents $(REV2_COPIED) $(REV2_SOURCE)
	patch -d $(REV2_SOURCE) -p1 --no-backup-if-mismatch < $(REV2_PATCH) > $(REV2_SOURCE)/patch.log
	cp $(REV2_PATCH) $@
rev2-source: $(REV2_SOURCE)/applied

# Synthesis of the patched copy with release 1.2's row settings: the netlist
# that the equivalence check compares with the changed layout
# Its stamp holds the patched RTL's content, so a change of the bench alone
# leaves the netlist as it is.
REV2_RTL := $(addprefix $(REV2_SOURCE)/,$(ROW_RTL))
$(eval $(call content_stamp,$(REV2_SYNTH)/stamp.md5,$(REV2_RTL) tools/synth.tcl $(wildcard constraints/row/*.sdc) $(ROW_STOP_LIB) $(ROW_STOP_LEF),$(REV2_THREADS) $(ROW_VT) $(ROW_DONT_USE)))
$(REV2_SYNTH)/stamp.md5: $(REV2_SOURCE)/applied
$(REV2_SYNTH)/ring_row.v: $(REV2_SYNTH)/stamp.md5
	@mkdir -p $(@D)
	SYNTH_TOP=ring_row SYNTH_NETLIST=$@.new SYNTH_THREADS=$(REV2_THREADS) SYNTH_DONT_USE="$(ROW_DONT_USE)" \
	SYNTH_CELL_LIBS="$(ROW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(ROW_MACRO_LIBS)" \
	SYNTH_LEFS="$(ROW_TECH_LEF) $(ROW_CELL_LEFS) $(ROW_STOP_LEF)" SYNTH_RTL="$(REV2_RTL)" \
	SYNTH_SDC=constraints/row/func.sdc SYNTH_STAGES=$(REV2_SYNTH)/stages \
	$(SYNTHESIZE) > $(REV2_SYNTH)/synth.log 2>&1 || (tail -20 $(REV2_SYNTH)/synth.log; exit 1)
	mv $@.new $@
rev2-synth: $(REV2_SYNTH)/ring_row.v

# The change on release 1.2's final row: new connections, the changed nets
# routed alone with every other net held, spliced back, and the GDS
REV2_ENV = $(ROW_LAYOUT_ENV) STAGE_DIR=$(REV2_ROW) ECO_REPORT=$(REV2_REPORT)
$(REV2_ROW)/edit.def: $(REV2_BASE_DB) flow/rev2/change.tcl flow/rev2/edit.tcl flow/row/setup.tcl
	@mkdir -p $(@D)
	$(REV2_ENV) ECO_BASE_DB=$(REV2_BASE_DB) $(LAYOUT) flow/rev2/edit.tcl > $(REV2_ROW)/edit.log 2>&1 || (tail -20 $(REV2_ROW)/edit.log; exit 1)
	grep "^Revision 2:" $(REV2_ROW)/edit.log
$(REV2_ROW)/route.def: $(REV2_ROW)/edit.def flow/rev2/route.tcl
	$(REV2_ENV) $(LAYOUT) flow/rev2/route.tcl > $(REV2_ROW)/route.log 2>&1 || (tail -20 $(REV2_ROW)/route.log; exit 1)
	grep "^Revision 2 route:" $(REV2_ROW)/route.log
$(REV2_ROW)/eco.def: $(REV2_ROW)/route.def $(REV2_BASE_DEF) flow/rev2/splice_def.py
	python3 flow/rev2/splice_def.py --edit $(REV2_ROW)/edit.def --routed $(REV2_ROW)/route.def \
	    --base $(REV2_BASE_DEF) --report $(REV2_REPORT) --output $@.new
	mv $@.new $@
$(REV2_ROW)/eco.odb: $(REV2_ROW)/eco.def flow/rev2/final.tcl
	$(REV2_ENV) $(LAYOUT) flow/rev2/final.tcl > $(REV2_ROW)/final.log 2>&1 || (tail -20 $(REV2_ROW)/final.log; exit 1)
	grep "^Revision 2 wires:" $(REV2_ROW)/final.log
$(REV2_ROW)/final.gds: $(REV2_ROW)/eco.odb $(ROW_STOP_GDS) flow/row/gds.py
	$(ROW_BACK_ENV) CELL_GDS="$(ROW_CELL_GDS)" $(GDS_MERGE) flow/row/gds.py $(REV2_ROW)/eco.def $(ROW_STOP_GDS) $@.new \
	    > $(REV2_ROW)/gds.log 2>&1 || (tail -3 $(REV2_ROW)/gds.log; exit 1)
	mv $@.new $@
	tail -1 $(REV2_ROW)/gds.log

rev2-row: $(REV2_ROW)/eco.odb
rev2-gds: $(REV2_ROW)/final.gds

# The base first, in make runs of its own, so that the row's rules read the
# stop's views; then the revision
rev2:
	$(MAKE) --no-print-directory base
	$(MAKE) --no-print-directory rev2-source rev2-synth rev2-gds

# Whole sign-off of revision 2. make signoff builds the layout first and runs
# rev2-signoff-run beside release 1.2's row sign-off, without the rules of the
# base, whose stamps the other make run checks at the same time.
.PHONY: rev2-signoff-run
rev2-signoff: $(REV2_ROW)/final.gds $(REV2_SYNTH)/ring_row.v
	$(MAKE) --no-print-directory rev2-signoff-run
rev2-signoff-run:
	signoff run signoff/row_rev2.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/row_rev2-full -j $(ROW_BACK_THREADS) \
	    > $(REV2_DIR)/signoff.rpt 2>&1 || { tail -8 $(REV2_DIR)/signoff.rpt; false; }
	tail -3 $(REV2_DIR)/signoff.rpt

# Each revision's bench on the other's netlists (the synthesized and the final
# one): both must fail, and only on the checks that the change touches, the
# IDCODE version and pslverr on writes to read-only registers. signoff exits 1
# on the expected failures, so only a higher code stops here.
REV2_CROSS_ALLOW := --expect-fail apb,tap
REV2_READ_ONLY := 0x0(04|4[048]|[89ab][048c])
REV2_CROSS_PSLVERR_OLD := --allow '^APB write of $(REV2_READ_ONLY): pslverr 1$$' --allow 'IDCODE.* reads 20050001'
REV2_CROSS_PSLVERR_NEW := --allow '^APB write of $(REV2_READ_ONLY): pslverr 0$$' --allow 'IDCODE.* reads 10050001'
REV2_CROSS_OLD := $(BUILD)/signoff/row_rev2-cross-old-bench
REV2_CROSS_NEW := $(BUILD)/signoff/row_rev2-cross-new-bench
.PHONY: rev2-cross-bench rev2-cross-bench-selftest
rev2-cross-bench: $(REV2_ROW)/final.gds $(REV2_SYNTH)/ring_row.v $(REV2_SOURCE)/applied
	signoff run signoff/row_rev2.toml --only gatesim -D design=designs/row.json --out $(REV2_CROSS_OLD) -j $(ROW_BACK_THREADS) \
	    > $(REV2_DIR)/cross_old_bench.rpt 2>&1; test $$? -le 1 || { tail -8 $(REV2_DIR)/cross_old_bench.rpt; false; }
	signoff run signoff/row_rev2.toml --only gatesim -D row_synth=$(ROW_NETLIST) -D row_def=$(ROW_DIR)/eco.def \
	    -D row_gds=$(ROW_DIR)/final.gds --out $(REV2_CROSS_NEW) -j $(ROW_BACK_THREADS) \
	    > $(REV2_DIR)/cross_new_bench.rpt 2>&1; test $$? -le 1 || { tail -8 $(REV2_DIR)/cross_new_bench.rpt; false; }
	python3 scripts/cross_bench.py $(REV2_CROSS_OLD) $(REV2_CROSS_ALLOW) $(REV2_CROSS_PSLVERR_OLD)
	python3 scripts/cross_bench.py $(REV2_CROSS_NEW) $(REV2_CROSS_ALLOW) $(REV2_CROSS_PSLVERR_NEW)

# The reader must fail on the first run's logs when pslverr on read-only
# writes is not among the change's checks.
rev2-cross-bench-selftest:
	! python3 scripts/cross_bench.py $(REV2_CROSS_OLD) --allow 'IDCODE.* reads 20050001' --expect-fail apb,tap \
	    > $(REV2_DIR)/cross_bench_selftest.txt
	grep -E '^Cross bench: FAIL, a failure that the change does not explain: .*pslverr' $(REV2_DIR)/cross_bench_selftest.txt | head -1

# IR at the uniform-traffic workload, beside the whole run's MBIST window, and
# the release bars
.PHONY: rev2-traffic rev2-release
rev2-traffic:
	signoff run signoff/row_rev2.toml --only power,ir $(TRAFFIC_WINDOW) --out $(BUILD)/signoff/row_rev2-traffic -j $(ROW_BACK_THREADS) \
	    > $(REV2_DIR)/traffic.rpt 2>&1 || { tail -8 $(REV2_DIR)/traffic.rpt; false; }
	tail -3 $(REV2_DIR)/traffic.rpt
rev2-release:
	signoff run signoff/row_rev2.toml --release --out $(BUILD)/signoff/row_rev2-release -j $(ROW_BACK_THREADS) \
	    > $(REV2_DIR)/release.rpt 2>&1 || { tail -8 $(REV2_DIR)/release.rpt; false; }
	tail -3 $(REV2_DIR)/release.rpt

# Insertion delay and skew of revision 2's row, whose clock nets the change holds
.PHONY: rev2-clock-report
rev2-clock-report: $(REV2_ROW)/reports/clock_final.txt
$(REV2_ROW)/reports/clock_final.txt: $(REV2_ROW)/eco.odb flow/row/report_clock.tcl flow/row/clock_report.tcl
	@mkdir -p $(@D)
	$(ROW_BACK_ENV) STAGE_DIR=$(REV2_ROW) $(TIMING) flow/row/report_clock.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)
	mv $@.log $@
	grep "^Clock final" $@

# Picture of the change around the APB registers for the run record
.PHONY: rev2-picture
rev2-picture: runs/rev2-change.png runs/rev2-row.png

# the change in the strip, and the whole row with wider marks
runs/rev2-change.png: REV2_PICTURE = 0.08 0.1 0.03 165 0 212 24
runs/rev2-row.png: REV2_PICTURE = 0.6 1.5 0.25 0 0 600 167.4
runs/rev2-change.png runs/rev2-row.png: $(REV2_ROW)/eco.odb flow/rev2/picture_mark.tcl flow/rev2/picture_draw.tcl
	$(ROW_BACK_ENV) PICTURE_DEF=$(REV2_ROW)/eco.def ECO_REPORT=$(REV2_REPORT) PICTURE_MARKED=$(REV2_ROW)/picture.def \
	    PICTURE_WIDEN=$(word 1,$(REV2_PICTURE)) PICTURE_MARGIN=$(word 2,$(REV2_PICTURE)) \
	    $(TIMING) flow/rev2/picture_mark.tcl > $(REV2_ROW)/picture.log 2>&1 || (tail -5 $(REV2_ROW)/picture.log; exit 1)
	$(ROW_BACK_ENV) PICTURE_MARKED=$(REV2_ROW)/picture.def PICTURE=$@ PICTURE_RESOLUTION=$(word 3,$(REV2_PICTURE)) \
	    PICTURE_AREA='$(wordlist 4,7,$(REV2_PICTURE))' \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit flow/rev2/picture_draw.tcl >> $(REV2_ROW)/picture.log 2>&1 \
	    || (tail -5 $(REV2_ROW)/picture.log; exit 1)
	grep "^Picture" $(REV2_ROW)/picture.log


# ---------------------------------------------------------------------------
# Checks of revision 2 after its whole sign-off run: netlist simulations, the
# row's views and their checks, flat timing and the hand-off set. They reuse
# release 1.2's rules in sub-makes that point them at revision 2's files, so
# release 1.2's targets keep their own. Everything is written under build/rev2.

.PHONY: rev2-checks rev2-sim-netlist rev2-run-inputs rev2-views rev2-lef-pins rev2-lef-pins-selftest rev2-flat-timing rev2-handoff

REV2_IDCODE := 20050001
REV2_DESIGN := designs/row_rev2.json
REV2_SIGNOFF_RUN ?= $(BUILD)/signoff/row_rev2-full
REV2_STOP_RUN ?= $(BUILD)/signoff/stop-full
REV2_VIEWS := $(REV2_ROW)/views
REV2_HANDOFF := $(REV2_DIR)/handoff
REV2_CHECKS := $(REV2_DIR)/checks

# Release 1.2's files that the sub-makes read as they are, so that no rule of
# the base (the stop's stamps among them) is ever started from here
REV2_KEEP := $(REV2_BASE_DB) $(REV2_BASE_DEF) $(ROW_DIR)/bumps.toml $(ROW_STOP_GDS) $(ROW_STOP_VIEW_FILES)
rev2_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(REV2_KEEP))

# Netlist simulations of the patched copy, the synthesized netlist and the
# final netlist, with the stop's final netlist in every stop
REV2_SIM_VARS := SIM_DIR=$(REV2_DIR)/sim SIM_DESIGN=$(REV2_DESIGN) SIM_IDCODE=$(REV2_IDCODE) \
	SIM_ROW_NETLIST=$(REV2_ROW)/eco.v SIM_ROW_SYNTH=$(REV2_SYNTH)/ring_row.v
rev2-sim-netlist:
	+$(rev2_make) -k $(REV2_SIM_VARS) sim-netlist

# Each sign-off run must have read the layouts as they are now, because the
# views, flat timing and the hand-off take its netlists and parasitics beside
# the GDS and views of the build.
REV2_ROW_RUN_FILES ?= $(REV2_ROW)/eco.def $(REV2_ROW)/final.gds $(REV2_SYNTH)/ring_row.v $(ROW_STOP_GDS)
REV2_STOP_RUN_FILES := $(STOP_BUILD)/eco.def $(STOP_BUILD)/final.gds
RUN_INPUTS := python3 scripts/handoff/run_inputs.py
rev2-run-inputs:
	@status=0; \
	$(RUN_INPUTS) $(REV2_SIGNOFF_RUN) $(REV2_ROW_RUN_FILES) || status=1; \
	$(RUN_INPUTS) $(REV2_STOP_RUN) $(REV2_STOP_RUN_FILES) || status=1; \
	exit $$status

# Views of the changed row, their comparison with flat timing of revision 2's
# sign-off run, the abutment trial and the pins against release 1.2's LEF. The
# flat figures are taken again whenever the runs' reports change, since their
# rules look only at the dates of the netlists.
REV2_VIEW_VARS := ROW_VIEWS_STAGE=$(REV2_ROW) ROW_FLAT_ROW=$(REV2_SIGNOFF_RUN) ROW_FLAT_STOP=$(REV2_STOP_RUN)
rev2-views: rev2-run-inputs $(REV2_ROW)/bumps.toml
	@mkdir -p $(REV2_VIEWS)/compare
	@sha256sum $(REV2_SIGNOFF_RUN)/report.json $(REV2_STOP_RUN)/report.json > $(REV2_VIEWS)/compare/runs.txt.new
	@cmp -s $(REV2_VIEWS)/compare/runs.txt.new $(REV2_VIEWS)/compare/runs.txt \
	    || { rm -f $(REV2_VIEWS)/compare/flat_*.csv; mv $(REV2_VIEWS)/compare/runs.txt.new $(REV2_VIEWS)/compare/runs.txt; }
	@rm -f $(REV2_VIEWS)/compare/runs.txt.new
	+$(rev2_make) -k $(REV2_VIEW_VARS) row-abstract row-view-compare row-view-compare-selftest row-abutment \
	    rev2-lef-pins rev2-lef-pins-selftest

# The bump feed points are release 1.2's, since the change leaves V5 and above
# as they were. views.tcl still checks them against the M9 of revision 2's row.
$(REV2_ROW)/bumps.toml: FORCE
	@cmp -s $(ROW_DIR)/bumps.toml $@ || cp $(ROW_DIR)/bumps.toml $@

# Every pin of revision 2's LEF must equal release 1.2's in name, direction,
# use, layer and shapes. These two run inside rev2-views, whose sub-make has
# the rule of the LEF.
REV2_BASE_LEF := $(ROW_DIR)/views/ring_row.lef
LEF_PINS := python3 scripts/handoff/lef_pins.py --macro ring_row
rev2-lef-pins: $(REV2_VIEWS)/ring_row.lef scripts/handoff/lef_pins.py
	@test -s $(REV2_BASE_LEF) || { echo "rev2-lef-pins: no LEF of release 1.2 at $(REV2_BASE_LEF) (make row-abstract)"; false; }
	$(LEF_PINS) $(REV2_BASE_LEF) $< > $(REV2_VIEWS)/lef_pins.rpt; status=$$?; cat $(REV2_VIEWS)/lef_pins.rpt; exit $$status

# A copy of revision 2's LEF with one pin moved by 36 nm must fail and name that pin.
REV2_LEF_SELFTEST := $(REV2_VIEWS)/lef_pins_selftest
rev2-lef-pins-selftest: $(REV2_VIEWS)/ring_row.lef scripts/handoff/lef_pins.py
	rm -rf $(REV2_LEF_SELFTEST)
	mkdir -p $(REV2_LEF_SELFTEST)
	$(LEF_PINS) $< --write-moved apb_pwrite --output $(REV2_LEF_SELFTEST)/moved.lef
	$(LEF_PINS) $< $(REV2_LEF_SELFTEST)/moved.lef > $(REV2_LEF_SELFTEST)/moved.txt; test $$? -eq 1
	grep '^LEF pins: FAIL' $(REV2_LEF_SELFTEST)/moved.txt
	grep -q '^LEF pins: FAIL, pin apb_pwrite differs: ' $(REV2_LEF_SELFTEST)/moved.txt
	test $$(grep -c '^LEF pins: FAIL, pin ' $(REV2_LEF_SELFTEST)/moved.txt) -eq 1
	@echo "LEF PINS SELFTEST PASS"

# Flat timing of the row on revision 2's sign-off netlist and parasitics
rev2-flat-timing: rev2-run-inputs
	+$(rev2_make) ROW_FLAT_DIR=$(REV2_ROW)/flat ROW_FLAT_ROW=$(REV2_SIGNOFF_RUN) ROW_FLAT_STOP=$(REV2_STOP_RUN) row-flat-timing

# Hand-off set of revision 2: the row's files from its own layout, views and
# sign-off run, the stop's as in release 1.2. Then the bump grid of two rows
# from revision 2's LEF, and the GDS layers that differ from release 1.2's.
# The three go on past a failure of another.
REV2_HANDOFF_VARS := HANDOFF_DIR=$(REV2_HANDOFF) HANDOFF_ROW_RUN=$(REV2_SIGNOFF_RUN) HANDOFF_STOP_RUN=$(REV2_STOP_RUN) \
	HANDOFF_ROW_GDS=$(REV2_ROW)/final.gds HANDOFF_ROW_VIEWS=$(REV2_VIEWS)
rev2-handoff: rev2-run-inputs
	+@status=0; \
	$(rev2_make) $(REV2_HANDOFF_VARS) handoff || status=1; \
	$(rev2_make) $(REV2_VIEW_VARS) row-bump-grid || status=1; \
	$(rev2_make) $(REV2_HANDOFF)/layers_changed.txt || status=1; \
	exit $$status

# Layers of the metal change are expected to differ (exit 1). A layer from V5
# up, or a GDS equal to release 1.2's, fails.
REV2_FROZEN_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9
REV2_GDS := $(REV2_ROW)/final.gds
$(REV2_HANDOFF)/layers_changed.txt: $(REV2_GDS) scripts/handoff/layer_digest.py
	$(layer_digest_python)
	@mkdir -p $(@D)
	$(LAYER_DIGEST) --compare $(ROW_DIR)/final.gds $(REV2_GDS) > $@.log 2>&1; test $$? -eq 1 \
	    || { cat $@.log; echo "rev2-handoff: the layer compare did not report differing layers (exit 1)"; false; }
	@count=$$(sed -n 's/^Layer compare: \([0-9]*\) of [0-9]* layers differ .*/\1/p' $@.log); \
	test -n "$$count" -a "$$count" = "$$(grep -c '^Layer differs: ' $@.log)" \
	    || { cat $@.log; echo "rev2-handoff: cannot read the layer compare"; false; }
	{ echo "# Generated by 'make rev2-handoff' (scripts/handoff/layer_digest.py --compare $(ROW_DIR)/final.gds $(REV2_GDS)); do not edit"; \
	  grep '^Layer differs: \|^Layer compare: ' $@.log; } > $@.new
	@frozen=$$(sed -n 's/^Layer differs: [0-9]*\/[0-9]* (\([^)]*\)).*/\1/p' $@.new | tr ',' '\n' | sed 's/\..*//' \
	    | grep -x -F $(addprefix -e ,$(REV2_FROZEN_LAYERS)) | sort -u); \
	if [ -n "$$frozen" ]; then cat $@.new; echo "rev2-handoff: FAIL, layers from V5 up differ:" $$frozen; false; fi
	mv $@.new $@
	rm $@.log
	cat $@

# All of the above, each in its own make run, going on past a failure
REV2_CHECK_STEPS := rev2-sim-netlist rev2-views rev2-flat-timing rev2-handoff
rev2-checks:
	@mkdir -p $(REV2_CHECKS)
	@failed=; for step in $(REV2_CHECK_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(REV2_CHECKS)/$$step.log 2>&1; then verdict=PASS; \
	    else verdict=FAIL; failed="$$failed $$step"; fi; \
	    echo "$$verdict $$step ($$(( $$(date +%s) - start )) s, $(REV2_CHECKS)/$$step.log)"; \
	    [ $$verdict = PASS ] || tail -n 30 $(REV2_CHECKS)/$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "rev2-checks: failed:$$failed"; false; fi
	@echo "rev2-checks: all $(words $(REV2_CHECK_STEPS)) steps passed"
