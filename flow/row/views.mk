# Row hand-off views for the chip: abstract LEF and one Liberty view a corner,
# their comparison with flat timing, and a trial of two abutted rows

ROW_VIEWS := $(ROW_DIR)/views
ROW_VIEW_CORNERS := slow typical fast
ROW_VIEW_FILES := $(ROW_VIEWS)/ring_row.lef $(foreach corner,$(ROW_VIEW_CORNERS),$(ROW_VIEWS)/ring_row_$(corner).lib)
ROW_VIEW_CHECK_CORNERS := slow fast
$(ROW_VIEWS)/%: THREADS = 2

.PHONY: row-abstract row-view-compare row-abutment

row-abstract: $(ROW_VIEW_FILES)

# One session a corner, since a view written with several corners loaded gets
# the slow clock-to-output. Each session reads the stop's view of its own corner.
$(ROW_VIEWS)/ring_row_%.lib: $(ROW_DIR)/eco.odb $(ROW_DIR)/bumps.toml flow/row/views.tcl flow/row/setup.tcl \
		flow/row/corners.tcl $(wildcard constraints/row/*.sdc) $(ROW_STOP_VIEWS)
	@mkdir -p $(@D)
	@test -f $(dir $(ROW_STOP_LIB))ring_stop_$*.lib || { echo "row-abstract: no stop view $(dir $(ROW_STOP_LIB))ring_stop_$*.lib"; false; }
	$(ROW_BACK_ENV) LAYOUT_SDC=constraints/row/func.sdc CORNERS=$* VIEWS_DIR=$(ROW_VIEWS) \
	    $(LAYOUT) flow/row/views.tcl > $(ROW_VIEWS)/views_$*.log 2>&1 || { tail -5 $(ROW_VIEWS)/views_$*.log; false; }
	grep -h "^Views" $(ROW_VIEWS)/views_$*.log
$(ROW_VIEWS)/ring_row.lef: $(ROW_VIEWS)/ring_row_slow.lib

# Each port's setup, hold and clock-to-output from the view, against the same
# figures from flat timing of the sign-off netlists and parasitics
ROW_COMPARE_DIR := $(ROW_VIEWS)/compare
ROW_COMPARE_ENV = COMPARE_DIR=$(ROW_COMPARE_DIR) COMPARE_CELL_LIBS="$(ROW_CELL_LIBS)" \
	COMPARE_MACRO_LIBS="$(ROW_LIB_DIR)/fakeregfile_64x64.lib"
ROW_COMPARE_REPORTS := $(foreach corner,$(ROW_VIEW_CHECK_CORNERS),$(ROW_COMPARE_DIR)/compare_$(corner).rpt)

$(ROW_COMPARE_DIR)/ring_row_top_%.v: $(ROW_VIEWS)/ring_row_%.lib scripts/handoff/rows_top.py
	@mkdir -p $(@D)
	python3 scripts/handoff/rows_top.py --rows 1 $< $@

$(ROW_COMPARE_DIR)/abstract_%.csv: $(ROW_COMPARE_DIR)/ring_row_top_%.v $(ROW_VIEWS)/ring_row_%.lib \
		scripts/handoff/compare_views.tcl $(wildcard constraints/row/*.sdc)
	$(ROW_COMPARE_ENV) COMPARE_SIDE=abstract COMPARE_CORNER=$* COMPARE_ROW_LIB=$(ROW_VIEWS)/ring_row_$*.lib \
	    COMPARE_TOP=$< $(TIMING) scripts/handoff/compare_views.tcl > $(ROW_COMPARE_DIR)/abstract_$*.log 2>&1 \
	    || { tail -5 $(ROW_COMPARE_DIR)/abstract_$*.log; false; }

$(ROW_COMPARE_DIR)/flat_%.csv: scripts/handoff/compare_views.tcl $(wildcard constraints/row/*.sdc) \
		$(ROW_FLAT_ROW)/layout/final.v $(ROW_FLAT_STOP)/layout/final.v
	@mkdir -p $(@D)
	$(ROW_COMPARE_ENV) COMPARE_SIDE=flat COMPARE_CORNER=$* \
	    COMPARE_ROW_NETLIST=$(ROW_FLAT_ROW)/layout/final.v COMPARE_ROW_SPEF=$(call flat_spef,$(ROW_FLAT_ROW),$*) \
	    COMPARE_STOP_NETLIST=$(ROW_FLAT_STOP)/layout/final.v COMPARE_STOP_SPEF=$(call flat_spef,$(ROW_FLAT_STOP),$*) \
	    $(TIMING) scripts/handoff/compare_views.tcl > $(ROW_COMPARE_DIR)/flat_$*.log 2>&1 \
	    || { tail -5 $(ROW_COMPARE_DIR)/flat_$*.log; false; }

$(ROW_COMPARE_DIR)/compare_%.rpt: $(ROW_COMPARE_DIR)/abstract_%.csv $(ROW_COMPARE_DIR)/flat_%.csv
	COMPARE_SIDE=report COMPARE_CORNER=$* COMPARE_DIR=$(ROW_COMPARE_DIR) tclsh scripts/handoff/compare_views.tcl > $@.log 2>&1 \
	    || { cat $@.log; false; }
	mv $@.log $@

row-view-compare: $(ROW_COMPARE_REPORTS)
	@cat $(ROW_COMPARE_REPORTS)

# Two rows abutted from the LEF and Liberty alone, and the ring between them
ROW_ABUTMENT_DIR := $(ROW_VIEWS)/abutment
ROW_ABUTMENT_REPORTS := $(foreach corner,$(ROW_VIEW_CHECK_CORNERS),$(ROW_ABUTMENT_DIR)/abutment_$(corner).rpt)

$(ROW_ABUTMENT_DIR)/ring_row_pair_%.v: $(ROW_VIEWS)/ring_row_%.lib scripts/handoff/rows_top.py
	@mkdir -p $(@D)
	python3 scripts/handoff/rows_top.py --rows 2 $< $@

$(ROW_ABUTMENT_DIR)/abutment_%.rpt: $(ROW_ABUTMENT_DIR)/ring_row_pair_%.v $(ROW_VIEWS)/ring_row.lef \
		$(ROW_VIEWS)/ring_row_%.lib scripts/handoff/abutment.tcl
	TECH_LEF=$(ROW_TECH_LEF) CELL_LEFS="$(ROW_CELL_LEFS)" CELL_LIBS="$(ROW_CELL_LIBS)" ABUTMENT_CORNER=$* \
	ABUTMENT_DIR=$(ROW_ABUTMENT_DIR) ABUTMENT_LEF=$(ROW_VIEWS)/ring_row.lef ABUTMENT_LIB=$(ROW_VIEWS)/ring_row_$*.lib ABUTMENT_TOP=$< \
	    $(TIMING) scripts/handoff/abutment.tcl > $@.log 2>&1 || { grep -h "^Abutment" $@.log || tail -5 $@.log; false; }
	mv $@.log $@

row-abutment: $(ROW_ABUTMENT_REPORTS)
	@grep -h -E "^(Abutment|group|ring lanes|credits)" $(ROW_ABUTMENT_REPORTS)

# Two rows abutted on the chip's one bump grid, from the LEF's bump sites. The
# report is written whether the grid fits or not, and the target fails with it.
ROW_PAD_SIZE := $(shell sed -n 's/^set pad_size \([0-9.]*\).*/\1/p' flow/row/setup.tcl)
ROW_BUMP_PITCH := $(shell sed -n 's/^set bump_pitch \([0-9.]*\).*/\1/p' flow/row/setup.tcl)

.PHONY: row-bump-grid
row-bump-grid: $(ROW_VIEWS)/ring_row.lef scripts/handoff/bump_grid.py
	@python3 scripts/handoff/bump_grid.py $< --macro ring_row --pad-size $(ROW_PAD_SIZE) --pitch $(ROW_BUMP_PITCH) \
	    > $(ROW_VIEWS)/bump_grid.rpt 2>&1; status=$$?; cat $(ROW_VIEWS)/bump_grid.rpt; exit $$status

# the generated tops and the per-port figures stay for the record
.SECONDARY: $(foreach corner,$(ROW_VIEW_CHECK_CORNERS),$(ROW_COMPARE_DIR)/ring_row_top_$(corner).v \
	$(ROW_COMPARE_DIR)/abstract_$(corner).csv $(ROW_COMPARE_DIR)/flat_$(corner).csv $(ROW_ABUTMENT_DIR)/ring_row_pair_$(corner).v)
