// Ethernet transmit

module eth_tx #(
  parameter int NUM_RASTERS = 20,
  parameter int ANSWER_BITS = 11,
  parameter int STATUS_BITS = 7
) (
  // report records
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        record_valid,
  input  logic [31:0] record_data,
  input  logic        record_last,
  output logic        record_ready,

  // RGMII transmit
  input  logic        clk_eth,
  input  logic        rst_eth,
  // a second copy of rst_eth, equal to it in every cycle, that closes the
  // readies toward the sources, so the unit-wide reset net stays off them
  input  logic        rst_ready,
  input  logic        clk_eth90,
  input  logic        tx_pipeline_reset,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  // addresses, held in clk_eth by the command engine
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] source_port,
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] report_port,

  // dwell status payloads
  input  logic        status_valid,
  input  logic [7:0]  status_data,
  input  logic        status_last,
  input  logic [15:0] status_length,
  output logic        status_ready,

  // answers to register requests
  input  logic        answer_valid,
  input  logic [7:0]  answer_data,
  input  logic        answer_last,
  input  logic [15:0] answer_length,
  input  logic [47:0] answer_mac,
  input  logic [31:0] answer_ip,
  input  logic [15:0] answer_port,
  output logic        answer_ready,
  output logic        answer_sent,

  // ARP reply from eth_rx
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_done,

  // ICMP echo reply from eth_rx
  input  logic        echo_valid,
  input  logic [7:0]  echo_data,
  input  logic        echo_last,
  input  logic [15:0] echo_length,
  input  logic [47:0] echo_mac,
  input  logic [31:0] echo_ip,
  output logic        echo_ready,
  output logic        echo_done,

  // live subband payloads
  input  logic        live_valid,
  input  logic [7:0]  live_data,
  input  logic        live_last,
  input  logic [15:0] live_length,
  output logic        live_ready,

  // grid stream payloads
  input  logic        grid_valid,
  input  logic [7:0]  grid_data,
  input  logic        grid_last,
  input  logic [15:0] grid_length,
  output logic        grid_ready,

  // snapshot readback payloads
  input  logic        snap_valid,
  input  logic [7:0]  snap_data,
  input  logic        snap_last,
  input  logic [15:0] snap_length,
  output logic        snap_ready,

  // status
  output logic [31:0] reports_sent,
  output logic [31:0] records_dropped,
  output logic [31:0] status_sent,
  output logic [31:0] tx_frames
);

  localparam int RECORD_WORDS = (36 + 44 * NUM_RASTERS) / 4;

  // sources, first served first
  localparam int SOURCES = 6;
  localparam int REPORTS = 0;
  localparam int STATUS  = 1;
  localparam int ANSWERS = 2;
  localparam int ARP     = 3;
  localparam int ECHO    = 4;
  localparam int STREAMS = 5;

  // Reset the frame pipeline between frames on the wire. A request holds
  // off new frames, and the reset starts once the arbiter has none in
  // flight, so no frame is cut and no source has given up a payload byte.
  logic       reset_pending, pipeline_reset, arbiter_idle;
  logic       reset_pending_next, pipeline_reset_next, hold_next;
  logic [1:0] reset_count;

  // Form the next state apart, because the arbiter takes its hold a clock
  // ahead to register its grant.
  always_comb begin
    reset_pending_next  = reset_pending;
    pipeline_reset_next = pipeline_reset;
    if (rst_eth) begin
      reset_pending_next  = 1'b0;
      pipeline_reset_next = 1'b0;
    end else if (pipeline_reset) begin
      if (reset_count == 2'd3) pipeline_reset_next = 1'b0;
    end else if (reset_pending && arbiter_idle) begin
      reset_pending_next  = 1'b0;
      pipeline_reset_next = 1'b1;
    end else if (tx_pipeline_reset) begin
      reset_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk_eth) begin
    reset_pending  <= reset_pending_next;
    pipeline_reset <= pipeline_reset_next;

    if (!rst_eth) begin
      if (pipeline_reset)                     reset_count <= reset_count + 1'b1;
      else if (reset_pending && arbiter_idle) reset_count <= '0;
    end
  end

  assign hold_next = reset_pending_next || pipeline_reset_next;

`ifndef SYNTHESIS
  // the hold taken a clock ahead matches the hold of the next clock
  logic hold_ahead;

  always @(posedge clk_eth) begin
    if (!rst_eth && hold_ahead !== (reset_pending || pipeline_reset))
      $error("eth_tx: hold %b, taken a clock ahead as %b", reset_pending || pipeline_reset, hold_ahead);
    hold_ahead <= hold_next;
  end
`endif

  // Register the pipeline reset for the record reader and the MAC, so no
  // reset net spans the unit. The logic behind the payload ports takes the
  // reset without a register, because their readies must fall with rst_eth
  // and rise in the first cycle after it; they take it from rst_ready.
  (* keep *) logic rst_report, rst_mac;
  logic            rst_buffers, rst_framers, rst_streams;

  initial {rst_report, rst_mac} = '1;

  always_ff @(posedge clk_eth) begin
    rst_report <= rst_eth || pipeline_reset;
    rst_mac    <= rst_eth || pipeline_reset;
  end

  assign rst_buffers = rst_eth || pipeline_reset;
  assign rst_framers = rst_buffers;
  assign rst_streams = rst_buffers;

  // the same reset for the readies and the slices toward the sources
  logic hold_ready;

  assign hold_ready = rst_ready || pipeline_reset;

  // addresses in clk_eth
  logic [47:0] local_device_mac, local_host_mac;
  logic [31:0] local_device_ip, local_host_ip;
  logic [15:0] local_source_port, local_report_port;

  logic framer_busy;

  // Keep one copy of the addresses, which the command engine changes in
  // clk_eth only after the answer of the writing request has left. The
  // copy is held while the framer is busy, so a frame never mixes two.
  always_ff @(posedge clk_eth)
    if (!framer_busy)
      {local_device_mac, local_device_ip, local_source_port, local_host_mac, local_host_ip,
       local_report_port} <= {device_mac, device_ip, source_port, host_mac, host_ip, report_port};

  // report source
  logic        payload_valid, payload_last, payload_ready, payload_sent;
  logic [15:0] payload_length;
  logic [7:0]  payload_data;
  logic        report_valid, report_last, report_ready;
  logic [7:0]  report_data;

  report_buffer #(.RECORD_WORDS(RECORD_WORDS)) buffer (
    .clk_dp          (clk_dp),
    .rst_dp          (rst_dp),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_ready    (record_ready),
    .clk_eth         (clk_eth),
    .rst_eth         (rst_report),
    .payload_valid   (payload_valid),
    .payload_length  (payload_length),
    .payload_data    (payload_data),
    .payload_last    (payload_last),
    .payload_ready   (payload_ready),
    .payload_sent    (payload_sent),
    .reports_sent    (reports_sent),
    .records_dropped (records_dropped)
  );

  // Register the payload twice ahead of the framer, which keeps the
  // framer's ready out of the buffer's fetch. The first register can sit
  // beside the buffer's block RAM and the second beside the framer, and only
  // a registered ready crosses between them. Each byte carries the record's
  // length, because the four entries can hold the end of one record while
  // the buffer loads the length of the next.
  logic [15:0] report_length;

  /* verilator lint_off PINCONNECTEMPTY */
  stream_register_pair #(.WIDTH(24)) report_slices (
    .clk       (clk_eth),
    .rst_near  (rst_report),
    .rst_far   (rst_report),
    .in_valid  (payload_valid),
    .in_data   ({payload_length, payload_data}),
    .in_last   (payload_last),
    .in_ready  (payload_ready),
    .out_valid (report_valid),
    .out_data  ({report_length, report_data}),
    .out_last  (report_last),
    .out_ready (report_ready),
    .held      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Datagram sources, first served first. One framer builds the header of
  // every frame, so each source offers only its payload and destination.
  typedef struct packed {
    logic        last;
    logic [15:0] length;
    logic [7:0]  data;
  } payload_t;

  logic [SOURCES-1:0]     source_valid, source_ready, source_sent;
  payload_t [SOURCES-1:0] source_payload;

  assign payload_sent = source_sent[REPORTS];

  // dwell status source
  logic                 status_out_valid, status_out_last, status_out_ready;
  logic [7:0]           status_out_data, status_byte;
  logic                 status_payload_valid, status_payload_last, status_payload_ready;
  logic [7:0]           status_payload_data;
  logic [STATUS_BITS:0] status_index;
  logic [15:0]          status_out_length;
  logic [31:0]          status_count;

  initial status_count = '0;

  /* verilator lint_off PINCONNECTEMPTY */
  packet_buffer #(.ADDR_BITS(STATUS_BITS)) status_buffer (
    .clk        (clk_eth),
    .rst        (rst_buffers),
    .in_valid   (status_valid),
    .in_data    (status_data),
    .in_last    (status_last),
    .in_ready   (status_ready),
    .stored     (),
    .out_valid  (status_out_valid),
    .out_data   (status_out_data),
    .out_last   (status_out_last),
    .out_index  (status_index),
    .out_length (status_out_length),
    .out_ready  (status_out_ready),
    .sent       (source_sent[STATUS])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Replace bytes 4 to 7 with the status sequence number, which counts
  // sent packets and survives a clk_eth reset like the report count.
  always_comb begin
    case (status_index)
      (STATUS_BITS + 1)'(4): status_byte = status_count[31:24];
      (STATUS_BITS + 1)'(5): status_byte = status_count[23:16];
      (STATUS_BITS + 1)'(6): status_byte = status_count[15:8];
      (STATUS_BITS + 1)'(7): status_byte = status_count[7:0];
      default:               status_byte = status_out_data;
    endcase
  end

  always_ff @(posedge clk_eth)
    if (source_sent[STATUS] && !rst_eth) status_count <= status_count + 1'b1;

  assign status_sent = status_count;

  stream_slice status_slice (
    .clk       (clk_eth),
    .rst       (rst_buffers),
    .in_valid  (status_out_valid),
    .in_data   (status_byte),
    .in_last   (status_out_last),
    .in_ready  (status_out_ready),
    .out_valid (status_payload_valid),
    .out_data  (status_payload_data),
    .out_last  (status_payload_last),
    .out_ready (status_payload_ready)
  );

  // answer source, addressed as its request
  logic                 answer_out_valid, answer_out_last, answer_out_ready, answer_stored;
  logic [7:0]           answer_out_data;
  logic [ANSWER_BITS:0] answer_index;
  logic [15:0]          answer_out_length;
  logic [47:0]          answer_to_mac;
  logic [31:0]          answer_to_ip;
  logic [15:0]          answer_to_port, answer_count;

  packet_buffer #(.ADDR_BITS(ANSWER_BITS)) answer_buffer (
    .clk        (clk_eth),
    .rst        (rst_buffers),
    .in_valid   (answer_valid),
    .in_data    (answer_data),
    .in_last    (answer_last),
    .in_ready   (answer_ready),
    .stored     (answer_stored),
    .out_valid  (answer_out_valid),
    .out_data   (answer_out_data),
    .out_last   (answer_out_last),
    .out_index  (answer_index),
    .out_length (answer_out_length),
    .out_ready  (answer_out_ready),
    .sent       (source_sent[ANSWERS])
  );

  // Follow the held destination until the buffer holds the whole answer,
  // then keep it until the answer is sent. The flag mirrors the buffer's own
  // full flag, so the enables of the 112 flops come straight from a flop.
  logic answer_held;

  initial answer_held = 1'b0;

  always_ff @(posedge clk_eth) begin
    if (answer_valid && answer_ready && answer_last) answer_held <= 1'b1;
    else if (source_sent[ANSWERS] && !rst_buffers)   answer_held <= 1'b0;

    if (!answer_held) begin
      answer_to_mac  <= answer_mac;
      answer_to_ip   <= answer_ip;
      answer_to_port <= answer_port;
      answer_count   <= answer_length;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_eth)
    if (answer_stored && answer_out_length != answer_count)
      $error("eth_tx: answer of %0d bytes, answer_length %0d", answer_out_length, answer_count);
`endif

  // the buffers count the bytes themselves
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{answer_index, status_length, answer_count, source_ready[ARP]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign answer_sent = source_sent[ANSWERS];

  // ARP replies, whose addresses eth_rx holds until arp_done. The reply is
  // framed once and then waits for its sent pulse, not for arp_valid to fall.
  logic arp_framed;

  assign arp_done = source_sent[ARP];

  // ICMP echo replies, whose message eth_rx has already written. The
  // addresses and length are held until echo_done. The reply passes a
  // register slice, so its reader's handshake never runs through the
  // framer, and eth_rx registers it once more on its own side. Like the
  // stream slices it takes only rst_eth (as rst_ready), keeps its bytes
  // through a pipeline reset and takes none while a reset runs.
  logic       echo_in_valid, echo_in_last, echo_slice_ready;
  logic [7:0] echo_in_data;

  assign echo_done  = source_sent[ECHO];
  assign echo_ready = echo_slice_ready && !hold_ready;

  stream_register #(.WIDTH(8)) echo_slice (
    .clk       (clk_eth),
    .rst       (rst_ready),
    .in_valid  (echo_valid && !hold_ready),
    .in_data   (echo_data),
    .in_last   (echo_last),
    .in_ready  (echo_slice_ready),
    .out_valid (echo_in_valid),
    .out_data  (echo_in_data),
    .out_last  (echo_in_last),
    .out_ready (source_ready[ECHO])
  );

  // The answer buffer's reader gets a slice of its own as well. A pipeline
  // reset empties it, and the buffer sends the whole answer again.
  logic       answer_in_valid, answer_in_last;
  logic [7:0] answer_in_data;

  stream_slice answer_slice (
    .clk       (clk_eth),
    .rst       (rst_buffers),
    .in_valid  (answer_out_valid),
    .in_data   (answer_out_data),
    .in_last   (answer_out_last),
    .in_ready  (answer_out_ready),
    .out_valid (answer_in_valid),
    .out_data  (answer_in_data),
    .out_last  (answer_in_last),
    .out_ready (source_ready[ANSWERS])
  );

  // stream payloads, served in turn from the snapshot readback
  localparam int TYPES = 3;

  logic [TYPES-1:0]       type_valid, type_last, type_ready;
  logic [TYPES-1:0][7:0]  type_data;
  logic [TYPES-1:0][15:0] type_length;
  payload_t [TYPES-1:0]   type_payload;
  logic [TYPES-1:0]       offer_valid, offer_last, offer_ready;
  logic [TYPES-1:0][7:0]  offer_data;
  logic [TYPES-1:0][15:0] offer_length;

  assign offer_valid  = {live_valid, grid_valid, snap_valid};
  assign offer_last   = {live_last, grid_last, snap_last};
  assign offer_data   = {live_data, grid_data, snap_data};
  assign offer_length = {live_length, grid_length, snap_length};

  assign {live_ready, grid_ready, snap_ready} = offer_ready;

  // Register each stream in both directions, because its source sits in
  // another unit, often across the die. The length travels with every byte.
  // The slices take only rst_eth (as rst_ready): like their sources they
  // keep their bytes through a pipeline reset, and they take none while it
  // runs.
  logic [TYPES-1:0] slice_ready;

  assign offer_ready = slice_ready & {TYPES{!hold_ready}};

  for (genvar t = 0; t < TYPES; t++) begin : g_offer
    stream_register #(.WIDTH(24)) slice (
      .clk       (clk_eth),
      .rst       (rst_ready),
      .in_valid  (offer_valid[t] && !hold_ready),
      .in_data   ({offer_length[t], offer_data[t]}),
      .in_last   (offer_last[t]),
      .in_ready  (slice_ready[t]),
      .out_valid (type_valid[t]),
      .out_data  ({type_length[t], type_data[t]}),
      .out_last  (type_last[t]),
      .out_ready (type_ready[t])
    );

    assign type_payload[t] = {type_last[t], type_length[t], type_data[t]};
  end

  // Per-type sequence numbers count sent packets from power-up, like the
  // report count, so a pipeline reset keeps them.
  logic [TYPES-1:0][31:0] stream_count;

  initial stream_count = '0;

  // pick the first type with a payload, starting at the turn
  logic [TYPES-1:0] stream_pick, stream_select, stream_owner;
  logic [1:0]       stream_turn;

  always_comb begin
    stream_pick = '0;
    for (int k = TYPES - 1; k >= 0; k--)
      if (type_valid[(32'(stream_turn) + k) % TYPES]) stream_pick = TYPES'(1) << ((32'(stream_turn) + k) % TYPES);
  end

  // steer one payload at a time into the stream framer
  logic        stream_valid, stream_last, stream_ready, stream_take;
  logic [7:0]  stream_data, stream_byte;
  logic [15:0] stream_length;
  logic [3:0]  stream_index;
  logic [31:0] stream_word;

  always_comb begin
    {stream_last, stream_length, stream_byte} = '0;
    for (int t = 0; t < TYPES; t++)
      {stream_last, stream_length, stream_byte} |= {$bits(payload_t){stream_select[t]}} & type_payload[t];
  end

  // A type is selected only while it offers a payload, and its source holds
  // valid until the last byte is taken, so the registered select stands for
  // the valid. This keeps the source's valid off the framer's start.
  assign stream_valid = stream_select != '0;
  assign stream_take  = stream_valid && stream_ready;

  // The turn survives a pipeline reset, so resets never favour one type.
  always_ff @(posedge clk_eth) begin
    if (rst_streams) begin
      stream_select <= '0;
    end else if (stream_select == '0) begin
      stream_select <= stream_pick;
    end else if (stream_take && stream_last) begin
      stream_select <= '0;
      stream_owner  <= stream_select;
    end

    if (rst_eth)                                  stream_turn <= '0;
    else if (!rst_streams && stream_take && stream_last) stream_turn <= stream_select[0] ? 2'd1 : stream_select[1] ? 2'd2 : 2'd0;
  end

  // Load the type's count until byte 4. The previous packet of the type has
  // been counted by then, because no frame is granted before it was sent.
  always_ff @(posedge clk_eth) begin
    if (stream_select == '0) stream_index <= '0;
    else if (stream_take && !stream_index[3]) stream_index <= stream_index + 1'b1;

    if (!stream_index[2]) begin
      stream_word <= '0;
      for (int t = 0; t < TYPES; t++)
        if (stream_select[t]) stream_word <= stream_count[t];
    end
  end

  always_ff @(posedge clk_eth)
    if (source_sent[STREAMS] && !rst_eth)
      for (int t = 0; t < TYPES; t++)
        if (stream_owner[t]) stream_count[t] <= stream_count[t] + 1'b1;

  // replace bytes 4 to 7 with the sequence number
  always_comb begin
    stream_data = stream_byte;
    if (stream_index[3:2] == 2'b01) stream_data = stream_word[8 * (3 - 32'(stream_index[1:0])) +: 8];
  end

  // gather the sources
  assign source_valid = {stream_valid, echo_in_valid, arp_valid && !arp_framed,
                         answer_in_valid, status_payload_valid, report_valid};

  assign source_payload[STREAMS] = {stream_last, stream_length, stream_data};
  assign source_payload[ECHO]    = {echo_in_last, echo_length, echo_in_data};
  assign source_payload[ARP]     = '0;
  assign source_payload[ANSWERS] = {answer_in_last, answer_out_length, answer_in_data};
  assign source_payload[STATUS]  = {status_payload_last, status_out_length, status_payload_data};
  assign source_payload[REPORTS] = {report_last, report_length, report_data};

  assign report_ready         = source_ready[REPORTS];
  assign status_payload_ready = source_ready[STATUS];
  assign stream_ready         = source_ready[STREAMS];

  // pick the lowest source with a payload
  logic [SOURCES-1:0] select, first, owner;

  always_comb begin
    first = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (source_valid[s]) first = SOURCES'(1) << s;
  end

  // Hold the pick from the framer's start to its last byte. Each source
  // holds valid until its last byte is taken, so the registered select
  // stands for the valid. The framer's last byte is registered before it
  // releases the pick, which keeps the sources' valid and last off the
  // enables of the pick, the owner and the ARP flag; in that clock the
  // framer is idle and is offered nothing, so it cannot start a frame on
  // the old pick.
  logic        framer_valid, framer_last, framer_ready, framer_done;
  logic        framer_closed;
  logic [SOURCES-1:0] closed_select;
  logic [7:0]  framer_data;
  logic        payload_take_ready;

  assign framer_done = framer_valid && framer_ready && framer_last;

  initial framer_closed = 1'b0;

  always_ff @(posedge clk_eth) begin
    framer_closed <= framer_done;
    closed_select <= select;
  end

  always_ff @(posedge clk_eth) begin
    if (rst_framers)        select <= '0;
    else if (framer_closed) select <= '0;
    else if (select == '0)  select <= first;
  end

  // Start the framer on the select itself, which keeps the source valids and
  // the ARP flag off its start. A source is picked only while it offers a
  // payload and holds it until its frame is handed over, so the select
  // stands for the selected valid.
  logic frame_offer;

  assign frame_offer = select != '0 && !framer_closed;

`ifndef SYNTHESIS
  // check that no registered select outlives its source's valid
  task automatic check_select(input string name, input logic [SOURCES-1:0] picked,
                              input logic [SOURCES-1:0] offered);
    if ((picked & ~offered) != '0)
      $error("eth_tx: %s select %b holds a source without payload", name, picked);
  endtask

  always @(posedge clk_eth) begin
    if (!rst_streams)
      check_select("stream", SOURCES'(stream_select), SOURCES'(type_valid));
    if (!rst_framers && frame_offer && !framer_busy)
      check_select("framer", select, source_valid);
  end
`endif

  // Route the sent pulse to the source whose frame the framer handed over
  // last. No frame is granted before the one ahead of it has been sent.
  logic frame_done;

  always_ff @(posedge clk_eth) begin
    if (rst_mac)            owner <= '0;
    else if (framer_closed) owner <= closed_select;
  end

  assign source_sent = owner & {SOURCES{frame_done}};

  always_ff @(posedge clk_eth) begin
    if (rst_framers || source_sent[ARP])          arp_framed <= 1'b0;
    else if (framer_closed && closed_select[ARP]) arp_framed <= 1'b1;
  end

  // steer the selected payload and its destination into the framer
  logic        selected_valid, selected_last;
  logic [7:0]  selected_data;
  logic [15:0] selected_length, selected_port;
  logic [47:0] selected_mac;
  logic [31:0] selected_ip;
  logic        own_host;

  assign own_host = select[REPORTS] || select[STATUS] || select[STREAMS];

  always_comb begin
    selected_valid = 1'b0;
    {selected_last, selected_length, selected_data} = '0;
    for (int s = 0; s < SOURCES; s++) begin
      // the ARP reply is all header
      if (s != ARP) selected_valid = selected_valid | (select[s] & source_valid[s]);
      {selected_last, selected_length, selected_data} |= {$bits(payload_t){select[s]}} & source_payload[s];
    end

    {selected_mac, selected_ip} = ({80{own_host}} & {local_host_mac, local_host_ip})
                                | ({80{select[ANSWERS]}} & {answer_to_mac, answer_to_ip})
                                | ({80{select[ARP]}} & {arp_mac, arp_ip})
                                | ({80{select[ECHO]}} & {echo_mac, echo_ip});
    selected_port = select[ANSWERS] ? answer_to_port : local_report_port;
  end

  // The framer takes payload only inside a granted frame, and a pipeline
  // reset starts only while no frame is in flight, so rst_eth alone (here
  // its copy rst_ready) has to close the readies.
  assign source_ready = select & {SOURCES{payload_take_ready && !rst_ready}};

  // Pop the type slices on the framer's ready alone. The ready is low
  // whenever a pipeline reset can start, and rst_ready resets the slices
  // themselves, so no reset term is needed here.
  assign type_ready = stream_select & {TYPES{select[STREAMS] && payload_take_ready}};

  udp_framer framer (
    .clk              (clk_eth),
    .rst              (rst_framers),
    .device_mac       (local_device_mac),
    .device_ip        (local_device_ip),
    .source_port      (local_source_port),
    .busy             (framer_busy),
    .host_mac         (selected_mac),
    .host_ip          (selected_ip),
    .destination_port (selected_port),
    .payload_icmp     (select[ECHO]),
    .payload_arp      (select[ARP]),
    .payload_offer    (frame_offer),
    .payload_valid    (selected_valid),
    .payload_length   (selected_length),
    .payload_data     (selected_data),
    .payload_last     (selected_last),
    .payload_ready    (payload_take_ready),
    .frame_valid      (framer_valid),
    .frame_data       (framer_data),
    .frame_last       (framer_last),
    .frame_ready      (framer_ready)
  );

  // register the frame before the arbiter
  logic       sliced_valid, sliced_last, sliced_ready;
  logic [7:0] sliced_data;

  stream_slice framer_slice (
    .clk       (clk_eth),
    .rst       (rst_framers),
    .in_valid  (framer_valid),
    .in_data   (framer_data),
    .in_last   (framer_last),
    .in_ready  (framer_ready),
    .out_valid (sliced_valid),
    .out_data  (sliced_data),
    .out_last  (sliced_last),
    .out_ready (sliced_ready)
  );

  // arbiter and MAC
  logic       frame_valid, frame_last, frame_ready, frame_sent;
  logic [7:0] frame_data;

  tx_arbiter #(.SOURCES(1)) arbiter (
    .clk          (clk_eth),
    .rst          (rst_mac),
    .hold         (reset_pending || pipeline_reset),
    .hold_next    (hold_next),
    .idle         (arbiter_idle),
    .source_valid (sliced_valid),
    .source_data  (sliced_data),
    .source_last  (sliced_last),
    .source_ready (sliced_ready),
    .source_sent  (frame_done),
    .frame_valid  (frame_valid),
    .frame_data   (frame_data),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .frame_sent   (frame_sent)
  );

  // register the stream between the arbiter and the MAC
  logic       mac_valid, mac_last, mac_ready;
  logic [7:0] mac_data;

  stream_slice slice (
    .clk       (clk_eth),
    .rst       (rst_mac),
    .in_valid  (frame_valid),
    .in_data   (frame_data),
    .in_last   (frame_last),
    .in_ready  (frame_ready),
    .out_valid (mac_valid),
    .out_data  (mac_data),
    .out_last  (mac_last),
    .out_ready (mac_ready)
  );

  logic [31:0] frame_count;

  initial frame_count = '0;

  always_ff @(posedge clk_eth)
    if (frame_sent && !rst_eth) frame_count <= frame_count + 1'b1;

  assign tx_frames = frame_count;

  logic [7:0] txd;
  logic       tx_en, tx_er;

  mac_tx mac (
    .clk        (clk_eth),
    .rst        (rst_mac),
    .in_valid   (mac_valid),
    .in_data    (mac_data),
    .in_last    (mac_last),
    .in_ready   (mac_ready),
    .frame_sent (frame_sent),
    .txd        (txd),
    .tx_en      (tx_en),
    .tx_er      (tx_er)
  );

  rgmii_tx pins (
    .clk_eth      (clk_eth),
    .clk_eth90    (clk_eth90),
    .txd          (txd),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

endmodule
