Line coverage of the complete image
===================================

``make coverage`` built the top-level testbench with Verilator's line
coverage at ``ed29341`` and ran the 29 scenarios of ``tests/cases/top_*.toml``
with it, three at a time. Every scenario passed, and all 58 data files (one
from each probe and one from each full run) were merged. The line coverage
of the RTL is 90.1% against the 90% that the release requires, so it passes
with little room.

The four reset scenarios (``tests/cases/reset_*.toml``) are not part of
this target, which is why the frame-pipeline reset lines of ``eth_tx`` and
``eth_rx`` show as uncovered. The flash engine is exercised only by its unit
test (``make spi-test``), not at the top level, so ``spi_flash.sv`` stays at
20.6%. The report of the run:

::

   merging 58 data files
   file                            lines    hit  percent
   rtl/common/cdc_fifo.sv             29     29   100.0%
   rtl/common/dual_port_ram.sv         5      5   100.0%
   rtl/common/multiplier.sv            4      4   100.0%
   rtl/common/pulse_sync.sv            7      7   100.0%
   rtl/common/reset_pipe.sv            2      2   100.0%
   rtl/common/reset_sync.sv            4      4   100.0%
   rtl/common/stream_register.sv      18     18   100.0%
   rtl/common/sync_bits.sv            10     10   100.0%
   rtl/eth/eth_rx.sv                  65     30    46.2%
   rtl/eth/eth_tx.sv                 113    105    92.9%
   rtl/eth/mac_rx.sv                  52     46    88.5%
   rtl/eth/mac_tx.sv                  66     65    98.5%
   rtl/eth/packet_buffer.sv           34     34   100.0%
   rtl/eth/ram_reader.sv              35     35   100.0%
   rtl/eth/report_buffer.sv          108    106    98.1%
   rtl/eth/rgmii_rx.sv                 4      4   100.0%
   rtl/eth/rgmii_tx.sv                 5      5   100.0%
   rtl/eth/rx_frame_fifo.sv           46     41    89.1%
   rtl/eth/rx_parser.sv              185    183    98.9%
   rtl/eth/settings_sync.sv           15     15   100.0%
   rtl/eth/stream_slice.sv            18     18   100.0%
   rtl/eth/tx_arbiter.sv              27     27   100.0%
   rtl/eth/udp_framer.sv              88     87    98.9%
   rtl/front/channelizer.sv          110    105    95.5%
   rtl/front/dc_iq_correct.sv         62     57    91.9%
   rtl/front/fft_stage.sv             87     82    94.3%
   rtl/front/polyphase_bank.sv       180    160    88.9%
   rtl/grid/accumulator.sv            86     85    98.8%
   rtl/grid/grid_array.sv             26     26   100.0%
   rtl/grid/ranker.sv                 79     79   100.0%
   rtl/grid/report_builder.sv        169    169   100.0%
   rtl/grid/scanner.sv               110    110   100.0%
   rtl/host/command_engine.sv        313    282    90.1%
   rtl/host/dwell_control.sv         174    172    98.9%
   rtl/host/dwell_datapath.sv         97     97   100.0%
   rtl/host/dwell_sequencer.sv       178    158    88.8%
   rtl/host/register_bus.sv           30     30   100.0%
   rtl/host/register_decode.sv        35     28    80.0%
   rtl/host/register_file.sv         139    134    96.4%
   rtl/host/restart_timer.sv          45     36    80.0%
   rtl/host/status_output.sv          18     18   100.0%
   rtl/search/bin_combiner.sv         72     72   100.0%
   rtl/search/delay_line.sv            2      2   100.0%
   rtl/search/dwell_timer.sv          84     84   100.0%
   rtl/search/requantizer.sv          33     33   100.0%
   rtl/search/sample_buffer.sv         6      6   100.0%
   rtl/search/search_engine.sv        58     58   100.0%
   rtl/search/segment_tree.sv         10      5    50.0%
   rtl/search/visit_scheduler.sv      32     32   100.0%
   rtl/snap/readback_packets.sv       65     65   100.0%
   rtl/snap/snapshot.sv               17     17   100.0%
   rtl/snap/snapshot_registers.sv     86     61    70.9%
   rtl/snap/snapshot_ring.sv         152    112    73.7%
   rtl/snap/sram_port.sv              29     29   100.0%
   rtl/spi/spi_control.sv            188    129    68.6%
   rtl/spi/spi_flash.sv              131     27    20.6%
   rtl/spi/spi_master.sv              53     50    94.3%
   rtl/stream/grid_stream.sv          68     68   100.0%
   rtl/stream/live_stream.sv          31     31   100.0%
   rtl/stream/packet_fifo.sv          19     19   100.0%
   rtl/stream/payload_reader.sv       48     48   100.0%
   rtl/stream/stream_settings.sv      22     19    86.4%
   rtl/top/adc_capture.sv             27     27   100.0%
   rtl/top/clock_supervisor.sv        33     33   100.0%
   rtl/top/deskew_training.sv        252    215    85.3%
   rtl/top/scanner_top.sv             20     20   100.0%
   rtl/top/second_counter.sv          22     22   100.0%
   rtl/top/timebase_dp.sv             19     19   100.0%
   rtl/top/timebase_ref.sv            28     28   100.0%
   total of rtl/                    4485   4039    90.1%
   largest uncovered regions (15 of 92)
     rtl/spi/spi_flash.sv:113-259  104 lines  busy          <= 1'b1;
     rtl/spi/spi_control.sv:151-189  25 lines  TARGET_FLASH_ADDRESS: value = {8'd0, flash_address};
     rtl/front/polyphase_bank.sv:26-48  15 lines  function automatic logic [64*18-1:0] lane_taps(input int lan
     rtl/host/command_engine.sv:381-394  14 lines  ADDRESS_RESET_CONTROL:    return TARGET_RESET_CONTROL;
     rtl/snap/snapshot_ring.sv:212-225  13 lines  cause[SOURCE_REGISTER] <= 1'b1;
     rtl/top/deskew_training.sv:64-76  12 lines  reg_answer_status <= OP_OK;
     rtl/eth/eth_rx.sv:203-214  12 lines  end else if (waiting) begin
     rtl/eth/eth_rx.sv:217-228  12 lines  reg_answer_data <= '0;
     rtl/host/restart_timer.sv:107-116  9 lines  reg_answer_status <= OP_OK;
     rtl/snap/snapshot_ring.sv:193-202  9 lines  if (command.stop) begin
     rtl/spi/spi_control.sv:108-115  8 lines  target         <= decoded;
     rtl/eth/eth_rx.sv:112-118  7 lines  end else if (pipeline_reset) begin
     rtl/eth/eth_tx.sv:116-122  7 lines  end else if (pipeline_reset) begin
     rtl/snap/snapshot_registers.sv:144-150  6 lines  case (offset)
     rtl/spi/spi_control.sv:94-100  7 lines  ADDRESS_FLASH_ADDRESS:   decoded = TARGET_FLASH_ADDRESS;
   line coverage 90.1%, required 90.0%: PASS
