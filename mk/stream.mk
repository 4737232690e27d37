# Live and grid streams: lint, smoke test and out-of-context timing

STREAM_DIR     := $(BUILD)/stream
STREAM_FILES   := rtl/common/scanner_pkg.sv rtl/host/command_pkg.sv rtl/common/sync_bits.sv \
                  rtl/eth/dp16kd_cell.sv rtl/common/dual_port_ram.sv rtl/eth/settings_sync.sv rtl/common/stream_register.sv rtl/common/stream_register_pair.sv \
                  $(shell cat rtl/stream/sources.f)
STREAM_TB      := rtl/common/reset_sync.sv tb/unit/stream_smoke/tb_stream_smoke.sv
STREAM_TAP     := rtl/common/scanner_pkg.sv rtl/common/dual_port_ram.sv $(shell cat rtl/grid/sources.f) tb/unit/stream_smoke/tb_stream_tap.sv
STREAM_DEVICE  := --85k --package CABGA554 --speed 7
STREAM_SEED    ?= 1
STREAM_SEEDS   ?= 1 2

# time clk_dp at 128 MHz and clk_eth at 167 MHz, a third above 96 and 125 MHz
STREAM_PERIOD_DP  := 7.8
STREAM_PERIOD_ETH := 6.0

.PHONY: stream-lint stream-smoke stream-selftest ooc-stream

stream-lint:
	@echo "stream-lint: verilator -Wall"
	@for top in stream_settings live_stream grid_stream; do \
	    echo "stream-lint: $$top"; \
	    verilator --lint-only -Wall --top-module $$top $(STREAM_FILES) || exit 1; \
	done
	@echo "stream-lint: slang elaboration"
	@for top in stream_settings live_stream grid_stream; do \
	    yosys -q -p "read_slang -DSYNTHESIS $(STREAM_FILES) --top $$top; hierarchy -top $$top" || exit 1; \
	done
	@echo "stream-lint: ok"

$(STREAM_DIR)/obj/tb: $(STREAM_FILES) $(STREAM_TB) mk/stream.mk
	@mkdir -p $(@D)
	@echo "stream: verilating the smoke testbench"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_stream_smoke \
	    -Mdir $(@D) -o tb $(STREAM_FILES) $(STREAM_TB) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "stream: build failed"; exit 1; }

$(STREAM_DIR)/tap/tb: $(STREAM_TAP) mk/stream.mk
	@mkdir -p $(@D)
	@echo "stream: verilating the grid array tap testbench"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_stream_tap \
	    -Mdir $(@D) -o tb $(STREAM_TAP) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "stream: build failed"; exit 1; }

# Each seed passes only on its own summary with no failure and a clean
# exit, and the target only when the self-tests catch their bad
# expectations. The tap of the grid array is checked first.
stream-smoke: $(STREAM_DIR)/obj/tb $(STREAM_DIR)/tap/tb
	@set -o pipefail; timeout 300 $(STREAM_DIR)/tap/tb | tee $(STREAM_DIR)/tap.log | grep -v "^- " \
	    || { echo "stream-smoke: FAILED, the tap run ended with an error"; exit 1; }
	@grep -Eq "^stream_tap: [1-9][0-9]* passed, 0 failed$$" $(STREAM_DIR)/tap.log \
	    && grep -q "^stream_tap: PASS$$" $(STREAM_DIR)/tap.log \
	    || { echo "stream-smoke: FAILED, grid array tap"; exit 1; }
	@set -o pipefail; for seed in $(STREAM_SEEDS); do \
	    echo "stream: random seed $$seed"; \
	    timeout 600 $< +verilator+seed+$$seed | tee $(STREAM_DIR)/smoke_$$seed.log \
	        || { echo "stream-smoke: FAILED, seed $$seed ended with an error"; exit 1; }; \
	    grep -Eq "^stream: [1-9][0-9]* passed, 0 failed$$" $(STREAM_DIR)/smoke_$$seed.log \
	        && grep -q "^stream: PASS$$" $(STREAM_DIR)/smoke_$$seed.log \
	        || { echo "stream-smoke: FAILED, seed $$seed"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory stream-selftest

# A wrong live packet type is expected, and exactly that check must fail.
# The tap run expects its cells one cycle late and must fail.
stream-selftest: $(STREAM_DIR)/obj/tb $(STREAM_DIR)/tap/tb
	@echo "stream-selftest: expecting a wrong live packet type"
	@timeout 600 $< +verilator+seed+1 +selftest > $(STREAM_DIR)/selftest.log 2>&1; \
	grep -q "^stream: FAIL live header" $(STREAM_DIR)/selftest.log \
	    && ! grep -v "live header" $(STREAM_DIR)/selftest.log | grep -q "^stream: FAIL [a-z]" \
	    && grep -q "^stream: FAIL$$" $(STREAM_DIR)/selftest.log \
	    || { tail -n 5 $(STREAM_DIR)/selftest.log; echo "stream-selftest: FAILED, the bad expectation was not caught"; exit 1; }
	@echo "stream-selftest: the bad expectation was caught"
	@echo "stream-selftest: expecting the tap one cycle late"
	@timeout 300 $(STREAM_DIR)/tap/tb +selftest > $(STREAM_DIR)/tap_selftest.log 2>&1; \
	grep -q "^stream_tap: FAIL at" $(STREAM_DIR)/tap_selftest.log && grep -q "^stream_tap: FAIL$$" $(STREAM_DIR)/tap_selftest.log \
	    || { tail -n 5 $(STREAM_DIR)/tap_selftest.log; echo "stream-selftest: FAILED, the late tap was not caught"; exit 1; }
	@echo "stream-selftest: the late tap was caught"

# Each stream is placed and routed alone with its ports as pins.
ooc-stream:
	@mkdir -p $(STREAM_DIR)/ooc
	printf 'create_clock -period $(STREAM_PERIOD_DP) -name clk_dp [get_nets clk_dp]\ncreate_clock -period $(STREAM_PERIOD_ETH) -name clk_eth [get_nets clk_eth]\n' \
	    > $(STREAM_DIR)/ooc/clocks.sdc
	@status=0; for top in live_stream grid_stream; do \
	    echo "ooc-stream: synth_ecp5 of $$top"; \
	    yosys -q -l $(STREAM_DIR)/ooc/$$top.synth.log -p "read_slang -DSYNTHESIS $(STREAM_FILES) --top $$top; \
	        synth_ecp5 -top $$top; stat; write_json $(STREAM_DIR)/ooc/$$top.json" > /dev/null || exit 1; \
	    python3 tools/synth_summary.py $(STREAM_DIR)/ooc/$$top.synth.log; \
	    echo "ooc-stream: nextpnr-ecp5 of $$top, clk_dp $(STREAM_PERIOD_DP) ns, clk_eth $(STREAM_PERIOD_ETH) ns, seed $(STREAM_SEED)"; \
	    nextpnr-ecp5 $(STREAM_DEVICE) --out-of-context --threads 1 --seed $(STREAM_SEED) \
	        --json $(STREAM_DIR)/ooc/$$top.json --sdc $(STREAM_DIR)/ooc/clocks.sdc \
	        --report $(STREAM_DIR)/ooc/$$top.report.json --detailed-timing-report \
	        --log $(STREAM_DIR)/ooc/$$top.pnr.log > /dev/null 2>&1 || true; \
	    python3 tools/pnr_summary.py $(STREAM_DIR)/ooc/$$top.pnr.log || status=1; \
	done; \
	exit $$status
