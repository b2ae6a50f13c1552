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

# Whole sign-off of revision 2
rev2-signoff: $(REV2_ROW)/final.gds $(REV2_SYNTH)/ring_row.v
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
