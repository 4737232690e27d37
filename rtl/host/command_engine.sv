// Command engine
module command_engine
  import command_pkg::*;
  import register_map_pkg::*;
#(
  parameter int RESET_REQUANT_SHIFT = scanner_consts_pkg::RESET_REQUANT_SHIFT,
  parameter int RESET_ENERGY_SHIFT  = scanner_consts_pkg::RESET_ENERGY_SHIFT,
  parameter int RESET_BURSTS        = scanner_consts_pkg::RESET_BURSTS,
  parameter int RESET_INTERVALS     = scanner_consts_pkg::RESET_INTERVALS,
  parameter int RESET_THRESHOLD     = scanner_consts_pkg::RESET_THRESHOLD
) (
  // command datagrams
  input  logic                  clk_eth,
  input  logic                  rst_eth,
  input  logic                  eth_in_reset,
  input  logic                  command_valid,
  input  logic [7:0]            command_data,
  input  logic                  command_last,
  output logic                  command_ready,
  input  logic [15:0]           command_length,
  input  logic [47:0]           command_source_mac,
  input  logic [31:0]           command_source_ip,
  input  logic [15:0]           command_source_port,

  // answers
  output logic                  answer_valid,
  output logic [7:0]            answer_data,
  output logic                  answer_last,
  input  logic                  answer_ready,
  output logic [15:0]           answer_length,
  output logic [47:0]           answer_mac,
  output logic [31:0]           answer_ip,
  output logic [15:0]           answer_port,
  input  logic                  answer_sent,

  // network settings and status in clk_eth
  output logic [47:0]           device_mac,
  output logic [31:0]           device_ip,
  output logic [15:0]           device_port,
  output logic [47:0]           host_mac,
  output logic [31:0]           host_ip,
  output logic [15:0]           host_port,
  output logic                  tx_pipeline_reset,
  output logic                  rx_pipeline_reset,
  input  logic [31:0]           reports_sent,
  input  logic [31:0]           tx_frames,
  input  logic [31:0]           rx_overflows,

  // register file in clk_ref
  input  logic                  clk_ref,
  input  logic                  rst_ref,
  input  logic                  datapath_in_reset,
  output logic                  datapath_reset,
  input  logic [31:0]           seconds,
  input  logic                  seconds_locked,
  input  logic                  seconds_holdover,
  output logic                  seconds_write,
  output logic [31:0]           seconds_value,
  input  logic                  clock_lost,
  input  logic [31:0]           current_dwell,
  input  logic [31:0]           status_dropped,
  input  logic [31:0]           datapath_status,
  output logic signed [15:0]    corr_a,
  output logic signed [15:0]    corr_b,
  output logic signed [15:0]    corr_c,
  output logic signed [15:0]    corr_d,
  output logic                  dc_enable,
  output logic [LANES-1:0][6:0] deskew_codes,
  input  logic                  deskew_write,
  input  logic [LANES-1:0][6:0] deskew_trained,
  input  logic                  entry_read,
  input  logic [6:0]            entry_index,
  output logic                  entry_valid,
  output logic [3:0][35:0]      entry_words,

  // register slaves beside the register file, in clk_ref
  output logic [SLAVES-1:1]       slave_request_valid,
  output bus_kind_t               slave_request_kind,
  output logic [15:0]             slave_request_address,
  output logic [31:0]             slave_request_data,
  input  logic [SLAVES-1:1]       slave_answer_valid,
  input  op_status_t [SLAVES-1:1] slave_answer_status,
  input  logic [SLAVES-1:1][31:0] slave_answer_data
);

  localparam int SESSIONS = 4;

  // Take the reset through one local register, and use only that copy. The
  // net from the top-level synchronizer crossed the die, and a copy placed
  // beside the engine keeps that route out of the fan-out. The engine then
  // leaves reset one cycle after rst_eth.
  logic reset;

  initial reset = 1'b1;

  always_ff @(posedge clk_eth) reset <= rst_eth;

  // reset addresses of the host protocol
  localparam logic [47:0] RESET_DEVICE_MAC  = 48'h02_5c_a0_00_00_01;
  localparam logic [31:0] RESET_DEVICE_IP   = 32'hc0_a8_32_02;
  localparam logic [15:0] RESET_DEVICE_PORT = 16'd5000;
  localparam logic [47:0] RESET_HOST_MAC    = 48'hff_ff_ff_ff_ff_ff;
  localparam logic [31:0] RESET_HOST_IP     = 32'hc0_a8_32_01;
  localparam logic [15:0] RESET_HOST_PORT   = 16'd5001;

  typedef enum logic [4:0] {
    ENGINE_RECEIVE,
    ENGINE_CHECK,
    ENGINE_OWNER,
    ENGINE_CLASSIFY,
    ENGINE_DECIDE,
    ENGINE_OP_READ,
    ENGINE_OP_FETCH,
    ENGINE_OP_LATCH,
    ENGINE_OP_EXECUTE,
    ENGINE_OP_WAIT,
    ENGINE_OP_WRITE,
    ENGINE_FINISH,
    ENGINE_FINISH_WAIT,
    ENGINE_COMMIT,
    ENGINE_SEND,
    ENGINE_SENT,
    ENGINE_RESET,
    ENGINE_RESET_WAIT
  } engine_state_t;

  engine_state_t state;

  // operation buffer: two halves of 64 words, one holding the stored answer
  // of the last request and the other taking the next request
  localparam int WORD_BITS = 52;

  // Read the buffer through the block RAM's output register, two edges after
  // the address. A read that meets a write of the same word is never used.
  logic                 op_write;
  logic [6:0]           op_write_address, op_read_address;
  logic [WORD_BITS-1:0] op_write_data, op_read_data;

  dual_port_ram #(.ADDR_BITS(9), .DATA_BITS(36)) op_memory_low (
    .write_clk  (clk_eth),
    .write_en   (op_write),
    .write_addr (9'(op_write_address)),
    .write_data (op_write_data[35:0]),
    .read_clk   (clk_eth),
    .read_en    (1'b1),
    .read_addr  (9'(op_read_address)),
    .read_data  (op_read_data[35:0])
  );

  dual_port_ram #(.ADDR_BITS(10), .DATA_BITS(WORD_BITS - 36)) op_memory_high (
    .write_clk  (clk_eth),
    .write_en   (op_write),
    .write_addr (10'(op_write_address)),
    .write_data (op_write_data[WORD_BITS-1:36]),
    .read_clk   (clk_eth),
    .read_en    (1'b1),
    .read_addr  (10'(op_read_address)),
    .read_data  (op_read_data[WORD_BITS-1:36])
  );

  // register bus
  logic        bus_request, bus_answer;
  bus_kind_t   bus_kind;
  logic [15:0] bus_address;
  logic [31:0] bus_data, bus_answer_data;
  op_status_t  bus_answer_status;

  logic        file_request, file_answer;
  bus_kind_t   file_kind;
  logic [15:0] file_address;
  logic [31:0] file_data, file_answer_data;
  op_status_t  file_answer_status;

  logic                     ref_request, ref_answer;
  bus_kind_t                ref_kind;
  logic [15:0]              ref_address;
  logic [31:0]              ref_data, ref_answer_data;
  op_status_t               ref_answer_status;
  logic [SLAVES-1:0]        decode_request, decode_answer;
  op_status_t [SLAVES-1:0]  decode_status;
  logic [SLAVES-1:0][31:0]  decode_data;

  register_bus bus (
    .clk_eth             (clk_eth),
    .rst_eth             (reset),
    .request_valid       (bus_request),
    .request_kind        (bus_kind),
    .request_address     (bus_address),
    .request_data        (bus_data),
    .answer_valid        (bus_answer),
    .answer_status       (bus_answer_status),
    .answer_data         (bus_answer_data),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .ref_request_valid   (ref_request),
    .ref_request_kind    (ref_kind),
    .ref_request_address (ref_address),
    .ref_request_data    (ref_data),
    .ref_answer_valid    (ref_answer),
    .ref_answer_status   (ref_answer_status),
    .ref_answer_data     (ref_answer_data)
  );

  // send each request to the unit that owns its address
  register_decode decode (
    .clk                   (clk_ref),
    .rst                   (rst_ref),
    .request_valid         (ref_request),
    .request_kind          (ref_kind),
    .request_address       (ref_address),
    .request_data          (ref_data),
    .answer_valid          (ref_answer),
    .answer_status         (ref_answer_status),
    .answer_data           (ref_answer_data),
    .slave_request_valid   (decode_request),
    .slave_request_kind    (file_kind),
    .slave_request_address (file_address),
    .slave_request_data    (file_data),
    .slave_answer_valid    (decode_answer),
    .slave_answer_status   (decode_status),
    .slave_answer_data     (decode_data)
  );

  assign file_request          = decode_request[SLAVE_FILE];
  assign slave_request_valid   = decode_request[SLAVES-1:1];
  assign slave_request_kind    = file_kind;
  assign slave_request_address = file_address;
  assign slave_request_data    = file_data;
  assign decode_answer         = {slave_answer_valid, file_answer};
  assign decode_status         = {slave_answer_status, file_answer_status};
  assign decode_data           = {slave_answer_data, file_answer_data};

  register_file #(
    .RESET_REQUANT_SHIFT (RESET_REQUANT_SHIFT),
    .RESET_ENERGY_SHIFT  (RESET_ENERGY_SHIFT),
    .RESET_BURSTS        (RESET_BURSTS),
    .RESET_INTERVALS     (RESET_INTERVALS),
    .RESET_THRESHOLD     (RESET_THRESHOLD)
  ) registers (
    .clk               (clk_ref),
    .rst               (rst_ref),
    .request_valid     (file_request),
    .request_kind      (file_kind),
    .request_address   (file_address),
    .request_data      (file_data),
    .answer_valid      (file_answer),
    .answer_status     (file_answer_status),
    .answer_data       (file_answer_data),
    .datapath_in_reset (datapath_in_reset),
    .datapath_reset    (datapath_reset),
    .seconds           (seconds),
    .seconds_locked    (seconds_locked),
    .seconds_holdover  (seconds_holdover),
    .seconds_write     (seconds_write),
    .seconds_value     (seconds_value),
    .clock_lost        (clock_lost),
    .current_dwell     (current_dwell),
    .status_dropped    (status_dropped),
    .datapath_status   (datapath_status),
    .corr_a            (corr_a),
    .corr_b            (corr_b),
    .corr_c            (corr_c),
    .corr_d            (corr_d),
    .dc_enable         (dc_enable),
    .deskew_codes      (deskew_codes),
    .deskew_write      (deskew_write),
    .deskew_trained    (deskew_trained),
    .entry_read        (entry_read),
    .entry_index       (entry_index),
    .entry_valid       (entry_valid),
    .entry_words       (entry_words)
  );

  // header fields of the datagram
  logic [15:0][7:0] header;
  logic [15:0]      received, length;
  logic [39:0]      previous_bytes;
  logic             received_kind, bad_kind, accept;
  logic             first_byte, payload_byte, op_byte;
  logic [15:0]      header_slot;

  logic [15:0] magic, number, count;
  logic [7:0]  version, kind;
  logic [31:0] word, request_nonce;

  assign magic    = {header[0], header[1]};
  assign version  = header[2];
  assign kind     = header[3];
  assign word     = {header[4], header[5], header[6], header[7]};
  assign number   = {header[8], header[9]};
  assign count    = {header[10], header[11]};
  assign request_nonce = {header[12], header[13], header[14], header[15]};

  // Mirror the receive state and the local reset in one register, because
  // ready gates every register that takes a byte. It is cleared from
  // rst_eth itself, a clock ahead of the local reset copy, so ready still
  // drops in the first reset cycle.
  logic receive_ready;

  initial receive_ready = 1'b0;

  assign command_ready = receive_ready;
  assign accept        = command_valid && receive_ready;

  // Keep the newest four sessions, newest first. A nonce that has left the
  // table opens a new session again.
  logic [31:0]                sessions, next_session;
  logic [SESSIONS-1:0]        table_valid;
  logic [SESSIONS-1:0][31:0]  table_nonce;
  logic [SESSIONS-1:0][31:0]  table_session;
  logic [SESSIONS-1:0][15:0]  table_last;
  logic [SESSIONS-1:0]        table_ok;

  logic [15:0] last, next_last;

  assign last = table_last[0];

  // Register the next number, because last changes only several cycles
  // before the next datagram is checked. After 65535 comes 1.
  always_ff @(posedge clk_eth)
    next_last <= last == 16'hffff ? 16'd1 : last + 16'd1;

  // classification of the datagram
  typedef enum logic [3:0] {
    OUTCOME_DROP,
    OUTCOME_OPEN_CURRENT,
    OUTCOME_OPEN_REFUSED,
    OUTCOME_OPEN_NEW,
    OUTCOME_MALFORMED,
    OUTCOME_CLOSED,
    OUTCOME_CLOSED_UNKNOWN,
    OUTCOME_EXECUTE,
    OUTCOME_REPLAY,
    OUTCOME_RESYNC
  } outcome_t;

  outcome_t            outcome;
  logic                drop, is_open, is_next, is_repeat, length_ok, count_ok;
  logic [12:0]         ops_received;
  logic [15:0]         executed_length;
  logic [15:0]         last_op;
  logic [SESSIONS-1:0] nonce_match, owner;
  logic [SESSIONS-1:0][3:0] nonce_bytes, session_bytes, owner_bytes;
  logic                malformed;
  logic [15:0]         closed_last;
  logic                closed_ok;

  function automatic logic [3:0] byte_matches(input logic [31:0] left, input logic [31:0] right);
    for (int part = 0; part < 4; part++) byte_matches[part] = left[8*part +: 8] == right[8*part +: 8];
  endfunction

  // final number and outcome of the matching older session
  always_comb begin
    closed_last = '0;
    closed_ok   = 1'b0;
    for (int entry = 1; entry < SESSIONS; entry++) begin
      if (owner[entry]) begin
        closed_last = table_last[entry];
        closed_ok   = table_ok[entry] && table_last[entry] != 16'd0;
      end
    end
  end

  // execution
  logic             cache_half, all_ok, bus_used;
  logic [6:0]       cache_count;
  logic [15:0]      cache_length;
  logic [5:0]       op_index, op_fetch;
  logic [2:0]       reset_request;

  // registers served in clk_eth, all others go over the bus
  typedef enum logic [3:0] {
    TARGET_BUS,
    TARGET_RESET_CONTROL,
    TARGET_DEVICE_MAC_HIGH,
    TARGET_DEVICE_MAC_LOW,
    TARGET_DEVICE_IP,
    TARGET_DEVICE_PORT,
    TARGET_HOST_MAC_HIGH,
    TARGET_HOST_MAC_LOW,
    TARGET_HOST_IP,
    TARGET_HOST_PORT,
    TARGET_RX_OVERFLOWS,
    TARGET_TX_FRAMES,
    TARGET_REPORTS_SENT,
    TARGET_REQUESTS_REFUSED
  } target_t;

  // Every register of clk_eth lies below 0x0080, so the engine compares the
  // page of an address as it leaves the buffer and decodes only the index
  // a clock later.
  localparam int INDEX_BITS = 7;

  function automatic target_t target(input logic [INDEX_BITS-1:0] index);
    case ({(16 - INDEX_BITS)'(0), index})
      ADDRESS_RESET_CONTROL:    return TARGET_RESET_CONTROL;
      ADDRESS_DEVICE_MAC_HIGH:  return TARGET_DEVICE_MAC_HIGH;
      ADDRESS_DEVICE_MAC_LOW:   return TARGET_DEVICE_MAC_LOW;
      ADDRESS_DEVICE_IP:        return TARGET_DEVICE_IP;
      ADDRESS_DEVICE_PORT:      return TARGET_DEVICE_PORT;
      ADDRESS_HOST_MAC_HIGH:    return TARGET_HOST_MAC_HIGH;
      ADDRESS_HOST_MAC_LOW:     return TARGET_HOST_MAC_LOW;
      ADDRESS_HOST_IP:          return TARGET_HOST_IP;
      ADDRESS_HOST_PORT:        return TARGET_HOST_PORT;
      ADDRESS_RX_OVERFLOWS:     return TARGET_RX_OVERFLOWS;
      ADDRESS_TX_FRAMES:        return TARGET_TX_FRAMES;
      ADDRESS_REPORTS_SENT:     return TARGET_REPORTS_SENT;
      ADDRESS_REQUESTS_REFUSED: return TARGET_REQUESTS_REFUSED;
      default:                  return TARGET_BUS;
    endcase
  endfunction

  target_t          op_target;
  logic             op_on_bus, op_local_page;
  logic             op_kind;
  logic [15:0]      op_address;
  logic [31:0]      op_data, result_data;
  op_status_t       result_status;
  logic [31:0]      requests_refused;

  logic [47:0] staged_device_mac, staged_host_mac;
  logic [31:0] staged_device_ip, staged_host_ip;
  logic [15:0] staged_device_port, staged_host_port;

  // answer
  logic [63:0]  answer_header_low;
  logic [63:0]  send_word;
  logic [2:0]   send_byte;
  logic         send_in_ops;
  logic [5:0]   send_fetch;
  logic [15:0]  send_remaining;
  logic         word_end, final_byte;

  assign op_read_address = state == ENGINE_SEND ? {cache_half, send_fetch} : {!cache_half, op_fetch};

  assign answer_valid = state == ENGINE_SEND;
  assign answer_data  = send_word[63:56];
  assign answer_last  = final_byte;

  // Start an answer from the second half of its header. Every answer echoes
  // bytes 4 to 7 of its datagram, the nonce or the session. The operation
  // words follow from the stored half, fetched one word ahead. The end of a
  // word and the last byte are flagged a byte ahead, and no answer is
  // shorter than 13 bytes.
  task automatic start_answer(input logic [63:0] header_low, input logic [15:0] bytes);
    answer_header_low <= header_low;
    answer_length     <= bytes;
    send_byte         <= '0;
    send_in_ops       <= 1'b0;
    send_fetch        <= '0;
    send_remaining    <= bytes;
    word_end          <= 1'b0;
    final_byte        <= 1'b0;
    state             <= ENGINE_SEND;
  endtask

  function automatic logic [63:0] request_answer(input logic [7:0] status, input logic [15:0] operations,
                                                 input logic [7:0] flags, input logic [15:0] final_number);
    return {number, operations, status, flags, final_number};
  endfunction

  // Load the first half of the header whenever no answer is being sent, so
  // no outcome sits in front of the shift register's enable. Only an open
  // that was not dropped answers with TYPE_OPENED.
  always_ff @(posedge clk_eth) begin
    if (state != ENGINE_SEND) begin
      send_word <= {MAGIC, VERSION, is_open && !drop ? TYPE_OPENED : TYPE_ANSWER, word};
    end else if (answer_ready) begin
      if (!word_end)         send_word <= send_word << 8;
      else if (!send_in_ops) send_word <= answer_header_low;
      else                   send_word <= {7'd0, op_read_data[51], 5'd0, op_read_data[50:48], op_read_data[47:0]};
    end
  end

  // Skip session 0 at the wrap, because 0 marks a refused open.
  always_ff @(posedge clk_eth)
    next_session <= sessions == 32'hffff_ffff ? 32'd1 : sessions + 32'd1;

  // Load the restart and clear terms a clock ahead from rst_eth and the
  // state, so the registers that take a byte see only flops and
  // command_valid in their enables. The header is cleared after a dropped
  // datagram and after every answer, and the position flags before every
  // datagram.
  logic receive_restart, header_clear;

  initial begin
    receive_restart = 1'b1;
    header_clear    = 1'b1;
  end

  always_ff @(posedge clk_eth) begin
    receive_restart <= rst_eth || !reset && state == ENGINE_CLASSIFY;
    header_clear    <= rst_eth || !reset && (state == ENGINE_CLASSIFY && drop
                                             || state == ENGINE_SENT && (answer_sent || eth_in_reset));
  end

  // take the addresses of the sender with the first byte
  always_ff @(posedge clk_eth) begin
    if (accept && first_byte) begin
      length      <= command_length;
      answer_mac  <= command_source_mac;
      answer_ip   <= command_source_ip;
      answer_port <= command_source_port;
    end
  end

  // Keep the position flags one byte ahead, so no wide compare sits in
  // front of the registers that take the byte.
  always_ff @(posedge clk_eth) begin
    if (receive_restart) begin
      received     <= '0;
      first_byte   <= 1'b1;
      header_slot  <= 16'd1;
      payload_byte <= 1'b0;
      op_byte      <= 1'b0;
      bad_kind     <= 1'b0;
    end else if (accept) begin
      if (received != 16'hffff) received <= received + 16'd1;
      first_byte   <= 1'b0;
      header_slot  <= header_slot << 1;
      payload_byte <= received >= 16'd15;
      op_byte      <= received >= 16'd15 && received < 16'd15 + 16'(8 * MAX_OPERATIONS);
      if (received[2:0] == 3'd0 && payload_byte && command_data > 8'd1) bad_kind <= 1'b1;
    end
  end

  // collect the bytes of each operation word
  always_ff @(posedge clk_eth) begin
    if (accept) begin
      previous_bytes <= {previous_bytes[31:0], command_data};
      if (received[2:0] == 3'd0) received_kind <= command_data[0];
    end
  end

  // Steer the first 16 bytes by a one-hot slot. Each header register is
  // enabled by its slot, ready and command_valid alone, because the bytes
  // are placed beside their far loads and must not share a deeper enable.
  always_ff @(posedge clk_eth) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (header_clear)                                              header[slot] <= '0;
      else if (header_slot[slot] && command_valid && receive_ready) header[slot] <= command_data;
    end
  end

  always_ff @(posedge clk_eth) begin
    if (reset) begin
      state              <= ENGINE_RECEIVE;
      receive_ready      <= 1'b1;
      send_remaining     <= '0;
      final_byte         <= 1'b0;
      answer_length      <= '0;
      sessions           <= '0;
      table_valid        <= '0;
      table_last         <= '0;
      table_ok           <= '0;
      cache_half         <= 1'b0;
      cache_count        <= '0;
      cache_length       <= '0;
      reset_request      <= '0;
      requests_refused   <= '0;
      op_write           <= 1'b0;
      bus_request        <= 1'b0;
      tx_pipeline_reset  <= 1'b0;
      rx_pipeline_reset  <= 1'b0;
      staged_device_mac  <= RESET_DEVICE_MAC;
      staged_device_ip   <= RESET_DEVICE_IP;
      staged_device_port <= RESET_DEVICE_PORT;
      staged_host_mac    <= RESET_HOST_MAC;
      staged_host_ip     <= RESET_HOST_IP;
      staged_host_port   <= RESET_HOST_PORT;
      device_mac         <= RESET_DEVICE_MAC;
      device_ip          <= RESET_DEVICE_IP;
      device_port        <= RESET_DEVICE_PORT;
      host_mac           <= RESET_HOST_MAC;
      host_ip            <= RESET_HOST_IP;
      host_port          <= RESET_HOST_PORT;
    end else begin
      op_write          <= 1'b0;
      bus_request       <= 1'b0;
      tx_pipeline_reset <= 1'b0;
      rx_pipeline_reset <= 1'b0;

      case (state)
        // Write each operation word into the free half as its last byte
        // arrives, and leave on the last byte of the datagram.
        ENGINE_RECEIVE: begin
          if (accept && op_byte && received[2:0] == 3'd7) begin
            op_write         <= 1'b1;
            op_write_address <= {!cache_half, 6'(received[8:3] - 6'd2)};
            op_write_data    <= {received_kind, 3'd0, previous_bytes[39:24], previous_bytes[23:0], command_data};
          end

          if (accept && command_last) begin
            receive_ready <= 1'b0;
            state         <= ENGINE_CHECK;
          end
        end

        // classify it
        ENGINE_CHECK: begin
          drop        <= received < 16'd4 || magic != MAGIC || version != VERSION
                         || !((kind == TYPE_OPEN && received == 16'd13) || kind == TYPE_REQUEST);
          is_open     <= kind == TYPE_OPEN;
          length_ok       <= received == length && received[2:0] == 3'd0 && received >= 16'd16 && !bad_kind;
          count_ok        <= count != 16'd0 && count <= 16'(MAX_OPERATIONS);
          ops_received    <= received[15:3] - 13'd2;
          executed_length <= {count[12:0] + 13'd2, 3'd0};
          last_op         <= count - 16'd1;
          is_next     <= number == next_last;
          is_repeat   <= number == last && last != 16'd0;

          // compare the session table byte by byte
          for (int entry = 0; entry < SESSIONS; entry++) begin
            nonce_bytes[entry]   <= byte_matches(table_nonce[entry], word);
            session_bytes[entry] <= byte_matches(table_session[entry], word);
            owner_bytes[entry]   <= byte_matches(table_nonce[entry], request_nonce);
          end
          op_fetch <= '0;
          state    <= ENGINE_OWNER;
        end

        // A request belongs to a session only when its number and its nonce
        // both match, so a host from before a device restart never meets a
        // new session that happens to reuse the number. Combine the flags a
        // cycle ahead of the ranking to keep it shallow.
        ENGINE_OWNER: begin
          for (int entry = 0; entry < SESSIONS; entry++) begin
            nonce_match[entry] <= table_valid[entry] && &nonce_bytes[entry];
            owner[entry]       <= table_valid[entry] && &session_bytes[entry] && &owner_bytes[entry];
          end
          malformed <= !length_ok || !count_ok || ops_received != count[12:0];
          state     <= ENGINE_CLASSIFY;
        end

        // rank the flags into one outcome
        ENGINE_CLASSIFY: begin
          if (drop)                               outcome <= OUTCOME_DROP;
          else if (is_open && nonce_match[0])     outcome <= OUTCOME_OPEN_CURRENT;
          else if (is_open && |nonce_match)       outcome <= OUTCOME_OPEN_REFUSED;
          else if (is_open)                       outcome <= OUTCOME_OPEN_NEW;
          else if (malformed)                     outcome <= OUTCOME_MALFORMED;
          else if (|owner[SESSIONS-1:1])          outcome <= OUTCOME_CLOSED;
          else if (!owner[0])                     outcome <= OUTCOME_CLOSED_UNKNOWN;
          else if (is_next)                       outcome <= OUTCOME_EXECUTE;
          else if (is_repeat)                     outcome <= OUTCOME_REPLAY;
          else                                    outcome <= OUTCOME_RESYNC;
          state <= ENGINE_DECIDE;
        end

        // answer at once, or execute
        ENGINE_DECIDE: begin
          op_index <= '0;
          all_ok   <= 1'b1;
          bus_used <= 1'b0;

          case (outcome)
            OUTCOME_DROP: begin
              receive_ready <= 1'b1;
              state         <= ENGINE_RECEIVE;
            end

            // a repeated open of the current session changes nothing
            OUTCOME_OPEN_CURRENT: start_answer({sessions, 8'd0, 24'd0}, 16'd13);

            // a delayed open of an earlier session is refused
            OUTCOME_OPEN_REFUSED: start_answer({32'd0, 8'd1, 24'd0}, 16'd13);

            OUTCOME_OPEN_NEW: begin
              sessions      <= next_session;
              table_valid   <= {table_valid[SESSIONS-2:0], 1'b1};
              table_nonce   <= {table_nonce[SESSIONS-2:0], word};
              table_session <= {table_session[SESSIONS-2:0], next_session};
              table_last    <= {table_last[SESSIONS-2:0], 16'd0};
              table_ok      <= {table_ok[SESSIONS-2:0], 1'b0};
              start_answer({next_session, 8'd0, 24'd0}, 16'd13);
            end

            OUTCOME_MALFORMED:
              start_answer(request_answer(REQUEST_MALFORMED, 16'd0, 8'd0, 16'd0), 16'd16);

            // Tell a replaced session its final number and outcome. Flag the
            // number unknown once the session has left the table.
            OUTCOME_CLOSED: begin
              requests_refused <= requests_refused + 32'd1;
              start_answer(request_answer(REQUEST_CLOSED, 16'd0, {7'd0, closed_ok}, closed_last), 16'd16);
            end
            OUTCOME_CLOSED_UNKNOWN: begin
              requests_refused <= requests_refused + 32'd1;
              start_answer(request_answer(REQUEST_CLOSED, 16'd0, 8'd2, 16'd0), 16'd16);
            end

            OUTCOME_EXECUTE: state <= ENGINE_OP_READ;

            OUTCOME_REPLAY:
              start_answer(request_answer(REQUEST_EXECUTED, 16'(cache_count), 8'd0, 16'd0), cache_length);

            default: begin
              requests_refused <= requests_refused + 32'd1;
              start_answer(request_answer(REQUEST_RESYNC, 16'd0, 8'd0, last), 16'd16);
            end
          endcase
        end

        // Run the operations in order. Each word is read a cycle ahead of
        // its turn, so the block RAM output feeds only plain registers and
        // the page compare, and the index is decoded from a register of
        // its own.
        ENGINE_OP_READ: state <= ENGINE_OP_FETCH;

        // load the bus fields whether or not the bus is used
        ENGINE_OP_FETCH: begin
          op_kind       <= op_read_data[51];
          op_local_page <= op_read_data[47:32+INDEX_BITS] == '0;
          op_address    <= op_read_data[47:32];
          op_data       <= op_read_data[31:0];
          bus_address   <= op_read_data[47:32];
          bus_data      <= op_read_data[31:0];
          if (op_read_data[51]) bus_kind <= BUS_WRITE;
          else                  bus_kind <= BUS_READ;
          state         <= ENGINE_OP_LATCH;
        end

        ENGINE_OP_LATCH: begin
          if (op_local_page) op_target <= target(op_address[INDEX_BITS-1:0]);
          else               op_target <= TARGET_BUS;
          op_on_bus <= !op_local_page || target(op_address[INDEX_BITS-1:0]) == TARGET_BUS;
          state     <= ENGINE_OP_EXECUTE;
        end

        ENGINE_OP_EXECUTE: begin
          result_status <= OP_OK;
          result_data   <= '0;
          op_fetch      <= op_fetch + 6'd1;
          state         <= ENGINE_OP_WRITE;

          // everything else lives in clk_ref
          if (op_on_bus) begin
            bus_request <= 1'b1;
            bus_used    <= 1'b1;
            state       <= ENGINE_OP_WAIT;
          end

          case (op_target)
            TARGET_RESET_CONTROL: begin
              if (op_kind) reset_request <= reset_request | op_data[2:0];
            end

            // Stage the addresses. They apply once the answer has left.
            TARGET_DEVICE_MAC_HIGH: begin
              if (op_kind) staged_device_mac[47:32] <= op_data[15:0];
              else         result_data <= {16'd0, staged_device_mac[47:32]};
            end
            TARGET_DEVICE_MAC_LOW: begin
              if (op_kind) staged_device_mac[31:0] <= op_data;
              else         result_data <= staged_device_mac[31:0];
            end
            TARGET_DEVICE_IP: begin
              if (op_kind) staged_device_ip <= op_data;
              else         result_data <= staged_device_ip;
            end
            TARGET_DEVICE_PORT: begin
              if (op_kind) staged_device_port <= op_data[15:0];
              else         result_data <= {16'd0, staged_device_port};
            end
            TARGET_HOST_MAC_HIGH: begin
              if (op_kind) staged_host_mac[47:32] <= op_data[15:0];
              else         result_data <= {16'd0, staged_host_mac[47:32]};
            end
            TARGET_HOST_MAC_LOW: begin
              if (op_kind) staged_host_mac[31:0] <= op_data;
              else         result_data <= staged_host_mac[31:0];
            end
            TARGET_HOST_IP: begin
              if (op_kind) staged_host_ip <= op_data;
              else         result_data <= staged_host_ip;
            end
            TARGET_HOST_PORT: begin
              if (op_kind) staged_host_port <= op_data[15:0];
              else         result_data <= {16'd0, staged_host_port};
            end

            // counters of clk_eth
            TARGET_RX_OVERFLOWS, TARGET_TX_FRAMES, TARGET_REPORTS_SENT, TARGET_REQUESTS_REFUSED: begin
              if (eth_in_reset) result_status <= OP_DOMAIN_IN_RESET;
              else if (op_kind) result_status <= OP_NO_REGISTER;
              else case (op_target)
                TARGET_RX_OVERFLOWS: result_data <= rx_overflows;
                TARGET_TX_FRAMES:    result_data <= tx_frames;
                TARGET_REPORTS_SENT: result_data <= reports_sent;
                default:             result_data <= requests_refused;
              endcase
            end

            default: ;
          endcase
        end

        ENGINE_OP_WAIT: begin
          if (bus_answer) begin
            result_status <= bus_answer_status;
            result_data   <= bus_answer_data;
            state         <= ENGINE_OP_WRITE;
          end
        end

        // A write and a failed read answer with zero data.
        ENGINE_OP_WRITE: begin
          op_write         <= 1'b1;
          op_write_address <= {!cache_half, op_index};
          op_write_data    <= {op_kind, result_status, op_address,
                               result_status == OP_OK && !op_kind ? result_data : 32'd0};
          all_ok           <= all_ok && result_status == OP_OK;
          op_index         <= op_index + 6'd1;
          if ({10'd0, op_index} == last_op) state <= ENGINE_FINISH;
          else                               state <= ENGINE_OP_READ;
        end

        // close the request in clk_ref, so the sequencer may read the table
        ENGINE_FINISH: begin
          if (bus_used) begin
            bus_request <= 1'b1;
            bus_kind    <= BUS_FINISH;
            state       <= ENGINE_FINISH_WAIT;
          end else begin
            state <= ENGINE_COMMIT;
          end
        end

        ENGINE_FINISH_WAIT: if (bus_answer) state <= ENGINE_COMMIT;

        // store the answer as the new cache and send it
        ENGINE_COMMIT: begin
          cache_half    <= !cache_half;
          cache_count   <= count[6:0];
          cache_length  <= executed_length;
          table_last[0] <= number;
          table_ok[0]   <= all_ok;
          start_answer(request_answer(REQUEST_EXECUTED, count, 8'd0, 16'd0), executed_length);
        end

        // A clk_eth reset stalls the answer without cutting it, because the
        // answer buffer keeps the bytes already written.
        ENGINE_SEND: begin
          if (answer_ready) begin
            send_remaining <= send_remaining - 16'd1;
            send_byte      <= send_byte + 3'd1;
            word_end       <= send_byte == 3'd6;
            final_byte     <= send_remaining == 16'd2;
            if (word_end) begin
              send_in_ops <= 1'b1;
              if (send_in_ops) send_fetch <= send_fetch + 6'd1;
            end
            if (final_byte) state <= ENGINE_SENT;
          end
        end

        // A clk_eth reset sends the stored answer after it, so stop waiting.
        ENGINE_SENT: if (answer_sent || eth_in_reset) state <= ENGINE_RESET;

        // issue what waited for the answer
        ENGINE_RESET: begin
          device_mac        <= staged_device_mac;
          device_ip         <= staged_device_ip;
          device_port       <= staged_device_port;
          host_mac          <= staged_host_mac;
          host_ip           <= staged_host_ip;
          host_port         <= staged_host_port;
          tx_pipeline_reset <= reset_request[1];
          rx_pipeline_reset <= reset_request[2];
          reset_request     <= '0;
          if (reset_request[0]) begin
            bus_request <= 1'b1;
            bus_kind    <= BUS_RESET;
            state       <= ENGINE_RESET_WAIT;
          end else begin
            receive_ready <= 1'b1;
            state         <= ENGINE_RECEIVE;
          end
        end

        ENGINE_RESET_WAIT: begin
          if (bus_answer) begin
            receive_ready <= 1'b1;
            state         <= ENGINE_RECEIVE;
          end
        end

        default: begin
          receive_ready <= 1'b1;
          state         <= ENGINE_RECEIVE;
        end
      endcase
    end

    // close the port in the first reset cycle
    if (rst_eth) receive_ready <= 1'b0;
  end

`ifndef SYNTHESIS
  // the registered receive terms match the state they stand for in every clock
  always @(posedge clk_eth) begin
    assert (receive_ready === (!reset && state == ENGINE_RECEIVE))
      else $error("command_engine: ready %0b in state %s, reset %0b", receive_ready, state.name(), reset);
    assert (receive_restart === (reset || state == ENGINE_DECIDE))
      else $error("command_engine: restart %0b in state %s, reset %0b", receive_restart, state.name(), reset);
    assert (header_clear === (reset || state == ENGINE_DECIDE && outcome == OUTCOME_DROP || state == ENGINE_RESET))
      else $error("command_engine: header clear %0b in state %s, reset %0b", header_clear, state.name(), reset);
  end

  // the register file answers only what was asked
  always @(posedge clk_eth) begin
    if (!reset && bus_answer)
      assert (state == ENGINE_OP_WAIT || state == ENGINE_FINISH_WAIT || state == ENGINE_RESET_WAIT)
        else $error("command_engine: register bus answer in state %s", state.name());
  end

  // check the page flag against the whole address
  always @(posedge clk_eth) begin
    if (!reset && state == ENGINE_OP_LATCH)
      assert (op_local_page == (op_address[15:INDEX_BITS] == '0))
        else $error("command_engine: page flag %0d for address %04h", op_local_page, op_address);
  end
`endif

endmodule
