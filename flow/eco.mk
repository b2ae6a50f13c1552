# ECO stage of both levels: sign-off's slack and electrical checks on the final
# layout, then a repair on its parasitics of only what failed there (hold at
# each end that it reports short), and an incremental route. Sign-off, the GDS
# and the views take eco.def.
#
# signoff exits 1 when an item fails, which is what the ECO is for, so only a
# higher code stops here. eco_items.py fails on a report that lacks the checks.

# The layouts are built at the 1.2 GHz grade, so the check reads that grade's
# configurations; hold is judged alike at both.
STOP_LAYOUT_CONFIG := signoff/stop_1200.toml
ROW_LAYOUT_CONFIG := signoff/row_1200.toml
STOP_ECO_CHECK := $(BUILD)/signoff/stop-eco-check
ROW_ECO_CHECK := $(BUILD)/signoff/row-eco-check

.PHONY: stop-eco-check stop-eco row-eco-check row-eco

# stop
$(eval $(call content_stamp,$(STOP_BUILD)/stamps/eco.md5,$(STOP_BACK_COMMON) flow/stop/eco.tcl flow/row/port_buffers.tcl tools/layout_hooks.tcl,$(STOP_SETTINGS)))

stop-eco-check: $(STOP_BUILD)/eco_items.tsv
stop-eco: $(STOP_BUILD)/eco.odb

$(STOP_BUILD)/eco_items.tsv: $(STOP_BUILD)/final.odb scripts/eco_items.py
	@mkdir -p $(STOP_BUILD)/reports
	signoff run $(STOP_LAYOUT_CONFIG) --only slack,electrical -D stop_def=$(STOP_BUILD)/final.def \
	    --out $(STOP_ECO_CHECK) -j $(THREADS) > $(STOP_BUILD)/reports/eco_check.rpt 2>&1; \
	    test $$? -le 1 || { tail -8 $(STOP_BUILD)/reports/eco_check.rpt; false; }
	python3 scripts/eco_items.py $(STOP_ECO_CHECK)/report.json $@.new
	mv $@.new $@

$(STOP_BUILD)/eco.odb: $(STOP_BUILD)/stamps/eco.md5 $(STOP_BUILD)/eco_items.tsv
	$(stop_env) ECO_ITEMS=$(STOP_BUILD)/eco_items.tsv ECO_PARASITICS=$(STOP_ECO_CHECK)/parasitics \
	    $(LAYOUT) flow/stop/eco.tcl > $(STOP_BUILD)/logs/eco.log 2>&1 || { tail -5 $(STOP_BUILD)/logs/eco.log; false; }
	grep -h -E '^(ECO|Router|Antenna|Slack eco (slow|fast) )' $(STOP_BUILD)/logs/eco.log

# row
$(ROW_DIR)/eco.stamp: ROW_ALWAYS $(ROW_DIR)/final.odb
	$(call row_stamp,$(ROW_BACK_COMMON) flow/row/eco.tcl flow/row/port_buffers.tcl tools/layout_hooks.tcl $(ROW_DIR)/final.odb)

row-eco-check: $(ROW_DIR)/eco_items.tsv
row-eco: $(ROW_DIR)/eco.odb

$(ROW_DIR)/eco_items.tsv: $(ROW_DIR)/final.odb scripts/eco_items.py
	@mkdir -p $(ROW_DIR)/reports
	signoff run $(ROW_LAYOUT_CONFIG) --only slack,electrical -D row_def=$(ROW_DIR)/final.def $(ROW_EARLY_VIEWS) \
	    --out $(ROW_ECO_CHECK) -j $(ROW_BACK_THREADS) > $(ROW_DIR)/reports/eco_check.rpt 2>&1; \
	    test $$? -le 1 || { tail -8 $(ROW_DIR)/reports/eco_check.rpt; false; }
	python3 scripts/eco_items.py $(ROW_ECO_CHECK)/report.json $@.new
	mv $@.new $@

$(ROW_DIR)/eco.odb: THREADS = $(ROW_BACK_THREADS)
$(ROW_DIR)/eco.odb: $(ROW_DIR)/eco.stamp $(ROW_DIR)/eco_items.tsv
	$(ROW_BACK_ENV) ECO_ITEMS=$(ROW_DIR)/eco_items.tsv ECO_PARASITICS=$(ROW_ECO_CHECK)/parasitics \
	    $(LAYOUT) flow/row/eco.tcl > $(ROW_DIR)/eco.log 2>&1 || (tail -20 $(ROW_DIR)/eco.log; exit 1)
	grep -h -E '^(ECO|Router|Antenna|Slack eco (slow|fast) )' $(ROW_DIR)/eco.log

# The items' reader on copies of the stop's last check: a hold miss must give
# its end, and a miss whose end is not in sign-off's table, or whose path the
# item does not name, must stop it.
ECO_SELFTEST := $(BUILD)/eco-selftest
ECO_ITEMS_SCRIPT := python3 scripts/eco_items.py
.PHONY: eco-items-selftest
eco-items-selftest:
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)

	$(ECO_ITEMS_SCRIPT) --write-broken hold-miss $(STOP_ECO_CHECK)/report.json $(ECO_SELFTEST)/hold-miss
	$(ECO_ITEMS_SCRIPT) $(ECO_SELFTEST)/hold-miss/report.json $(ECO_SELFTEST)/hold-miss.tsv > $(ECO_SELFTEST)/hold-miss.txt
	grep -P '^hold_end\t\w+\t[A-Z]+\t-0\.0042\t0\t1\t\S+ from \S+$$' $(ECO_SELFTEST)/hold-miss.tsv

	$(ECO_ITEMS_SCRIPT) --write-broken hold-miss-without-end $(STOP_ECO_CHECK)/report.json $(ECO_SELFTEST)/without-end
	! $(ECO_ITEMS_SCRIPT) $(ECO_SELFTEST)/without-end/report.json $(ECO_SELFTEST)/without-end.tsv \
	    2> $(ECO_SELFTEST)/without-end.txt
	grep -E '^eco_items: hold/\w+/[A-Z]+: the report counts 1 ends short, .* lists 0: \[\]$$' $(ECO_SELFTEST)/without-end.txt

	$(ECO_ITEMS_SCRIPT) --write-broken hold-miss-without-path $(STOP_ECO_CHECK)/report.json $(ECO_SELFTEST)/without-path
	! $(ECO_ITEMS_SCRIPT) $(ECO_SELFTEST)/without-path/report.json $(ECO_SELFTEST)/without-path.tsv \
	    2> $(ECO_SELFTEST)/without-path.txt
	grep -E "^eco_items: slack item hold/\w+/[A-Z]+: cannot read '-0\.0042 ns \(at least 0\)'$$" $(ECO_SELFTEST)/without-path.txt
	@echo "ECO ITEMS SELFTEST PASS"
