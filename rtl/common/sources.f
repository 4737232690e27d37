rtl/common/scanner_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/reset_pipe.sv
rtl/common/pulse_sync.sv
rtl/common/stream_register.sv
rtl/common/stream_register_pair.sv
rtl/common/cdc_fifo.sv
rtl/common/dual_port_ram.sv
rtl/common/multiplier.sv
