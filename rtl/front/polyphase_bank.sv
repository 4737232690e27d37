// Polyphase branch filters
module polyphase_bank (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               start_ok,
  output logic               frame_start,
  output logic               branch_valid,
  output logic [4:0]         branch,
  output logic               branch_odd,
  output logic signed [16:0] branch_i,
  output logic signed [16:0] branch_q
);

  localparam int TAPS       = 512;
  localparam int LANES      = 12;
  localparam int CYCLES     = (TAPS + LANES - 1) / LANES;
  localparam int FIFO_DEPTH = 64;
  localparam int FIFO_BITS  = $clog2(FIFO_DEPTH);

  // Lane k multiplies product p = 12t + k in cycle t of a frame. Product p
  // belongs to branch r = 31 - p/16 and tap l = p mod 16, so the branches run
  // from 31 down to 0 and every group of four lanes stays inside one branch.
  function automatic logic [64*18-1:0] lane_taps(input int lane);
    logic [64*18-1:0] rom;
    int product, tap;
    rom = '0;
    for (int t = 0; t < CYCLES; t++) begin
      product = LANES * t + lane;
      if (product < TAPS) begin
        tap = 32 * (product % 16) + 31 - product / 16;
        rom[18*t +: 18] = scanner_consts_pkg::PROTOTYPE[18*tap +: 18];
      end
    end
    return rom;
  endfunction

  // Sample j of a frame overwrites the history word that the running frame
  // reads for branch 31 - j, tap 15, in cycle (16j + 15) / 12. The write must
  // land at least two cycles after that read is issued. Reads and writes pass
  // the same per-lane copy stage, so the margin holds at the RAM.
  function automatic logic [16*6-1:0] read_limits();
    logic [16*6-1:0] limit;
    for (int j = 0; j < 16; j++)
      limit[6*j +: 6] = 6'((16 * j + 15) / LANES);
    return limit;
  endfunction

  localparam logic [16*6-1:0] READ_LIMIT = read_limits();

  // input FIFO
  (* ram_style = "distributed" *)
  logic [31:0]        fifo_mem [FIFO_DEPTH];
  logic [FIFO_BITS:0] fifo_wr, fifo_rd, fifo_count;

  always_ff @(posedge clk) begin
    if (in_valid && !rst)
      fifo_mem[fifo_wr[FIFO_BITS-1:0]] <= {in_i, in_q};
  end

  // history write control
  logic       frame_ready;
  logic       mac_busy;
  logic       mac_last;
  logic [5:0] mac_cycle;
  logic [3:0] write_phase;
  logic [5:0] write_limit, step_limit;
  logic [8:0] write_addr;
  logic       pop, pop_next;
  logic       start;
  logic       hist_we;
  logic [8:0] hist_addr;
  logic [31:0] hist_data;

  // A sample is popped when the FIFO holds one, no full frame waits, and the
  // running frame has issued the read of its limit (mac_cycle > write_limit).
  // The decision is made one clock early from the next state and registered,
  // so pop leaves a flip-flop and no LUT sits between the counters and the
  // 40 loads of pop. step_limit holds the limit that follows write_limit.
  logic has_next, frame_ready_next, reached_hold, reached_step, past_limit_next;

  assign has_next         = in_valid || fifo_count > (FIFO_BITS+1)'(1) ||
                            (fifo_count == (FIFO_BITS+1)'(1) && !pop);
  assign frame_ready_next = (pop && write_phase == 4'd15) || (frame_ready && !start);
  assign reached_hold     = mac_cycle >= write_limit;
  assign reached_step     = mac_cycle >= step_limit;

  always_comb begin
    if (start)
      past_limit_next = 1'b0;
    else if (mac_busy && !mac_last)
      past_limit_next = pop ? reached_step : reached_hold;
    else
      past_limit_next = 1'b1;
  end

  assign pop_next = has_next && !frame_ready_next && past_limit_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr     <= '0;
      fifo_rd     <= '0;
      fifo_count  <= '0;
      pop         <= 1'b0;
      write_phase <= '0;
      write_limit <= READ_LIMIT[5:0];
      step_limit  <= READ_LIMIT[11:6];
      write_addr  <= '0;
      hist_we     <= 1'b0;
    end else begin
      if (in_valid)
        fifo_wr <= fifo_wr + 1'b1;
      fifo_count <= fifo_count + (FIFO_BITS+1)'(in_valid) - (FIFO_BITS+1)'(pop);
      pop        <= pop_next;
      hist_we    <= pop;
      if (pop) begin
        fifo_rd     <= fifo_rd + 1'b1;
        write_phase <= write_phase + 1'b1;
        write_limit <= step_limit;
        step_limit  <= READ_LIMIT[6*(4'(write_phase + 2'd2)) +: 6];
        write_addr  <= write_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hist_addr <= write_addr;
    hist_data <= fifo_mem[fifo_rd[FIFO_BITS-1:0]];
  end

  // frame sequencing
  logic [8:0] frame_base;
  logic [8:0] product_base;
  logic       frame_odd;

  assign start = frame_ready && start_ok && (!mac_busy || mac_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ready <= 1'b0;
      mac_busy    <= 1'b0;
      mac_last    <= 1'b0;
      mac_cycle   <= '0;
      frame_odd   <= 1'b1;
    end else begin
      if (pop && write_phase == 4'd15)
        frame_ready <= 1'b1;
      else if (start)
        frame_ready <= 1'b0;

      if (start) begin
        mac_busy  <= 1'b1;
        mac_last  <= 1'b0;
        mac_cycle <= '0;
        frame_odd <= !frame_odd;
      end else if (mac_busy) begin
        mac_busy  <= !mac_last;
        mac_last  <= mac_cycle == 6'(CYCLES - 2);
        mac_cycle <= mac_cycle + 1'b1;
      end
    end
  end

  assign frame_start = start;

  // the newest sample of the frame was the last one written
  always_ff @(posedge clk) begin
    if (start) begin
      frame_base   <= write_addr - 1'b1;
      product_base <= '0;
    end else begin
      product_base <= product_base + 9'(LANES);
    end
  end

  // control pipeline, one entry per issue cycle
  typedef struct packed {
    logic [1:0] phase;
    logic [4:0] group;
    logic       odd;
  } control_t;

  localparam int DEPTH = 11;

  control_t [DEPTH-1:0] control;
  logic     [DEPTH-1:0] control_valid;

  always_ff @(posedge clk) begin
    control <= {control[DEPTH-2:0], mac_cycle[1:0], product_base[8:4], frame_odd};
  end

  always_ff @(posedge clk) begin
    if (rst)
      control_valid <= '0;
    else
      control_valid <= {control_valid[DEPTH-2:0], mac_busy};
  end

  // multiplier lanes
  logic signed [33:0] product_i [LANES];
  logic signed [33:0] product_q [LANES];

  for (genvar k = 0; k < LANES; k++) begin : lane
    localparam logic [64*18-1:0] ROM = lane_taps(k);

    // copy the shared control into the lane
    // The twelve lanes and their RAMs spread over the device, so each lane
    // takes its own copy of the counters and of the write port. The keep
    // stops yosys merging the copies back into one.
    logic [5:0]  lane_cycle;
    logic [8:0]  lane_product;
    logic [8:0]  lane_base;
    logic        lane_we;
    logic [8:0]  lane_addr;
    logic [31:0] lane_data;

    (* keep *)
    always_ff @(posedge clk) begin
      lane_cycle   <= mac_cycle;
      lane_product <= product_base + 9'(k);
      lane_base    <= frame_base;
      lane_we      <= hist_we;
      lane_addr    <= hist_addr;
      lane_data    <= hist_data;
    end

    // issue the history read and the tap
    logic [8:0]         read_addr;
    logic signed [17:0] tap_read;

    always_ff @(posedge clk) begin
      read_addr <= lane_base - {lane_product[3:0], ~lane_product[8:4]};
      tap_read  <= ROM[18*lane_cycle +: 18];
    end

    // One history copy per lane, so every lane reads its own port. The word
    // leaves the RAM's own output register, two clocks after read_addr, so
    // the slow bare RAM output never drives a route. A read never meets a
    // write to the same word on the same clock edge (see the read limits
    // above).
    logic [31:0]        word;
    logic signed [17:0] tap_delay, tap_hold;

    dual_port_ram #(.ADDR_BITS(9), .DATA_BITS(32)) history (
      .write_clk  (clk),
      .write_en   (lane_we),
      .write_addr (lane_addr),
      .write_data (lane_data),
      .read_clk   (clk),
      .read_en    (1'b1),
      .read_addr  (read_addr),
      .read_data  (word)
    );

    always_ff @(posedge clk) begin
      tap_delay <= tap_read;
      tap_hold  <= tap_delay;
    end

    // multiply in the multipliers' own registers, then carry the products
    // away from the multipliers
    logic signed [33:0] raw_i, raw_q;

    multiplier #(.A_BITS(16), .B_BITS(18)) mult_i (.clk, .a($signed(word[31:16])), .b(tap_hold), .product(raw_i));
    multiplier #(.A_BITS(16), .B_BITS(18)) mult_q (.clk, .a($signed(word[15:0])), .b(tap_hold), .product(raw_q));

    always_ff @(posedge clk) begin
      product_i[k] <= raw_i;
      product_q[k] <= raw_q;
    end
  end

  // add within the groups of four lanes
  logic signed [34:0] pair_i [LANES/2];
  logic signed [34:0] pair_q [LANES/2];
  logic signed [35:0] group_i [3];
  logic signed [35:0] group_q [3];

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES / 2; n++) begin
      pair_i[n] <= 35'(product_i[2*n]) + 35'(product_i[2*n+1]);
      pair_q[n] <= 35'(product_q[2*n]) + 35'(product_q[2*n+1]);
    end
    for (int g = 0; g < 3; g++) begin
      group_i[g] <= 36'(pair_i[2*g]) + 36'(pair_i[2*g+1]);
      group_q[g] <= 36'(pair_q[2*g]) + 36'(pair_q[2*g+1]);
    end
  end

  // prepare the partial sums of every split
  logic signed [37:0] first_i, first_q;     // G0
  logic signed [37:0] lower_i, lower_q;     // G0 + G1
  logic signed [37:0] upper_i, upper_q;     // G1 + G2
  logic signed [37:0] last_i, last_q;       // G2
  logic signed [37:0] whole_i, whole_q;     // G0 + G1 + G2
  logic signed [37:0] first2_i, first2_q, lower2_i, lower2_q;
  logic signed [37:0] upper2_i, upper2_q, last2_i, last2_q;

  always_ff @(posedge clk) begin
    first_i <= 38'(group_i[0]);
    first_q <= 38'(group_q[0]);
    lower_i <= 38'(group_i[0]) + 38'(group_i[1]);
    lower_q <= 38'(group_q[0]) + 38'(group_q[1]);
    upper_i <= 38'(group_i[1]) + 38'(group_i[2]);
    upper_q <= 38'(group_q[1]) + 38'(group_q[2]);
    last_i  <= 38'(group_i[2]);
    last_q  <= 38'(group_q[2]);

    whole_i  <= lower_i + last_i;
    whole_q  <= lower_q + last_q;
    first2_i <= first_i;
    first2_q <= first_q;
    lower2_i <= lower_i;
    lower2_q <= lower_q;
    upper2_i <= upper_i;
    upper2_q <= upper_q;
    last2_i  <= last_i;
    last2_q  <= last_q;
  end

  // close one branch per cycle in phases 1 to 3
  // Phase 0 starts a branch, phase 1 ends it after lane 3, phase 2 ends the
  // next after lane 7 and phase 3 ends the third after lane 11.
  logic signed [37:0] carry_i, carry_q;
  logic signed [37:0] addend_i, addend_q;
  logic signed [37:0] sum_i, sum_q;
  logic               sum_valid, sum_odd;
  logic [4:0]         sum_branch;
  control_t           at_sum;

  assign at_sum = control[DEPTH-1];

  always_comb begin
    case (at_sum.phase)
      2'd1:    begin addend_i = first2_i; addend_q = first2_q; end
      2'd2:    begin addend_i = lower2_i; addend_q = lower2_q; end
      default: begin addend_i = whole_i;  addend_q = whole_q;  end
    endcase
  end

  always_ff @(posedge clk) begin
    case (at_sum.phase)
      2'd0:    begin carry_i <= whole_i;  carry_q <= whole_q;  end
      2'd1:    begin carry_i <= upper2_i; carry_q <= upper2_q; end
      2'd2:    begin carry_i <= last2_i;  carry_q <= last2_q;  end
      default: ;
    endcase
    sum_i      <= carry_i + addend_i;
    sum_q      <= carry_q + addend_q;
    sum_branch <= ~at_sum.group;
    sum_odd    <= at_sum.odd;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= control_valid[DEPTH-1] && at_sum.phase != 2'd0;
  end

  // round once and saturate to 17 bits
  logic signed [21:0] round_i, round_q;
  logic               round_valid, round_odd;
  logic [4:0]         round_branch;

  function automatic logic signed [16:0] sat17(input logic signed [21:0] value);
    if (value > 22'sd65535)
      return 17'sh0ffff;
    else if (value < -22'sd65536)
      return 17'sh10000;
    else
      return value[16:0];
  endfunction

  always_ff @(posedge clk) begin
    round_i      <= 22'((sum_i + 38'sd32768) >>> 16);
    round_q      <= 22'((sum_q + 38'sd32768) >>> 16);
    round_branch <= sum_branch;
    round_odd    <= sum_odd;
    branch_i     <= sat17(round_i);
    branch_q     <= sat17(round_q);
    branch       <= round_branch;
    branch_odd   <= round_odd;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid  <= 1'b0;
      branch_valid <= 1'b0;
    end else begin
      round_valid  <= sum_valid;
      branch_valid <= round_valid;
    end
  end

`ifndef SYNTHESIS
  // check that no history read in use meets a write to the same word
  for (genvar k = 0; k < LANES; k++) begin : collision
    always @(posedge clk) begin
      if (!rst && control_valid[1] && lane[k].lane_we && lane[k].lane_addr == lane[k].read_addr)
        $error("polyphase_bank: lane %0d reads and writes history word %0d on one edge", k, lane[k].read_addr);
    end
  end

  // a full FIFO would drop a sample and shift every later frame
  always @(posedge clk) begin
    if (!rst && in_valid && (fifo_wr - fifo_rd) == (FIFO_BITS+1)'(FIFO_DEPTH))
      $error("polyphase_bank: input FIFO overflow");
  end

  // check the registered pop against the rule it is built from
  always @(posedge clk) begin
    if (!rst && pop != (fifo_wr != fifo_rd && !frame_ready && (!mac_busy || mac_cycle > write_limit)))
      $error("polyphase_bank: registered pop %0b differs from the read-limit rule", pop);
    if (!rst && fifo_count != fifo_wr - fifo_rd)
      $error("polyphase_bank: FIFO count %0d differs from its pointers", fifo_count);
  end
`endif

endmodule
