# Row targets that sign-off does not judge

TARGETS_BUILD := $(BUILD)/targets
TARGETS_SCRIPT := python3 scripts/targets.py
TARGETS_SELFTEST := $(TARGETS_BUILD)/selftest
# The self-test reads no open list, except where it tests the list itself.
TARGETS_SELFTEST_SCRIPT := $(TARGETS_SCRIPT) --input pending=/dev/null

.PHONY: targets targets-selftest power-baseline

targets:
	@mkdir -p $(TARGETS_BUILD)
	$(TARGETS_SCRIPT) | tee $(TARGETS_BUILD)/targets.rpt

# Release 1.2's power by figure and by unit, the baseline of the power targets.
# POWER_BUILD holds both levels' final layouts and their whole and traffic runs.
POWER_BUILD := $(BUILD)
POWER_SOURCE := the stop and row of release 1.2, whose layouts the clean run of commit 93d7dc4 rebuilt (run release-1.3)

power-baseline:
	python3 scripts/power_units.py --build $(POWER_BUILD) --source '$(POWER_SOURCE)' \
	    --rst runs/power-baseline.rst --tsv runs/power-baseline.tsv

# The same split of a release's own layouts, from its run folders
POWER_RELEASE ?= 1.4
POWER_RELEASE_BUILD ?= $(BUILD)
.PHONY: power-release
power-release:
	python3 scripts/power_units.py --build $(POWER_RELEASE_BUILD) --title 'Power of release $(POWER_RELEASE) by unit' \
	    --run stop mbist $(POWER_RELEASE_BUILD)/signoff/stop-release --run row mbist $(POWER_RELEASE_BUILD)/signoff/row-release \
	    --source 'the stop and row of release $(POWER_RELEASE)$(if $(POWER_RUN), (run $(POWER_RUN)))' \
	    --rst runs/power-$(POWER_RELEASE).rst --tsv runs/power-$(POWER_RELEASE).tsv

# Each broken copy must fail on its own line for its own reason, and the
# unbroken input must pass the same group, so that the failure is the break's.
# Release 1.2's reports are the power baseline and fail its targets, so the
# unbroken power run reads a baseline 25% higher, which they meet. Release
# 1.2's row stands exactly at its die-area limit (100,440 um2), so there the
# unbroken area run fails that line and is judged by its height and width lines.
# The row's 1.2 GHz runs are not always there, so its 1.06 GHz whole and traffic
# runs stand in for them, and their own-cell power and drops meet the 1.2 GHz
# limits as well. The flat cases of both grades read the 1.06 GHz flat reports
# or copies of them, whose margins also meet the 1.2 GHz limits.
TARGETS_ROW_1200_STAND_IN := --input row_1200_signoff=$(BUILD)/signoff/row-full/report.json \
    --input row_1200_power_traffic=$(BUILD)/signoff/row-traffic/report.json
TARGETS_FLAT := $(BUILD)/row/flat

targets-selftest:
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)

	$(TARGETS_SELFTEST_SCRIPT) --write-broken wide-channel $(TARGETS_SELFTEST)/row_wide_channel.def
	$(TARGETS_SELFTEST_SCRIPT) --only channels > $(TARGETS_SELFTEST)/channels_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only channels --input row_def=$(TARGETS_SELFTEST)/row_wide_channel.def \
	    > $(TARGETS_SELFTEST)/channels_broken.txt
	grep -E '^channels between stops .*u_stop_2 to u_stop_3 is 12\.000 um.* FAIL$$' \
	    $(TARGETS_SELFTEST)/channels_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken all-slvt $(TARGETS_SELFTEST)/stop_all_slvt.def
	$(TARGETS_SELFTEST_SCRIPT) --only slvt > $(TARGETS_SELFTEST)/slvt_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only slvt --input stop_def=$(TARGETS_SELFTEST)/stop_all_slvt.def \
	    > $(TARGETS_SELFTEST)/slvt_broken.txt
	grep -E "^SLVT share, stop .* 100\.0% .* FAIL$$" $(TARGETS_SELFTEST)/slvt_broken.txt
	grep -E "^SLVT share of the row's cells .* FAIL$$" $(TARGETS_SELFTEST)/slvt_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken row-all-slvt $(TARGETS_SELFTEST)/row_all_slvt.def
	! $(TARGETS_SELFTEST_SCRIPT) --only slvt --input row_def=$(TARGETS_SELFTEST)/row_all_slvt.def \
	    > $(TARGETS_SELFTEST)/slvt_top.txt
	grep -E "^SLVT share, top .* 100\.0% .* FAIL$$" $(TARGETS_SELFTEST)/slvt_top.txt
	grep -E "^SLVT share of the row's cells .* PASS$$" $(TARGETS_SELFTEST)/slvt_top.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken row-height-162 $(TARGETS_SELFTEST)/row_height_162.def
	-$(TARGETS_SELFTEST_SCRIPT) --only area > $(TARGETS_SELFTEST)/area_good.txt
	grep -E '^row height for the bump grid .* PASS$$' $(TARGETS_SELFTEST)/area_good.txt
	grep -E '^row width .* PASS$$' $(TARGETS_SELFTEST)/area_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only area --input row_def=$(TARGETS_SELFTEST)/row_height_162.def \
	    > $(TARGETS_SELFTEST)/area_broken.txt
	grep -E '^row height for the bump grid .* 162\.000 um, neither six nor seven pad rows .* FAIL$$' \
	    $(TARGETS_SELFTEST)/area_broken.txt
	grep -E '^row width .* PASS$$' $(TARGETS_SELFTEST)/area_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken dense-stop $(TARGETS_SELFTEST)/stop_dense.json
	$(TARGETS_SELFTEST_SCRIPT) --only utilisation > $(TARGETS_SELFTEST)/utilisation_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only utilisation --input stop_signoff=$(TARGETS_SELFTEST)/stop_dense.json \
	    > $(TARGETS_SELFTEST)/utilisation_broken.txt
	grep -E '^utilization of the routed stop .* 47\.3% .* FAIL$$' $(TARGETS_SELFTEST)/utilisation_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken chains-without-counts $(TARGETS_SELFTEST)/row_chains_no_counts.txt
	$(TARGETS_SELFTEST_SCRIPT) --only chains > $(TARGETS_SELFTEST)/chains_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only chains --input row_chains=$(TARGETS_SELFTEST)/row_chains_no_counts.txt \
	    > $(TARGETS_SELFTEST)/chains_broken.txt
	grep -E '^row scan chains .*chain 0: u_stop_0 has no flop count.* FAIL$$' \
	    $(TARGETS_SELFTEST)/chains_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken chains-without-pclk-lockups $(TARGETS_SELFTEST)/row_chains_no_lockups.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only chains --input row_chains=$(TARGETS_SELFTEST)/row_chains_no_lockups.txt \
	    > $(TARGETS_SELFTEST)/lockups_broken.txt
	grep -E '^row scan lockup latches .*16 missing, first chain 0: .* \(pclk\) to .* \(tck\) without a lockup latch.* FAIL$$' \
	    $(TARGETS_SELFTEST)/lockups_broken.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken row-spares-in-strip $(TARGETS_SELFTEST)/row_spares_in_strip.def
	$(TARGETS_SELFTEST_SCRIPT) --only spares > $(TARGETS_SELFTEST)/spares_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only spares --input row_def=$(TARGETS_SELFTEST)/row_spares_in_strip.def \
	    > $(TARGETS_SELFTEST)/spares_far.txt
	grep -E '^spare distance, row .* FAIL$$' $(TARGETS_SELFTEST)/spares_far.txt
	grep -E '^spare count, row .* PASS$$' $(TARGETS_SELFTEST)/spares_far.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken stop-spare-lost $(TARGETS_SELFTEST)/stop_spare_lost.def
	! $(TARGETS_SELFTEST_SCRIPT) --only spares --input stop_def=$(TARGETS_SELFTEST)/stop_spare_lost.def \
	    > $(TARGETS_SELFTEST)/spares_lost.txt
	grep -E '^spare count, stop .*spare_0_flop is missing.* FAIL$$' $(TARGETS_SELFTEST)/spares_lost.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken stop-spare-used $(TARGETS_SELFTEST)/stop_spare_used.def
	! $(TARGETS_SELFTEST_SCRIPT) --only spares --input stop_def=$(TARGETS_SELFTEST)/stop_spare_used.def \
	    > $(TARGETS_SELFTEST)/spares_used.txt
	grep -E '^spare count, stop .*tie net spare_0_low reaches scan_lockup_0/D.* FAIL$$' $(TARGETS_SELFTEST)/spares_used.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken baseline-raised $(TARGETS_SELFTEST)/power_baseline_raised.tsv
	$(TARGETS_SELFTEST_SCRIPT) --only power --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_raised.tsv \
	    > $(TARGETS_SELFTEST)/power_good.txt
	$(TARGETS_SELFTEST_SCRIPT) --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_raised.tsv \
	    --write-broken traffic-own-cell-high $(TARGETS_SELFTEST)/stop_traffic_own_cell_high.json
	! $(TARGETS_SELFTEST_SCRIPT) --only power --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_raised.tsv \
	    --input stop_power_traffic=$(TARGETS_SELFTEST)/stop_traffic_own_cell_high.json > $(TARGETS_SELFTEST)/power_high.txt
	grep -E '^own-cell power, stop, uniform traffic .* 95\.0% of the baseline .* FAIL$$' $(TARGETS_SELFTEST)/power_high.txt
	grep -E '^total power, stop, uniform traffic .* PASS$$' $(TARGETS_SELFTEST)/power_high.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken baseline-unparsed $(TARGETS_SELFTEST)/power_baseline_unparsed.tsv
	! $(TARGETS_SELFTEST_SCRIPT) --only power --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_unparsed.tsv \
	    > $(TARGETS_SELFTEST)/power_unparsed.txt
	grep -E "^own-cell power, stop, .*power_baseline_unparsed.tsv line [0-9]+ is not 'level window group name mW'.* FAIL$$" \
	    $(TARGETS_SELFTEST)/power_unparsed.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken stop-1200-own-cell-10mw $(TARGETS_SELFTEST)/stop_1200_traffic_10mw.json
	$(TARGETS_SELFTEST_SCRIPT) $(TARGETS_ROW_1200_STAND_IN) \
	    --write-broken row-1200-own-cell-10mw $(TARGETS_SELFTEST)/row_1200_traffic_10mw.json
	$(TARGETS_SELFTEST_SCRIPT) --only grade_power $(TARGETS_ROW_1200_STAND_IN) > $(TARGETS_SELFTEST)/grade_power_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only grade_power $(TARGETS_ROW_1200_STAND_IN) \
	    --input stop_1200_power_traffic=$(TARGETS_SELFTEST)/stop_1200_traffic_10mw.json \
	    > $(TARGETS_SELFTEST)/grade_power_stop_high.txt
	grep -E '^own-cell power at 1\.2 GHz, stop, uniform traffic .* 10\.000 mW .* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_power_stop_high.txt
	grep -E '^own-cell power at 1\.2 GHz, row, uniform traffic .* PASS$$' $(TARGETS_SELFTEST)/grade_power_stop_high.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only grade_power $(TARGETS_ROW_1200_STAND_IN) \
	    --input row_1200_power_traffic=$(TARGETS_SELFTEST)/row_1200_traffic_10mw.json \
	    > $(TARGETS_SELFTEST)/grade_power_row_high.txt
	grep -E '^own-cell power at 1\.2 GHz, row, uniform traffic .* 10\.000 mW .* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_power_row_high.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only grade_power $(TARGETS_ROW_1200_STAND_IN) \
	    --input stop_1200_signoff=$(BUILD)/signoff/stop-full/report.json > $(TARGETS_SELFTEST)/grade_power_window.txt
	grep -E "^own-cell power at 1\.2 GHz, stop, .* has a power window of [0-9]+ ns, not the bench's uniform_traffic window .* FAIL$$" \
	    $(TARGETS_SELFTEST)/grade_power_window.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken stop-1200-ir-high $(TARGETS_SELFTEST)/stop_1200_traffic_ir_high.json
	$(TARGETS_SELFTEST_SCRIPT) --only grade_ir $(TARGETS_ROW_1200_STAND_IN) > $(TARGETS_SELFTEST)/grade_ir_good.txt
	! $(TARGETS_SELFTEST_SCRIPT) --only grade_ir $(TARGETS_ROW_1200_STAND_IN) \
	    --input stop_1200_power_traffic=$(TARGETS_SELFTEST)/stop_1200_traffic_ir_high.json \
	    > $(TARGETS_SELFTEST)/grade_ir_high.txt
	grep -E '^IR drop at 1\.2 GHz, both levels .* uniform traffic [0-9.]+% x 1\.25 = [0-9.]+% .* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_ir_high.txt

	$(TARGETS_SELFTEST_SCRIPT) --write-broken stop-1200-no-ir $(TARGETS_SELFTEST)/stop_1200_traffic_no_ir.json
	$(TARGETS_SELFTEST_SCRIPT) $(TARGETS_ROW_1200_STAND_IN) \
	    --write-broken row-1200-no-ir $(TARGETS_SELFTEST)/row_1200_traffic_no_ir.json
	! $(TARGETS_SELFTEST_SCRIPT) --only grade_ir $(TARGETS_ROW_1200_STAND_IN) \
	    --input stop_1200_power_traffic=$(TARGETS_SELFTEST)/stop_1200_traffic_no_ir.json \
	    --input row_1200_power_traffic=$(TARGETS_SELFTEST)/row_1200_traffic_no_ir.json > $(TARGETS_SELFTEST)/grade_ir_none.txt
	grep -E '^IR drop at 1\.2 GHz, stop .*stop_1200_traffic_no_ir\.json has no figure ir_drop_pct.* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_ir_none.txt
	grep -E '^IR drop at 1\.2 GHz, row .*row_1200_traffic_no_ir\.json has no figure ir_drop_pct.* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_ir_none.txt
	grep -E '^IR drop at 1\.2 GHz, both levels .*a level has no drop at both workloads.* FAIL$$' \
	    $(TARGETS_SELFTEST)/grade_ir_none.txt

	$(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_FLAT) --input row_flat_1200=$(TARGETS_FLAT) \
	    > $(TARGETS_SELFTEST)/flat_good.txt
	$(TARGETS_SELFTEST_SCRIPT) --input row_flat=$(TARGETS_FLAT) --write-broken flat-setup-4 $(TARGETS_SELFTEST)/flat_setup_4
	! $(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_SELFTEST)/flat_setup_4 \
	    --input row_flat_1200=$(TARGETS_SELFTEST)/flat_setup_4 > $(TARGETS_SELFTEST)/flat_setup_4.txt
	grep -E '^flat setup at 1\.2 GHz .* \+4\.0 ps at func slow .* FAIL$$' $(TARGETS_SELFTEST)/flat_setup_4.txt
	grep -E '^flat setup at 1\.06 GHz .* \+4\.0 ps at func slow .* PASS$$' $(TARGETS_SELFTEST)/flat_setup_4.txt

	$(TARGETS_SELFTEST_SCRIPT) --input row_flat=$(TARGETS_FLAT) \
	    --write-broken flat-setup-negative $(TARGETS_SELFTEST)/flat_setup_negative
	! $(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_SELFTEST)/flat_setup_negative \
	    --input row_flat_1200=$(TARGETS_FLAT) > $(TARGETS_SELFTEST)/flat_setup_negative.txt
	grep -E '^flat setup at 1\.06 GHz .* -4\.0 ps at func slow .* FAIL$$' $(TARGETS_SELFTEST)/flat_setup_negative.txt

	$(TARGETS_SELFTEST_SCRIPT) --input row_flat=$(TARGETS_FLAT) --write-broken flat-hold-1 $(TARGETS_SELFTEST)/flat_hold_1
	! $(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_SELFTEST)/flat_hold_1 \
	    --input row_flat_1200=$(TARGETS_SELFTEST)/flat_hold_1 > $(TARGETS_SELFTEST)/flat_hold_1.txt
	grep -E '^flat hold at 1\.06 GHz .* \+1\.0 ps at shift fast .* FAIL$$' $(TARGETS_SELFTEST)/flat_hold_1.txt
	grep -E '^flat hold at 1\.2 GHz .* \+1\.0 ps at shift fast .* FAIL$$' $(TARGETS_SELFTEST)/flat_hold_1.txt

	$(TARGETS_SELFTEST_SCRIPT) --input row_flat=$(TARGETS_FLAT) \
	    --write-broken flat-func-slow-missing $(TARGETS_SELFTEST)/flat_func_slow_missing
	! $(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_FLAT) \
	    --input row_flat_1200=$(TARGETS_SELFTEST)/flat_func_slow_missing > $(TARGETS_SELFTEST)/flat_missing.txt
	grep -E '^flat setup at 1\.2 GHz .*flat_func_slow_missing/func_slow\.rpt is missing.* FAIL$$' \
	    $(TARGETS_SELFTEST)/flat_missing.txt
	grep -E '^flat hold at 1\.2 GHz .*flat_func_slow_missing/func_slow\.rpt is missing.* FAIL$$' \
	    $(TARGETS_SELFTEST)/flat_missing.txt

	$(TARGETS_SELFTEST_SCRIPT) --input row_flat=$(TARGETS_FLAT) \
	    --write-broken flat-func-slow-log $(TARGETS_SELFTEST)/flat_func_slow_log
	! $(TARGETS_SELFTEST_SCRIPT) --only flat --input row_flat=$(TARGETS_FLAT) \
	    --input row_flat_1200=$(TARGETS_SELFTEST)/flat_func_slow_log > $(TARGETS_SELFTEST)/flat_log.txt
	grep -E '^flat setup at 1\.2 GHz .*func_slow\.rpt\.log is left over, so the last run failed \(Flat func slow: FAIL, negative slack\).* FAIL$$' \
	    $(TARGETS_SELFTEST)/flat_log.txt

	printf 'targets:own-cell-power-stop-uniform-traffic raised baseline of the self-test\n' > $(TARGETS_SELFTEST)/pending_open
	$(TARGETS_SCRIPT) --only power --input pending=$(TARGETS_SELFTEST)/pending_open \
	    --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_raised.tsv \
	    --input stop_power_traffic=$(TARGETS_SELFTEST)/stop_traffic_own_cell_high.json > $(TARGETS_SELFTEST)/power_open.txt
	grep -E '^own-cell power, stop, uniform traffic .* OPEN$$' $(TARGETS_SELFTEST)/power_open.txt
	grep -E '^TARGETS OPEN: 0 of [0-9]+ lines failed, 1 listed open$$' $(TARGETS_SELFTEST)/power_open.txt
	! $(TARGETS_SCRIPT) --only power --input pending=$(TARGETS_SELFTEST)/pending_open \
	    --input power_baseline=$(TARGETS_SELFTEST)/power_baseline_raised.tsv > $(TARGETS_SELFTEST)/power_stale.txt
	grep -E '^open list: targets:own-cell-power-stop-uniform-traffic .* is listed open but its line is PASS$$' \
	    $(TARGETS_SELFTEST)/power_stale.txt
	@echo "TARGETS SELFTEST PASS"
