# Netlist simulations: scan shift, control outputs after reset, MBIST

SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_MODELS := $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v)) $(SIM_CELL_DIR)/empty.v
SIM_MACRO_MODELS := models/sram_fault.sv models/fakeregfile_64x64.sv
# tie cells of the revision, which the RTL instantiates
SIM_TIE_MODELS := $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_*.v)
# RTL and bench of the row, and the IDCODE that the four-state run expects
SIM_DESIGN ?= designs/row.json
SIM_IDCODE ?= 20050001
SIM_ROW_RTL := $(call json_list,$(SIM_DESIGN),["files"])
SIM_ROW_RTL_ONLY := $(filter-out rtl/stop/% %/rtl/stop/%,$(SIM_ROW_RTL))
SIM_BENCH := $(call json_list,$(SIM_DESIGN),["bench"]["files"])
SIM_BENCH_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(SIM_DESIGN))

SIM_STOP_NETLIST ?= $(STOP_BUILD)/eco.v
SIM_ROW_NETLIST ?= build/row/eco.v
SIM_ROW_SYNTH ?= build/row/synth/ring_row.v
SIM_STOP_CHAINS ?= signoff/stop.scan_chains.txt
SIM_ROW_CHAINS ?= signoff/row.scan_chains.txt
# Hand-off chain files, checked flop by flop in the shift when given (make handoff does)
SIM_STOP_ORDER ?=
SIM_ROW_ORDER ?=

sim_run = SIMULATE='$(SIMULATE)' scripts/sim/run_sim.sh
sim_list = printf '%s\n' $(2) > $(1)

.PHONY: sim-scan-stop sim-scan-row sim-four-state sim-idcode-selftest sim-mbist-netlist sim-netlist

sim-netlist: sim-scan-stop sim-scan-row sim-four-state sim-idcode-selftest sim-mbist-netlist

# The netlists and chain files are read where the flows leave them and are not
# prerequisites here, because their rules would start the layout flows again.
# Every target therefore redoes its copies, which takes a few seconds.
sim_cells = python3 scripts/sim/netlist_cells.py --models $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) --output
sim_stop_cells = $(sim_cells) $(SIM_DIR)/stop_final.v $(SIM_STOP_NETLIST)
sim_row_cells = $(sim_cells) $(SIM_DIR)/row_final.v $(SIM_ROW_NETLIST) $(SIM_STOP_NETLIST)

# Scan shift through every chain. scan_en opens every macro clock gate, so the
# shift turns off the macro model's check of gated clocks (+macro_clock_free).
sim-scan-stop:
	@mkdir -p $(SIM_DIR)
	$(sim_stop_cells)
	python3 scripts/sim/scan_shift.py --netlist $(SIM_DIR)/stop_final.v --top ring_stop --chains $(SIM_STOP_CHAINS) \
	    --scan-in west_scan_in --scan-out east_scan_out --clocks clk $(if $(SIM_STOP_ORDER),--order $(SIM_STOP_ORDER)) \
	    --output $(SIM_DIR)/scan_stop_tb.sv > $(SIM_DIR)/scan_stop_chains.txt
	$(call sim_list,$(SIM_DIR)/scan_stop.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/stop_final.v $(SIM_DIR)/scan_stop_tb.sv)
	$(sim_run) $(SIM_DIR)/scan_stop.log "SCAN PASS" "SCAN FAIL" \
	    $(SIMULATE_FILES) $(SIM_DIR)/scan_stop.f $(SIMULATE_TOP) tb $(SIMULATE_SEED) $(SIM_SEED) $(SIMULATE_NETLIST) +seed=$(SIM_SEED) +macro_clock_free

sim-scan-row:
	@mkdir -p $(SIM_DIR)
	$(sim_stop_cells)
	$(sim_row_cells)
	python3 scripts/sim/scan_shift.py --netlist $(SIM_DIR)/row_final.v --top ring_row --chains $(SIM_ROW_CHAINS) \
	    --scan-in scan_in --scan-out scan_out --clocks clk pclk tck \
	    --stop-netlist $(SIM_DIR)/stop_final.v --stop-chains $(SIM_STOP_CHAINS) $(if $(SIM_ROW_ORDER),--order $(SIM_ROW_ORDER)) \
	    --output $(SIM_DIR)/scan_row_tb.sv > $(SIM_DIR)/scan_row_chains.txt
	$(call sim_list,$(SIM_DIR)/scan_row.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/row_final.v $(SIM_DIR)/scan_row_tb.sv)
	$(sim_run) $(SIM_DIR)/scan_row.log "SCAN PASS" "SCAN FAIL" \
	    $(SIMULATE_FILES) $(SIM_DIR)/scan_row.f $(SIMULATE_TOP) tb $(SIMULATE_SEED) $(SIM_SEED) $(SIMULATE_NETLIST) +seed=$(SIM_SEED) +macro_clock_free

# Control outputs after reset and IDCODE: the RTL, the synthesized row and the
# final row, each with TCK running and stopped during tap_trst_n
sim-four-state:
	@mkdir -p $(SIM_DIR)
	$(sim_cells) $(SIM_DIR)/row_synth.v $(SIM_ROW_SYNTH) $(SIM_STOP_NETLIST)
	$(sim_row_cells)
	$(call sim_list,$(SIM_DIR)/four_state_rtl.f,$(SIM_MACRO_MODELS) models/ICGx1_ASAP7_75t_R.sv $(SIM_TIE_MODELS) $(SIM_ROW_RTL) scripts/sim/four_state_tb.sv)
	$(call sim_list,$(SIM_DIR)/four_state_synth.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/row_synth.v scripts/sim/four_state_tb.sv)
	$(call sim_list,$(SIM_DIR)/four_state_final.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/row_final.v scripts/sim/four_state_tb.sv)
	@failed=0; for design in rtl synth final; do for tck in running stopped; do \
	    options="$(SIMULATE_NETLIST)"; [ $$design = rtl ] && options=; \
	    $(sim_run) $(SIM_DIR)/four_state_$${design}_$$tck.log "FOUR STATE PASS" "FOUR STATE FAIL" \
	        $(SIMULATE_FILES) $(SIM_DIR)/four_state_$$design.f $(SIMULATE_TOP) tb $(SIMULATE_SEED) $(SIM_SEED) $$options +tck=$$tck +idcode=$(SIM_IDCODE) \
	    || failed=$$((failed + 1)); \
	done; done; [ $$failed -eq 0 ] || { echo "sim-four-state: $$failed of 6 runs failed"; false; }

# The IDCODE read must fail on the final row with version bit 28 moved to its
# other revision cell, as a metal revision would move it, and name the code it
# reads instead (00050001 on release 1.2).
sim-idcode-selftest:
	@mkdir -p $(SIM_DIR)
	$(sim_row_cells)
	python3 scripts/sim/revision_flip.py --bit 0 --idcode $(SIM_IDCODE) $(SIM_DIR)/row_final.v $(SIM_DIR)/row_flipped.v \
	    | tee $(SIM_DIR)/row_flipped.txt
	$(call sim_list,$(SIM_DIR)/four_state_flipped.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/row_flipped.v scripts/sim/four_state_tb.sv)
	@flipped=$$(sed -n 's/^revision_flip: IDCODE [0-9a-f]* reads \([0-9a-f]*\) after the flip$$/\1/p' $(SIM_DIR)/row_flipped.txt); \
	if [ -z "$$flipped" ]; then \
	    echo "sim-idcode-selftest: FAIL, revision_flip.py named no flipped IDCODE"; false; \
	elif $(sim_run) $(SIM_DIR)/four_state_flipped.log "FOUR STATE PASS" "FOUR STATE FAIL" \
	    $(SIMULATE_FILES) $(SIM_DIR)/four_state_flipped.f $(SIMULATE_TOP) tb $(SIMULATE_SEED) $(SIM_SEED) $(SIMULATE_NETLIST) \
	    +tck=running +idcode=$(SIM_IDCODE); then \
	    echo "sim-idcode-selftest: FAIL, the flipped netlist passed"; false; \
	elif grep -q "IDCODE reads $$flipped, expected $(SIM_IDCODE)" $(SIM_DIR)/four_state_flipped.log; then \
	    echo "sim-idcode-selftest: PASS, the flipped netlist reads IDCODE $$flipped and fails"; \
	else \
	    echo "sim-idcode-selftest: FAIL, the flipped netlist failed, but not on IDCODE $$flipped"; false; \
	fi

# MBIST run of the row testbench: the stop's netlist in the row RTL, then the final row
sim-mbist-netlist:
	@mkdir -p $(SIM_DIR)
	$(sim_stop_cells)
	$(sim_row_cells)
	$(call sim_list,$(SIM_DIR)/mbist_stop.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_ROW_RTL_ONLY) $(SIM_DIR)/stop_final.v $(SIM_BENCH))
	$(call sim_list,$(SIM_DIR)/mbist_row.f,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SIM_DIR)/row_final.v $(SIM_BENCH))
	@failed=0; for design in stop row; do \
	    $(sim_run) $(SIM_DIR)/mbist_$$design.log "BENCH PASS" "BENCH FAIL" \
	        $(SIMULATE_FILES) $(SIM_DIR)/mbist_$$design.f $(SIMULATE_TOP) $(SIM_BENCH_TOP) $(SIMULATE_SEED) $(SIM_SEED) $(SIMULATE_NETLIST) +test=mbist \
	    || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ] || { echo "sim-mbist-netlist: $$failed of 2 runs failed"; false; }
