# Lint, synthesis, packing and place-and-route

SYNTH_DIR := $(BUILD)/synth
PNR_DIR   := $(BUILD)/pnr
DEVICE    := --85k --package CABGA554 --speed 7
LPF       := constraints/scanner.lpf
ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
SEEDS     ?= 4 3 2 5
SEED      ?= 1

.PHONY: filelist lint lint-verilator lint-slang synth synth-units memory-init pack pnr pnr-seeds hold-detour bitstream ooc \
        place congestion floorplan-check floorplan-selftest

$(BUILD)/rtl.f: $(RTL_LISTS) FORCE
	@mkdir -p $(BUILD)
	@cat $(RTL_LISTS) | sed 's#^#$(CURDIR)/#' > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@

filelist: $(BUILD)/rtl.f

FORCE:

lint: lint-verilator lint-slang

lint-verilator: $(BUILD)/rtl.f
	@echo "lint: verilator on scanner_top"
	verilator --lint-only -Wall -Wno-MULTITOP --timescale 1ns/1ps --top-module scanner_top \
	    -f $(BUILD)/rtl.f $(wildcard sim/ecp5/*.sv sim/ecp5/*.v) \
	    -GNUM_RASTERS=$(NUM_RASTERS)

lint-slang: $(BUILD)/rtl.f
	@echo "lint: slang elaboration of scanner_top"
	yosys -q -l $(BUILD)/lint_slang.log -p "read_slang -DSYNTHESIS -f $(BUILD)/rtl.f $(ECP5_CELLS) \
	    --top scanner_top -G NUM_RASTERS=$(NUM_RASTERS); hierarchy -top scanner_top"
	@echo "lint: slang ok"

# whole-design synthesis; the JSON is reused by pack and pnr
synth: $(SYNTH_DIR)/scanner_top.json

$(SYNTH_DIR)/scanner_top.json: $(BUILD)/rtl.f $(shell cat $(RTL_LISTS) 2>/dev/null) flow/synth.tcl flow/broadcast_copies.ys
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: synth_ecp5 of scanner_top, NUM_RASTERS=$(NUM_RASTERS)"
	cd $(SYNTH_DIR) && ECP5_CELLS=$(ECP5_CELLS) RTL_F=$(abspath $(BUILD))/rtl.f NUM_RASTERS=$(NUM_RASTERS) \
	    yosys -l synth.log -c $(CURDIR)/flow/synth.tcl > /dev/null
	python3 tools/synth_summary.py $(SYNTH_DIR)/synth.log

# The block RAMs whose reset contents the image relies on must keep them
# through synthesis.
memory-init: $(SYNTH_DIR)/scanner_top.json
	python3 tools/check_memory_init.py $<

# per-unit figures of the synthesized image
synth-units: $(SYNTH_DIR)/scanner_top.json
	python3 tools/unit_utilization.py $< | tee $(SYNTH_DIR)/units.txt

pack: $(SYNTH_DIR)/scanner_top.json
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --pack-only \
	    --log $(SYNTH_DIR)/pack.log > /dev/null 2>&1 || { tail -30 $(SYNTH_DIR)/pack.log; exit 1; }
	python3 tools/pnr_summary.py --pack $(SYNTH_DIR)/pack.log

# the floorplan script's checks and fill on the packed netlist, without
# placing it
floorplan-check: $(SYNTH_DIR)/scanner_top.json flow/floorplan.py flow/floorplan_check.py
	@echo "floorplan-check: packing and applying flow/floorplan.py"
	FLOORPLAN=$(CURDIR)/flow/floorplan.py nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< \
	    --run $(CURDIR)/flow/floorplan_check.py > $(SYNTH_DIR)/floorplan.txt 2>&1 \
	    || { grep -h "Error\|floorplan:" $(SYNTH_DIR)/floorplan.txt | tail -5; exit 1; }
	@grep "floorplan: region" $(SYNTH_DIR)/floorplan.txt

# every planted fault of the floorplan script must stop nextpnr with its message
floorplan-selftest: $(SYNTH_DIR)/scanner_top.json flow/floorplan.py flow/floorplan_check.py
	python3 tools/floorplan_selftest.py --netlist $< --device "$(DEVICE)" --lpf $(LPF) --work $(SYNTH_DIR)/floorplan-selftest

# full place and route, one seed; run outside CI
# The thread count is fixed, so that a rerun of a seed places alike. A seed
# still routing after PNR_LIMIT seconds is stopped, and its log, which then
# lacks the routed timing, fails the seed.
PNR_THREADS := 2
PNR_LIMIT   ?= 12600

pnr: $(SYNTH_DIR)/scanner_top.json flow/floorplan.py flow/pair_synchronizers.py flow/hold_detour.py
	@mkdir -p $(PNR_DIR)/seed$(SEED)/route
	@echo "pnr: seed $(SEED)"
	timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --seed $(SEED) --placer static --threads $(PNR_THREADS) \
	    --pre-place $(CURDIR)/flow/floorplan.py --pre-route $(CURDIR)/flow/pair_synchronizers.py \
	    --report $(PNR_DIR)/seed$(SEED)/route/report.json --detailed-timing-report \
	    --write $(PNR_DIR)/seed$(SEED)/route/routed.json \
	    --log $(PNR_DIR)/seed$(SEED)/route/pnr.log > $(PNR_DIR)/seed$(SEED)/route/stdout.txt 2>&1 || true
	-python3 tools/pnr_summary.py $(PNR_DIR)/seed$(SEED)/route/pnr.log
	$(MAKE) --no-print-directory hold-detour SEED=$(SEED)

# Placement of one seed without routing, as pnr places it. nextpnr runs no
# --pre-route script when it does not route, so the synchronizer pairing
# runs on the written design, and its sites are written apart, because a
# design written without routing keeps the sites of the placer.
place: $(SYNTH_DIR)/scanner_top.json flow/floorplan.py flow/pair_synchronizers.py flow/write_sites.py
	@mkdir -p $(PNR_DIR)/seed$(SEED)/place
	@echo "place: seed $(SEED)"
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --seed $(SEED) --placer static --threads $(PNR_THREADS) \
	    --pre-place $(CURDIR)/flow/floorplan.py --no-route --write $(PNR_DIR)/seed$(SEED)/place/placed.json \
	    --log $(PNR_DIR)/seed$(SEED)/place/place.log > $(PNR_DIR)/seed$(SEED)/place/stdout.txt 2>&1
	@echo "place: pairing the synchronizers of seed $(SEED)"
	SITES_OUT=$(PNR_DIR)/seed$(SEED)/place/sites.json nextpnr-ecp5 $(DEVICE) --lpf $(LPF) \
	    --json $(PNR_DIR)/seed$(SEED)/place/placed.json --threads $(PNR_THREADS) \
	    --run $(CURDIR)/flow/pair_synchronizers.py --run $(CURDIR)/flow/write_sites.py \
	    --log $(PNR_DIR)/seed$(SEED)/place/pairs.log > $(PNR_DIR)/seed$(SEED)/place/pairs.txt 2>&1
	@grep "pair_synchronizers: [0-9]" $(PNR_DIR)/seed$(SEED)/place/pairs.txt

# routing demand of a placed seed, with the loads of rst_ref drawn
congestion:
	@test -s $(PNR_DIR)/seed$(SEED)/place/sites.json || { echo "congestion: no placed seed $(SEED); run make place SEED=$(SEED)"; exit 1; }
	python3 tools/congestion_map.py $(PNR_DIR)/seed$(SEED)/place/placed.json --sites $(PNR_DIR)/seed$(SEED)/place/sites.json \
	    --summary $(PNR_DIR)/seed$(SEED)/place/congestion.json --png $(PNR_DIR)/seed$(SEED)/place/congestion.png \
	    --scale 60 200 --mark rst_ref | tee $(PNR_DIR)/seed$(SEED)/place/congestion.txt

# The hold pass: the connections that fail the hold check of the routed seed
# are rerouted on longer paths (tools/hold_targets.py names them,
# flow/hold_detour.py reroutes them inside nextpnr), and nextpnr times the
# result and writes the routed design, its report and its configuration.
# The written design lacks the top-level ports, which are put back from the
# first route (tools/restore_ports.py).
HOLD_LIMIT ?= 9000

hold-detour:
	@test -s $(PNR_DIR)/seed$(SEED)/route/routed.json || { echo "hold-detour: no routed seed $(SEED)"; exit 1; }
	python3 tools/hold_targets.py --routed $(PNR_DIR)/seed$(SEED)/route/routed.json \
	    --out $(PNR_DIR)/seed$(SEED)/route/hold_targets.json
	HOLD_TARGETS=$(PNR_DIR)/seed$(SEED)/route/hold_targets.json HOLD_TOOLS=$(CURDIR)/tools \
	HOLD_REPORT=$(PNR_DIR)/seed$(SEED)/route/report.json HOLD_LOG=$(PNR_DIR)/seed$(SEED)/hold_detour.log \
	timeout $(HOLD_LIMIT) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(PNR_DIR)/seed$(SEED)/route/routed.json \
	    --no-pack --no-place --pre-route $(CURDIR)/flow/hold_detour.py \
	    --textcfg $(PNR_DIR)/seed$(SEED)/scanner_top.config \
	    --report $(PNR_DIR)/seed$(SEED)/report.json --detailed-timing-report \
	    --write $(PNR_DIR)/seed$(SEED)/routed.json \
	    --log $(PNR_DIR)/seed$(SEED)/pnr.log > $(PNR_DIR)/seed$(SEED)/stdout.txt 2>&1 || true
	@grep "hold-detour: .* targets in" $(PNR_DIR)/seed$(SEED)/pnr.log $(PNR_DIR)/seed$(SEED)/stdout.txt | tail -1 \
	    || { echo "hold-detour: the pass did not finish"; exit 1; }
	python3 tools/restore_ports.py --first $(PNR_DIR)/seed$(SEED)/route/routed.json --later $(PNR_DIR)/seed$(SEED)/routed.json
	python3 tools/pnr_summary.py $(PNR_DIR)/seed$(SEED)/pnr.log

pnr-seeds: $(SYNTH_DIR)/scanner_top.json
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# pack the routed configuration of one seed, without routing it again
bitstream:
	@test -s $(PNR_DIR)/seed$(SEED)/scanner_top.config || { echo "bitstream: no routed seed $(SEED); run make pnr SEED=$(SEED)"; exit 1; }
	ecppack --compress $(PNR_DIR)/seed$(SEED)/scanner_top.config $(PNR_DIR)/seed$(SEED)/scanner_top.bit

# every unit alone, out of context, side by side
OOC_UNITS ?= ooc-front ooc-search ooc-grid-raster ooc-eth ooc-eth-rx ooc-command ooc-dwell-control ooc-timebase

ooc:
	$(MAKE) -k -j4 $(OOC_UNITS)
