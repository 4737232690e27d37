// IPv4 and ARP framer

module udp_framer (
  input  logic        clk,
  input  logic        rst,

  // addresses, held while busy is set
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] source_port,
  output logic        busy,

  // the offered payload's destination and kind, held with payload_offer
  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,
  input  logic [15:0] destination_port,
  input  logic        payload_icmp,
  input  logic        payload_arp,

  // A frame starts on the offer. The payload must be gapless once its
  // first byte is taken, and the framer takes it from the header's last
  // byte on.
  input  logic        payload_offer,
  input  logic        payload_valid,
  input  logic [15:0] payload_length,
  input  logic [7:0]  payload_data,
  input  logic        payload_last,
  output logic        payload_ready,

  // frame to the arbiter
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);

  localparam int HEADER_BYTES = 42;

  typedef enum logic [1:0] {IDLE, PREPARE, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic        in_payload, payload_open;
  logic [2:0]  step;
  logic [5:0]  index;

  // The device addresses are held by their synchronizer while the framer
  // is busy. The destination, length and kind follow the offer while the
  // framer is idle, so the start cycle's values are kept without the start
  // on the enables of 130 flops.
  logic [47:0] frame_host_mac;
  logic [31:0] frame_host_ip;
  logic [15:0] frame_destination_port;
  logic [15:0] ident, frame_ident, frame_length;
  logic        frame_icmp, frame_arp;
  logic [15:0] total_length, udp_length, checksum;
  logic [19:0] sum_address, sum_other, sum_all;
  logic [16:0] folded;
  logic        start;

  initial ident = '0;

  assign start = !rst && (state == IDLE) && payload_offer;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      frame_host_mac         <= host_mac;
      frame_host_ip          <= host_ip;
      frame_destination_port <= destination_port;
      frame_length           <= payload_length;
      frame_icmp             <= payload_icmp;
      frame_arp              <= payload_arp;
      frame_ident            <= ident;
    end
  end

  // IPv4 identification, counted from power-up over every IPv4 datagram in
  // the order in which they are framed
  always_ff @(posedge clk)
    if (start && !payload_arp) ident <= ident + 1'b1;

  // version and IHL, flags, TTL and protocol folded into one constant
  logic [7:0]  protocol;
  logic [15:0] fixed_words;

  assign protocol    = frame_icmp ? 8'd1 : 8'd17;
  assign fixed_words = 16'h4500 + 16'h4000 + {8'd64, protocol};

  // Form the header checksum over five cycles.
  always_ff @(posedge clk) begin
    case (step)
      3'd0: begin
        total_length <= frame_length + (frame_icmp ? 16'd20 : 16'd28);
        udp_length   <= frame_length + 16'd8;
        sum_address  <= 20'(device_ip[31:16]) + 20'(device_ip[15:0]);
        sum_other    <= 20'(frame_host_ip[31:16]) + 20'(frame_host_ip[15:0]);
      end
      3'd1: begin
        sum_address <= sum_address + sum_other;
        sum_other   <= 20'(total_length) + 20'(frame_ident) + 20'(fixed_words);
      end
      3'd2: sum_all  <= sum_address + sum_other;
      3'd3: folded   <= 17'(sum_all[15:0]) + 17'(sum_all[19:16]);
      3'd4: checksum <= ~(folded[15:0] + 16'(folded[16]));
      default: ;
    endcase
  end

  // Shift the header out of an eight-byte window, which takes the next
  // group of eight bytes from a second register every eighth byte. A 42-way
  // byte select took five logic levels, and a shift register of the whole
  // header spread one enable over 336 flops, and neither met clk_eth.
  localparam int GROUPS = (HEADER_BYTES + 7) / 8;

  logic [HEADER_BYTES*8-1:0] header, ip_header, arp_header;
  logic [GROUPS*64-1:0]      header_groups;
  logic [63:0]               window, window_next;
  logic [2:0]                group, window_byte;
  logic                      header_last;

  // ICMP stops after the first 34 bytes, and its payload follows directly
  assign ip_header = {
    frame_host_mac, device_mac, 16'h0800,
    8'h45, 8'h00, total_length, frame_ident, 16'h4000, 8'd64, protocol, checksum,
    device_ip, frame_host_ip,
    source_port, frame_destination_port, udp_length, 16'h0000
  };

  // An ARP reply is all header. The MAC pads it to the minimum frame.
  assign arp_header = {
    frame_host_mac, device_mac, 16'h0806,
    16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
    device_mac, device_ip, frame_host_mac, frame_host_ip
  };

  assign header        = frame_arp ? arp_header : ip_header;
  assign header_groups = {header, (GROUPS * 64 - HEADER_BYTES * 8)'(0)};

  // pick the group after the window's next one
  logic [63:0] group_bytes;

  always_comb begin
    group_bytes = '0;
    for (int g = 0; g < GROUPS; g++)
      if (32'(group) == g) group_bytes = header_groups[(GROUPS - 1 - g) * 64 +: 64];
  end

  // Register the group select a clock ahead of its use. The group and the
  // header stay still for at least seven clocks before each refill, and the
  // six-way select with the ARP choice was seven logic levels at clk_eth.
  logic [63:0] group_word;

  always_ff @(posedge clk)
    group_word <= group_bytes;

  // Register the payload on its way in, so the state and the sources'
  // readies depend on flops only. The register opens with the header's
  // last byte, once the arbiter has granted the frame, because a pipeline
  // reset can still drop a frame before its grant. It closes on the
  // payload's last byte, which keeps the source's next payload out. Two
  // entries with pointers put every byte straight into a flop, and the
  // entry select merges with the header byte select.
  logic [1:0][8:0] entry;
  logic [1:0]      held, held_next;
  logic            write_entry, read_entry, open_next, take, pop;
  logic            register_valid, register_last, register_ready;
  logic [7:0]      register_data;

  assign take           = payload_valid && payload_ready;
  assign pop            = register_valid && register_ready;
  assign register_valid = held != '0;
  assign register_ready = in_payload && frame_ready;

  assign {register_last, register_data} = entry[read_entry];

  always_comb begin
    open_next = payload_open;
    if (take && payload_last)
      open_next = 1'b0;
    else if (state == HEADER && frame_ready && !header_last && index == '0 && !frame_arp)
      open_next = 1'b1;

    held_next = held + 2'(take) - 2'(pop);
  end

  // keep the ready as a flop of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_open  <= 1'b0;
      payload_ready <= 1'b0;
      held          <= '0;
      write_entry   <= 1'b0;
      read_entry    <= 1'b0;
    end else begin
      payload_open  <= open_next;
      payload_ready <= open_next && held_next != 2'd2;
      held          <= held_next;
      if (take) write_entry <= !write_entry;
      if (pop)  read_entry  <= !read_entry;
    end
  end

  // Write the free entry whenever the register is ready. A byte that is
  // not taken is written over by the next one.
  always_ff @(posedge clk)
    if (payload_ready) entry[write_entry] <= {payload_last, payload_data};

  // Keep a flag of the payload state, so the register's ready is a single
  // gate from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      in_payload <= 1'b0;
      step       <= '0;
      index      <= '0;
    end else begin
      case (state)
        IDLE:
          if (payload_offer) begin
            state <= PREPARE;
            step  <= '0;
          end

        PREPARE: begin
          step <= step + 1'b1;
          if (step == 3'd5) begin
            state       <= HEADER;
            index       <= frame_icmp ? 6'd32 : 6'(HEADER_BYTES - 2);
            header_last <= 1'b0;
          end
        end

        HEADER:
          if (frame_ready) begin
            if (header_last && frame_arp) begin
              state <= IDLE;
            end else if (header_last) begin
              state      <= PAYLOAD;
              in_payload <= 1'b1;
            end else begin
              header_last <= (index == '0);
              index       <= index - 1'b1;
            end
          end

        PAYLOAD:
          if (register_valid && register_ready && register_last) begin
            state      <= IDLE;
            in_payload <= 1'b0;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // Drive the window from registered controls only, so its enables are one
  // logic level from flops. The second register refills a cycle after the
  // window has taken it, eight bytes before it is needed again.
  logic loading, sending, group_end, refill, take_byte;

  assign take_byte = sending && frame_ready;

  always_ff @(posedge clk) begin
    loading <= !rst && state == PREPARE && step == 3'd4;
    if (rst || (take_byte && index == '0)) sending <= 1'b0;
    else if (loading)                      sending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    refill <= !loading && take_byte && group_end;

    if (loading) begin
      window      <= header_groups[GROUPS*64-1 -: 64];
      window_byte <= '0;
      group_end   <= 1'b0;
    end else if (take_byte) begin
      window_byte <= window_byte + 1'b1;
      group_end   <= window_byte == 3'd6;
      if (group_end) window <= window_next;
      else           window <= window << 8;
    end

    if (loading) begin
      window_next <= header_groups[GROUPS*64-65 -: 64];
      group       <= 3'd2;
    end else if (refill) begin
      window_next <= group_word;
      group       <= group + 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && !loading && refill && group_word != group_bytes)
      $error("udp_framer: the registered group select is stale at a refill");
`endif

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state == PAYLOAD && !register_valid)
      $error("udp_framer: the payload register ran empty inside a payload");

  always @(posedge clk)
    if (!rst && payload_valid && payload_ready && !(state == HEADER && header_last) && state != PAYLOAD)
      $error("udp_framer: a payload byte was taken outside the payload of a granted frame");
`endif

  assign busy        = (state != IDLE);
  assign frame_valid = (state == HEADER) || (state == PAYLOAD && register_valid);
  assign frame_data  = (state == PAYLOAD) ? register_data : window[63:56];
  assign frame_last  = (state == PAYLOAD) ? register_last : (frame_arp && header_last);

endmodule
