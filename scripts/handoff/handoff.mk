# Hand-off views for chip integration: GDS, LEF, Liberty, netlists, SPEF, SDC
# and chain order of both levels, with a manifest. Netlists and SPEF are the
# ones that each level's whole sign-off run wrote from the final layout.

.PHONY: handoff handoff-files handoff-check-sdc

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_STOP_RUN ?= $(BUILD)/signoff/stop-full
HANDOFF_ROW_RUN ?= $(BUILD)/signoff/row-full
HANDOFF_STOP_GDS ?= $(STOP_BUILD)/final.gds
HANDOFF_STOP_VIEWS ?= $(STOP_BUILD)/views
HANDOFF_ROW_GDS ?= build/row/final.gds
HANDOFF_ROW_VIEWS ?= build/row/views
HANDOFF_STOP_CHAINS ?= signoff/stop.scan_chains.txt
HANDOFF_ROW_CHAINS ?= signoff/row.scan_chains.txt
HANDOFF_THREADS ?= 2

HANDOFF_MODES := func mbist shift capture
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHECK_CORNERS := SS FF
handoff_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Liberty of each level and corner: the flavours that its sign-off reads, the
# SRAM macro, and at the row the handed-off stop view of the same corner
HANDOFF_MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
handoff_cell_libs = $(subst _SS_,_$(2)_,$(1))
HANDOFF_STOP_LIBS_SS := $(SLOW_CELL_LIBS) $(HANDOFF_MACRO_LIB)
HANDOFF_STOP_LIBS_TT := $(call handoff_cell_libs,$(SLOW_CELL_LIBS),TT) $(HANDOFF_MACRO_LIB)
HANDOFF_STOP_LIBS_FF := $(call handoff_cell_libs,$(SLOW_CELL_LIBS),FF) $(HANDOFF_MACRO_LIB)
HANDOFF_ROW_LIBS_SS := $(ROW_CELL_LIBS) $(HANDOFF_MACRO_LIB) $(HANDOFF_DIR)/stop/ring_stop_slow.lib
HANDOFF_ROW_LIBS_TT := $(call handoff_cell_libs,$(ROW_CELL_LIBS),TT) $(HANDOFF_MACRO_LIB) $(HANDOFF_DIR)/stop/ring_stop_typical.lib
HANDOFF_ROW_LIBS_FF := $(call handoff_cell_libs,$(ROW_CELL_LIBS),FF) $(HANDOFF_MACRO_LIB) $(HANDOFF_DIR)/stop/ring_stop_fast.lib

# Files of each level
handoff_files = $(HANDOFF_DIR)/$(1)/$(2).gds $(HANDOFF_DIR)/$(1)/$(2).lef \
	$(foreach corner,slow typical fast,$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib) \
	$(HANDOFF_DIR)/$(1)/$(2).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(mode)_$(corner).sdc)) \
	$(HANDOFF_DIR)/$(1)/$(2).scan_chains.txt
# the row's scan shift and capture views, at SS and FF
HANDOFF_ROW_SCAN_LIBS := $(foreach mode,shift capture,$(foreach corner,slow fast,$(HANDOFF_DIR)/row/ring_row_$(mode)_$(corner).lib))
HANDOFF_FILES := $(call handoff_files,stop,ring_stop) $(call handoff_files,row,ring_row) $(HANDOFF_ROW_SCAN_LIBS)
HANDOFF_CHECKS := $(foreach level,stop row,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
	$(HANDOFF_CHECK_DIR)/$(level)_$(mode)_$(corner).log)))

# Everything is written afresh, so that no file of an earlier hand-off survives.
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-files
	ls -l $(HANDOFF_DIR)/stop $(HANDOFF_DIR)/row

handoff-files: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_CHECK_DIR)/sdc_check.txt \
	$(HANDOFF_CHECK_DIR)/scan_stop.txt $(HANDOFF_CHECK_DIR)/scan_row.txt

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --output $@ --root $(HANDOFF_DIR) \
	    --run stop=$(HANDOFF_STOP_RUN) --run row=$(HANDOFF_ROW_RUN) $(HANDOFF_FILES)

# copies
handoff_copy = @test -s $(1) || { echo "handoff: missing or empty $(1)"; false; }; mkdir -p $(@D); cp $(1) $@
$(HANDOFF_DIR)/stop/ring_stop.gds: ; $(call handoff_copy,$(HANDOFF_STOP_GDS))
$(HANDOFF_DIR)/row/ring_row.gds: ; $(call handoff_copy,$(HANDOFF_ROW_GDS))
$(HANDOFF_DIR)/stop/ring_stop.lef: ; $(call handoff_copy,$(HANDOFF_STOP_VIEWS)/ring_stop.lef)
$(HANDOFF_DIR)/row/ring_row.lef: ; $(call handoff_copy,$(HANDOFF_ROW_VIEWS)/ring_row.lef)
$(HANDOFF_DIR)/stop/ring_stop_%.lib: ; $(call handoff_copy,$(HANDOFF_STOP_VIEWS)/ring_stop_$*.lib)
$(HANDOFF_DIR)/row/ring_row_%.lib: ; $(call handoff_copy,$(HANDOFF_ROW_VIEWS)/ring_row_$*.lib)
$(HANDOFF_DIR)/stop/ring_stop.v: ; $(call handoff_copy,$(HANDOFF_STOP_RUN)/layout/final.v)
$(HANDOFF_DIR)/row/ring_row.v: ; $(call handoff_copy,$(HANDOFF_ROW_RUN)/layout/final.v)
$(HANDOFF_DIR)/stop/ring_stop_%.spef: ; $(call handoff_copy,$(HANDOFF_STOP_RUN)/parasitics/$*.spef)
$(HANDOFF_DIR)/row/ring_row_%.spef: ; $(call handoff_copy,$(HANDOFF_ROW_RUN)/parasitics/$*.spef)

# Chain order, traced in the handed-off netlists
$(HANDOFF_DIR)/stop/ring_stop.scan_chains.txt: $(HANDOFF_DIR)/stop/ring_stop.v scripts/handoff/chains.py
	python3 scripts/handoff/chains.py --netlist $< --top ring_stop --chains $(HANDOFF_STOP_CHAINS) \
	    --scan-in west_scan_in --scan-out east_scan_out --output $@ > $(HANDOFF_CHECK_DIR)/chains_stop.txt || \
	    { cat $(HANDOFF_CHECK_DIR)/chains_stop.txt; false; }
$(HANDOFF_DIR)/row/ring_row.scan_chains.txt: $(HANDOFF_DIR)/row/ring_row.v $(HANDOFF_DIR)/stop/ring_stop.v scripts/handoff/chains.py
	python3 scripts/handoff/chains.py --netlist $< --top ring_row --chains $(HANDOFF_ROW_CHAINS) \
	    --scan-in scan_in --scan-out scan_out --stop-netlist $(HANDOFF_DIR)/stop/ring_stop.v \
	    --stop-chains $(HANDOFF_STOP_CHAINS) --output $@ > $(HANDOFF_CHECK_DIR)/chains_row.txt || \
	    { cat $(HANDOFF_CHECK_DIR)/chains_row.txt; false; }
$(HANDOFF_DIR)/stop/ring_stop.scan_chains.txt $(HANDOFF_DIR)/row/ring_row.scan_chains.txt: | $(HANDOFF_CHECK_DIR)

$(HANDOFF_CHECK_DIR):
	mkdir -p $@

# The scan shift of the handed-off netlists checks each chain file flop by flop.
handoff_sim = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SIM_DIR=$(HANDOFF_CHECK_DIR)/sim \
	SIM_STOP_NETLIST=$(HANDOFF_DIR)/stop/ring_stop.v SIM_ROW_NETLIST=$(HANDOFF_DIR)/row/ring_row.v \
	SIM_STOP_CHAINS=$(HANDOFF_STOP_CHAINS) SIM_ROW_CHAINS=$(HANDOFF_ROW_CHAINS)
$(HANDOFF_CHECK_DIR)/scan_stop.txt: $(HANDOFF_DIR)/stop/ring_stop.scan_chains.txt
	$(handoff_sim) SIM_STOP_ORDER=$< sim-scan-stop > $@.log 2>&1 || { tail -20 $@.log; false; }
	mv $@.log $@
	tail -1 $@
$(HANDOFF_CHECK_DIR)/scan_row.txt: $(HANDOFF_DIR)/row/ring_row.scan_chains.txt $(HANDOFF_DIR)/stop/ring_stop.v
	$(handoff_sim) SIM_ROW_ORDER=$< sim-scan-row > $@.log 2>&1 || { tail -20 $@.log; false; }
	mv $@.log $@
	tail -1 $@

# Integration SDC: one session a level, mode and corner, on the sign-off run's
# layout and the corner's parasitics, like sign-off's own session for the corner
handoff_parts = $(subst _, ,$(notdir $(basename $(1))))
handoff_sdc_env = HANDOFF_TOP=$(2) HANDOFF_RUN=$(3) HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) HANDOFF_SDC=constraints/$(1)/$(4).sdc \
	HANDOFF_OUTPUT=$@ HANDOFF_ENDPOINTS=$(HANDOFF_CHECK_DIR)/$(1)_$(4)_$(5).unconstrained HANDOFF_LIBS="$(6)"
$(HANDOFF_DIR)/stop/ring_stop_%.sdc: scripts/handoff/write_sdc.tcl $(wildcard constraints/stop/*.sdc constraints/*.sdc) | $(HANDOFF_CHECK_DIR)
	@mkdir -p $(@D)
	$(call handoff_sdc_env,stop,ring_stop,$(HANDOFF_STOP_RUN),$(word 3,$(call handoff_parts,$@)),$(word 4,$(call handoff_parts,$@)),$(HANDOFF_STOP_LIBS_$(word 4,$(call handoff_parts,$@)))) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/write_sdc.tcl > $(HANDOFF_CHECK_DIR)/write_stop_$*.log 2>&1 \
	    || { grep -v 'STA-1212\|STA-1111\|STA-1140' $(HANDOFF_CHECK_DIR)/write_stop_$*.log | tail -5; false; }
	grep -h '^Source SDC\|^Wrote' $(HANDOFF_CHECK_DIR)/write_stop_$*.log
$(HANDOFF_DIR)/row/ring_row_%.sdc: scripts/handoff/write_sdc.tcl $(wildcard constraints/row/*.sdc constraints/*.sdc) \
		$(foreach corner,slow typical fast,$(HANDOFF_DIR)/stop/ring_stop_$(corner).lib) | $(HANDOFF_CHECK_DIR)
	@mkdir -p $(@D)
	$(call handoff_sdc_env,row,ring_row,$(HANDOFF_ROW_RUN),$(word 3,$(call handoff_parts,$@)),$(word 4,$(call handoff_parts,$@)),$(HANDOFF_ROW_LIBS_$(word 4,$(call handoff_parts,$@)))) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/write_sdc.tcl > $(HANDOFF_CHECK_DIR)/write_row_$*.log 2>&1 \
	    || { grep -v 'STA-1212\|STA-1111\|STA-1140' $(HANDOFF_CHECK_DIR)/write_row_$*.log | tail -5; false; }
	grep -h '^Source SDC\|^Wrote' $(HANDOFF_CHECK_DIR)/write_row_$*.log

# Each written SDC read back in a fresh timer session with the handed-off
# netlist, Liberty and SPEF alone, at SS and FF, beside sign-off's figures
handoff-check-sdc: $(HANDOFF_CHECK_DIR)/sdc_check.txt
$(HANDOFF_CHECK_DIR)/sdc_check.txt: $(HANDOFF_CHECKS) scripts/handoff/sdc_table.py
	python3 scripts/handoff/sdc_table.py --output $@ --run stop=$(HANDOFF_STOP_RUN)/report.json \
	    --run row=$(HANDOFF_ROW_RUN)/report.json $(HANDOFF_CHECKS)

handoff_check_env = HANDOFF_TOP=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(2)_$(4).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(2)_$(3)_$(4).sdc \
	HANDOFF_ENDPOINTS=$(HANDOFF_CHECK_DIR)/$(1)_$(3)_$(4).unconstrained HANDOFF_LIBS="$(5)"

# A failed check leaves its log, which the table reads and reports.
$(HANDOFF_CHECK_DIR)/stop_%.log: $(HANDOFF_DIR)/stop/ring_stop_%.sdc \
		$(HANDOFF_DIR)/stop/ring_stop.v $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/stop/ring_stop_$(corner).spef) \
		scripts/handoff/check_sdc.tcl
	-$(call handoff_check_env,stop,ring_stop,$(word 2,$(call handoff_parts,$@)),$(word 3,$(call handoff_parts,$@)),$(HANDOFF_STOP_LIBS_$(word 3,$(call handoff_parts,$@)))) \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/check_sdc.tcl > $@ 2>&1
	@grep -h '^CHECK' $@ || echo "CHECK stop $*: no verdict"
$(HANDOFF_CHECK_DIR)/row_%.log: $(HANDOFF_DIR)/row/ring_row_%.sdc \
		$(HANDOFF_DIR)/row/ring_row.v $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/row/ring_row_$(corner).spef) \
		scripts/handoff/check_sdc.tcl
	-$(call handoff_check_env,row,ring_row,$(word 2,$(call handoff_parts,$@)),$(word 3,$(call handoff_parts,$@)),$(HANDOFF_ROW_LIBS_$(word 3,$(call handoff_parts,$@)))) \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/check_sdc.tcl > $@ 2>&1
	@grep -h '^CHECK' $@ || echo "CHECK row $*: no verdict"
