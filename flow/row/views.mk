# Row hand-off views for the chip: abstract LEF and Liberty views by mode and corner
# with their guard, their comparison with flat timing, and a trial of two abutted rows

# The routed row that the views are written from (its eco.odb and bumps.toml),
# and their folder
ROW_VIEWS_STAGE ?= $(ROW_DIR)
ROW_VIEWS ?= $(ROW_VIEWS_STAGE)/views
ROW_VIEW_CORNERS := slow typical fast
ROW_SCAN_MODES := shift capture
ROW_SCAN_CORNERS := slow fast
ROW_VIEW_LIBS := $(foreach corner,$(ROW_VIEW_CORNERS),$(ROW_VIEWS)/ring_row_$(corner).lib)
ROW_SCAN_LIBS := $(foreach mode,$(ROW_SCAN_MODES),$(foreach corner,$(ROW_SCAN_CORNERS),$(ROW_VIEWS)/ring_row_$(mode)_$(corner).lib))
ROW_VIEW_FILES := $(ROW_VIEWS)/ring_row.lef $(ROW_VIEW_LIBS) $(ROW_SCAN_LIBS)
ROW_VIEW_CHECK_CORNERS := slow fast
$(ROW_VIEWS)/%: THREADS = 2

.PHONY: row-abstract row-view-compare row-view-compare-selftest row-abutment

row-abstract: $(ROW_VIEW_FILES)

# One session a mode and corner, since a view written with several corners
# loaded gets the slow clock-to-output. Each session reads the stop's view of
# its own corner.
$(ROW_VIEWS)/raw/ring_row_%.lib: $(ROW_VIEWS_STAGE)/eco.odb $(ROW_VIEWS_STAGE)/bumps.toml flow/row/views.tcl flow/row/setup.tcl \
		flow/row/corners.tcl $(wildcard constraints/row/*.sdc constraints/*.sdc) $(ROW_STOP_VIEWS)
	@mkdir -p $(@D)
	@test -f $(dir $(ROW_STOP_LIB))ring_stop_$(lastword $(subst _, ,$*)).lib \
	    || { echo "row-abstract: no stop view $(dir $(ROW_STOP_LIB))ring_stop_$(lastword $(subst _, ,$*)).lib"; false; }
	$(ROW_BACK_ENV) LAYOUT_SDC=constraints/row/$(firstword $(subst _, ,$*)).sdc CORNERS=$(lastword $(subst _, ,$*)) \
	    VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_LIB=$@ VIEWS_DIR=$(ROW_VIEWS) STAGE_DIR=$(ROW_VIEWS_STAGE) \
	    $(LAYOUT) flow/row/views.tcl > $(ROW_VIEWS)/views_$*.log 2>&1 || { tail -5 $(ROW_VIEWS)/views_$*.log; false; }
	grep -h "^Views" $(ROW_VIEWS)/views_$*.log
$(ROW_VIEWS)/ring_row.lef: $(ROW_VIEWS)/raw/ring_row_func_slow.lib

# The handed-off views are the written ones with the guard of guard_view.py.
# The functional views keep the names of release 1.1.
$(ROW_VIEW_LIBS): $(ROW_VIEWS)/ring_row_%.lib: $(ROW_VIEWS)/raw/ring_row_func_%.lib scripts/handoff/guard_view.py
	python3 scripts/handoff/guard_view.py $< $@
$(ROW_SCAN_LIBS): $(ROW_VIEWS)/ring_row_%.lib: $(ROW_VIEWS)/raw/ring_row_%.lib scripts/handoff/guard_view.py
	python3 scripts/handoff/guard_view.py $< $@

# Each port's setup, hold and clock-to-output from the view, against the same
# figures from flat timing of the sign-off netlists and parasitics, in each
# mode at SS and FF
ROW_COMPARE_DIR := $(ROW_VIEWS)/compare
# Both sides read the constraints at the layout's grade, at which the views
# are written: the reset and crossing bounds follow the period.
ROW_COMPARE_ENV = COMPARE_DIR=$(ROW_COMPARE_DIR) COMPARE_CELL_LIBS="$(ROW_CELL_LIBS)" \
	COMPARE_MACRO_LIBS="$(ROW_LIB_DIR)/fakeregfile_64x64.lib" CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS)
ROW_COMPARE_CASES := $(foreach mode,func $(ROW_SCAN_MODES),$(foreach corner,$(ROW_VIEW_CHECK_CORNERS),$(mode)_$(corner)))
ROW_COMPARE_REPORTS := $(foreach case,$(ROW_COMPARE_CASES),$(ROW_COMPARE_DIR)/compare_$(case).rpt)
compare_mode = $(firstword $(subst _, ,$(1)))
compare_corner = $(lastword $(subst _, ,$(1)))
compare_view = $(ROW_VIEWS)/ring_row_$(patsubst func_%,%,$(1)).lib

define compare_rules
$(ROW_COMPARE_DIR)/ring_row_top_$(1).v: $(call compare_view,$(1)) scripts/handoff/rows_top.py
	@mkdir -p $$(@D)
	python3 scripts/handoff/rows_top.py --rows 1 $$< $$@

$(ROW_COMPARE_DIR)/abstract_$(1).csv: $(ROW_COMPARE_DIR)/ring_row_top_$(1).v $(call compare_view,$(1)) \
		scripts/handoff/compare_views.tcl $(wildcard constraints/row/*.sdc constraints/*.sdc)
	$$(ROW_COMPARE_ENV) COMPARE_SIDE=abstract COMPARE_MODE=$(call compare_mode,$(1)) COMPARE_CORNER=$(call compare_corner,$(1)) \
	    COMPARE_ROW_LIB=$(call compare_view,$(1)) COMPARE_TOP=$$< \
	    $$(TIMING) scripts/handoff/compare_views.tcl > $(ROW_COMPARE_DIR)/abstract_$(1).log 2>&1 \
	    || { tail -5 $(ROW_COMPARE_DIR)/abstract_$(1).log; false; }

$(ROW_COMPARE_DIR)/flat_$(1).csv: scripts/handoff/compare_views.tcl $(wildcard constraints/row/*.sdc constraints/*.sdc) \
		$(ROW_FLAT_ROW)/layout/final.v $(ROW_FLAT_STOP)/layout/final.v
	@mkdir -p $$(@D)
	$$(ROW_COMPARE_ENV) COMPARE_SIDE=flat COMPARE_MODE=$(call compare_mode,$(1)) COMPARE_CORNER=$(call compare_corner,$(1)) \
	    COMPARE_ROW_NETLIST=$(ROW_FLAT_ROW)/layout/final.v \
	    COMPARE_ROW_SPEF=$$(call flat_spef,$(ROW_FLAT_ROW),$(call compare_corner,$(1))) \
	    COMPARE_STOP_NETLIST=$(ROW_FLAT_STOP)/layout/final.v \
	    COMPARE_STOP_SPEF=$$(call flat_spef,$(ROW_FLAT_STOP),$(call compare_corner,$(1))) \
	    $$(TIMING) scripts/handoff/compare_views.tcl > $(ROW_COMPARE_DIR)/flat_$(1).log 2>&1 \
	    || { tail -5 $(ROW_COMPARE_DIR)/flat_$(1).log; false; }
endef
$(foreach case,$(ROW_COMPARE_CASES),$(eval $(call compare_rules,$(case))))

# The report fails on any arc where the view is optimistic, and stays as .log.
$(ROW_COMPARE_DIR)/compare_%.rpt: $(ROW_COMPARE_DIR)/abstract_%.csv $(ROW_COMPARE_DIR)/flat_%.csv scripts/handoff/compare_views.tcl
	COMPARE_SIDE=report COMPARE_MODE=$(call compare_mode,$*) COMPARE_CORNER=$(call compare_corner,$*) \
	    COMPARE_DIR=$(ROW_COMPARE_DIR) tclsh scripts/handoff/compare_views.tcl > $@.log 2>&1 || { cat $@.log; false; }
	mv $@.log $@

row-view-compare: $(ROW_COMPARE_REPORTS)
	@cat $(ROW_COMPARE_REPORTS)

# The compare must fail on the functional SS view as written, without its
# guard, and name an optimistic arc, while the guarded view passes against the
# same flat figures.
ROW_COMPARE_SELFTEST := $(ROW_COMPARE_DIR)/selftest
row-view-compare-selftest: $(ROW_VIEWS)/raw/ring_row_func_slow.lib $(ROW_COMPARE_DIR)/flat_func_slow.csv \
		$(ROW_COMPARE_DIR)/abstract_func_slow.csv scripts/handoff/rows_top.py scripts/handoff/compare_views.tcl
	rm -rf $(ROW_COMPARE_SELFTEST)
	mkdir -p $(ROW_COMPARE_SELFTEST)/unguarded $(ROW_COMPARE_SELFTEST)/guarded

	cp $(ROW_COMPARE_DIR)/flat_func_slow.csv $(ROW_COMPARE_DIR)/abstract_func_slow.csv $(ROW_COMPARE_SELFTEST)/guarded
	COMPARE_SIDE=report COMPARE_MODE=func COMPARE_CORNER=slow COMPARE_DIR=$(ROW_COMPARE_SELFTEST)/guarded \
	    tclsh scripts/handoff/compare_views.tcl > $(ROW_COMPARE_SELFTEST)/guarded.txt

	cp $(ROW_COMPARE_DIR)/flat_func_slow.csv $(ROW_COMPARE_SELFTEST)/unguarded
	python3 scripts/handoff/rows_top.py --rows 1 $(ROW_VIEWS)/raw/ring_row_func_slow.lib $(ROW_COMPARE_SELFTEST)/ring_row_top.v
	$(ROW_COMPARE_ENV) COMPARE_DIR=$(ROW_COMPARE_SELFTEST)/unguarded COMPARE_SIDE=abstract COMPARE_MODE=func COMPARE_CORNER=slow \
	    COMPARE_ROW_LIB=$(ROW_VIEWS)/raw/ring_row_func_slow.lib COMPARE_TOP=$(ROW_COMPARE_SELFTEST)/ring_row_top.v \
	    $(TIMING) scripts/handoff/compare_views.tcl > $(ROW_COMPARE_SELFTEST)/unguarded_abstract.log 2>&1
	! COMPARE_SIDE=report COMPARE_MODE=func COMPARE_CORNER=slow COMPARE_DIR=$(ROW_COMPARE_SELFTEST)/unguarded \
	    tclsh scripts/handoff/compare_views.tcl > $(ROW_COMPARE_SELFTEST)/unguarded.txt
	grep -E '^Compare func slow: FAIL, hold at \S+ is [0-9.]+ ps optimistic' $(ROW_COMPARE_SELFTEST)/unguarded.txt | head -3
	grep -E '^Compare func slow: FAIL, [0-9]+ arcs optimistic' $(ROW_COMPARE_SELFTEST)/unguarded.txt

# Two rows abutted from the LEF and Liberty alone, and the ring between them
ROW_ABUTMENT_DIR ?= $(ROW_VIEWS)/abutment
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

# The same two rows at the 1.2 GHz grade
.PHONY: row-abutment-1200
row-abutment-1200:
	CLK_PERIOD_PS=833 $(MAKE) --no-print-directory row-abutment ROW_ABUTMENT_DIR=$(ROW_VIEWS)/abutment_1200

# Two rows abutted on the chip's one bump grid, from the LEF's bump sites. The
# report is written whether the grid fits or not, and the target fails with it.
ROW_PAD_SIZE := $(shell sed -n 's/^set pad_size \([0-9.]*\).*/\1/p' flow/row/setup.tcl)
ROW_BUMP_PITCH := $(shell sed -n 's/^set bump_pitch \([0-9.]*\).*/\1/p' flow/row/setup.tcl)

.PHONY: row-bump-grid
row-bump-grid: $(ROW_VIEWS)/ring_row.lef scripts/handoff/bump_grid.py
	@python3 scripts/handoff/bump_grid.py $< --macro ring_row --pad-size $(ROW_PAD_SIZE) --pitch $(ROW_BUMP_PITCH) \
	    > $(ROW_VIEWS)/bump_grid.rpt 2>&1; status=$$?; cat $(ROW_VIEWS)/bump_grid.rpt; exit $$status

# the written views, the generated tops and the per-port figures stay for the record
.SECONDARY: $(foreach case,$(ROW_COMPARE_CASES),$(ROW_COMPARE_DIR)/ring_row_top_$(case).v \
	$(ROW_COMPARE_DIR)/abstract_$(case).csv $(ROW_COMPARE_DIR)/flat_$(case).csv) \
	$(foreach corner,$(ROW_VIEW_CHECK_CORNERS),$(ROW_ABUTMENT_DIR)/ring_row_pair_$(corner).v) \
	$(foreach corner,$(ROW_VIEW_CORNERS),$(ROW_VIEWS)/raw/ring_row_func_$(corner).lib) \
	$(foreach lib,$(ROW_SCAN_LIBS),$(ROW_VIEWS)/raw/$(notdir $(lib)))
