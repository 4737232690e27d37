# Release checks

RELEASE_DIR    := $(BUILD)/release
COVERAGE_DIR   := $(BUILD)/coverage
NETLIST_DIR    := $(BUILD)/netlist
HOLD_DIR       := $(BUILD)/hold
COMMITTED_SEED ?= 4
COVERAGE_MIN   ?= 90
COVERAGE_JOBS  ?= 2

.PHONY: release release-selftest release-clean-tree release-pnr release-io-budget release-pack \
        coverage coverage-selftest netlist-smoke netlist-selftest hold hold-selftest hold-detour-test

# line coverage

# Every scenario leaves one data file from its probe and one from its full
# run. A missing file means a run that crashed, so it fails the target. The
# reset scenarios are top-level scenarios too and count.
COVERAGE_CASES = $(TB_CASES) $(RESET_CASES)

coverage:
	@$(MAKE) --no-print-directory tb-build COVERAGE=1
	@rm -rf $(COVERAGE_DIR)/scenarios
	@echo "coverage: running $(words $(COVERAGE_CASES)) scenarios with the coverage build"
	@status=0; \
	COVERAGE=1 $(PYTHON) tools/run_scenario.py --binary $(COVERAGE_DIR)/tb/Vtb_top \
	    --build $(COVERAGE_DIR)/scenarios --jobs $(COVERAGE_JOBS) $(COVERAGE_CASES) || status=1; \
	data=$$(find $(COVERAGE_DIR)/scenarios -name coverage.dat | sort); \
	found=$$(echo $$data | wc -w); \
	if [ $$found -ne $$(( 2 * $(words $(COVERAGE_CASES)) )) ]; then \
	    echo "coverage: $$found data files, expected $$(( 2 * $(words $(COVERAGE_CASES)) ))"; status=1; fi; \
	$(PYTHON) tools/coverage_report.py --minimum $(COVERAGE_MIN) --info $(COVERAGE_DIR)/coverage.info $$data \
	    | tee $(COVERAGE_DIR)/report.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Each bad input must fail for the reason in its name, and the good one must pass.
coverage-selftest:
	@mkdir -p $(COVERAGE_DIR)/selftest
	@for info in tests/cases/coverage_good.info tests/cases/coverage_bad_*.info $(COVERAGE_DIR)/selftest/absent.info; do \
	    name=$$(basename $$info .info); log=$(COVERAGE_DIR)/selftest/$$name.log; \
	    if $(PYTHON) tools/coverage_report.py --no-merge --minimum $(COVERAGE_MIN) --info $$info > $$log 2>&1; \
	    then verdict=PASS; else verdict=FAIL; fi; \
	    case $$name in \
	    coverage_good)         want=PASS; reason="required";; \
	    coverage_bad_low)      want=FAIL; reason="required";; \
	    coverage_bad_no_rtl)   want=FAIL; reason="no line of rtl/";; \
	    coverage_bad_unparsed) want=FAIL; reason="unparsed line";; \
	    absent)                want=FAIL; reason="cannot read";; \
	    *) echo "coverage-selftest: $$info has no expected verdict"; exit 1;; \
	    esac; \
	    line=$$(grep -m1 -e "$$reason" $$log | sed 's/^coverage: //'); \
	    echo "coverage-selftest: $$name $$verdict ($$line)"; \
	    if [ $$verdict != $$want ] || [ -z "$$line" ]; then \
	        echo "coverage-selftest: $$name should be $$want with '$$reason'"; cat $$log; exit 1; fi; \
	done
	@echo "coverage-selftest: every input judged as expected"

# netlist smoke test

# The smoke netlist takes the testbench's reset values (two-burst intervals),
# so one interval and its report fit in a few milliseconds of simulated
# time. The commands are those of flow/synth.tcl, with the reset values set
# and the nets that the harness watches kept, the grid tap and the status
# buffer's write strobe among them.
NETLIST_CELLS  = $(shell yosys-config --datdir)/ecp5
NETLIST_MODELS := $(sort $(wildcard sim/ecp5/*.sv)) tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v \
                  tb/models/zbt_sram.sv tb/models/spi_timing_checks.sv tb/models/adc_spi_model.sv \
                  tb/models/tuner_model.sv tb/models/spi_flash_model.sv tb/top/board_models.sv
NETLIST_CASE   ?= tests/cases/netlist_smoke.toml
NETLIST_WATCH  := c0 clk_dp clk_sram clk_eth clk_ref rst_ref rst_engine pll_a_locked pll_b_locked grid_tap
NETLIST_INNER  := scanner_top/dwells.output_side.write scanner_top/dwells.output_side.full

$(NETLIST_DIR)/params.txt: tb-force
	@mkdir -p $(@D)
	@echo "-GNUM_RASTERS=$(NUM_RASTERS) $(TB_PARAMS)" > $@.tmp
	@cmp -s $@.tmp $@ || mv $@.tmp $@
	@rm -f $@.tmp

# write the kept nets, so that a change to them synthesizes again
$(NETLIST_DIR)/keep.txt: tb-force
	@mkdir -p $(@D)
	@echo "$(NETLIST_WATCH) $(NETLIST_INNER)" > $@.tmp
	@cmp -s $@.tmp $@ || mv $@.tmp $@
	@rm -f $@.tmp

$(NETLIST_DIR)/synth/scanner_top.json: $(BUILD)/rtl.f $(shell cat $(RTL_LISTS) 2>/dev/null) $(NETLIST_DIR)/params.txt \
                                      $(NETLIST_DIR)/keep.txt flow/broadcast_copies.ys
	@mkdir -p $(@D)
	@echo "netlist-smoke: synth_ecp5 of scanner_top with $$(cat $(NETLIST_DIR)/params.txt)"
	cd $(@D) && yosys -l synth.log -p "read_slang -DSYNTHESIS -f $(CURDIR)/$(BUILD)/rtl.f $(NETLIST_CELLS)/cells_bb.v \
	    --top scanner_top $$(sed 's/-G/-G /g' $(CURDIR)/$(NETLIST_DIR)/params.txt); hierarchy -top scanner_top; \
	    script $(CURDIR)/flow/broadcast_copies.ys; setattr -set keep 1 $(addprefix scanner_top/,$(NETLIST_WATCH)) $(NETLIST_INNER); \
	    synth_ecp5 -top scanner_top -nowidelut -json scanner_top.json; tee -o stat.txt stat" > /dev/null
	python3 tools/synth_summary.py $(@D)/synth.log

# Write 32-bit parameters as plain decimals. Sized unsigned values would turn
# the untyped integer parameters of the PLL model unsigned, and its phase
# arithmetic would then wrap.
$(NETLIST_DIR)/scanner_top.v: $(NETLIST_DIR)/synth/scanner_top.json
	@echo "netlist-smoke: writing the Verilog netlist"
	yosys -q -p "read_json $<; write_verilog -noattr -decimal $@"

# The yosys models of the fabric cells come from common_sim.vh and
# ccu2c_sim.vh. cells_sim.v is left out, because its DP16KD has no behaviour
# and would clash with the model in tb/netlist.
NETLIST_LIBRARY = $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh

$(NETLIST_DIR)/Vtb_top: $(NETLIST_DIR)/scanner_top.v tb/netlist/TRELLIS_IO.v $(NETLIST_MODELS) tb/netlist/tb_top.sv tb/top/harness.cpp
	@echo "netlist-smoke: verilating the netlist with the ECP5 cell models"
	verilator --cc --exe --build --timing -O3 --timescale 1ns/1ps --top-module tb_top \
	    -GNUM_RASTERS=$(NUM_RASTERS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    +incdir+$(NETLIST_CELLS) --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	    -Mdir $(NETLIST_DIR)/obj -o $(abspath $(NETLIST_DIR))/Vtb_top \
	    $(NETLIST_DIR)/scanner_top.v tb/netlist/TRELLIS_IO.v $(NETLIST_LIBRARY) $(NETLIST_MODELS) tb/netlist/tb_top.sv \
	    $(abspath tb/top/harness.cpp) > $(NETLIST_DIR)/verilate.log 2>&1 \
	    || { grep -m 20 "%Error" $(NETLIST_DIR)/verilate.log; exit 1; }
	@echo "netlist-smoke: $(NETLIST_DIR)/Vtb_top"

netlist-smoke: $(NETLIST_DIR)/Vtb_top $(NETLIST_DIR)/params.txt
	$(PYTHON) tb/netlist/run_netlist.py $(NETLIST_CASE) --binary $< --build $(NETLIST_DIR)/runs

# Tampered copies of the last run's outputs must fail the model check, and a
# scenario with other reset values must be refused.
netlist-selftest:
	$(PYTHON) tb/netlist/run_netlist.py $(NETLIST_CASE) --selftest --binary $(NETLIST_DIR)/Vtb_top \
	    --build $(NETLIST_DIR)/runs

# release

# The committed seed and one other must meet every clock. bitstream in
# flow.mk depends on the phony pnr target and would route the seed again,
# so the committed seed's routed configuration is packed here directly.
# After synthesis the routes and the checks run side by side, each chain
# in its order, because one after the other they take about three hours.
RELEASE_FIRST  := release-clean-tree synth
RELEASE_ROUTES := release-pnr $(addprefix release-crossings-,$(SEEDS)) $(addprefix release-hold-,$(SEEDS)) \
                  release-io-budget
RELEASE_RUNS   := test coverage netlist-smoke tb-icarus-smoke tb-full-length pins
RELEASE_LAST   := release-pack
RELEASE_STEPS  := $(RELEASE_FIRST) $(RELEASE_ROUTES) $(RELEASE_RUNS) $(RELEASE_LAST)

release:
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/checks.txt
	@echo "release: $(words $(RELEASE_STEPS)) steps, seeds $(SEEDS), committed seed $(COMMITTED_SEED)"
	@steps() { \
	    for step in "$$@"; do \
	        echo "release: $$step ..."; \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step > $(RELEASE_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	        tail -n 6 $(RELEASE_DIR)/$$step.log | sed "s/^/  $$step| /"; \
	        seconds=$$(( $$(date +%s) - start )); \
	        echo "$$step $$verdict $$seconds" >> $(RELEASE_DIR)/checks.txt; \
	        echo "release: $$step $$verdict in $$seconds s"; \
	    done; \
	}; \
	steps $(RELEASE_FIRST); \
	steps $(RELEASE_ROUTES) & routes=$$!; \
	steps $(RELEASE_RUNS) & runs=$$!; \
	wait $$routes; wait $$runs; \
	steps $(RELEASE_LAST)
	@set -o pipefail; $(PYTHON) tools/release_summary.py --pnr-dir $(PNR_DIR) --seeds "$(SEEDS)" \
	    --committed $(COMMITTED_SEED) --checks $(RELEASE_DIR)/checks.txt --expect "$(RELEASE_STEPS)" \
	    --hold-dir $(HOLD_DIR) | tee $(RELEASE_DIR)/summary.txt

release-selftest:
	$(PYTHON) tools/release_summary.py --selftest

# A release is built from committed sources only.
release-clean-tree:
	@changes=$$(git status --porcelain --untracked-files=normal); \
	if [ -n "$$changes" ]; then echo "$$changes" | head -n 20; echo "release: the checkout is not clean"; exit 1; fi
	@echo "release: clean checkout at $$(git rev-parse --short HEAD)"

# A seed that misses a clock fails pnr-seeds, so its verdict is left to the
# summary, which applies the seed rule to every log.
release-pnr:
	-$(MAKE) --no-print-directory -k pnr-seeds
	@echo "release: routing of seeds $(SEEDS) done, judged in the summary"

release-crossings-%:
	$(MAKE) --no-print-directory crossings SEED=$*

release-hold-%:
	$(MAKE) --no-print-directory hold SEED=$*

release-io-budget:
	$(MAKE) --no-print-directory io-budget SEED=$(COMMITTED_SEED)

# hold

# nextpnr takes the primary clock tree as ideal, so the routed image of one
# seed is checked again with the assumed clock skew of the tree.
hold:
	@mkdir -p $(HOLD_DIR)
	@echo "hold: seed $(SEED)"
	set -o pipefail; $(PYTHON) tools/check_hold.py --routed $(PNR_DIR)/seed$(SEED)/routed.json \
	    | tee $(HOLD_DIR)/seed$(SEED).log

hold-selftest:
	$(PYTHON) tools/check_hold.py --selftest $(HOLD_DIR)/selftest --cases tests/cases/hold

# the hold pass of mk/flow.mk on a small design that fails hold without it
hold-detour-test:
	$(PYTHON) tools/hold_detour_test.py $(HOLD_DIR)/detour-test

release-pack:
	@test -s $(PNR_DIR)/seed$(COMMITTED_SEED)/scanner_top.config \
	    || { echo "release: seed $(COMMITTED_SEED) has no routed configuration"; exit 1; }
	ecppack --compress $(PNR_DIR)/seed$(COMMITTED_SEED)/scanner_top.config $(RELEASE_DIR)/scanner_top.bit
	@test -s $(RELEASE_DIR)/scanner_top.bit || { echo "release: ecppack wrote no bitstream"; exit 1; }
	@echo "release: $(RELEASE_DIR)/scanner_top.bit, $$(stat -c %s $(RELEASE_DIR)/scanner_top.bit) bytes"
