# Device models and the unit tests of the SPI masters and deskew training

DEVICES_BUILD  := $(BUILD)/devices
DEVICES_MODELS := tb/models/spi_timing_checks.sv tb/models/adc_spi_model.sv tb/models/tuner_model.sv \
                  tb/models/spi_flash_model.sv tb/models/adc_lane_model.sv
DEVICES_RUN    := tb/models/run_bench.sh
DEVICES_FLAGS  := --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2

MODELS_BENCH := sim/ecp5/DELAYF.sv sim/ecp5/IDDRX1F.sv $(DEVICES_MODELS) tb/models/tb_models.sv
SPI_BENCH    := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/host/command_pkg.sv \
                $(shell cat rtl/spi/sources.f 2>/dev/null) sim/ecp5/USRMCLK.sv $(DEVICES_MODELS) tb/unit/spi/tb_spi.sv
DESKEW_BENCH := rtl/common/scanner_pkg.sv rtl/host/command_pkg.sv rtl/common/sync_bits.sv \
                rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/cdc_fifo.sv \
                $(shell cat rtl/spi/sources.f 2>/dev/null) sim/ecp5/USRMCLK.sv sim/ecp5/IDDRX1F.sv \
                sim/ecp5/DELAYF.sv rtl/top/deskew_training.sv rtl/top/adc_capture.sv $(DEVICES_MODELS) \
                tb/unit/deskew/tb_deskew.sv

.PHONY: devices-test models-test spi-test deskew-test

devices-test: models-test spi-test deskew-test

# one testbench build each
define devices_bench
$(DEVICES_BUILD)/$(1)/tb: $(2) mk/devices_test.mk
	@mkdir -p $$(@D)
	@echo "$(1): verilating tb_$(1)"
	@verilator $(DEVICES_FLAGS) --top-module tb_$(1) -Mdir $$(@D)/obj -o ../tb $(2) > $$(@D)/verilate.log 2>&1 \
	    || { grep -E -A3 "%Error" $$(@D)/verilate.log | head -n 20; echo "$(1): FAIL, the build failed"; exit 1; }
endef

$(eval $(call devices_bench,models,$(MODELS_BENCH)))
$(eval $(call devices_bench,spi,$(SPI_BENCH)))
$(eval $(call devices_bench,deskew,$(DESKEW_BENCH)))

# The models must catch every planted violation themselves, widen no eye,
# and stop the run when built to fail on a violation.
models-test: $(DEVICES_BUILD)/models/tb
	@$(DEVICES_RUN) models $< $(DEVICES_BUILD)/models \
	    "bad_eye=^models: FAIL lane 3 eye 49 to 73, expected 50 to 73$$" \
	    "fatal_violation=adc_fatal: VIOLATION frame of 25 bits"

spi-test: $(DEVICES_BUILD)/spi/tb
	@$(DEVICES_RUN) spi $< $(DEVICES_BUILD)/spi \
	    "bad_id=^spi: FAIL flash ID: 0x0083 reads 0x005e4018, expected 0x005e4019$$" \
	    "bad_order=^spi: FAIL ADC_SETUP\[0\.\.4\] sent in order$$" \
	    "bad_lock=^spi: FAIL write: write 0x0081 status OP_VALUE_REFUSED, expected OP_OK$$" \
	    "bad_reset=^spi: FAIL access during reset answered OP_DOMAIN_IN_RESET$$" \
	    "bad_busy=^spi: FAIL command while busy: write 0x0081 status OP_BUSY, expected OP_OK$$" \
	    "bad_tuner=^spi: FAIL tuner word 0x12345678$$" \
	    "bad_program=^spi: FAIL page 0x400200 programmed from the buffer$$" \
	    "bad_refusal=^spi: FAIL FLASH_STATUS 0x[0-9a-f]+ after the ignored erase"

deskew-test: $(DEVICES_BUILD)/deskew/tb
	@$(DEVICES_RUN) deskew $< $(DEVICES_BUILD)/deskew \
	    "bad_eye=^deskew: FAIL start-up: lane 3 code 61 outside its eye 79 to 103$$" \
	    "bad_failed=^deskew: FAIL DESKEW_STATUS 0x0200 with lane 9 dead$$" \
	    "bad_data=^deskew: FAIL ordinary data after training: [0-9]+ errors in [0-9]+ samples$$" \
	    "bad_reload=^deskew: FAIL lane 0 cell code 40 after the reset, expected 37$$"
