// ARP reply framer

module arp_framer (
  input  logic        clk,
  input  logic        rst,

  // addresses, sampled once per frame
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,

  // reply, held until sent
  input  logic        request_valid,
  input  logic [47:0] target_mac,
  input  logic [31:0] target_ip,
  input  logic        sent,

  // frame to the arbiter
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);

  localparam int FRAME_BYTES = 42;

  typedef enum logic [1:0] {IDLE, LOAD, SEND, WAIT} state_t;

  state_t                   state;
  logic [5:0]               index;
  logic [FRAME_BYTES*8-1:0] frame;
  logic [7:0]               next_byte;
  logic                     next_last;

  // The MAC pads the 42 bytes to the minimum frame.
  always_ff @(posedge clk)
    if (state == IDLE && request_valid)
      frame <= {target_mac, device_mac, 16'h0806,
                16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                device_mac, device_ip, target_mac, target_ip};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (request_valid) state <= LOAD;

        LOAD: begin
          next_byte <= frame[8*(FRAME_BYTES-1) +: 8];
          next_last <= 1'b0;
          index     <= 6'(FRAME_BYTES - 2);
          state     <= SEND;
        end

        SEND:
          if (frame_ready) begin
            if (next_last) begin
              state <= WAIT;
            end else begin
              next_byte <= frame[8*index +: 8];
              next_last <= (index == '0);
              index     <= index - 1'b1;
            end
          end

        WAIT:
          if (sent) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  assign frame_valid = (state == SEND);
  assign frame_data  = next_byte;
  assign frame_last  = next_last;

endmodule
