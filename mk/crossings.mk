# Clock-domain crossing check of the routed design

CROSSINGS_DIR    := $(BUILD)/crossings
CROSSINGS_CHECK  := python3 tools/check_crossings.py --lpf constraints/scanner.lpf
CROSSINGS_DEVICE := --85k --package CABGA554 --speed 7
CROSSINGS_COMMON := rtl/common/scanner_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/common/pulse_sync.sv \
                    rtl/common/cdc_fifo.sv

.PHONY: crossings crossings-selftest crossings-io crossings-cases

# Check the routed image of one seed, as written by make pnr.
crossings:
	@mkdir -p $(CROSSINGS_DIR)
	@echo "crossings: seed $(SEED)"
	set -o pipefail; $(CROSSINGS_CHECK) --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
	    --report $(BUILD)/pnr/seed$(SEED)/report.json | tee $(CROSSINGS_DIR)/seed$(SEED).log

# Route the dual-clock FIFO alone, once with LUT RAM and once with block
# RAM, with its clock ports renamed to two clocks of the image. The other
# pins of this test circuit are left to the placer.
$(CROSSINGS_DIR)/fifo%/routed.json: $(CROSSINGS_COMMON)
	@mkdir -p $(dir $@)
	@echo "crossings-selftest: routing a FIFO with ADDR_BITS=$*"
	yosys -q -l $(dir $@)synth.log -p "read_slang $(CROSSINGS_COMMON) --top cdc_fifo \
	    -G DATA_BITS=4 -G ADDR_BITS=$*; hierarchy -top cdc_fifo; \
	    cd cdc_fifo; rename wr_clk adc_clk; rename rd_clk clk_dp; cd; \
	    synth_ecp5 -top cdc_fifo -json $(dir $@)fifo.json"
	printf 'FREQUENCY PORT "adc_clk" 32 MHZ;\nFREQUENCY PORT "clk_dp" 96 MHZ;\n' > $(dir $@)fifo.lpf
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --lpf $(dir $@)fifo.lpf --lpf-allow-unconstrained \
	    --json $(dir $@)fifo.json --seed 1 --write $@.tmp --report $(dir $@)report.json \
	    --detailed-timing-report --log $(dir $@)pnr.log > /dev/null 2>&1 \
	    || { tail -20 $(dir $@)pnr.log; exit 1; }
	mv $@.tmp $@

# Route the LUT RAM FIFO again with no global promotion, which leaves both
# clocks on general fabric from their pins.
$(CROSSINGS_DIR)/fabric4/routed.json: $(CROSSINGS_DIR)/fifo4/routed.json
	@mkdir -p $(dir $@)
	@echo "crossings-selftest: routing the FIFO with ADDR_BITS=4 without global clocks"
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --lpf $(CROSSINGS_DIR)/fifo4/fifo.lpf --lpf-allow-unconstrained \
	    --no-promote-globals --json $(CROSSINGS_DIR)/fifo4/fifo.json --seed 1 --write $@.tmp \
	    --report $(dir $@)report.json --detailed-timing-report --log $(dir $@)pnr.log > /dev/null 2>&1 \
	    || { tail -20 $(dir $@)pnr.log; exit 1; }
	mv $@.tmp $@

# Write the test inputs again from the three routed FIFOs.
crossings-cases: $(CROSSINGS_DIR)/fifo4/routed.json $(CROSSINGS_DIR)/fifo9/routed.json \
        $(CROSSINGS_DIR)/fabric4/routed.json
	python3 tests/cases/crossings_cases.py --lut-ram $(CROSSINGS_DIR)/fifo4 --block-ram $(CROSSINGS_DIR)/fifo9 \
	    --fabric-clock $(CROSSINGS_DIR)/fabric4 --out tests/cases

# Every good input must pass, and every bad input must fail with the fault
# that its name announces, up to the first hyphen. The FIFO with its clocks
# on fabric must fail on a clock pip without a figure, because the database
# has no class for the pips that bring a fabric wire to a slice clock.
crossings-selftest: $(CROSSINGS_DIR)/fifo4/routed.json $(CROSSINGS_DIR)/fifo9/routed.json \
        $(CROSSINGS_DIR)/fabric4/routed.json
	@set -o pipefail; \
	for routed in $(CROSSINGS_DIR)/fifo4/routed.json $(CROSSINGS_DIR)/fifo9/routed.json; do \
	    echo "crossings-selftest: $$routed"; \
	    $(CROSSINGS_CHECK) --routed $$routed --report $$(dirname $$routed)/report.json \
	        | sed 's/^/  /' || { echo "crossings-selftest: routed FIFO failed the check"; exit 1; }; \
	done
	@log=$(CROSSINGS_DIR)/selftest_fabric_routed.log; \
	if $(CROSSINGS_CHECK) --routed $(CROSSINGS_DIR)/fabric4/routed.json --report $(CROSSINGS_DIR)/fabric4/report.json \
	    > $$log 2>&1 || ! grep -q "\[fabric_clock_pip\]" $$log; then \
	    echo "crossings-selftest: the FIFO routed on fabric clocks was not failed for a clock pip"; cat $$log; exit 1; fi; \
	echo "crossings-selftest: fabric-routed FIFO caught ($$(grep -m1 "\[fabric_clock_pip\]" $$log))"
	@cases="$(wildcard tests/cases/crossings_*_routed.json)"; \
	if [ -z "$$cases" ]; then echo "crossings-selftest: no test inputs found"; exit 1; fi; \
	for routed in $$cases; do \
	    name=$$(basename $$routed _routed.json); name=$${name#crossings_}; \
	    log=$(CROSSINGS_DIR)/selftest_$$name.log; \
	    $(CROSSINGS_CHECK) --routed $$routed --report $${routed%_routed.json}_report.json > $$log 2>&1; \
	    status=$$?; \
	    case $$name in \
	    good_*) \
	        if [ $$status -ne 0 ]; then echo "crossings-selftest: $$routed failed"; cat $$log; exit 1; fi; \
	        echo "crossings-selftest: $$name passed ($$(tail -n 1 $$log))";; \
	    bad_*) \
	        fault=$${name#bad_}; fault=$${fault%%-*}; \
	        if [ $$status -eq 0 ]; then echo "crossings-selftest: $$routed passed the check"; exit 1; fi; \
	        if ! grep -q "\[$$fault\]" $$log; then \
	            echo "crossings-selftest: $$routed failed without a $$fault fault"; cat $$log; exit 1; fi; \
	        echo "crossings-selftest: $$name caught ($$(grep -m1 "\[$$fault\]" $$log | tr -s ' '))";; \
	    *) echo "crossings-selftest: $$routed is neither good nor bad"; exit 1;; \
	    esac; \
	done
	@log=$(CROSSINGS_DIR)/selftest_missing_file.log; \
	if $(CROSSINGS_CHECK) --routed $(CROSSINGS_DIR)/absent.json --report $(CROSSINGS_DIR)/absent.json > $$log 2>&1 \
	    || ! grep -q "\[missing_file\]" $$log; then \
	    echo "crossings-selftest: a missing routed design was not reported"; cat $$log; exit 1; fi; \
	echo "crossings-selftest: missing_file caught ($$(grep -m1 "\[missing_file\]" $$log))"
	@log=$(CROSSINGS_DIR)/selftest_missing_database.log; \
	if $(CROSSINGS_CHECK) --routed tests/cases/crossings_good_pointers_routed.json \
	    --report tests/cases/crossings_good_pointers_report.json --timing-database $(CROSSINGS_DIR)/absent \
	    > $$log 2>&1 || ! grep -q "\[missing_file\]" $$log; then \
	    echo "crossings-selftest: a missing timing database was not reported"; cat $$log; exit 1; fi; \
	echo "crossings-selftest: missing timing database caught ($$(grep -m1 "\[missing_file\]" $$log))"
	@echo "crossings-selftest: all inputs judged as expected"

# Synthesize, place and route the I/O-only top level of make pins-pnr again,
# with a timing report. It holds every crossing of the image, because only
# the clk_dp units of the signal path are stand-ins.
CROSSINGS_IO_LISTS := $(filter-out rtl/front/% rtl/search/% rtl/grid/%,$(RTL_LISTS))

$(CROSSINGS_DIR)/io_only/io_only.json: $(CROSSINGS_IO_LISTS) $(shell cat $(CROSSINGS_IO_LISTS) 2>/dev/null) \
        rtl/top/io_only/standin_units.sv
	@mkdir -p $(dir $@)
	@echo "crossings-io: synth_ecp5 of the I/O-only top level"
	yosys -q -l $(dir $@)synth.log -p "read_slang -DSYNTHESIS $$(cat $(CROSSINGS_IO_LISTS) | tr '\n' ' ') \
	    rtl/top/io_only/standin_units.sv $$(yosys-config --datdir)/ecp5/cells_bb.v --top scanner_top; \
	    synth_ecp5 -top scanner_top -json $@"

crossings-io: $(CROSSINGS_DIR)/io_only/io_only.json
	@echo "crossings-io: place and route with a timing report"
	nextpnr-ecp5 $(CROSSINGS_DEVICE) --lpf constraints/scanner.lpf --json $< --seed 1 \
	    --write $(CROSSINGS_DIR)/io_only/routed.json --report $(CROSSINGS_DIR)/io_only/report.json \
	    --detailed-timing-report --log $(CROSSINGS_DIR)/io_only/pnr.log > /dev/null 2>&1 \
	    || { tail -20 $(CROSSINGS_DIR)/io_only/pnr.log; exit 1; }
	set -o pipefail; $(CROSSINGS_CHECK) --routed $(CROSSINGS_DIR)/io_only/routed.json \
	    --report $(CROSSINGS_DIR)/io_only/report.json | tee $(CROSSINGS_DIR)/io_only/check.log
