# Dwell control: lint, unit testbench with the clock supervisor, out-of-context timing

DWELL_BUILD := $(BUILD)/dwell_control
DWELL_TB    := tb/unit/dwell_control
DWELL_FILES := rtl/common/scanner_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
               rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv rtl/common/stream_register.sv rtl/common/stream_register_pair.sv \
               $(shell cat rtl/host/dwell_sources.f)
DWELL_BENCH := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/common/sync_bits.sv \
               rtl/common/reset_sync.sv rtl/common/reset_pipe.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
               rtl/common/stream_register.sv rtl/common/stream_register_pair.sv \
               rtl/search/search_pkg.sv rtl/search/dwell_timer.sv rtl/top/clock_supervisor.sv \
               $(shell cat rtl/host/dwell_sources.f) $(DWELL_TB)/tb_dwell_control.sv
DWELL_FREQ  := 128

.PHONY: dwell-control-test dwell-control-lint dwell-control-runs dwell-control-selftest dwell-control-record-selftest \
        ooc-dwell-control

dwell-control-test: dwell-control-lint dwell-control-runs dwell-control-selftest dwell-control-record-selftest

dwell-control-lint:
	@mkdir -p $(DWELL_BUILD)
	@echo "dwell-control-lint: verilator -Wall on dwell_control and clock_supervisor"
	verilator --lint-only -Wall --top-module dwell_control $(DWELL_FILES)
	verilator --lint-only -Wall --top-module clock_supervisor rtl/common/sync_bits.sv rtl/top/clock_supervisor.sv
	@echo "dwell-control-lint: icarus elaboration"
	iverilog -g2012 -s dwell_control -o $(DWELL_BUILD)/lint.vvp $(DWELL_FILES) 2>&1 | { grep -v "sorry: constant selects" || true; }
	@test -s $(DWELL_BUILD)/lint.vvp || { echo "dwell-control-lint: icarus failed"; exit 1; }
	@echo "dwell-control-lint: slang elaboration"
	yosys -q -p "read_slang -DSYNTHESIS $(DWELL_FILES) --top dwell_control; hierarchy -top dwell_control"
	@echo "dwell-control-lint: ok"

# one testbench build per raster count
define dwell_bench
$(DWELL_BUILD)/tb$(1)/tb: $(DWELL_BENCH) mk/dwell_control.mk
	@mkdir -p $$(@D)
	@echo "dwell-control: verilating the testbench, $(1) rasters"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	    --top-module tb_dwell_control -GNUM_RASTERS=$(1) -Mdir $$(@D) -o tb $(DWELL_BENCH) > $$(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $$(@D)/verilate.log | head -n 20; echo "dwell-control: build failed"; exit 1; }
endef

$(eval $(call dwell_bench,20))
$(eval $(call dwell_bench,22))

# A run passes only with its summary line, every scenario ok, no failure
# and no RTL assertion. Assertions are counted instead of ending the run, so
# the later scenarios still report.
dwell-control-runs: $(DWELL_BUILD)/tb20/tb $(DWELL_BUILD)/tb22/tb
	@for rasters in 20 22; do \
	    log=$(DWELL_BUILD)/run_$$rasters.log; \
	    echo "dwell-control: run with $$rasters rasters"; \
	    timeout 600 $(DWELL_BUILD)/tb$$rasters/tb +verilator+error+limit+1000 > $$log 2>&1; status=$$?; \
	    grep -E "scenario .* (ok|FAILED)$$|FAIL at|started .* after|%Error" $$log; \
	    summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log); \
	    assertions=$$(grep -c "%Error" $$log); \
	    echo "dwell-control: $$rasters rasters: $${summary:-no summary line}, $$assertions assertions"; \
	    if [ $$status -ne 0 ] || ! echo "$$summary" | grep -Eq "^[1-9][0-9]* passed, 0 failed$$" \
	        || [ $$assertions -ne 0 ] || [ $$(grep -c "scenario .* ok$$" $$log) -ne 16 ]; then \
	        echo "dwell-control: FAIL with $$rasters rasters, see $$log"; exit 1; fi; \
	done

# The same testbench must fail when it expects dwell 0 one sample late.
dwell-control-selftest: $(DWELL_BUILD)/tb20/tb
	@echo "dwell-control-selftest: expecting n_dwell = 769 for dwell 0"
	@timeout 600 $(DWELL_BUILD)/tb20/tb +bad_input > $(DWELL_BUILD)/selftest.log 2>&1; \
	grep -E "FAIL at|passed" $(DWELL_BUILD)/selftest.log; \
	if grep -Eq "^[0-9]+ passed, 0 failed$$" $(DWELL_BUILD)/selftest.log; then \
	    echo "dwell-control-selftest: the bad input passed, so the check is blind"; exit 1; fi; \
	grep -q "FAIL at .*dwell 0 n_dwell 768, expected 769" $(DWELL_BUILD)/selftest.log \
	    || { echo "dwell-control-selftest: failed for another reason"; exit 1; }
	@echo "dwell-control-selftest: the bad input was caught"

# Records of four words must raise the record-length assertion of
# dwell_datapath. The error limit is left at one, so the run stops at the
# first assertion and that one must be it.
dwell-control-record-selftest: $(DWELL_BUILD)/tb20/tb
	@echo "dwell-control-record-selftest: expecting the record-length assertion for records of 4 words"
	@timeout 600 $(DWELL_BUILD)/tb20/tb +short_records > $(DWELL_BUILD)/record_selftest.log 2>&1; \
	grep -E "%Error|passed" $(DWELL_BUILD)/record_selftest.log; \
	first=$$(grep -m 1 "%Error" $(DWELL_BUILD)/record_selftest.log); \
	if [ -z "$$first" ]; then \
	    echo "dwell-control-record-selftest: no assertion, so the check is blind"; exit 1; fi; \
	echo "$$first" | grep -q "dwell_datapath: a record ended before its interval word was taken" \
	    || { echo "dwell-control-record-selftest: stopped by another assertion"; exit 1; }
	@echo "dwell-control-record-selftest: the short record was caught"

ooc-dwell-control: $(DWELL_BUILD)/ooc/dwell_control.pass

$(DWELL_BUILD)/ooc/dwell_control.json: $(DWELL_FILES) mk/dwell_control.mk
	@mkdir -p $(@D)
	@echo "ooc-dwell-control: synth_ecp5"
	yosys -q -l $(@D)/synth.log -p "read_slang -DSYNTHESIS $(DWELL_FILES) --top dwell_control; \
	    synth_ecp5 -top dwell_control; stat; write_json $@" > /dev/null
	python3 tools/synth_summary.py $(@D)/synth.log

# nextpnr exits non-zero on a timing failure, so its log is judged instead
$(DWELL_BUILD)/ooc/dwell_control.pass: $(DWELL_BUILD)/ooc/dwell_control.json
	@rm -f $@
	@echo "ooc-dwell-control: nextpnr-ecp5 at $(DWELL_FREQ) MHz on every clock"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(DWELL_FREQ) --seed 1 --threads 1 \
	    --json $< --write $(@D)/routed.json --report $(@D)/report.json --detailed-timing-report \
	    --log $(@D)/pnr.log > /dev/null 2>&1
	python3 tools/pnr_summary.py $(@D)/pnr.log
	@test $$(grep -c "Max frequency for clock" $(@D)/pnr.log) -ge 3 || { echo "ooc-dwell-control: fewer than three clocks timed"; exit 1; }
	@touch $@
