# SRAM snapshot: lint, smoke test, I/O register placement, out-of-context timing

SNAP_DIR    := $(BUILD)/snap
SNAP_TB     := tb/unit/snapshot_smoke
SNAP_FILES  := rtl/common/scanner_pkg.sv rtl/host/command_pkg.sv rtl/common/sync_bits.sv \
               rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
               rtl/common/stream_register.sv rtl/common/stream_register_pair.sv rtl/eth/dp16kd_cell.sv rtl/common/dual_port_ram.sv \
               $(shell cat rtl/snap/sources.f)
SNAP_MODELS := sim/ecp5/ODDRX1F.sv
SNAP_DEVICE := --85k --package CABGA554 --speed 7
SNAP_SEED   ?= 1

# each clock is timed a third faster than it runs
SNAP_PERIOD_DP   := 7.8125
SNAP_PERIOD_SRAM := 11.719
SNAP_PERIOD_ETH  := 6.0
SNAP_PERIOD_REF  := 30.0

.PHONY: snap-lint snapshot-smoke snapshot-smoke-selftest snap-pins snap-pins-selftest ooc-snapshot

snap-lint:
	@echo "snap-lint: verilator -Wall"
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module snapshot $(SNAP_FILES) $(SNAP_MODELS)
	@echo "snap-lint: icarus elaboration"
	@mkdir -p $(SNAP_DIR)
	iverilog -g2012 -s snapshot -o $(SNAP_DIR)/lint.vvp $(SNAP_FILES) $(SNAP_MODELS)
	@echo "snap-lint: read_slang for synthesis"
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang -DSYNTHESIS $(SNAP_FILES) --top snapshot; \
	    hierarchy -top snapshot"
	@echo "snap-lint: ok"

$(SNAP_DIR)/smoke/Vtb_snapshot_smoke: $(SNAP_FILES) $(SNAP_MODELS) $(SNAP_TB)/sram_standin.sv \
    $(SNAP_TB)/tb_snapshot_smoke.sv mk/snap.mk
	@mkdir -p $(@D)
	@echo "snapshot-smoke: verilating the testbench"
	verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module tb_snapshot_smoke -Mdir $(@D)/obj -o $(abspath $@) \
	    $(SNAP_FILES) $(SNAP_MODELS) $(SNAP_TB)/sram_standin.sv $(SNAP_TB)/tb_snapshot_smoke.sv \
	    > $(@D)/build.log

snapshot-smoke: $(SNAP_DIR)/smoke/Vtb_snapshot_smoke
	@echo "snapshot-smoke: running"
	@set -o pipefail; $< | tee $(SNAP_DIR)/smoke/run.log
	@grep -q "^snapshot_smoke: PASS$$" $(SNAP_DIR)/smoke/run.log

# One planted wrong expectation must fail the run on that word.
snapshot-smoke-selftest: $(SNAP_DIR)/smoke/Vtb_snapshot_smoke
	@echo "snapshot-smoke-selftest: running with a planted wrong expectation"
	@if $< +plant +max_errors=1 > $(SNAP_DIR)/smoke/selftest.log 2>&1; then \
	    cat $(SNAP_DIR)/smoke/selftest.log; echo "snapshot-smoke-selftest: the planted error passed, so the check is blind"; exit 1; fi
	@grep -q "^snapshot_smoke: FAIL at .*: word 7 holds" $(SNAP_DIR)/smoke/selftest.log \
	    || { cat $(SNAP_DIR)/smoke/selftest.log; echo "snapshot-smoke-selftest: failed for another reason"; exit 1; }
	@grep "^snapshot_smoke: FAIL at" $(SNAP_DIR)/smoke/selftest.log
	@echo "snapshot-smoke-selftest: the planted error was caught"

# Place the unit alone with its SRAM ports on their frozen sites, and check
# that every address, control and data register went into the I/O logic.
# The other ports of the unit are no pins of the image, so nextpnr is allowed
# to place them anywhere in this run only.
$(SNAP_DIR)/pins/snapshot.json: $(SNAP_FILES) mk/snap.mk
	@mkdir -p $(@D)
	@echo "snap-pins: synth_ecp5"
	yosys -q -l $(@D)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang -DSYNTHESIS $(SNAP_FILES) --top snapshot; synth_ecp5 -top snapshot; stat; \
	    write_json $@" > /dev/null

$(SNAP_DIR)/pins/snapshot.lpf: doc/pin_plan.rst mk/snap.mk
	@mkdir -p $(@D)
	awk '$$1 ~ /^sram_/ { printf "LOCATE COMP \"%s\" SITE \"%s\";\nIOBUF PORT \"%s\" IO_TYPE=%s;\n", $$1, $$2, $$1, $$5 }' \
	    doc/pin_plan.rst > $@
	printf 'FREQUENCY PORT "clk_sram" 85.3 MHZ;\nFREQUENCY PORT "clk_dp" 128 MHZ;\nFREQUENCY PORT "clk_eth" 166.7 MHZ;\nFREQUENCY PORT "clk_ref" 33.3 MHZ;\n' >> $@
	@test "$$(grep -c '^LOCATE' $@)" = 68 || { echo "snap-pins: expected 68 SRAM pins in the pin plan"; exit 1; }

snap-pins: $(SNAP_DIR)/pins/snapshot.json $(SNAP_DIR)/pins/snapshot.lpf
	@echo "snap-pins: nextpnr-ecp5 with the SRAM pins placed"
	-nextpnr-ecp5 $(SNAP_DEVICE) --seed $(SNAP_SEED) --json $(SNAP_DIR)/pins/snapshot.json \
	    --lpf $(SNAP_DIR)/pins/snapshot.lpf --lpf-allow-unconstrained --write $(SNAP_DIR)/pins/routed.json \
	    --log $(SNAP_DIR)/pins/pnr.log > /dev/null 2>&1
	$(PYTHON) $(SNAP_TB)/check_iologic.py $(SNAP_DIR)/pins/routed.json $(SNAP_DIR)/pins/snapshot.lpf

# The same run with the write-enable register left in the fabric must fail.
snap-pins-selftest: $(SNAP_DIR)/pins/snapshot.json $(SNAP_DIR)/pins/snapshot.lpf
	@echo "snap-pins-selftest: nextpnr-ecp5 with WE# kept out of its I/O cell"
	yosys -q -p "read_json $(SNAP_DIR)/pins/snapshot.json; setattr -unset syn_useioff c:port.write_out_n*; \
	    write_json $(SNAP_DIR)/pins/planted.json"
	-nextpnr-ecp5 $(SNAP_DEVICE) --seed $(SNAP_SEED) --json $(SNAP_DIR)/pins/planted.json \
	    --lpf $(SNAP_DIR)/pins/snapshot.lpf --lpf-allow-unconstrained --write $(SNAP_DIR)/pins/planted_routed.json \
	    --log $(SNAP_DIR)/pins/planted_pnr.log > /dev/null 2>&1
	@if $(PYTHON) $(SNAP_TB)/check_iologic.py $(SNAP_DIR)/pins/planted_routed.json $(SNAP_DIR)/pins/snapshot.lpf \
	    > $(SNAP_DIR)/pins/planted_check.log; then \
	    cat $(SNAP_DIR)/pins/planted_check.log; echo "snap-pins-selftest: the fabric register passed, so the check is blind"; exit 1; fi
	@grep "FAIL sram_we_n" $(SNAP_DIR)/pins/planted_check.log \
	    || { cat $(SNAP_DIR)/pins/planted_check.log; echo "snap-pins-selftest: failed for another reason"; exit 1; }
	@echo "snap-pins-selftest: the fabric register was caught"

SNAP_OOC_DIR = $(SNAP_DIR)/ooc/seed$(SNAP_SEED)

# nextpnr places the I/O cells only on package pins, so the out-of-context
# netlist loses the pads and the clock cell, and its I/O registers stay in
# the fabric, where the paths into them are timed like any other.
ooc-snapshot:
	@mkdir -p $(SNAP_OOC_DIR)
	@echo "ooc-snapshot: synth_ecp5"
	yosys -q -l $(SNAP_OOC_DIR)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang -DSYNTHESIS $(SNAP_FILES) --top snapshot; synth_ecp5 -top snapshot; stat; \
	    delete t:TRELLIS_IO t:ODDRX1F; setattr -unset syn_useioff; setundef -undriven -zero; \
	    write_json $(SNAP_OOC_DIR)/snapshot.json" > /dev/null
	$(PYTHON) tools/synth_summary.py $(SNAP_OOC_DIR)/synth.log
	printf 'create_clock -period $(SNAP_PERIOD_DP) -name clk_dp [get_nets clk_dp]\ncreate_clock -period $(SNAP_PERIOD_SRAM) -name clk_sram [get_nets clk_sram]\ncreate_clock -period $(SNAP_PERIOD_ETH) -name clk_eth [get_nets clk_eth]\ncreate_clock -period $(SNAP_PERIOD_REF) -name clk_ref [get_nets clk_ref]\n' \
	    > $(SNAP_OOC_DIR)/clocks.sdc
	@echo "ooc-snapshot: nextpnr-ecp5, clk_dp $(SNAP_PERIOD_DP) ns, clk_sram $(SNAP_PERIOD_SRAM) ns, clk_eth $(SNAP_PERIOD_ETH) ns, seed $(SNAP_SEED)"
	-nextpnr-ecp5 $(SNAP_DEVICE) --out-of-context --threads 1 --seed $(SNAP_SEED) \
	    --json $(SNAP_OOC_DIR)/snapshot.json --sdc $(SNAP_OOC_DIR)/clocks.sdc \
	    --log $(SNAP_OOC_DIR)/pnr.log > /dev/null 2>&1
	$(PYTHON) tools/pnr_summary.py $(SNAP_OOC_DIR)/pnr.log
