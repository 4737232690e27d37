# Ethernet receive testbench and out-of-context timing

ETH_RX_DIR    := $(BUILD)/eth_rx
ETH_RX_TB     := tb/unit/eth_rx
ETH_RX_FILES   = $(shell cat rtl/common/sources.f rtl/eth/sources.f) sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv \
                 sim/ecp5/DELAYG.sv $(ETH_RX_TB)/tb_eth_rx.sv
ETH_RX_SIM    := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2
ETH_RX_SEED   ?= 1

# clk_rx and clk_eth run at 125 MHz and clk_ref at 25 MHz, each timed a
# third faster
ETH_RX_PERIOD     := 6.0
ETH_RX_PERIOD_REF := 30.0

.PHONY: eth-rx-tests ooc-eth-rx

$(ETH_RX_DIR)/obj%/tb: $(ETH_RX_FILES) mk/eth_rx.mk
	@mkdir -p $(@D)
	@echo "eth-rx: verilating tb_eth_rx with $(or $*,20) rasters"
	@$(ETH_RX_SIM) --top-module tb_eth_rx -GNUM_RASTERS=$(or $*,20) -Mdir $(@D) -o tb $(ETH_RX_FILES) \
	    > $(@D)/verilate.log 2>&1 || { grep -E "%Error" $(@D)/verilate.log | head -n 20; exit 1; }

# One run per raster count and one self-test, which must fail on a flipped
# byte of one expected command. The last line counts every run.
eth-rx-tests: $(ETH_RX_DIR)/obj20/tb $(ETH_RX_DIR)/obj22/tb
	@passed=0; failed=0; \
	for rasters in 20 22 corrupt; do \
	    run=$(ETH_RX_DIR)/run_$$rasters; bin=$(ETH_RX_DIR)/obj$${rasters/corrupt/20}/tb; \
	    option=$$([ $$rasters = corrupt ] && echo "--corrupt" || echo "--rasters $$rasters"); \
	    rm -rf $$run; mkdir -p $$run; \
	    echo "eth-rx: run $$rasters"; \
	    $(PYTHON) $(ETH_RX_TB)/gen.py --out $$run $$option || { failed=$$((failed + 1)); continue; }; \
	    timeout 600 $$bin +name=eth_rx +dir=$$run > $$run/sim.log 2>&1; status=$$?; \
	    grep -E "phase|checkpoint|FAIL|Error" $$run/sim.log | sed "s/^/  /"; \
	    $(PYTHON) $(ETH_RX_TB)/check.py --dir $$run | tee $$run/check.log | sed "s/^/  /"; \
	    verdict=$${PIPESTATUS[0]}; \
	    if [ $$rasters = corrupt ]; then \
	        if [ $$status -eq 0 ] && [ $$verdict -ne 0 ] && grep -q "FAIL command 1: payload differs" $$run/check.log; then \
	            echo "eth-rx: self-test PASS, the flipped byte was caught"; passed=$$((passed + 1)); \
	        else echo "eth-rx: self-test FAIL, the flipped byte was not caught"; failed=$$((failed + 1)); fi; \
	    elif [ $$status -eq 0 ] && [ $$verdict -eq 0 ]; then \
	        echo "eth-rx: run $$rasters PASS"; passed=$$((passed + 1)); \
	    else echo "eth-rx: run $$rasters FAIL (simulation status $$status)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]


# The frame FIFO and the echo buffer must map to block RAM. IDDRX1F and
# DELAYG sit only on a package pin, so the five pairs are removed and their
# outputs tied low before the out-of-context run.
ooc-eth-rx:
	@mkdir -p $(ETH_RX_DIR)/ooc
	@echo "ooc: synth_ecp5 of eth_rx"
	yosys -q -l $(ETH_RX_DIR)/ooc/synth.log -p "read_slang -DSYNTHESIS $(ETH_FILES) $(ECP5_CELLS) --top eth_rx; \
	    synth_ecp5 -top eth_rx; stat; delete t:IDDRX1F t:DELAYG; setundef -undriven -zero; \
	    write_json $(ETH_RX_DIR)/ooc/eth_rx.json" > /dev/null
	python3 tools/synth_summary.py $(ETH_RX_DIR)/ooc/synth.log
	@test "$$(awk '$$2 == "DP16KD" {wide = $$1} $$2 == "PDPW16KD" {pseudo = $$1} END {print wide + pseudo}' $(ETH_RX_DIR)/ooc/synth.log)" = 2 \
	    || { echo "ooc: the frame FIFO and echo buffer do not map to two block RAMs"; exit 1; }
	printf 'create_clock -period $(ETH_RX_PERIOD) -name clk_eth [get_nets clk_eth]\ncreate_clock -period $(ETH_RX_PERIOD) -name clk_rx [get_nets clk_rx]\ncreate_clock -period $(ETH_RX_PERIOD_REF) -name clk_ref [get_nets clk_ref]\n' \
	    > $(ETH_RX_DIR)/ooc/clocks.sdc
	@echo "ooc: nextpnr-ecp5 of eth_rx, clk_eth and clk_rx $(ETH_RX_PERIOD) ns, clk_ref $(ETH_RX_PERIOD_REF) ns, seed $(ETH_RX_SEED)"
	nextpnr-ecp5 $(ETH_DEVICE) --out-of-context --threads 1 --seed $(ETH_RX_SEED) \
	    --json $(ETH_RX_DIR)/ooc/eth_rx.json --sdc $(ETH_RX_DIR)/ooc/clocks.sdc \
	    --log $(ETH_RX_DIR)/ooc/pnr_$(ETH_RX_SEED).log > /dev/null 2>&1 || true
	python3 tools/pnr_summary.py $(ETH_RX_DIR)/ooc/pnr_$(ETH_RX_SEED).log
