# Command engine: lint, unit testbench and out-of-context timing

COMMAND_DIR    := $(BUILD)/command
COMMAND_FILES  := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/common/sync_bits.sv \
                  rtl/common/pulse_sync.sv rtl/eth/dp16kd_cell.sv rtl/common/dual_port_ram.sv $(shell cat rtl/host/sources.f)
COMMAND_TB     := rtl/common/reset_sync.sv rtl/top/clock_supervisor.sv tb/unit/command/tb_command.sv
COMMAND_DEVICE := --85k --package CABGA554 --speed 7
COMMAND_SEED   ?= 1

# time each clock a third faster than it runs
COMMAND_PERIOD_ETH := 6.0
COMMAND_PERIOD_REF := 30.0

.PHONY: command-lint command-test command-selftest ooc-command

command-lint:
	@echo "command-lint: verilator -Wall"
	verilator --lint-only -Wall --top-module command_engine $(COMMAND_FILES)
	@echo "command-lint: icarus elaboration"
	@mkdir -p $(COMMAND_DIR)
	iverilog -g2012 -s command_engine -o $(COMMAND_DIR)/lint.vvp $(COMMAND_FILES)
	@echo "command-lint: slang elaboration"
	yosys -q -p "read_slang -DSYNTHESIS $(COMMAND_FILES) $(ECP5_CELLS) --top command_engine; hierarchy -top command_engine"
	@echo "command-lint: ok"

$(COMMAND_DIR)/obj/tb: $(COMMAND_FILES) $(COMMAND_TB) mk/command.mk
	@mkdir -p $(@D)
	@echo "command: verilating the testbench"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_command \
	    -Mdir $(@D) -o tb $(COMMAND_FILES) $(COMMAND_TB) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "command: build failed"; exit 1; }

# Each run passes only on its own summary with no failure and a clean exit,
# and the target only when the self-test catches its bad expectation. The
# seeds change the gaps in the streams.
COMMAND_SEEDS ?= 1 2 3

command-test: $(COMMAND_DIR)/obj/tb
	@set -o pipefail; for seed in $(COMMAND_SEEDS); do \
	    echo "command: random seed $$seed"; \
	    timeout 300 $< +verilator+seed+$$seed | tee $(COMMAND_DIR)/test_$$seed.log | grep -v "^- " \
	        || { echo "command-test: FAILED, seed $$seed ended with an error"; exit 1; }; \
	    grep -Eq "^command: [1-9][0-9]* passed, 0 failed$$" $(COMMAND_DIR)/test_$$seed.log \
	        && grep -q "^command: PASS$$" $(COMMAND_DIR)/test_$$seed.log \
	        || { echo "command-test: FAILED, seed $$seed"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory command-selftest

# A wrong device identifier is expected, and exactly that check must fail.
command-selftest: $(COMMAND_DIR)/obj/tb
	@echo "command-selftest: expecting a wrong device identifier"
	@status=0; timeout 300 $< +selftest > $(COMMAND_DIR)/selftest.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "command-selftest: FAILED, the run ended with status $$status"; exit 1; fi; \
	grep -Eq "^command: [1-9][0-9]* passed, 1 failed$$" $(COMMAND_DIR)/selftest.log \
	    && grep -q "^command: FAIL device id$$" $(COMMAND_DIR)/selftest.log \
	    || { tail -n 5 $(COMMAND_DIR)/selftest.log; echo "command-selftest: FAILED, the bad expectation was not caught"; exit 1; }
	@grep -E "^command: (FAIL|[0-9]+ passed)" $(COMMAND_DIR)/selftest.log
	@echo "command-selftest: the bad expectation was caught"

COMMAND_OOC_DIR = $(COMMAND_DIR)/ooc/seed$(COMMAND_SEED)

# The dwell table and the two halves of the operation buffer must take three
# block RAMs, no more. The ports of the engine stay
# pins, so the out-of-context run sees every path. The routed design also
# goes through the crossing check, which must find both register buses.
ooc-command:
	@mkdir -p $(COMMAND_OOC_DIR)
	@echo "ooc-command: synth_ecp5 of command_engine"
	yosys -q -l $(COMMAND_OOC_DIR)/synth.log -p "read_slang -DSYNTHESIS $(COMMAND_FILES) $(ECP5_CELLS) --top command_engine; \
	    synth_ecp5 -top command_engine; stat; write_json $(COMMAND_OOC_DIR)/command_engine.json" > /dev/null
	python3 tools/synth_summary.py $(COMMAND_OOC_DIR)/synth.log
	@test "$$(awk '$$2 == "DP16KD" {wide = $$1} $$2 == "PDPW16KD" {pseudo = $$1} END {print wide + pseudo}' $(COMMAND_OOC_DIR)/synth.log)" = 3 \
	    || { echo "ooc-command: the dwell table and the operation buffer do not map to three block RAMs"; exit 1; }
	printf 'create_clock -period $(COMMAND_PERIOD_ETH) -name clk_eth [get_nets clk_eth]\ncreate_clock -period $(COMMAND_PERIOD_REF) -name clk_ref [get_nets clk_ref]\n' \
	    > $(COMMAND_OOC_DIR)/clocks.sdc
	@echo "ooc-command: nextpnr-ecp5, clk_eth $(COMMAND_PERIOD_ETH) ns, clk_ref $(COMMAND_PERIOD_REF) ns, seed $(COMMAND_SEED)"
	nextpnr-ecp5 $(COMMAND_DEVICE) --out-of-context --threads 1 --seed $(COMMAND_SEED) \
	    --json $(COMMAND_OOC_DIR)/command_engine.json --sdc $(COMMAND_OOC_DIR)/clocks.sdc \
	    --write $(COMMAND_OOC_DIR)/routed.json --report $(COMMAND_OOC_DIR)/report.json --detailed-timing-report \
	    --log $(COMMAND_OOC_DIR)/pnr.log > /dev/null 2>&1 || true
	python3 tools/pnr_summary.py $(COMMAND_OOC_DIR)/pnr.log
	set -o pipefail; python3 tools/check_crossings.py --routed $(COMMAND_OOC_DIR)/routed.json \
	    --report $(COMMAND_OOC_DIR)/report.json | tee $(COMMAND_OOC_DIR)/crossings.log
	@test "$$(grep -c -E '^PASS held bus .*register (requests|answers)' $(COMMAND_OOC_DIR)/crossings.log)" = 2 \
	    || { echo "ooc-command: the crossing check did not find both register buses"; exit 1; }
