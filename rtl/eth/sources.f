rtl/eth/crc32_pkg.sv
rtl/eth/dp16kd_cell.sv
rtl/eth/settings_sync.sv
rtl/eth/ram_reader.sv
rtl/eth/packet_buffer.sv
rtl/eth/report_buffer.sv
rtl/eth/udp_framer.sv
rtl/eth/tx_arbiter.sv
rtl/eth/stream_slice.sv
rtl/eth/mac_tx.sv
rtl/eth/rgmii_tx.sv
rtl/eth/eth_tx.sv
rtl/eth/rgmii_rx.sv
rtl/eth/mac_rx.sv
rtl/eth/gray_decode_check.sv
rtl/eth/rx_frame_fifo.sv
rtl/eth/rx_parser.sv
rtl/eth/eth_rx.sv
