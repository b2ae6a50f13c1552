# Row targets that sign-off does not judge

TARGETS_BUILD := $(BUILD)/targets
TARGETS_SCRIPT := python3 scripts/targets.py
TARGETS_SELFTEST := $(TARGETS_BUILD)/selftest

.PHONY: targets targets-selftest

targets:
	@mkdir -p $(TARGETS_BUILD)
	$(TARGETS_SCRIPT) | tee $(TARGETS_BUILD)/targets.rpt

# Each broken copy must fail on its own line for its own reason, and the
# unbroken input must pass the same group, so that the failure is the break's.
targets-selftest:
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)

	$(TARGETS_SCRIPT) --write-broken wide-channel $(TARGETS_SELFTEST)/row_wide_channel.def
	$(TARGETS_SCRIPT) --only channels > $(TARGETS_SELFTEST)/channels_good.txt
	! $(TARGETS_SCRIPT) --only channels --input row_def=$(TARGETS_SELFTEST)/row_wide_channel.def \
	    > $(TARGETS_SELFTEST)/channels_broken.txt
	grep -E '^channels between stops .*u_stop_2 to u_stop_3 is 12\.000 um.* FAIL$$' \
	    $(TARGETS_SELFTEST)/channels_broken.txt

	$(TARGETS_SCRIPT) --write-broken all-slvt $(TARGETS_SELFTEST)/stop_all_slvt.def
	$(TARGETS_SCRIPT) --only slvt > $(TARGETS_SELFTEST)/slvt_good.txt
	! $(TARGETS_SCRIPT) --only slvt --input stop_def=$(TARGETS_SELFTEST)/stop_all_slvt.def \
	    > $(TARGETS_SELFTEST)/slvt_broken.txt
	grep -E "^SLVT share of the row's cells .* FAIL$$" $(TARGETS_SELFTEST)/slvt_broken.txt

	$(TARGETS_SCRIPT) --write-broken dense-stop $(TARGETS_SELFTEST)/stop_dense.json
	$(TARGETS_SCRIPT) --only utilisation > $(TARGETS_SELFTEST)/utilisation_good.txt
	! $(TARGETS_SCRIPT) --only utilisation --input stop_signoff=$(TARGETS_SELFTEST)/stop_dense.json \
	    > $(TARGETS_SELFTEST)/utilisation_broken.txt
	grep -E '^utilization of the routed stop .* 47\.3% .* FAIL$$' $(TARGETS_SELFTEST)/utilisation_broken.txt

	$(TARGETS_SCRIPT) --write-broken chains-without-counts $(TARGETS_SELFTEST)/row_chains_no_counts.txt
	$(TARGETS_SCRIPT) --only chains > $(TARGETS_SELFTEST)/chains_good.txt
	! $(TARGETS_SCRIPT) --only chains --input row_chains=$(TARGETS_SELFTEST)/row_chains_no_counts.txt \
	    > $(TARGETS_SELFTEST)/chains_broken.txt
	grep -E '^row scan chains .*chain 0: u_stop_0 has no flop count.* FAIL$$' \
	    $(TARGETS_SELFTEST)/chains_broken.txt

	$(TARGETS_SCRIPT) --write-broken chains-without-pclk-lockups $(TARGETS_SELFTEST)/row_chains_no_lockups.txt
	! $(TARGETS_SCRIPT) --only chains --input row_chains=$(TARGETS_SELFTEST)/row_chains_no_lockups.txt \
	    > $(TARGETS_SELFTEST)/lockups_broken.txt
	grep -E '^row scan lockup latches .*16 missing, first chain 0: .* \(pclk\) to .* \(tck\) without a lockup latch.* FAIL$$' \
	    $(TARGETS_SELFTEST)/lockups_broken.txt

	$(TARGETS_SCRIPT) --write-broken row-spares-in-strip $(TARGETS_SELFTEST)/row_spares_in_strip.def
	$(TARGETS_SCRIPT) --only spares > $(TARGETS_SELFTEST)/spares_good.txt
	! $(TARGETS_SCRIPT) --only spares --input row_def=$(TARGETS_SELFTEST)/row_spares_in_strip.def \
	    > $(TARGETS_SELFTEST)/spares_far.txt
	grep -E '^spare distance, row .* FAIL$$' $(TARGETS_SELFTEST)/spares_far.txt
	grep -E '^spare count, row .* PASS$$' $(TARGETS_SELFTEST)/spares_far.txt

	$(TARGETS_SCRIPT) --write-broken stop-spare-lost $(TARGETS_SELFTEST)/stop_spare_lost.def
	! $(TARGETS_SCRIPT) --only spares --input stop_def=$(TARGETS_SELFTEST)/stop_spare_lost.def \
	    > $(TARGETS_SELFTEST)/spares_lost.txt
	grep -E '^spare count, stop .*spare_0_flop is missing.* FAIL$$' $(TARGETS_SELFTEST)/spares_lost.txt

	$(TARGETS_SCRIPT) --write-broken stop-spare-used $(TARGETS_SELFTEST)/stop_spare_used.def
	! $(TARGETS_SCRIPT) --only spares --input stop_def=$(TARGETS_SELFTEST)/stop_spare_used.def \
	    > $(TARGETS_SELFTEST)/spares_used.txt
	grep -E '^spare count, stop .*tie net spare_0_low reaches scan_lockup_0/D.* FAIL$$' $(TARGETS_SELFTEST)/spares_used.txt
	@echo "TARGETS SELFTEST PASS"

# Revision 2: the row's layout, netlist, synthesis, clock report and sign-off
# runs from the metal revision, with its change report; the stop stays release 1.2's
REV2_ROW := $(BUILD)/rev2/row
REV2_INPUTS := --input row_def=$(REV2_ROW)/eco.def --input row_netlist=$(REV2_ROW)/eco.v \
    --input row_signoff=$(BUILD)/signoff/row_rev2-full/report.json --input row_changes=$(REV2_ROW)/change.tsv \
    --input row_synth=$(BUILD)/rev2/synth/ring_row.v --input row_clock=$(REV2_ROW)/reports/clock_final.txt \
    --input row_power_traffic=$(BUILD)/signoff/row_rev2-traffic/report.json
REV2_SELFTEST := $(TARGETS_BUILD)/rev2_selftest

.PHONY: rev2-targets rev2-targets-selftest

rev2-targets:
	@mkdir -p $(TARGETS_BUILD)
	$(TARGETS_SCRIPT) $(REV2_INPUTS) | tee $(TARGETS_BUILD)/rev2_targets.rpt

# The unbroken revision passes its spare lines, the distance reported; each
# broken copy must fail with its own message.
rev2-targets-selftest:
	rm -rf $(REV2_SELFTEST)
	mkdir -p $(REV2_SELFTEST)
	$(TARGETS_SCRIPT) --only spares $(REV2_INPUTS) > $(REV2_SELFTEST)/spares_good.txt
	grep -E '^spare count, row .* PASS$$' $(REV2_SELFTEST)/spares_good.txt
	grep -E '^spare use, row .* PASS$$' $(REV2_SELFTEST)/spares_good.txt
	grep -E '^spare distance, row .*unused spares only.* INFO$$' $(REV2_SELFTEST)/spares_good.txt

	$(TARGETS_SCRIPT) $(REV2_INPUTS) --write-broken rev2-spare-on-unnamed-net $(REV2_SELFTEST)/row_unnamed_net.def
	! $(TARGETS_SCRIPT) --only spares $(REV2_INPUTS) --input row_def=$(REV2_SELFTEST)/row_unnamed_net.def \
	    > $(REV2_SELFTEST)/spares_unnamed_net.txt
	grep -E "^spare count, row .*spare_[0-9]+_\w+/\w+ is on net \S+, which the change report does not name.* FAIL$$" \
	    $(REV2_SELFTEST)/spares_unnamed_net.txt

	$(TARGETS_SCRIPT) $(REV2_INPUTS) --write-broken rev2-report-wrong-net $(REV2_SELFTEST)/change_wrong_net.tsv
	! $(TARGETS_SCRIPT) --only spares $(REV2_INPUTS) --input row_changes=$(REV2_SELFTEST)/change_wrong_net.tsv \
	    > $(REV2_SELFTEST)/spares_wrong_net.txt
	grep -E '^spare use, row .*spare_[0-9]+_\w+/\w+ is on \S+, the change report names spare_[0-9]+_low.* FAIL$$' \
	    $(REV2_SELFTEST)/spares_wrong_net.txt

	$(TARGETS_SCRIPT) $(REV2_INPUTS) --write-broken rev2-report-unparsed $(REV2_SELFTEST)/change_unparsed.tsv
	! $(TARGETS_SCRIPT) --only spares $(REV2_INPUTS) --input row_changes=$(REV2_SELFTEST)/change_unparsed.tsv \
	    > $(REV2_SELFTEST)/spares_unparsed.txt
	grep -E '^spare use, row .*change_unparsed.tsv line [0-9]+ is not a pin, unpin or net record.* FAIL$$' \
	    $(REV2_SELFTEST)/spares_unparsed.txt
	@echo "REV2 TARGETS SELFTEST PASS"

# Sign-off's drc on the row checks a weighted sample of its windows, so we
# draw again with seeds 1, 2, ... (one draw at a time) until every window that
# holds wiring of a changed net was checked by a passing run. The whole
# sign-off's own draw counts too. Earlier draws of the same GDS are reused.
REV2_SIGNOFF_CONFIG := signoff/row_rev2.toml
REV2_FULL := $(BUILD)/signoff/row_rev2-full
REV2_DRC_PREFIX := $(BUILD)/signoff/row_rev2-drc-seed
REV2_DRC_THREADS := 3
REV2_DRC_MAX_SEEDS := 20
REV2_DRC_REPORT := $(TARGETS_BUILD)/rev2_drc_windows.rpt
DRC_WINDOWS := $(PYTHON_EXE) scripts/drc_windows.py --def $(REV2_ROW)/eco.def --changes $(REV2_ROW)/change.tsv \
    --gds $(REV2_ROW)/final.gds --base $(ROW_DIR)/eco.def --cache $(TARGETS_BUILD)/rev2_drc_windows.cache

.PHONY: rev2-drc-draws

rev2-drc-draws:
	@mkdir -p $(TARGETS_BUILD)
	runs=$(REV2_FULL); \
	for seed in $$(seq 1 $(REV2_DRC_MAX_SEEDS)); do \
	    $(DRC_WINDOWS) --report $(REV2_DRC_REPORT) $$runs > /dev/null; status=$$?; \
	    if [ $$status -ne 1 ]; then cat $(REV2_DRC_REPORT); exit $$status; fi; \
	    out=$(REV2_DRC_PREFIX)$$seed; \
	    if $(DRC_WINDOWS) --usable $$out > /dev/null; then \
	        echo "seed $$seed: reusing $$out"; \
	    else \
	        echo "seed $$seed: signoff run $(REV2_SIGNOFF_CONFIG) --only drc --seed $$seed --out $$out"; \
	        signoff run $(REV2_SIGNOFF_CONFIG) --only drc --seed $$seed --out $$out -j $(REV2_DRC_THREADS) \
	            > $$out.log 2>&1; tail -1 $$out.log; \
	    fi; \
	    runs="$$runs $$out"; \
	done; \
	$(DRC_WINDOWS) --report $(REV2_DRC_REPORT) $$runs; status=$$?; \
	[ $$status -eq 0 ] || echo "changed windows remain unchecked after $(REV2_DRC_MAX_SEEDS) draws"; exit $$status
