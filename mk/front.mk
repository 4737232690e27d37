# Front-end units: unit testbench and out-of-context timing

FRONT_BUILD := $(BUILD)/front
FRONT_TB    := tb/unit/channelizer
FRONT_FILES  = rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/common/dual_port_ram.sv rtl/common/multiplier.sv \
               $(shell cat rtl/front/sources.f)
FRONT_SIM   := verilator --binary --timing -O2 -j 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: front-unit front-lint ooc-front front-consts front-multipliers

front-consts:
	@test -f rtl/gen/scanner_consts_pkg.sv || \
	    { echo "front: rtl/gen/scanner_consts_pkg.sv is missing, generate it first"; exit 1; }

# lint both units, the channelizer at both raster counts
front-lint: front-consts
	@echo "front-lint: channelizer, 20 and 22 rasters"
	verilator --lint-only -Wall --top-module channelizer -GNUM_RASTERS=20 $(FRONT_FILES)
	verilator --lint-only -Wall --top-module channelizer -GNUM_RASTERS=22 $(FRONT_FILES)
	@echo "front-lint: dc_iq_correct"
	verilator --lint-only -Wall --top-module dc_iq_correct $(FRONT_FILES)

# unit testbenches against the model, at both raster counts
front-unit: front-consts
	@mkdir -p $(FRONT_BUILD)
	@echo "front-unit: vectors from the model"
	$(PYTHON) $(FRONT_TB)/gen_vectors.py --out $(FRONT_BUILD)/vectors
	@echo "front-unit: dc_iq_correct"
	$(FRONT_SIM) --top-module tb_dc_iq_correct -Mdir $(FRONT_BUILD)/obj_dc -o tb \
	    $(FRONT_FILES) $(FRONT_TB)/tb_dc_iq_correct.sv > $(FRONT_BUILD)/verilate_dc.log
	$(FRONT_BUILD)/obj_dc/tb +vectors=$(FRONT_BUILD)/vectors
	@echo "front-unit: channelizer, 20 rasters"
	$(FRONT_SIM) --top-module tb_channelizer -GNUM_RASTERS=20 -Mdir $(FRONT_BUILD)/obj_chan20 -o tb \
	    $(FRONT_FILES) $(FRONT_TB)/tb_channelizer.sv > $(FRONT_BUILD)/verilate_chan20.log
	$(FRONT_BUILD)/obj_chan20/tb +vectors=$(FRONT_BUILD)/vectors
	@echo "front-unit: channelizer, 22 rasters"
	$(FRONT_SIM) --top-module tb_channelizer -GNUM_RASTERS=22 -Mdir $(FRONT_BUILD)/obj_chan22 -o tb \
	    $(FRONT_FILES) $(FRONT_TB)/tb_channelizer.sv > $(FRONT_BUILD)/verilate_chan22.log
	$(FRONT_BUILD)/obj_chan22/tb +vectors=$(FRONT_BUILD)/vectors

# each unit alone, placed and routed at 128 MHz on three seeds
# Set OOC_FREQ higher to see where the next limit is. Runs of each target
# frequency go to their own folder.
OOC_FREQ  ?= 128
OOC_SEEDS ?= 1 2 3
OOC_DIR   := $(FRONT_BUILD)/ooc
OOC_RUNS  := $(OOC_DIR)/f$(OOC_FREQ)

OOC_TOP_channelizer20   := channelizer
OOC_ARGS_channelizer20  := -G NUM_RASTERS=20
OOC_MULT_channelizer20  := 36
OOC_TOP_channelizer22   := channelizer
OOC_ARGS_channelizer22  := -G NUM_RASTERS=22
OOC_MULT_channelizer22  := 36
OOC_TOP_dc_iq_correct   := dc_iq_correct
OOC_ARGS_dc_iq_correct  :=
OOC_MULT_dc_iq_correct  := 4
OOC_UNITS := channelizer20 channelizer22 dc_iq_correct

ooc-front: front-multipliers $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC_RUNS)/$(unit).seed$(seed).pass))
	@echo "ooc-front: every unit meets $(OOC_FREQ) MHz on seeds $(OOC_SEEDS)"

# Every multiplier must have registers of its own on its operands and its
# product, so that the placer can put them beside the MULT18X18D.
front-multipliers: $(OOC_UNITS:%=$(OOC_DIR)/%.json)
	$(PYTHON) tools/multiplier_registers.py $^ --expect $(foreach unit,$(OOC_UNITS),$(OOC_MULT_$(unit)))

.PRECIOUS: $(OOC_DIR)/%.json

$(OOC_DIR)/%.json: $(FRONT_FILES) rtl/front/sources.f | front-consts
	@mkdir -p $(@D)
	@echo "ooc-front: synth_ecp5 of $*"
	yosys -l $(@D)/$*.synth.log -q -p "read_slang -DSYNTHESIS $(FRONT_FILES) $(ECP5_CELLS) --top $(OOC_TOP_$*) $(OOC_ARGS_$*); \
	    synth_ecp5 -top $(OOC_TOP_$*) -json $@"

# nextpnr exits non-zero on a timing failure, so its log is judged here instead
define ooc_run
$(OOC_RUNS)/$(1).seed$(2).pass: $(OOC_DIR)/$(1).json
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "ooc-front: nextpnr-ecp5 of $(1) at $(OOC_FREQ) MHz, seed $(2)"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(OOC_FREQ) --seed $(2) \
	    --json $$< --log $(OOC_RUNS)/$(1).seed$(2).pnr.log > /dev/null 2>&1
	@grep -E "logic LUTs|(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D):" \
	    $(OOC_RUNS)/$(1).seed$(2).pnr.log | sort -u
	@awk -v want=$(OOC_FREQ) -v run=$(1).seed$(2) ' \
	    /Max frequency for clock/ { line = $$$$0; for (i = 1; i <= NF; i++) if ($$$$i == "MHz") { fmax = $$$$(i-1); break } } \
	    END { if (line == "") { print "ooc-front: " run ": no Fmax line in the log"; exit 1 } \
	          print "ooc-front: " run ": Fmax " fmax " MHz, target " want; exit !(fmax + 0 >= want) }' \
	    $(OOC_RUNS)/$(1).seed$(2).pnr.log
	@touch $$@
endef

$(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(eval $(call ooc_run,$(unit),$(seed)))))
