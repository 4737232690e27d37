# Top-level testbench

TB_DIR        ?= $(BUILD)/tb
TB_PARAMS     ?= -GRESET_BURSTS=2 -GRESET_THRESHOLD=128 -GPPS_SECOND_SAMPLES=32000 -GPPS_TOLERANCE_SAMPLES=320
TB_JOBS       ?= 6
TB_RTL        ?= $(RTL_FILES)
TB_MODELS     := $(sort $(wildcard sim/ecp5/*.sv))
TB_DEVICES    := tb/models/zbt_sram.sv tb/models/spi_timing_checks.sv tb/models/adc_spi_model.sv \
                 tb/models/tuner_model.sv tb/models/spi_flash_model.sv
TB_SOURCES     = $(TB_RTL) $(TB_MODELS) $(TB_DEVICES) tb/top/board_models.sv tb/top/tb_top.sv tb/top/models.vlt
TB_CASES      := $(sort $(wildcard tests/cases/top_*.toml))
ICARUS_LOCK_US ?= 50
ICARUS_TIMEOUT ?= 21600

# Line coverage build (COVERAGE=1), kept apart from the CI build. A command
# line TB_DIR still wins, so run_scenario.py variants get their own folders.
ifeq ($(COVERAGE),1)
TB_DIR          := $(BUILD)/coverage/tb
TB_COVERAGE     := --coverage-line
TB_SOURCES      += tb/coverage/coverage_writer.sv
TB_COVERAGE_CPP := $(abspath tb/coverage/coverage_writer.cpp)
endif

# Build with every flop that has no initial value started at random
# (RANDOM_INIT=1), in a folder of its own. The seed is given at run time.
ifeq ($(RANDOM_INIT),1)
TB_DIR     := $(BUILD)/tb-random
TB_INIT    := --x-initial unique +define+RANDOM_INIT
TB_SOURCES += tb/top/sram_write_monitor.sv
endif

.PHONY: tb-build tb-scenarios tb-icarus-smoke tb-force tb-selftest

tb-build: $(TB_DIR)/Vtb_top

# rebuild when the parameters change
$(TB_DIR)/params.txt: tb-force
	@mkdir -p $(TB_DIR)
	@echo "-GNUM_RASTERS=$(NUM_RASTERS) $(TB_PARAMS)" > $@.tmp
	@cmp -s $@.tmp $@ || mv $@.tmp $@
	@rm -f $@.tmp

# The PLL and delay models need --timing. The C++ is built at -O2 on two jobs.
$(TB_DIR)/Vtb_top: $(TB_SOURCES) tb/top/harness.cpp mk/tb.mk $(TB_DIR)/params.txt
	@echo "tb-build: verilating tb_top with $(TB_PARAMS)"
	verilator --cc --exe --build --timing -O3 --timescale 1ns/1ps \
	    --top-module tb_top -GNUM_RASTERS=$(NUM_RASTERS) $(TB_PARAMS) $(TB_COVERAGE) $(TB_INIT) \
	    --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	    -Mdir $(TB_DIR)/obj -o $(abspath $(TB_DIR))/Vtb_top \
	    $(TB_SOURCES) $(abspath tb/top/harness.cpp) $(TB_COVERAGE_CPP)
	@echo "tb-build: $(TB_DIR)/Vtb_top"

tb-scenarios: tb-build
	$(PYTHON) tools/run_scenario.py --binary $(TB_DIR)/Vtb_top --build $(TB_DIR)/scenarios \
	    --jobs $(TB_JOBS) --misses tests/cases/known_misses.toml $(TB_CASES)

# Resets of single domains in mid-traffic (tests/cases/reset_*.toml), run in
# CI after the other scenarios, then the reset checks of the harness on bad
# inputs. A listed miss of known_misses.toml is reported, not counted.
RESET_CASES := $(sort $(wildcard tests/cases/reset_*.toml))

.PHONY: tb-resets

tb-resets: tb-build
	$(PYTHON) tools/run_scenario.py --binary $(TB_DIR)/Vtb_top --build $(TB_DIR)/resets \
	    --jobs $(TB_JOBS) --misses tests/cases/known_misses.toml $(RESET_CASES)
	$(PYTHON) tb/top/reset_selftest.py --binary $(TB_DIR)/Vtb_top --build $(TB_DIR)/reset-selftest \
	    --jobs $(TB_JOBS)

# four-state run of the whole image, about 200 us after the datapath leaves reset
tb-icarus-smoke: $(TB_SOURCES) tb/top/tb_icarus.sv tb/top/icarus.f
	@mkdir -p $(TB_DIR)/icarus
	@echo "tb-icarus-smoke: compiling with iverilog"
	iverilog -g2012 -f tb/top/icarus.f -s tb_icarus -o $(TB_DIR)/icarus/smoke.vvp \
	    -Ptb_icarus.NUM_RASTERS=$(NUM_RASTERS) $(patsubst -G%,-Ptb_icarus.%,$(filter-out -GPPS_%,$(TB_PARAMS))) \
	    $(TB_RTL) $(TB_MODELS) tb/models/zbt_sram.sv tb/top/board_models.sv tb/top/tb_top.sv tb/top/tb_icarus.sv
	set -o pipefail; timeout $(ICARUS_TIMEOUT) vvp -n $(TB_DIR)/icarus/smoke.vvp \
	    +pll_lock_us=$(ICARUS_LOCK_US) | tee $(TB_DIR)/icarus/smoke.log
	@grep -Eq '^icarus: [1-9][0-9]* passed, 0 failed$$' $(TB_DIR)/icarus/smoke.log || \
	    { echo "tb-icarus-smoke: no clean summary line"; exit 1; }

# the harness's own checks, each shown failing on a bad input
tb-selftest: tb-build
	$(PYTHON) tb/top/selftest.py --binary $(TB_DIR)/Vtb_top --build $(TB_DIR)/selftest

# Full-length run at the product settings, outside CI: 16 bursts per
# interval, threshold 40 and the real 1PPS second, in a build of its own.
FULL_DIR      ?= $(BUILD)/tb-full-length
FULL_PARAMS   := -GRESET_BURSTS=16 -GRESET_THRESHOLD=40 -GPPS_SECOND_SAMPLES=32000000 -GPPS_TOLERANCE_SAMPLES=3200
FULL_CASE     ?= tests/cases/full_length.toml

.PHONY: tb-full-length

tb-full-length:
	@$(MAKE) --no-print-directory tb-build TB_DIR=$(FULL_DIR) TB_PARAMS="$(FULL_PARAMS)"
	$(PYTHON) tools/run_scenario.py --binary $(FULL_DIR)/Vtb_top --build $(FULL_DIR)/scenarios \
	    --timeout 3600 $(FULL_CASE)
	@echo "tb-full-length: figures of the full run"
	@grep -h -E '\[tb\] (rate|datagrams|SPI frames|simulated)' $(FULL_DIR)/scenarios/$(basename $(notdir $(FULL_CASE)))/sim.log \
	    || { echo "tb-full-length: the full run left no figures"; exit 1; }

# The DP16KD and MULT18X18D models of the netlist testbench, with and
# without their registers. The runs with a latency one edge short must fail.
CELL_TEST_DIR ?= $(BUILD)/netlist-cells

.PHONY: netlist-cell-test

netlist-cell-test:
	@mkdir -p $(CELL_TEST_DIR)
	@echo "netlist-cell-test: verilating tb_dp16kd"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_dp16kd -Mdir $(CELL_TEST_DIR)/obj \
	    -o tb tb/netlist/DP16KD.v tb/netlist/tb_dp16kd.sv > $(CELL_TEST_DIR)/build.log 2>&1 \
	    || { grep -A3 "%Error" $(CELL_TEST_DIR)/build.log | head -n 20; echo "netlist-cell-test: 0 passed, 1 failed"; exit 1; }
	@$(CELL_TEST_DIR)/obj/tb | tee $(CELL_TEST_DIR)/run.log | grep "^tb_dp16kd:"
	@$(CELL_TEST_DIR)/obj/tb +wrong_latency > $(CELL_TEST_DIR)/wrong.log 2>&1; \
	    grep -Eq "^tb_dp16kd: [0-9]+ passed, [1-9][0-9]* failed$$" $(CELL_TEST_DIR)/wrong.log \
	    && echo "netlist-cell-test: the wrong latency fails, as it must" \
	    || { echo "netlist-cell-test: the wrong latency passed"; echo "netlist-cell-test: 0 passed, 1 failed"; exit 1; }
	@grep -Eq "^tb_dp16kd: [1-9][0-9]* passed, 0 failed$$" $(CELL_TEST_DIR)/run.log \
	    || { echo "netlist-cell-test: 1 passed, 1 failed"; exit 1; }
	@echo "netlist-cell-test: verilating tb_mult18x18d"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_mult18x18d -Mdir $(CELL_TEST_DIR)/mult \
	    -o tb tb/netlist/MULT18X18D.v tb/netlist/tb_mult18x18d.sv > $(CELL_TEST_DIR)/mult_build.log 2>&1 \
	    || { grep -A3 "%Error" $(CELL_TEST_DIR)/mult_build.log | head -n 20; echo "netlist-cell-test: 2 passed, 1 failed"; exit 1; }
	@$(CELL_TEST_DIR)/mult/tb | tee $(CELL_TEST_DIR)/mult_run.log | grep "^tb_mult18x18d:"
	@$(CELL_TEST_DIR)/mult/tb +wrong_latency > $(CELL_TEST_DIR)/mult_wrong.log 2>&1; \
	    grep -Eq "^tb_mult18x18d: [0-9]+ passed, [1-9][0-9]* failed$$" $(CELL_TEST_DIR)/mult_wrong.log \
	    && echo "netlist-cell-test: the early multiplier product fails, as it must" \
	    || { echo "netlist-cell-test: the early multiplier product passed"; echo "netlist-cell-test: 2 passed, 1 failed"; exit 1; }
	@grep -Eq "^tb_mult18x18d: [1-9][0-9]* passed, 0 failed$$" $(CELL_TEST_DIR)/mult_run.log \
	    && echo "netlist-cell-test: 4 passed, 0 failed" || { echo "netlist-cell-test: 3 passed, 1 failed"; exit 1; }

# the second release's 22 rasters at the top level, outside CI
.PHONY: tb-scenarios-22
tb-scenarios-22:
	$(MAKE) tb-build NUM_RASTERS=22 TB_DIR=$(BUILD)/tb22
	$(PYTHON) tools/run_scenario.py --binary $(BUILD)/tb22/Vtb_top --build $(BUILD)/tb22/scenarios \
	    --jobs $(TB_JOBS) $(sort $(wildcard tests/cases/rasters22_*.toml))
