# Baseline tables: every endpoint under the setup or hold margin at each level,
# mode and corner, on the final netlists and parasitics of sign-off runs, then
# grouped by unit and cause (scripts/path_groups.py). One timer session each.
# PATHS_STOP_RUN and PATHS_ROW_RUN name the runs, CLK_PERIOD_PS the grade.

PATHS_DIR ?= $(BUILD)/paths
PATHS_MODES := func mbist shift capture
PATHS_CORNERS := SS TT FF
PATHS_JOBS ?= 6
PATHS_LIMIT ?= 5000
PATHS_SETUP_MARGIN ?= 10
# Hold margins of release 1.5: +5 ps at the stop, +2 ps at the row and flat
PATHS_STOP_HOLD_MARGIN ?= 5
PATHS_ROW_HOLD_MARGIN ?= 2
PATHS_FLAT_HOLD_MARGIN ?= 2
PATHS_STOP_RUN ?= $(BUILD)/signoff/stop_1200-full
PATHS_ROW_RUN ?= $(BUILD)/signoff/row_1200-full
PATHS_STOP_VIEWS ?= $(STOP_BUILD)/views
PATHS_LEVELS := stop row
PATHS_LOGS := $(foreach level,$(PATHS_LEVELS),$(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS),\
	$(PATHS_DIR)/$(level)_$(mode)_$(corner).log)))

paths_env_stop = PATHS_TOP=$(STOP_TOP) PATHS_RUN=$(PATHS_STOP_RUN) \
	PATHS_MACROS="fakeregfile_64x64" PATHS_LIBS="$(call gates_stop_libs,$(1))"
paths_env_row = PATHS_TOP=ring_row PATHS_RUN=$(PATHS_ROW_RUN) \
	PATHS_MACROS="fakeregfile_64x64 $(STOP_TOP)" PATHS_LIBS="$(subst _SS_,_$(1)_,$(ROW_CELL_LIBS)) $(GATES_MACRO_LIB) \
	$(PATHS_STOP_VIEWS)/$(STOP_TOP)_$(call gates_view,$(1)).lib"
paths_parts = $(subst _, ,$(notdir $(basename $(1))))

.PHONY: paths path-groups

# Every listing is written afresh, so that none of an earlier netlist survives.
paths:
	rm -rf $(PATHS_DIR)
	$(MAKE) --no-print-directory -j $(PATHS_JOBS) -f $(firstword $(MAKEFILE_LIST)) path-groups

path-groups: $(PATHS_DIR)/groups.tsv

$(PATHS_DIR)/groups.tsv: $(PATHS_LOGS) scripts/path_groups.py
	python3 scripts/path_groups.py --output $@ $(PATHS_LOGS)

# A failed session leaves its log as .failed.
$(PATHS_DIR)/%.log: scripts/path_timing.tcl scripts/path_list.tcl
	@mkdir -p $(@D)
	@echo "paths: $(call paths_parts,$@)"
	@$(call paths_env_$(word 1,$(call paths_parts,$@)),$(word 3,$(call paths_parts,$@))) \
	    PATHS_MODE=$(word 2,$(call paths_parts,$@)) PATHS_CORNER=$(word 3,$(call paths_parts,$@)) \
	    PATHS_SDC=constraints/$(word 1,$(call paths_parts,$@))/$(word 2,$(call paths_parts,$@)).sdc \
	    PATHS_PREFIX=$(basename $@) PATHS_LIMIT=$(PATHS_LIMIT) \
	    PATHS_SETUP_MARGIN=$(PATHS_SETUP_MARGIN) \
	    PATHS_HOLD_MARGIN=$(if $(filter stop,$(word 1,$(call paths_parts,$@))),$(PATHS_STOP_HOLD_MARGIN),$(PATHS_ROW_HOLD_MARGIN)) \
	    sta -no_splash -exit scripts/path_timing.tcl > $(basename $@).failed 2>&1 \
	    || { grep -h '^PATHS' $(basename $@).failed || tail -5 $(basename $@).failed; false; }
	@grep -q '^PATHS .* setup=' $(basename $@).failed || { tail -5 $(basename $@).failed; false; }
	@mv $(basename $@).failed $@
	@grep -h '^PATHS' $@
