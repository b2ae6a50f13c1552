# Clock gates of both levels: count, flops behind them and least enable slack.
# One timer session a level, mode and corner, on the final netlist and the
# parasitics of each level's whole sign-off run, read as sign-off reads them.

GATES_DIR := $(BUILD)/gates
GATES_MODES := func mbist shift capture
GATES_CORNERS := SS FF
GATES_JOBS ?= 4
GATES_STOP_RUN ?= $(BUILD)/signoff/stop-full
GATES_ROW_RUN ?= $(BUILD)/signoff/row-full
GATES_STOP_NETLIST ?= $(GATES_STOP_RUN)/layout/final.v
GATES_ROW_NETLIST ?= $(GATES_ROW_RUN)/layout/final.v
GATES_STOP_VIEWS ?= $(STOP_BUILD)/views

# Both levels: the stop's gates, and the row's flit counters' (flow/row/row.mk)
GATES_LEVELS := stop row
GATES_LOGS := $(foreach level,$(GATES_LEVELS),$(foreach mode,$(GATES_MODES),$(foreach corner,$(GATES_CORNERS),\
	$(GATES_DIR)/$(level)_$(mode)_$(corner).log)))

# Liberty of each level and corner, as its sign-off run lists it
gates_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
GATES_MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
gates_stop_libs = $(subst _SS_,_$(1)_,$(SLOW_CELL_LIBS)) $(GATES_MACRO_LIB)
gates_row_libs = $(subst _SS_,_$(1)_,$(ROW_CELL_LIBS)) $(GATES_MACRO_LIB) \
	$(GATES_STOP_VIEWS)/$(STOP_TOP)_$(call gates_view,$(1)).lib

gates_env_stop = GATES_TOP=$(STOP_TOP) GATES_NETLIST=$(GATES_STOP_NETLIST) GATES_RUN=$(GATES_STOP_RUN) \
	GATES_MACROS="fakeregfile_64x64" GATES_LIBS="$(call gates_stop_libs,$(2))"
gates_env_row = GATES_TOP=ring_row GATES_NETLIST=$(GATES_ROW_NETLIST) GATES_RUN=$(GATES_ROW_RUN) \
	GATES_MACROS="fakeregfile_64x64 $(STOP_TOP)" GATES_LIBS="$(call gates_row_libs,$(2))"
gates_parts = $(subst _, ,$(notdir $(basename $(1))))

.PHONY: gate-report gate-summary

# Every log is written afresh, so that none of an earlier netlist survives.
gate-report:
	rm -rf $(GATES_DIR)
	$(MAKE) --no-print-directory -j $(GATES_JOBS) -f $(firstword $(MAKEFILE_LIST)) gate-summary
	cat $(GATES_DIR)/summary.txt

gate-summary: $(GATES_DIR)/summary.txt

$(GATES_DIR)/summary.txt: $(GATES_LOGS) scripts/gate_summary.py
	python3 scripts/gate_summary.py --output $@ $(GATES_LOGS)

# A failed session leaves its log as .failed.
$(GATES_DIR)/%.log: scripts/gate_report.tcl
	@mkdir -p $(@D)
	@echo "gate report: $(call gates_parts,$@)"
	@$(call gates_env_$(word 1,$(call gates_parts,$@)),$(word 2,$(call gates_parts,$@)),$(word 3,$(call gates_parts,$@))) \
	    GATES_LEVEL=$(word 1,$(call gates_parts,$@)) GATES_MODE=$(word 2,$(call gates_parts,$@)) \
	    GATES_CORNER=$(word 3,$(call gates_parts,$@)) \
	    GATES_SDC=constraints/$(word 1,$(call gates_parts,$@))/$(word 2,$(call gates_parts,$@)).sdc \
	    sta -no_splash -exit scripts/gate_report.tcl > $(basename $@).failed 2>&1 \
	    || { grep -h '^GATES' $(basename $@).failed || tail -5 $(basename $@).failed; false; }
	@grep -q '^GATES .* gates=' $(basename $@).failed || { tail -5 $(basename $@).failed; false; }
	@mv $(basename $@).failed $@
	@grep -h '^GATES' $@
