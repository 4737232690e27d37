# Pin timing of the external interfaces from a routed design

IO_BUDGET_DIR    := $(BUILD)/io-budget
IO_BUDGET_CHECK  := python3 tools/io_budget.py
IO_BUDGET_CASES  := tests/cases/io_budget
IO_BUDGET_DEVICE := --85k --package CABGA554 --speed 7

.PHONY: io-budget io-budget-selftest

# Figures of a routed image, by default the seed of make pnr.
io-budget: ROUTED ?= $(BUILD)/pnr/seed$(SEED)/routed.json
io-budget: REPORT ?= $(dir $(ROUTED))report.json
io-budget:
	@mkdir -p $(IO_BUDGET_DIR)
	@echo "io-budget: $(ROUTED)"
	set -o pipefail; $(IO_BUDGET_CHECK) --routed $(ROUTED) --report $(REPORT) --lpf constraints/scanner.lpf \
	    --write $(IO_BUDGET_DIR)/figures.json | tee $(IO_BUDGET_DIR)/io_budget.log

# Route the test circuit on the scanner's own sites.
$(IO_BUDGET_DIR)/circuit/routed.json: $(IO_BUDGET_CASES)/io_budget_top.sv $(IO_BUDGET_CASES)/io_budget_top.lpf
	@mkdir -p $(dir $@)
	@echo "io-budget-selftest: routing the test circuit"
	yosys -q -l $(dir $@)synth.log -p "read_slang $< $$(yosys-config --datdir)/ecp5/cells_bb.v \
	    --top io_budget_top; synth_ecp5 -top io_budget_top -json $(dir $@)circuit.json"
	nextpnr-ecp5 $(IO_BUDGET_DEVICE) --lpf $(IO_BUDGET_CASES)/io_budget_top.lpf --json $(dir $@)circuit.json \
	    --seed 1 --write $@.tmp --report $(dir $@)report.json --detailed-timing-report \
	    --log $(dir $@)pnr.log > /dev/null 2>&1 || { tail -20 $(dir $@)pnr.log; exit 1; }
	mv $@.tmp $@

# Every good copy must pass, and every bad copy must fail with the fault
# that its name announces, up to the first hyphen.
io-budget-selftest: $(IO_BUDGET_DIR)/circuit/routed.json
	@rm -rf $(IO_BUDGET_DIR)/cases
	python3 $(IO_BUDGET_CASES)/make_cases.py --routed $< --report $(dir $<)report.json \
	    --lpf $(IO_BUDGET_CASES)/io_budget_top.lpf --out $(IO_BUDGET_DIR)/cases
	@cases="$(IO_BUDGET_DIR)/cases/*_routed.json"; \
	set -- $$cases; if [ ! -f "$$1" ]; then echo "io-budget-selftest: no test inputs written"; exit 1; fi; \
	for routed in $$cases; do \
	    name=$$(basename $$routed _routed.json); \
	    log=$(IO_BUDGET_DIR)/cases/$$name.log; \
	    $(IO_BUDGET_CHECK) --routed $$routed --report $${routed%_routed.json}_report.json \
	        --lpf $${routed%_routed.json}.lpf > $$log 2>&1; \
	    status=$$?; \
	    case $$name in \
	    good_*) \
	        if [ $$status -ne 0 ]; then echo "io-budget-selftest: $$name failed"; cat $$log; exit 1; fi; \
	        echo "io-budget-selftest: $$name passed ($$(tail -n 1 $$log))";; \
	    bad_*) \
	        fault=$${name#bad_}; fault=$${fault%%-*}; \
	        if [ $$status -eq 0 ]; then echo "io-budget-selftest: $$name passed the check"; cat $$log; exit 1; fi; \
	        if ! grep -q "\[$$fault\]" $$log; then \
	            echo "io-budget-selftest: $$name failed without a $$fault fault"; cat $$log; exit 1; fi; \
	        echo "io-budget-selftest: $$name caught ($$(grep -m1 "\[$$fault\]" $$log | cut -c1-120))";; \
	    *) echo "io-budget-selftest: $$name is neither good nor bad"; exit 1;; \
	    esac; \
	done
	@log=$(IO_BUDGET_DIR)/cases/missing_file.log; \
	if $(IO_BUDGET_CHECK) --routed $(IO_BUDGET_DIR)/absent.json --report $(IO_BUDGET_DIR)/absent.json \
	    > $$log 2>&1 || ! grep -q "\[missing_file\]" $$log; then \
	    echo "io-budget-selftest: a missing routed design was not reported"; cat $$log; exit 1; fi; \
	echo "io-budget-selftest: missing routed design caught ($$(grep -m1 "\[missing_file\]" $$log))"
	@log=$(IO_BUDGET_DIR)/cases/missing_trellis.log; \
	if $(IO_BUDGET_CHECK) --routed $< --report $(dir $<)report.json --trellis $(IO_BUDGET_DIR)/absent \
	    > $$log 2>&1 || ! grep -q "\[missing_file\]" $$log; then \
	    echo "io-budget-selftest: a missing timing database was not reported"; cat $$log; exit 1; fi; \
	echo "io-budget-selftest: missing timing database caught ($$(grep -m1 "\[missing_file\]" $$log))"
	@echo "io-budget-selftest: all inputs judged as expected"
