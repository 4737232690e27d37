# Search engine, timed out of context

SEARCH_DIR   := $(BUILD)/search/ooc
SEARCH_LISTS := rtl/common/sources.f rtl/gen/sources.f rtl/search/sources.f
SEARCH_FREQ  := 128

.PHONY: ooc-search ooc-search-lane ooc-search-engine lint-search

$(SEARCH_DIR)/search.f: $(SEARCH_LISTS)
	@mkdir -p $(SEARCH_DIR)
	cat $(SEARCH_LISTS) | sed 's|^|$(CURDIR)/|' > $@

# scanner_pkg holds constants of every unit, so unused parameters are not flagged
lint-search: $(SEARCH_DIR)/search.f
	@echo "lint: verilator on search_engine, $(NUM_RASTERS) rasters"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module search_engine \
	    -f $(SEARCH_DIR)/search.f -GNUM_RASTERS=$(NUM_RASTERS)

ooc-search: ooc-search-lane ooc-search-engine

# one correlator with its combiner
ooc-search-lane: $(SEARCH_DIR)/search.f
	@echo "ooc: synth_ecp5 of search_lane"
	cd $(SEARCH_DIR) && yosys -l lane_synth.log -q -p \
	    "read_slang -DSYNTHESIS -F search.f $(ECP5_CELLS) --top search_lane; hierarchy -top search_lane; \
	     synth_ecp5 -top search_lane -json lane.json; tee -o lane_stat.txt stat" > /dev/null
	python3 tools/synth_summary.py $(SEARCH_DIR)/lane_synth.log
	@echo "ooc: nextpnr-ecp5 of search_lane at $(SEARCH_FREQ) MHz"
	nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(SEARCH_FREQ) --threads 1 \
	    --json $(SEARCH_DIR)/lane.json --log $(SEARCH_DIR)/lane_pnr.log > /dev/null 2>&1 || true
	python3 tools/pnr_summary.py $(SEARCH_DIR)/lane_pnr.log

# the whole engine
ooc-search-engine: $(SEARCH_DIR)/search.f
	@echo "ooc: synth_ecp5 of search_engine, $(NUM_RASTERS) rasters"
	cd $(SEARCH_DIR) && yosys -l engine_synth.log -q -p \
	    "read_slang -DSYNTHESIS -F search.f $(ECP5_CELLS) --top search_engine -G NUM_RASTERS=$(NUM_RASTERS); \
	     hierarchy -top search_engine; synth_ecp5 -top search_engine -json engine.json; \
	     tee -o engine_stat.txt stat" > /dev/null
	python3 tools/synth_summary.py $(SEARCH_DIR)/engine_synth.log
	@echo "ooc: nextpnr-ecp5 of search_engine at $(SEARCH_FREQ) MHz"
	nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(SEARCH_FREQ) --threads 1 \
	    --json $(SEARCH_DIR)/engine.json --log $(SEARCH_DIR)/engine_pnr.log > /dev/null 2>&1 || true
	python3 tools/pnr_summary.py $(SEARCH_DIR)/engine_pnr.log
