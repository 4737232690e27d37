# Unit tests of the signal path against the model

UNIT_DIR   := $(BUILD)/unit
UNIT_JOBS  ?= 4
UNIT_SIM   := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style -j 1
UNIT_PKG   := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/common/multiplier.sv

# testbenches and their sources
UNIT_FRONT  = $(UNIT_PKG) rtl/common/dual_port_ram.sv $(shell cat rtl/front/sources.f) tb/unit/channelizer_rate/tb_channelizer_rate.sv
UNIT_SEARCH = $(UNIT_PKG) $(shell cat rtl/search/sources.f) tb/unit/lib/tb_search_engine.sv
UNIT_GRID   = $(UNIT_PKG) rtl/common/dual_port_ram.sv $(shell cat rtl/grid/sources.f) tb/unit/lib/tb_grid_array.sv
UNIT_ETH    = $(shell cat rtl/common/sources.f rtl/eth/sources.f) sim/ecp5/ODDRX1F.sv \
              tb/unit/eth_frames/tb_eth_frames.sv

# The counter starts 1,500 frames before its wrap, so the wrap falls inside
# block 3 and inside the first burst period of the dwell.
UNIT_FRAME_START := 4294965796

UNIT_BUILDS := chan20 chan22 search search22 search_wrap grid grid22 eth eth22

unit_files_chan20      = $(UNIT_FRONT)
unit_flags_chan20      := --top-module tb_channelizer_rate -GNUM_RASTERS=20
unit_files_chan22      = $(UNIT_FRONT)
unit_flags_chan22      := --top-module tb_channelizer_rate -GNUM_RASTERS=22
unit_files_search      = $(UNIT_SEARCH)
unit_flags_search      := --top-module tb_search_engine -GNUM_RASTERS=20
unit_files_search22    = $(UNIT_SEARCH)
unit_flags_search22    := --top-module tb_search_engine -GNUM_RASTERS=22
unit_files_search_wrap = $(UNIT_SEARCH)
unit_flags_search_wrap := --top-module tb_search_engine -GNUM_RASTERS=20 -GFRAME_START=$(UNIT_FRAME_START)
unit_files_grid        = $(UNIT_GRID)
unit_flags_grid        := --top-module tb_grid_array -GNUM_RASTERS=20
unit_files_grid22      = $(UNIT_GRID)
unit_flags_grid22      := --top-module tb_grid_array -GNUM_RASTERS=22
unit_files_eth         = $(UNIT_ETH)
unit_flags_eth         := --top-module tb_eth_frames -GNUM_RASTERS=20
unit_files_eth22       = $(UNIT_ETH)
unit_flags_eth22       := --top-module tb_eth_frames -GNUM_RASTERS=22

# each run: test folder, build and generator options
UNIT_RUNS := channelizer_rate channelizer_rate_22 channelizer_reset segment_saturation block_boundary_cell \
             block_boundary_cell_22 frame_counter_wrap search_reset interval_edge interval_edge_22 \
             no_pending_write grid_reset eth_frames eth_frames_22 eth_backpressure

unit_test_channelizer_rate       := channelizer_rate
unit_bin_channelizer_rate        := chan20
unit_args_channelizer_rate       := --rasters 20 --frames 1000
unit_test_channelizer_rate_22    := channelizer_rate
unit_bin_channelizer_rate_22     := chan22
unit_args_channelizer_rate_22    := --rasters 22 --frames 200
unit_test_channelizer_reset      := channelizer_rate
unit_bin_channelizer_reset       := chan20
unit_args_channelizer_reset      := --rasters 20 --frames 1000 --reset-at 8005
unit_test_segment_saturation     := segment_saturation
unit_bin_segment_saturation      := search
unit_test_block_boundary_cell    := block_boundary_cell
unit_bin_block_boundary_cell     := search
unit_test_block_boundary_cell_22 := block_boundary_cell
unit_bin_block_boundary_cell_22  := search22
unit_args_block_boundary_cell_22 := --rasters 22
unit_test_search_reset           := search_reset
unit_bin_search_reset            := search
unit_test_frame_counter_wrap     := frame_counter_wrap
unit_bin_frame_counter_wrap      := search_wrap
unit_args_frame_counter_wrap     := --frame-start $(UNIT_FRAME_START)
unit_test_interval_edge          := interval_edge
unit_bin_interval_edge           := grid
unit_test_interval_edge_22       := interval_edge
unit_bin_interval_edge_22        := grid22
unit_args_interval_edge_22       := --rasters 22
unit_test_no_pending_write       := no_pending_write
unit_bin_no_pending_write        := grid
unit_env_no_pending_write        := UNIT_SELFTEST_ERROR=1
unit_test_grid_reset             := grid_reset
unit_bin_grid_reset              := grid
unit_test_eth_frames             := eth_frames
unit_bin_eth_frames              := eth
unit_args_eth_frames             := --scenario frames
unit_test_eth_frames_22          := eth_frames
unit_bin_eth_frames_22           := eth22
unit_args_eth_frames_22          := --scenario frames --rasters 22
unit_test_eth_backpressure       := eth_frames
unit_bin_eth_backpressure        := eth
unit_args_eth_backpressure       := --scenario burst

.PHONY: unit-tests unit-runs unit-builds

# Every run leaves a verdict file. A run whose build failed leaves none and
# is counted as failed.
unit-tests:
	@mkdir -p $(UNIT_DIR)
	@rm -f $(UNIT_RUNS:%=$(UNIT_DIR)/%/verdict)
	@echo "unit: $(words $(UNIT_RUNS)) runs on $(UNIT_JOBS) jobs"
	-@$(MAKE) --no-print-directory -k -j$(UNIT_JOBS) unit-runs
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	    verdict=$(UNIT_DIR)/$$run/verdict; \
	    if [ ! -s $$verdict ]; then \
	        echo "unit: $$run FAIL (not built or not run)"; failed=$$((failed + 1)); continue; fi; \
	    while read -r result item seconds; do \
	        echo "unit: $$item $$result ($$seconds s)"; \
	        if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    done < $$verdict; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

unit-runs: $(UNIT_RUNS:%=$(UNIT_DIR)/%/verdict)

unit-builds: $(UNIT_BUILDS:%=$(UNIT_DIR)/obj/%/tb)

FORCE:

# one build per testbench and parameter set
define unit_build
$(UNIT_DIR)/obj/$(1)/tb: $(unit_files_$(1)) mk/unit.mk
	@mkdir -p $$(@D)
	@echo "unit: verilating $(1)"
	@$(UNIT_SIM) $(unit_flags_$(1)) -Mdir $$(@D) -o tb $(unit_files_$(1)) > $$(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $$(@D)/verilate.log | head -n 20; echo "unit: build of $(1) failed"; exit 1; }
	@echo "unit: built $(1)"
endef

# one run of a test and its self-test, every time
define unit_run
$(UNIT_DIR)/$(1)/verdict: $(UNIT_DIR)/obj/$(unit_bin_$(1))/tb tb/unit/run_test.sh FORCE
	@$(unit_env_$(1)) bash tb/unit/run_test.sh $(1) $(unit_test_$(1)) $(UNIT_DIR)/obj/$(unit_bin_$(1))/tb \
	    $(UNIT_DIR)/$(1) $(unit_args_$(1))
endef

$(foreach build,$(UNIT_BUILDS),$(eval $(call unit_build,$(build))))
$(foreach run,$(UNIT_RUNS),$(eval $(call unit_run,$(run))))
