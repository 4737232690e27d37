// Ethernet receive

module eth_rx #(
  parameter int FIFO_BITS = 11,
  parameter int ECHO_BITS = 11
) (
  // RGMII receive
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        rx_pipeline_reset,

  // register slave for RX_FRAMES and RX_ERRORS, with rx_hold set in clk_ref
  // while the clk_rx reset source (power-up or PHY reset) is held
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        rx_hold,
  input  logic        reg_request_valid,
  input  logic [1:0]  reg_request_kind,
  input  logic [15:0] reg_request_address,
  input  logic [31:0] reg_request_data,
  output logic        reg_answer_valid,
  output logic [2:0]  reg_answer_status,
  output logic [31:0] reg_answer_data,

  // addresses, held in clk_eth by the command engine
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] device_port,

  // command datagrams
  output logic        command_valid,
  output logic [7:0]  command_data,
  output logic        command_last,
  input  logic        command_ready,
  output logic [15:0] command_length,
  output logic [47:0] command_source_mac,
  output logic [31:0] command_source_ip,
  output logic [15:0] command_source_port,

  // ARP reply to eth_tx
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_done,

  // ICMP echo reply to eth_tx
  output logic        echo_valid,
  output logic [7:0]  echo_data,
  output logic        echo_last,
  input  logic        echo_ready,
  output logic [15:0] echo_length,
  output logic [47:0] echo_mac,
  output logic [31:0] echo_ip,
  input  logic        echo_done,

  // counts in clk_rx, cleared by power-up and the PHY reset only
  output logic [31:0] rx_frames,
  output logic [31:0] rx_errors,

  // counts in clk_eth, from power-up
  output logic [31:0] rx_overflows,
  output logic [31:0] rx_dropped,
  output logic [31:0] replies_dropped
);

  // addresses in clk_eth
  logic [47:0] local_mac;
  logic [31:0] local_ip;
  logic [15:0] local_port;

  // register the addresses, which the command engine holds in clk_eth
  always_ff @(posedge clk_eth)
    {local_mac, local_ip, local_port} <= {device_mac, device_ip, device_port};

  // pins to bytes
  logic [7:0] rxd;
  logic       rx_dv, rx_er;

  rgmii_rx pins (
    .clk_rx       (clk_rx),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rxd          (rxd),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er)
  );

  // Reset the receive pipeline between frames when clk_eth asks. The
  // request waits until the MAC has seen the end of the frame, so only a
  // frame that has not started yet is lost.
  logic       pipeline_request, reset_pending, pipeline_reset, rst_pipeline, mac_idle;
  logic [1:0] reset_count;

  pulse_sync pipeline_sync (
    .src_clk   (clk_eth),
    .src_rst   (rst_eth),
    .src_pulse (rx_pipeline_reset),
    .dst_clk   (clk_rx),
    .dst_rst   (rst_rx),
    .dst_pulse (pipeline_request)
  );

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      reset_pending  <= 1'b0;
      pipeline_reset <= 1'b0;
    end else if (pipeline_reset) begin
      reset_count <= reset_count + 1'b1;
      if (reset_count == 2'd3) pipeline_reset <= 1'b0;
    end else if (reset_pending && mac_idle) begin
      reset_pending  <= 1'b0;
      pipeline_reset <= 1'b1;
      reset_count    <= '0;
    end else if (pipeline_request) begin
      reset_pending <= 1'b1;
    end
  end

  // register the pipeline reset, so its fan-out starts at a flop
  initial rst_pipeline = 1'b1;

  always_ff @(posedge clk_rx)
    rst_pipeline <= rst_rx || pipeline_reset;

  logic       byte_valid, byte_last, byte_good;
  logic [7:0] byte_data;

  mac_rx mac (
    .clk         (clk_rx),
    .rst         (rst_pipeline),
    .rst_counts  (rst_rx),
    .rxd         (rxd),
    .rx_dv       (rx_dv),
    .rx_er       (rx_er),
    .out_valid   (byte_valid),
    .out_data    (byte_data),
    .out_last    (byte_last),
    .out_good    (byte_good),
    .idle        (mac_idle),
    .frames_good (rx_frames),
    .frames_bad  (rx_errors)
  );

  // Read RX_FRAMES and RX_ERRORS from clk_ref. A read toggles a request into
  // clk_rx, which copies both counts into a held bus and toggles back. The
  // toggles are set only at power-up, like those of pulse_sync.
  localparam logic [1:0]  KIND_READ       = 2'd0;
  localparam logic [2:0]  STATUS_OK       = 3'd0;
  localparam logic [2:0]  STATUS_IN_RESET = 3'd1;
  localparam logic [2:0]  STATUS_NO_REG   = 3'd3;
  localparam logic [15:0] ADDRESS_FRAMES  = 16'h0070;
  localparam logic [15:0] ADDRESS_ERRORS  = 16'h0071;

  logic        request_toggle, answer_toggle, request_rx, answer_ref;
  logic [31:0] held_frames, held_errors;

  initial begin
    request_toggle = 1'b0;
    answer_toggle  = 1'b0;
  end

  sync_bits #(.WIDTH(1)) sync_request (
    .clk (clk_rx),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_rx)
  );

  // The copy is answered even during a clk_rx reset, so a read just after
  // the hold ends returns the counts as they are after the reset. The
  // answer follows the request without an enable, so the copy's enable
  // LUT can sit beside the held counts, away from the synchronizer.
  always_ff @(posedge clk_rx) begin
    answer_toggle <= request_rx;
    if (request_rx != answer_toggle) begin
      held_frames <= rx_frames;
      held_errors <= rx_errors;
    end
  end

  sync_bits #(.WIDTH(1)) sync_answer (
    .clk (clk_ref),
    .rst (1'b0),
    .d   (answer_toggle),
    .q   (answer_ref)
  );

  // Give up after 255 clk_ref cycles and answer DOMAIN_IN_RESET, because the
  // PHY may hold RXC still. A request that finds an earlier one unanswered
  // is refused the same way.
  logic       waiting, select_errors, request_read, request_known;
  logic [7:0] wait_count;

  assign request_read  = reg_request_kind == KIND_READ;
  assign request_known = reg_request_address == ADDRESS_FRAMES || reg_request_address == ADDRESS_ERRORS;

  always_ff @(posedge clk_ref) begin
    reg_answer_valid <= 1'b0;
    if (rst_ref) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + 1'b1;
      if (answer_ref == request_toggle) begin
        waiting           <= 1'b0;
        reg_answer_valid  <= 1'b1;
        reg_answer_status <= STATUS_OK;
        reg_answer_data   <= select_errors ? held_errors : held_frames;
      end else if (rx_hold || wait_count == 8'hff) begin
        waiting           <= 1'b0;
        reg_answer_valid  <= 1'b1;
        reg_answer_status <= STATUS_IN_RESET;
        reg_answer_data   <= '0;
      end
    end else if (reg_request_valid) begin
      reg_answer_data <= '0;
      if (rx_hold || (request_read && request_known && answer_ref != request_toggle)) begin
        reg_answer_valid  <= 1'b1;
        reg_answer_status <= STATUS_IN_RESET;
      end else if (!request_read || !request_known) begin
        reg_answer_valid  <= 1'b1;
        reg_answer_status <= STATUS_NO_REG;
      end else begin
        waiting        <= 1'b1;
        wait_count     <= '0;
        select_errors  <= reg_request_address == ADDRESS_ERRORS;
        request_toggle <= !request_toggle;
      end
    end
  end

  // the counters are read only
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_request;
  assign unused_request = ^reg_request_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // frames into clk_eth
  logic [FIFO_BITS:0] committed, free_ptr, read_addr, in_addr;
  logic               read_start, read_stop, in_valid, in_end, in_ready, overflow;
  logic [7:0]         in_data;

  rx_frame_fifo #(.ADDR_BITS(FIFO_BITS)) fifo (
    .clk_rx     (clk_rx),
    .rst_rx     (rst_pipeline),
    .in_valid   (byte_valid),
    .in_data    (byte_data),
    .in_last    (byte_last),
    .in_good    (byte_good),
    .clk_eth    (clk_eth),
    .rst_eth    (rst_eth),
    .committed  (committed),
    .free_ptr   (free_ptr),
    .read_start (read_start),
    .read_addr  (read_addr),
    .read_stop  (read_stop),
    .out_valid  (in_valid),
    .out_data   (in_data),
    .out_end    (in_end),
    .out_addr   (in_addr),
    .out_ready  (in_ready),
    .overflow   (overflow)
  );

  logic [31:0] overflow_count;

  initial overflow_count = '0;

  always_ff @(posedge clk_eth)
    if (overflow) overflow_count <= overflow_count + 1'b1;

  assign rx_overflows = overflow_count;

  // parse
  logic                 echo_write, echo_commit, echo_pending;
  logic [ECHO_BITS-1:0] echo_write_addr;
  logic [7:0]           echo_write_data;

  rx_parser #(.ADDR_BITS(FIFO_BITS), .ECHO_BITS(ECHO_BITS)) parser (
    .clk                 (clk_eth),
    .rst                 (rst_eth),
    .device_mac          (local_mac),
    .device_ip           (local_ip),
    .device_port         (local_port),
    .committed           (committed),
    .free_ptr            (free_ptr),
    .read_start          (read_start),
    .read_addr           (read_addr),
    .read_stop           (read_stop),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_end              (in_end),
    .in_addr             (in_addr),
    .in_ready            (in_ready),
    .command_valid       (command_valid),
    .command_data        (command_data),
    .command_last        (command_last),
    .command_ready       (command_ready),
    .command_length      (command_length),
    .command_source_mac  (command_source_mac),
    .command_source_ip   (command_source_ip),
    .command_source_port (command_source_port),
    .arp_valid           (arp_valid),
    .arp_mac             (arp_mac),
    .arp_ip              (arp_ip),
    .arp_done            (arp_done),
    .echo_write          (echo_write),
    .echo_write_addr     (echo_write_addr),
    .echo_write_data     (echo_write_data),
    .echo_commit         (echo_commit),
    .echo_pending        (echo_pending),
    .echo_length         (echo_length),
    .echo_mac            (echo_mac),
    .echo_ip             (echo_ip),
    .echo_done           (echo_done),
    .frames_dropped      (rx_dropped),
    .replies_dropped     (replies_dropped)
  );

  // echo buffer, read every cycle as in the frame FIFO
  logic                 echo_read, reader_out_valid, reader_valid, reader_ready, reader_last, reader_take;
  logic                 echo_stop;
  logic [ECHO_BITS-1:0] echo_read_addr;
  logic [ECHO_BITS:0]   echo_out_addr;
  logic [7:0]           echo_q, reader_data;

  // The copy never writes where the reader reads, so no collision logic.
  dual_port_ram #(.ADDR_BITS(ECHO_BITS), .DATA_BITS(8)) echo_ram (
    .write_clk  (clk_eth),
    .write_en   (echo_write),
    .write_addr (echo_write_addr),
    .write_data (echo_write_data),
    .read_clk   (clk_eth),
    .read_en    (1'b1),
    .read_addr  (echo_read_addr),
    .read_data  (echo_q)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{echo_read, echo_out_addr};
  /* verilator lint_on UNUSEDSIGNAL */

  ram_reader #(.ADDR_BITS(ECHO_BITS), .DATA_BITS(8)) echo_reader (
    .clk        (clk_eth),
    .rst        (rst_eth),
    .start      (echo_commit),
    .start_addr ('0),
    .limit      ((ECHO_BITS + 1)'(echo_length)),
    .stop       (echo_stop),
    .read_en    (echo_read),
    .read_addr  (echo_read_addr),
    .read_data  (echo_q),
    .out_valid  (reader_out_valid),
    .out_data   (reader_data),
    .out_addr   (echo_out_addr),
    .out_ready  (reader_ready)
  );

  assign reader_valid = reader_out_valid && echo_pending;
  assign reader_take  = reader_valid && reader_ready;
  assign echo_stop    = reader_take && reader_last;

  // Count the reply down instead of comparing the queue's address, so the
  // last flag comes straight from a register. The length is set two cycles
  // before the commit that starts the reader.
  logic [15:0] echo_left;

  always_ff @(posedge clk_eth)
    if (echo_commit) begin
      echo_left   <= echo_length;
      reader_last <= echo_length == 16'd1;
    end else if (reader_take) begin
      echo_left   <= echo_left - 1'b1;
      reader_last <= echo_left == 16'd2;
    end

  // Hand the reply to eth_tx through two register slices, because eth_tx
  // sits far from the RGMII pins. Its ready then reaches only the outer
  // slice, and the reader's take and stop come from the ready of the inner
  // one, which can sit beside the reader.
  /* verilator lint_off PINCONNECTEMPTY */
  stream_register_pair #(.WIDTH(8)) reply_slices (
    .clk       (clk_eth),
    .rst_near  (rst_eth),
    .rst_far   (rst_eth),
    .in_valid  (reader_valid),
    .in_data   (reader_data),
    .in_last   (reader_last),
    .in_ready  (reader_ready),
    .out_valid (echo_valid),
    .out_data  (echo_data),
    .out_last  (echo_last),
    .out_ready (echo_ready),
    .held      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
