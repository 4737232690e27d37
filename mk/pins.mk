# Pin plan check and the I/O-only place and route

PINS_DIR    := $(BUILD)/pins
PINS_LISTS  := $(filter-out rtl/front/% rtl/search/% rtl/grid/%,$(RTL_LISTS))
PINS_RTL     = $(shell cat $(PINS_LISTS)) rtl/top/io_only/standin_units.sv
PINS_CELLS   = $(shell yosys-config --datdir)/ecp5/cells_bb.v
PINS_DEVICE := --85k --package CABGA554 --speed 7
PINS_CHECK  := python3 tools/check_pins.py --plan doc/pin_plan.rst --ports $(PINS_DIR)/ports.json

.PHONY: pins pins-selftest pins-pnr

# port bits of scanner_top, elaborated from the RTL
$(PINS_DIR)/ports.json: $(RTL_LISTS) $(RTL_FILES)
	@mkdir -p $(PINS_DIR)
	@echo "pins: elaborating scanner_top for its ports"
	yosys -q -l $(PINS_DIR)/ports.log -p "read_slang -DSYNTHESIS $(RTL_FILES) $(PINS_CELLS) --top scanner_top; \
	    hierarchy -top scanner_top; write_json $@"

pins: $(PINS_DIR)/ports.json
	@echo "pins: checking constraints/scanner.lpf"
	$(PINS_CHECK) --lpf constraints/scanner.lpf

# Every bad input must fail, with the fault that its name announces.
pins-selftest: $(PINS_DIR)/ports.json
	@cases="$(wildcard tests/cases/pins_bad_*.lpf)"; \
	if [ -z "$$cases" ]; then echo "pins-selftest: no bad inputs found"; exit 1; fi; \
	for lpf in $$cases; do \
	    fault=$$(basename $$lpf .lpf); fault=$${fault#pins_bad_}; \
	    log=$(PINS_DIR)/selftest_$$fault.log; \
	    if $(PINS_CHECK) --lpf $$lpf > $$log 2>&1; then \
	        echo "pins-selftest: $$lpf passed the check"; exit 1; fi; \
	    if ! grep -q "^FAIL $$fault:" $$log; then \
	        echo "pins-selftest: $$lpf failed without a $$fault fault"; cat $$log; exit 1; fi; \
	    echo "pins-selftest: $$lpf caught ($$(grep -m1 "^FAIL $$fault:" $$log))"; \
	done; \
	echo "pins-selftest: all $$(echo $$cases | wc -w) bad inputs caught"

# synthesis with empty signal-path units and every other unit real, pack,
# then place and route
$(PINS_DIR)/io_only.json: $(PINS_LISTS) $(shell cat $(PINS_LISTS) 2>/dev/null) rtl/top/io_only/standin_units.sv
	@mkdir -p $(PINS_DIR)
	@echo "pins-pnr: synth_ecp5 of the I/O-only top level"
	yosys -q -l $(PINS_DIR)/io_only_synth.log -p "read_slang -DSYNTHESIS $(PINS_RTL) $(PINS_CELLS) --top scanner_top; \
	    synth_ecp5 -top scanner_top -json $@"

pins-pnr: $(PINS_DIR)/io_only.json
	@echo "pins-pnr: pack"
	nextpnr-ecp5 $(PINS_DEVICE) --lpf constraints/scanner.lpf --json $< --pack-only \
	    --log $(PINS_DIR)/io_only_pack.log > /dev/null 2>&1 || { tail -20 $(PINS_DIR)/io_only_pack.log; exit 1; }
	@echo "pins-pnr: place and route"
	nextpnr-ecp5 $(PINS_DEVICE) --lpf constraints/scanner.lpf --json $< --seed 1 \
	    --write $(PINS_DIR)/io_only_routed.json --textcfg $(PINS_DIR)/io_only.config \
	    --log $(PINS_DIR)/io_only_pnr.log > /dev/null 2>&1 || { tail -20 $(PINS_DIR)/io_only_pnr.log; exit 1; }
	@grep -E "Max frequency for clock" $(PINS_DIR)/io_only_pnr.log | tail -n 4
	python3 tools/check_pins.py --routed $(PINS_DIR)/io_only_routed.json
