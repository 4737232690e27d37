# Grid array lint and out-of-context timing

GRID_DIR    := $(BUILD)/grid
GRID_FILES  := rtl/common/scanner_pkg.sv rtl/eth/dp16kd_cell.sv rtl/common/dual_port_ram.sv $(shell cat rtl/grid/sources.f)
GRID_DEVICE := --85k --package CABGA554 --speed 7
GRID_FREQ   ?= 128
GRID_SEED   ?= 1

.PHONY: lint-grid ooc-grid ooc-grid-raster ooc-grid-array

# The package's search geometry serves other units, so its unused
# parameters are waived for this unit alone.
lint-grid:
	@echo "lint: verilator on grid_array, 20 and 22 rasters"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module grid_array -GNUM_RASTERS=20 $(GRID_FILES)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module grid_array -GNUM_RASTERS=22 $(GRID_FILES)
	@echo "lint: icarus elaboration of grid_array"
	iverilog -g2012 -o /dev/null -s grid_array $(GRID_FILES)
	@echo "lint: grid ok"

ooc-grid: ooc-grid-raster ooc-grid-array

# one raster tile, accumulator with its scanner and ranker
ooc-grid-raster:
	@mkdir -p $(GRID_DIR)
	@echo "ooc: synth_ecp5 of grid_raster"
	yosys -q -l $(GRID_DIR)/synth_raster.log \
	    -p "read_slang -DSYNTHESIS $(GRID_FILES) --top grid_raster; synth_ecp5 -top grid_raster -json $(GRID_DIR)/grid_raster.json; stat" > /dev/null
	@test "$$(awk '$$2 == "DP16KD" {n = $$1} END {print n + 0}' $(GRID_DIR)/synth_raster.log)" = 7 \
	    || { echo "ooc: grid_raster does not map to seven DP16KD"; exit 1; }
	@echo "ooc: nextpnr-ecp5 grid_raster at $(GRID_FREQ) MHz, seed $(GRID_SEED)"
	nextpnr-ecp5 $(GRID_DEVICE) --out-of-context --freq $(GRID_FREQ) --seed $(GRID_SEED) \
	    --json $(GRID_DIR)/grid_raster.json --report $(GRID_DIR)/pnr_raster.json \
	    --log $(GRID_DIR)/pnr_raster.log > /dev/null 2>&1 \
	    || { grep -E "ERROR|Max frequency" $(GRID_DIR)/pnr_raster.log; exit 1; }
	@grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:" $(GRID_DIR)/pnr_raster.log | tail -5

# The whole array on GRID_SEEDS side by side, each run cut off after
# GRID_LIMIT seconds. The testbench tap is dropped as the top level drops
# it. The static placer and the default router are used as in the full
# route, because the default placer with router2 left the array congested.
GRID_SEEDS ?= 1 2 3
GRID_LIMIT ?= 2400

ooc-grid-array: $(GRID_DIR)/grid_array.json
	@$(MAKE) --no-print-directory -k -j3 $(GRID_SEEDS:%=$(GRID_DIR)/array.seed%.pass)
	@echo "ooc: grid_array meets $(GRID_FREQ) MHz on seeds $(GRID_SEEDS)"

$(GRID_DIR)/grid_array.json: $(GRID_FILES) rtl/grid/sources.f
	@mkdir -p $(GRID_DIR)
	@echo "ooc: synth_ecp5 of grid_array, NUM_RASTERS=$(NUM_RASTERS)"
	yosys -q -l $(GRID_DIR)/synth_array.log \
	    -p "read_slang -DSYNTHESIS $(GRID_FILES) --top grid_array -G NUM_RASTERS=$(NUM_RASTERS); hierarchy -top grid_array; delete -port grid_array/grid_tap; synth_ecp5 -top grid_array -json $@; stat" > /dev/null
	@test "$$(awk '$$2 == "DP16KD" {n = $$1} END {print n + 0}' $(GRID_DIR)/synth_array.log)" = $$((7 * $(NUM_RASTERS))) \
	    || { rm -f $@; echo "ooc: grid_array does not map to seven DP16KD per raster"; exit 1; }

# nextpnr exits non-zero on a missed clock, so the log is judged instead
$(GRID_DIR)/array.seed%.pass: $(GRID_DIR)/grid_array.json
	@rm -f $@
	@echo "ooc: nextpnr-ecp5 grid_array at $(GRID_FREQ) MHz, seed $*"
	-timeout $(GRID_LIMIT) nextpnr-ecp5 $(GRID_DEVICE) --out-of-context --freq $(GRID_FREQ) --seed $* --placer static \
	    --json $< --report $(GRID_DIR)/pnr_array.seed$*.json --log $(GRID_DIR)/pnr_array.seed$*.log > /dev/null 2>&1
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(GRID_DIR)/pnr_array.seed$*.log | head -3
	@grep -q "Program finished normally" $(GRID_DIR)/pnr_array.seed$*.log \
	    || { echo "ooc: seed $*: nextpnr did not finish within $(GRID_LIMIT) s"; exit 1; }
	@! grep -E "^ERROR" $(GRID_DIR)/pnr_array.seed$*.log | grep -v "Max frequency" \
	    || { echo "ooc: seed $*: nextpnr reported an error"; exit 1; }
	@awk -v want=$(GRID_FREQ) -v seed=$* ' \
	    /Max frequency for clock/ { for (i = 1; i <= NF; i++) if ($$i == "MHz") { fmax = $$(i-1); break } } \
	    END { if (fmax == "") { print "ooc: seed " seed ": no Fmax line in the log"; exit 1 } \
	          print "ooc: seed " seed ": Fmax " fmax " MHz, target " want; exit !(fmax + 0 >= want) }' \
	    $(GRID_DIR)/pnr_array.seed$*.log
	@touch $@
