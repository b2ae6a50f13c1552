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
REV2_RTL := $(addprefix $(REV2_SOURCE)/,$(ROW_RTL))
$(REV2_SYNTH)/ring_row.v: $(REV2_SOURCE)/applied tools/synth.tcl $(wildcard constraints/row/*.sdc) $(ROW_STOP_LIB) $(ROW_STOP_LEF)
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
