# Dwell sequencer: lint and smoke testbench

SEQ_BUILD := $(BUILD)/sequencer
SEQ_TB    := tb/unit/sequencer
SEQ_FILES := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/host/command_pkg.sv \
             rtl/common/sync_bits.sv rtl/host/dwell_sequencer.sv rtl/host/restart_timer.sv
SEQ_BENCH := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/host/command_pkg.sv \
             rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
             rtl/common/stream_register.sv rtl/common/stream_register_pair.sv \
             rtl/search/search_pkg.sv rtl/search/dwell_timer.sv rtl/top/clock_supervisor.sv \
             rtl/host/register_file.sv rtl/host/dwell_sequencer.sv rtl/host/restart_timer.sv \
             $(shell cat rtl/host/dwell_sources.f) $(SEQ_TB)/tb_sequencer.sv

.PHONY: sequencer-smoke sequencer-lint sequencer-run sequencer-selftest sequencer-correction

sequencer-smoke: sequencer-lint sequencer-run sequencer-selftest sequencer-correction

sequencer-lint:
	@mkdir -p $(SEQ_BUILD)
	@echo "sequencer-lint: verilator -Wall on dwell_sequencer, restart_timer and register_file"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dwell_sequencer $(SEQ_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module restart_timer $(SEQ_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module register_file \
	    rtl/gen/scanner_consts_pkg.sv rtl/host/command_pkg.sv rtl/host/register_file.sv
	@echo "sequencer-lint: icarus elaboration"
	@for top in dwell_sequencer restart_timer; do \
	    rm -f $(SEQ_BUILD)/lint_$$top.vvp; \
	    iverilog -g2012 -s $$top -o $(SEQ_BUILD)/lint_$$top.vvp $(SEQ_FILES) 2>&1 | { grep -v "sorry: constant selects" || true; }; \
	    test -s $(SEQ_BUILD)/lint_$$top.vvp || { echo "sequencer-lint: icarus failed on $$top"; exit 1; }; \
	done
	@echo "sequencer-lint: slang elaboration"
	yosys -q -p "read_slang -DSYNTHESIS $(SEQ_FILES) --top dwell_sequencer; hierarchy -top dwell_sequencer"
	yosys -q -p "read_slang -DSYNTHESIS $(SEQ_FILES) --top restart_timer; hierarchy -top restart_timer"
	@echo "sequencer-lint: ok"

$(SEQ_BUILD)/tb/tb: $(SEQ_BENCH) mk/sequencer.mk
	@mkdir -p $(@D)
	@echo "sequencer: verilating the smoke testbench"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	    --top-module tb_sequencer -Mdir $(@D) -o tb $(SEQ_BENCH) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "sequencer: build failed"; exit 1; }

# A run passes only with its PASS line, every scenario ok and no failure.
sequencer-run: $(SEQ_BUILD)/tb/tb
	@echo "sequencer: smoke run"
	@timeout 600 $(SEQ_BUILD)/tb/tb > $(SEQ_BUILD)/run.log 2>&1; status=$$?; \
	grep -E "scenario .* (ok|FAILED)$$|FAIL at|entries loaded|checks passed" $(SEQ_BUILD)/run.log; \
	if [ $$status -ne 0 ] || ! grep -Eq "^tb_sequencer: [1-9][0-9]* checks passed, 0 failed$$" $(SEQ_BUILD)/run.log \
	    || ! grep -q "^tb_sequencer: PASS$$" $(SEQ_BUILD)/run.log \
	    || [ $$(grep -c "scenario .* ok$$" $(SEQ_BUILD)/run.log) -ne 12 ]; then \
	    echo "sequencer: FAIL, see $(SEQ_BUILD)/run.log"; exit 1; fi
	@echo "sequencer: PASS"

# The same testbench must fail when it expects the walk to go on to entry 4.
sequencer-selftest: $(SEQ_BUILD)/tb/tb
	@echo "sequencer-selftest: expecting entry 4 after entry 3"
	@timeout 600 $(SEQ_BUILD)/tb/tb +bad_input > $(SEQ_BUILD)/selftest.log 2>&1; \
	grep -E "FAIL at|checks passed" $(SEQ_BUILD)/selftest.log; \
	if grep -q "^tb_sequencer: PASS$$" $(SEQ_BUILD)/selftest.log; then \
	    echo "sequencer-selftest: the bad input passed, so the check is blind"; exit 1; fi; \
	grep -q "FAIL at .*walk: entries loaded 1 2 3, expected 1 2 3 4" $(SEQ_BUILD)/selftest.log \
	    || { echo "sequencer-selftest: failed for another reason"; exit 1; }
	@echo "sequencer-selftest: the bad input was caught"
	@for plant in "slow_restart=RESTART_UPDATE [0-9]+ us is over the 1674 us" \
	              "bad_retune=dwell [0-9]+ still ran when the tuner word was sent"; do \
	    log=$(SEQ_BUILD)/selftest_$${plant%%=*}.log; \
	    echo "sequencer-selftest: +$${plant%%=*}"; \
	    timeout 600 $(SEQ_BUILD)/tb/tb +$${plant%%=*} > $$log 2>&1; \
	    grep -E "FAIL at" $$log | head -n 3; \
	    if grep -q "^tb_sequencer: PASS$$" $$log; then \
	        echo "sequencer-selftest: +$${plant%%=*} passed, so the check is blind"; exit 1; fi; \
	    grep -Eq "FAIL at .*$${plant#*=}" $$log \
	        || { echo "sequencer-selftest: +$${plant%%=*} failed for another reason"; exit 1; }; \
	done
	@echo "sequencer-selftest: the slow restart and the early retune were caught"

# dc_iq_correct against the model across three dwell loads, and once with
# the second load expected a frame late, which must fail
SEQ_CORRECTION := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/common/multiplier.sv rtl/front/dc_iq_correct.sv \
                  $(SEQ_TB)/tb_correction_switch.sv

$(SEQ_BUILD)/correction/tb: $(SEQ_CORRECTION) mk/sequencer.mk
	@mkdir -p $(@D)
	@echo "sequencer-correction: verilating"
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_correction_switch \
	    -Mdir $(@D) -o tb $(SEQ_CORRECTION) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "sequencer-correction: build failed"; exit 1; }

sequencer-correction: $(SEQ_BUILD)/correction/tb
	@$(PYTHON) $(SEQ_TB)/gen_correction.py --out $(SEQ_BUILD)/correction/vectors
	@timeout 300 $(SEQ_BUILD)/correction/tb +vectors=$(SEQ_BUILD)/correction/vectors > $(SEQ_BUILD)/correction/run.log 2>&1; \
	grep -E "FAIL|compared" $(SEQ_BUILD)/correction/run.log; \
	grep -q "^tb_correction_switch: PASS$$" $(SEQ_BUILD)/correction/run.log \
	    || { echo "sequencer-correction: FAIL"; exit 1; }
	@$(PYTHON) $(SEQ_TB)/gen_correction.py --out $(SEQ_BUILD)/correction/corrupt --corrupt
	@timeout 300 $(SEQ_BUILD)/correction/tb +vectors=$(SEQ_BUILD)/correction/corrupt > $(SEQ_BUILD)/correction/selftest.log 2>&1; \
	grep -m1 "FAIL at" $(SEQ_BUILD)/correction/selftest.log; \
	grep -q "^tb_correction_switch: FAIL$$" $(SEQ_BUILD)/correction/selftest.log \
	    || { echo "sequencer-correction: the late load was not caught"; exit 1; }
	@echo "sequencer-correction: PASS, and the late load was caught"
