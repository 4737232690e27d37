# Ethernet transmit lint and out-of-context timing

ETH_DIR     := $(BUILD)/eth
ETH_FILES   := $(shell cat rtl/common/sources.f rtl/eth/sources.f)
ETH_MODELS  := sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv sim/ecp5/DELAYG.sv
ETH_DEVICE  := --85k --package CABGA554 --speed 7
ETH_SEED    ?= 1

# clk_eth runs at 125 MHz and is timed a third faster; clk_dp at the unit rule
ETH_PERIOD_ETH := 6.0
ETH_PERIOD_DP  := 7.8125

.PHONY: lint-eth ooc-eth

lint-eth:
	@for model in $(ETH_MODELS); do test -f $$model || { echo "lint: $$model is missing"; exit 1; }; done
	@echo "lint: verilator on eth_tx, 20 and 22 rasters, and on eth_rx"
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module eth_tx -GNUM_RASTERS=20 $(ETH_FILES) $(ETH_MODELS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module eth_tx -GNUM_RASTERS=22 $(ETH_FILES) $(ETH_MODELS)
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module eth_rx $(ETH_FILES) $(ETH_MODELS)
	@echo "lint: icarus elaboration of eth_tx and eth_rx"
	iverilog -g2012 -o /dev/null -s eth_tx -s eth_rx $(ETH_FILES) $(ETH_MODELS)
	@echo "lint: eth ok"

ooc-eth: ooc-eth-20 ooc-eth-22

ETH_OOC_DIR = $(ETH_DIR)/ooc/seed$(ETH_SEED)

# The record and answer buffers must map to one block RAM each, and the
# status buffer to distributed RAM. nextpnr places
# ODDRX1F only on a package pin, so the six cells are removed before the
# out-of-context run. The paths into them start at flops in rgmii_tx. Each
# seed gets a folder of its own, so seeds can run side by side, and keeps
# its routed netlist and timing report for tools/path_survey.py.
ooc-eth-%:
	@mkdir -p $(ETH_OOC_DIR)
	@echo "ooc: synth_ecp5 of eth_tx, $* rasters"
	yosys -q -l $(ETH_OOC_DIR)/synth_$*.log -p "read_slang -DSYNTHESIS $(ETH_FILES) $(ECP5_CELLS) --top eth_tx -G NUM_RASTERS=$*; \
	    synth_ecp5 -top eth_tx -nowidelut; stat; delete t:ODDRX1F; write_json $(ETH_OOC_DIR)/eth_tx_$*.json" > /dev/null
	python3 tools/synth_summary.py $(ETH_OOC_DIR)/synth_$*.log
	@test "$$(awk '$$2 == "DP16KD" {wide = $$1} $$2 == "PDPW16KD" {pseudo = $$1} END {print wide + pseudo}' $(ETH_OOC_DIR)/synth_$*.log)" = 2 \
	    || { echo "ooc: the record and answer buffers do not map to two block RAMs"; exit 1; }
	printf 'create_clock -period $(ETH_PERIOD_ETH) -name clk_eth [get_nets clk_eth]\ncreate_clock -period $(ETH_PERIOD_DP) -name clk_dp [get_nets clk_dp]\n' \
	    > $(ETH_OOC_DIR)/clocks.sdc
	@echo "ooc: nextpnr-ecp5 of eth_tx, clk_eth $(ETH_PERIOD_ETH) ns, clk_dp $(ETH_PERIOD_DP) ns, seed $(ETH_SEED)"
	nextpnr-ecp5 $(ETH_DEVICE) --out-of-context --threads 1 --seed $(ETH_SEED) \
	    --json $(ETH_OOC_DIR)/eth_tx_$*.json --sdc $(ETH_OOC_DIR)/clocks.sdc \
	    --write $(ETH_OOC_DIR)/routed_$*.json --report $(ETH_OOC_DIR)/report_$*.json --detailed-timing-report \
	    --log $(ETH_OOC_DIR)/pnr_$*.log > /dev/null 2>&1 || true
	python3 tools/pnr_summary.py $(ETH_OOC_DIR)/pnr_$*.log

# Smoke tests of the stream ports, the frame-pipeline resets and the receive
# counter registers. Each runs once as it is and once with a planted wrong
# expectation, which must fail.
ETH_SMOKE_DIR   := $(BUILD)/eth_smoke
ETH_SMOKE_SIM   := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2
ETH_SMOKE_FILES := $(ETH_FILES) $(ETH_MODELS)
ETH_SMOKE_TESTS := eth_streams eth_rx_registers

.PHONY: eth-smoke

define eth_smoke_build
$(ETH_SMOKE_DIR)/$(1)/tb: $(ETH_SMOKE_FILES) tb/unit/$(1)/tb_$(1).sv mk/eth.mk
	@mkdir -p $$(@D)
	@echo "eth-smoke: verilating tb_$(1)"
	@$(ETH_SMOKE_SIM) --top-module tb_$(1) -Mdir $$(@D) -o tb $(ETH_SMOKE_FILES) tb/unit/$(1)/tb_$(1).sv \
	    > $$(@D)/verilate.log 2>&1 || { grep -E "%Error" $$(@D)/verilate.log | head -n 20; exit 1; }
endef

$(foreach test,$(ETH_SMOKE_TESTS),$(eval $(call eth_smoke_build,$(test))))

eth-smoke: $(ETH_SMOKE_TESTS:%=$(ETH_SMOKE_DIR)/%/tb)
	@passed=0; failed=0; \
	for test in $(ETH_SMOKE_TESTS); do \
	    bin=$(ETH_SMOKE_DIR)/$$test/tb; \
	    echo "eth-smoke: run $$test"; \
	    timeout 600 $$bin +name=$$test > $(ETH_SMOKE_DIR)/$$test/run.log 2>&1; status=$$?; \
	    grep -E "phase|FAIL|sent|left|waited|frames," $(ETH_SMOKE_DIR)/$$test/run.log | sed "s/^/  /"; \
	    if [ $$status -eq 0 ] && grep -q "^$$test: PASS$$" $(ETH_SMOKE_DIR)/$$test/run.log; then \
	        echo "eth-smoke: $$test PASS"; passed=$$((passed + 1)); \
	    else echo "eth-smoke: $$test FAIL (status $$status)"; failed=$$((failed + 1)); fi; \
	    echo "eth-smoke: run $$test with a planted wrong expectation"; \
	    timeout 600 $$bin +name=$$test +plant=1 > $(ETH_SMOKE_DIR)/$$test/plant.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^$$test: FAIL at " $(ETH_SMOKE_DIR)/$$test/plant.log; then \
	        echo "eth-smoke: $$test self-test PASS, $$(grep -m1 "^$$test: FAIL at " $(ETH_SMOKE_DIR)/$$test/plant.log)"; \
	        passed=$$((passed + 1)); \
	    else echo "eth-smoke: $$test self-test FAIL, the planted fault was not caught"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
