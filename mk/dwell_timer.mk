# Dwell timer: event strobes against loads around block boundaries

TIMER_BUILD := $(BUILD)/dwell_timer
TIMER_PKG   := rtl/common/scanner_pkg.sv rtl/gen/scanner_consts_pkg.sv rtl/search/search_pkg.sv
TIMER_TB    := tb/unit/dwell_timer/tb_dwell_timer.sv
TIMER_SIM   := verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
               --top-module tb_dwell_timer

# The planted fault lets a load in the clock before a boundary step leave
# the cut flag set, so end_issue rises for a start that the load cancels.
TIMER_FAULT_FROM := cut_due <= !rst \&\& in_dwell \&\& position_last \&\& armed \&\& !dwell_load;
TIMER_FAULT_TO   := cut_due <= !rst \&\& in_dwell \&\& position_last \&\& armed;

.PHONY: dwell-timer-test dwell-timer-selftest

# CI runs both with the dwell-control chain
dwell-control-test: dwell-timer-test dwell-timer-selftest

$(TIMER_BUILD)/tb/tb: $(TIMER_PKG) rtl/search/dwell_timer.sv $(TIMER_TB) mk/dwell_timer.mk
	@mkdir -p $(@D)
	@echo "dwell-timer: verilating the testbench"
	@$(TIMER_SIM) -Mdir $(@D) -o tb $(TIMER_PKG) rtl/search/dwell_timer.sv $(TIMER_TB) > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "dwell-timer: build failed"; exit 1; }

dwell-timer-test: $(TIMER_BUILD)/tb/tb
	@echo "dwell-timer: run"
	@bash tb/unit/dwell_timer/run.sh $< $(TIMER_BUILD)/run.log

# plant the fault in a copy and check that the sed changed exactly that line
$(TIMER_BUILD)/fault/dwell_timer.sv: rtl/search/dwell_timer.sv mk/dwell_timer.mk
	@mkdir -p $(@D)
	@rm -f $@
	@echo "dwell-timer-selftest: dropping !dwell_load from the cut flag"
	@sed 's/$(TIMER_FAULT_FROM)/$(TIMER_FAULT_TO)/' $< > $@.tmp
	@diff $< $@.tmp | grep -c "^>" | grep -qx 1 && grep -qF '$(subst \&,&,$(TIMER_FAULT_TO))' $@.tmp \
	    || { echo "dwell-timer-selftest: the fault was not planted"; exit 1; }
	@mv $@.tmp $@

$(TIMER_BUILD)/fault/tb: $(TIMER_PKG) $(TIMER_BUILD)/fault/dwell_timer.sv $(TIMER_TB)
	@echo "dwell-timer-selftest: verilating the testbench on the faulty copy"
	@$(TIMER_SIM) -Mdir $(@D)/obj -o ../tb $(TIMER_PKG) $(TIMER_BUILD)/fault/dwell_timer.sv $(TIMER_TB) \
	    > $(@D)/verilate.log 2>&1 \
	    || { grep -E "%Error" $(@D)/verilate.log | head -n 20; echo "dwell-timer-selftest: build failed"; exit 1; }

# The run must fail, and the testbench's own checks must fail, not only the
# RTL assertions.
dwell-timer-selftest: $(TIMER_BUILD)/fault/tb
	@echo "dwell-timer-selftest: run on the faulty copy, which must fail"
	@if bash tb/unit/dwell_timer/run.sh $< $(TIMER_BUILD)/fault/run.log; then \
	    echo "dwell-timer-selftest: FAIL, the fault passed"; exit 1; fi
	@grep -Eq "^dwell_timer: [0-9]+ checks passed, [1-9][0-9]* failed$$" $(TIMER_BUILD)/fault/run.log \
	    || { echo "dwell-timer-selftest: FAIL, no check of the testbench caught the fault"; exit 1; }
	@echo "dwell-timer-selftest: PASS, the fault was caught"
