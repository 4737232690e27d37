# Record commit, Ethernet resets and report latency under load

ETH_VERIFY_DIR   := $(BUILD)/eth_verify
ETH_VERIFY_SIM   := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2
ETH_VERIFY_FILES  = $(shell cat rtl/common/sources.f rtl/eth/sources.f) sim/ecp5/ODDRX1F.sv sim/ecp5/IDDRX1F.sv \
                     sim/ecp5/DELAYG.sv

# each run: testbench, options and the checks that a planted wrong
# expectation must make fail
ETH_VERIFY_RUNS := eth_commit eth_resets eth_load

eth_verify_tb_eth_commit     := eth_commit
eth_verify_args_eth_commit   :=
eth_verify_plants_eth_commit := whole content sequence order latency reset_ready first_cycle dropped stopped
eth_verify_tb_eth_resets     := eth_resets
eth_verify_args_eth_resets   := +scenario=resets
eth_verify_plants_eth_resets := whole content sequence order latency reset_ready first_cycle wait_frame counters
eth_verify_tb_eth_load       := eth_resets
eth_verify_args_eth_load     := +scenario=load
eth_verify_plants_eth_load   := budget latency

.PHONY: eth-verify

define eth_verify_build
$(ETH_VERIFY_DIR)/$(1)/tb: $(ETH_VERIFY_FILES) tb/unit/$(1)/tb_$(1).sv mk/eth_verify.mk
	@mkdir -p $$(@D)
	@echo "eth-verify: verilating tb_$(1)"
	@$(ETH_VERIFY_SIM) --top-module tb_$(1) -Mdir $$(@D) -o tb $(ETH_VERIFY_FILES) tb/unit/$(1)/tb_$(1).sv \
	    > $$(@D)/verilate.log 2>&1 || { grep -E "%Error" $$(@D)/verilate.log | head -n 20; exit 1; }
endef

$(foreach test,eth_commit eth_resets,$(eval $(call eth_verify_build,$(test))))

# A run passes on its own summary and a clean exit. A planted run passes
# when it fails and its planted check fails a different number of times
# than in the plain run, so a check that already fails on the RTL is still
# shown to react to its expectation.
define eth_verify_run
run=$(1); bin=$(ETH_VERIFY_DIR)/$(eth_verify_tb_$(1))/tb; args="$(eth_verify_args_$(1))"; \
out=$(ETH_VERIFY_DIR)/$(1); mkdir -p $$out; \
echo "eth-verify: run $$run"; \
timeout 900 $$bin +name=$$run $$args > $$out/run.log 2>&1; status=$$?; \
grep -E "^$$run: (phase|FAIL|check )|longest|judged" $$out/run.log | head -n 60 | sed "s/^/  /"; \
if [ $$status -eq 0 ] && grep -Eq "^$$run: [1-9][0-9]* checks passed, 0 failed$$" $$out/run.log \
    && grep -q "^$$run: PASS$$" $$out/run.log; then \
    echo "eth-verify: $$run PASS"; passed=$$((passed + 1)); \
else echo "eth-verify: $$run FAIL (status $$status)"; failed=$$((failed + 1)); fi; \
for plant in $(eth_verify_plants_$(1)); do \
    timeout 900 $$bin +name=$$run $$args +plant=$$plant > $$out/plant_$$plant.log 2>&1; status=$$?; \
    plain=$$(sed -n "s/^$$run: check $$plant: [0-9]* passed, \([0-9]*\) failed$$/\1/p" $$out/run.log); \
    planted=$$(sed -n "s/^$$run: check $$plant: [0-9]* passed, \([0-9]*\) failed$$/\1/p" $$out/plant_$$plant.log); \
    if [ $$status -ne 0 ] && [ -n "$$planted" ] && [ "$$planted" -gt 0 ] && [ "$$planted" != "$$plain" ]; then \
        echo "eth-verify: $$run self-test $$plant PASS, $$planted failed against $${plain:-none}"; \
        passed=$$((passed + 1)); \
    else echo "eth-verify: $$run self-test $$plant FAIL, the planted expectation was not caught"; \
        failed=$$((failed + 1)); fi; \
done;
endef

eth-verify: $(ETH_VERIFY_DIR)/eth_commit/tb $(ETH_VERIFY_DIR)/eth_resets/tb
	@passed=0; failed=0; \
	$(foreach run,$(ETH_VERIFY_RUNS),$(call eth_verify_run,$(run))) \
	echo "eth-verify: $$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "eth-verify: PASS"; else echo "eth-verify: FAIL"; exit 1; fi

# lint of the two testbenches with the RTL they drive
.PHONY: lint-eth-verify

lint-eth-verify:
	@for test in eth_commit eth_resets; do \
	    echo "lint-eth-verify: verilator -Wall on tb_$$test"; \
	    verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module tb_$$test $(ETH_VERIFY_FILES) \
	        tb/unit/$$test/tb_$$test.sv || exit 1; \
	done
	@echo "lint-eth-verify: ok"
