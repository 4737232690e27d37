// Transmit frame arbiter

module tx_arbiter #(
  parameter int SOURCES = 1
) (
  input  logic                    clk,
  input  logic                    rst,

  // Start no new frame while hold is set, and report when none is in
  // flight. The grant is formed from hold_next, the hold of the next clock,
  // and hold itself only checks it in simulation.
  input  logic                    hold,
  input  logic                    hold_next,
  output logic                    idle,

  // sources, index 0 first, each from a register slice
  input  logic [SOURCES-1:0]      source_valid,
  input  logic [SOURCES-1:0][7:0] source_data,
  input  logic [SOURCES-1:0]      source_last,
  output logic [SOURCES-1:0]      source_ready,
  output logic [SOURCES-1:0]      source_sent,

  // MAC
  output logic                    frame_valid,
  output logic [7:0]              frame_data,
  output logic                    frame_last,
  input  logic                    frame_ready,
  input  logic                    frame_sent
);

  logic               busy, waiting, transfer;
  logic               busy_next, waiting_next;
  logic [SOURCES-1:0] select, select_next, granted, owner, first;

  // pick the lowest valid source
  always_comb begin
    first = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (source_valid[s]) first = SOURCES'(1) << s;
  end

  // Steer the stream with a registered one-hot select, so every output is
  // an AND-OR of registers. The select follows the lowest valid source a
  // cycle late, and a higher source that asks meanwhile waits one cycle.
  always_comb begin
    frame_valid = 1'b0;
    frame_data  = '0;
    frame_last  = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      frame_valid = frame_valid | (granted[s] & source_valid[s]);
      frame_data  = frame_data | ({8{select[s]}} & source_data[s]);
      frame_last  = frame_last | (select[s] & source_last[s]);
    end
  end

  assign transfer     = frame_valid && frame_ready;
  assign source_ready = granted & {SOURCES{frame_ready}};
  assign idle         = !busy && !waiting;
  assign source_sent  = owner & {SOURCES{frame_sent}};

  // Grant no new frame until the MAC reports the last one sent, because a
  // register slice before the MAC can take bytes of the next frame early and
  // the sent pulse must reach the source that owned the frame. The select is
  // held from the first byte to the last.
  always_comb begin
    busy_next    = busy;
    waiting_next = waiting && !frame_sent;
    select_next  = select;
    if (transfer) begin
      busy_next    = !frame_last;
      waiting_next = frame_last;
    end
    if (!busy && !transfer) select_next = first;
    if (rst) {busy_next, waiting_next, select_next} = '0;
  end

  // Register the grant a clock ahead from the next state and the next hold,
  // so the ready toward the sources is one gate of two flops and the MAC
  // slice's ready reaches no hold or wait logic.
  always_ff @(posedge clk) begin
    busy    <= busy_next;
    waiting <= waiting_next;
    select  <= select_next;
    granted <= select_next & ~{SOURCES{waiting_next || (hold_next && !busy_next)}};
  end

  always_ff @(posedge clk)
    if (rst)           owner <= '0;
    else if (transfer) owner <= select;

`ifndef SYNTHESIS
  // the registered grant matches the select and the blocking terms in every clock
  logic blocked;

  assign blocked = waiting || (hold && !busy);

  always @(posedge clk)
    if (!rst && granted !== (select & ~{SOURCES{blocked}}))
      $error("tx_arbiter: grant %b differs from select %b with blocked %b", granted, select, blocked);
`endif

endmodule
