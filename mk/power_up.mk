# Power-up with random flop values

POWER_UP_DIR  ?= $(BUILD)/tb-random
POWER_UP_JOBS ?= 4

.PHONY: tb-power-up

# The testbench is built again with every flop that has no initial value
# started at random, and powers up on twelve seeds. Each seed must send no
# stream packet and read SNAP_STOP_ADDRESS one past the last word written at
# the SRAM pins. The run with every flop at 0 must pass, and the planted
# stream and stop address must fail.
tb-power-up:
	@$(MAKE) --no-print-directory tb-build RANDOM_INIT=1 TB_DIR=$(POWER_UP_DIR)
	$(PYTHON) tb/top/power_up_test.py --binary $(POWER_UP_DIR)/Vtb_top --build $(POWER_UP_DIR)/power-up \
	    --jobs $(POWER_UP_JOBS)
