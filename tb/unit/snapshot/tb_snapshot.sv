`timescale 1ns/1ps
// SRAM snapshot controller testbench
module tb_snapshot;
  import scanner_pkg::*;
  import command_pkg::*;

  localparam int RING_WORDS  = 1 << 21;
  localparam int PPS_SAMPLES = 4000;
  localparam int PPS_PHASE   = 1700;
  localparam int MAX_PACKET  = 16 + 5 * 256;

  localparam logic [15:0] SNAP_CONTROL        = 16'h0060;
  localparam logic [15:0] SNAP_TRIGGER_SOURCE = 16'h0061;
  localparam logic [15:0] SNAP_POST_COUNT     = 16'h0062;
  localparam logic [15:0] SNAP_STATUS         = 16'h0063;
  localparam logic [15:0] SNAP_STOP_ADDRESS   = 16'h0064;
  localparam logic [15:0] SNAP_READ_START     = 16'h0065;
  localparam logic [15:0] SNAP_READ_COUNT     = 16'h0066;
  localparam logic [15:0] SNAP_READ_GO        = 16'h0067;

  localparam int STATE_STOPPED  = 0;
  localparam int STATE_RUNNING  = 1;
  localparam int STATE_POST     = 2;
  localparam int STATE_READBACK = 3;

  // Causes are read as one bit per source, in the order of the source bits.
  localparam int CAUSE_REGISTER   = 1;
  localparam int CAUSE_PPS        = 2;
  localparam int CAUSE_CLOCK_LOSS = 4;
  localparam int CAUSE_STOP       = 8;

  // clocks, clk_dp and clk_sram gated by PLL A
  logic clk_ref = 1'b0, clk_eth = 1'b0, clk_dp = 1'b0, clk_sram = 1'b0;
  bit   pll_running = 1'b1;

  always #20    clk_ref  = ~clk_ref;
  always #4     clk_eth  = ~clk_eth;
  always #5.208 clk_dp   = pll_running ? ~clk_dp : 1'b0;
  always #7.812 clk_sram = pll_running ? ~clk_sram : 1'b0;

  // resets as the top level makes them
  logic power_up = 1'b1, datapath_hold = 1'b1, eth_reset = 1'b0;
  logic rst_ref, rst_dp, rst_sram, rst_eth;

  reset_sync reset_ref  (.clk(clk_ref),  .rst_in(power_up),             .rst_out(rst_ref));
  reset_sync reset_dp   (.clk(clk_dp),   .rst_in(datapath_hold),        .rst_out(rst_dp));
  reset_sync reset_sram (.clk(clk_sram), .rst_in(datapath_hold),        .rst_out(rst_sram));
  reset_sync reset_eth  (.clk(clk_eth),  .rst_in(power_up || eth_reset), .rst_out(rst_eth));

  // checks
  int    passed = 0, failed = 0, max_errors = 20;
  string case_name = "power-up";

  // One wrong expectation or bus fault can be planted by name, to show that
  // its check fails.
  string plant;
  bit    plant_word, plant_contention, plant_post, plant_stop, plant_cause, plant_busy;
  bit    plant_held, plant_pps, plant_dropout, plant_rate, plant_retune, plant_unwritten;
  bit    plant_header, plant_address, plant_window, plant_stopped, plant_first, plant_tail;

  initial begin
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("plant=%s", plant)) plant = "none";
    plant_word       = plant == "word";
    plant_contention = plant == "contention";
    plant_post       = plant == "post_count";
    plant_stop       = plant == "stop_address";
    plant_cause      = plant == "cause";
    plant_busy       = plant == "busy";
    plant_held       = plant == "held";
    plant_pps        = plant == "pps_flag";
    plant_dropout    = plant == "dropout_flag";
    plant_rate       = plant == "rate";
    plant_retune     = plant == "retune_flag";
    plant_unwritten  = plant == "unwritten";
    plant_header     = plant == "header";
    plant_address    = plant == "packet_address";
    plant_window     = plant == "trigger_window";
    plant_stopped    = plant == "stopped_write";
    plant_first      = plant == "first_access";
    plant_tail       = plant == "tail_busy";
  end

  task automatic finish_run;
    $display("tb_snapshot: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("tb_snapshot: PASS");
      $finish;
    end else begin
      $display("tb_snapshot: FAIL");
      $fatal(1, "tb_snapshot: failed");
    end
  endtask

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("tb_snapshot: FAIL at %0.1f ns in %s: %s", $realtime, case_name, what);
      if (failed >= max_errors) finish_run();
    end
  endtask

  // A long run fills the whole ring and wraps it.
  bit long_run;

  initial begin
    long_run = $test$plusargs("long");
    if (long_run) #90ms;
    else          #5ms;
    check(1'b0, "simulation timeout");
    finish_run();
  end

  // Each sample carries a 28-bit key that is an invertible function of its
  // number, so every word in the ring names the sample it came from.
  localparam longint KEY_MULTIPLIER = 64'h9e3779b;
  localparam longint KEY_OFFSET     = 64'h5a5a5a5;
  longint key_inverse;

  initial begin
    key_inverse = KEY_MULTIPLIER;
    repeat (6) key_inverse = (key_inverse * (2 - KEY_MULTIPLIER * key_inverse)) & 64'hfffffff;
  end

  function automatic logic [27:0] key_of(input int number);
    longint value;
    value = (longint'(number) * KEY_MULTIPLIER + KEY_OFFSET) & 64'hfffffff;
    return value[27:0];
  endfunction

  function automatic int number_of(input logic [27:0] key);
    longint value;
    value = ((longint'(key) - KEY_OFFSET) * key_inverse) & 64'hfffffff;
    return int'(value);
  endfunction

  function automatic bit pps_of(input int number);
    return number % PPS_SAMPLES == PPS_PHASE;
  endfunction

  function automatic adc_sample_t sample_of(input int number);
    adc_sample_t value;
    logic [27:0] key;
    key       = key_of(number);
    value.i   = key[27:14];
    value.q   = key[13:0];
    value.pps = pps_of(number);
    return value;
  endfunction

  // ADC samples, one every three clk_dp cycles
  // The capture marks the first sample after samples it withheld, as after
  // a deskew training, with sample_gap.
  bit          adc_running = 1'b1, gap_next = 1'b0;
  int          sample_count = 0;
  int          sample_phase = 0;
  logic        sample_valid = 1'b0, sample_gap = 1'b0;
  adc_sample_t sample;

  always @(posedge clk_dp) begin
    if (rst_dp || !adc_running) begin
      sample_valid <= 1'b0;
      sample_phase <= 0;
    end else begin
      sample_phase <= sample_phase == 2 ? 0 : sample_phase + 1;
      sample_valid <= sample_phase == 0;
      if (sample_phase == 0) begin
        sample       <= sample_of(sample_count);
        sample_gap   <= gap_next;
        gap_next     = 1'b0;
        sample_count <= sample_count + 1;
      end
    end
  end

  // clk_ref inputs
  logic clock_lost = 1'b0, retune = 1'b0;

  // register slave port
  logic        reg_request_valid = 1'b0;
  bus_kind_t   reg_request_kind = BUS_READ;
  logic [15:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic        reg_answer_valid;
  op_status_t  reg_answer_status;
  logic [31:0] reg_answer_data;

  // SRAM pins
  wire  [35:0] sram_dq;
  logic [20:0] sram_a;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld, sram_cke_n, sram_zz;
  logic [3:0]  sram_bw_n;
  logic        extra_driver = 1'b0;

  assign sram_dq = extra_driver ? 36'hf_ffff_ffff : 36'bz;

  // readback payloads
  logic        snap_valid, snap_last, snap_ready = 1'b0;
  logic [7:0]  snap_data;
  logic [15:0] snap_length;

  snapshot dut (
    .clk_dp              (clk_dp),
    .rst_dp              (rst_dp),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .sample_gap          (sample_gap),
    .clk_sram            (clk_sram),
    .rst_sram            (rst_sram),
    .sram_a              (sram_a),
    .sram_dq             (sram_dq),
    .sram_clk            (sram_clk),
    .sram_ce_n           (sram_ce_n),
    .sram_we_n           (sram_we_n),
    .sram_oe_n           (sram_oe_n),
    .sram_adv_ld         (sram_adv_ld),
    .sram_bw_n           (sram_bw_n),
    .sram_cke_n          (sram_cke_n),
    .sram_zz             (sram_zz),
    .clk_ref             (clk_ref),
    .rst_ref             (rst_ref),
    .datapath_hold       (datapath_hold),
    .clock_lost          (clock_lost),
    .retune              (retune),
    .reg_request_valid   (reg_request_valid),
    .reg_request_kind    (reg_request_kind),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_answer_valid    (reg_answer_valid),
    .reg_answer_status   (reg_answer_status),
    .reg_answer_data     (reg_answer_data),
    .clk_eth             (clk_eth),
    .rst_eth             (rst_eth),
    .snap_valid          (snap_valid),
    .snap_data           (snap_data),
    .snap_last           (snap_last),
    .snap_length         (snap_length),
    .snap_ready          (snap_ready)
  );

  zbt_sram #(.UNWRITTEN_READ_IS_ERROR(1'b1)) sram (
    .clk    (sram_clk),
    .a      (sram_a),
    .dq     (sram_dq),
    .ce_n   (sram_ce_n),
    .we_n   (sram_we_n),
    .adv_ld (sram_adv_ld),
    .bw_n   (sram_bw_n),
    .cke_n  (sram_cke_n),
    .oe_n   (sram_oe_n),
    .zz     (sram_zz)
  );

  // register slave driver

  bit          outstanding = 1'b0;
  op_status_t  answer_status;
  logic [31:0] answer_data;

  always @(posedge clk_ref) begin
    if (reg_answer_valid) begin
      check(outstanding, $sformatf("answer with no request outstanding (address 0x%04h)", reg_request_address));
      check(!reg_request_valid, "answer in the cycle of its request");
      answer_status = reg_answer_status;
      answer_data   = reg_answer_data;
      outstanding   = 1'b0;
    end
  end

  // Issue one request at the next clk_ref edge and wait for its answer.
  task automatic reg_access(input bus_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                            output op_status_t status, output logic [31:0] value);
    int waited;
    @(posedge clk_ref);
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= kind;
    reg_request_address <= address;
    reg_request_data    <= data;
    outstanding = 1'b1;
    @(posedge clk_ref);
    reg_request_valid <= 1'b0;
    waited = 0;
    while (outstanding && waited < 2000) begin
      @(posedge clk_ref);
      waited++;
    end
    #1;
    if (outstanding) begin
      check(1'b0, $sformatf("no answer to %s of 0x%04h", kind == BUS_READ ? "read" : "write", address));
      outstanding = 1'b0;
      status = OP_NO_REGISTER;
      value  = 'x;
    end else begin
      status = answer_status;
      value  = answer_data;
    end
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input op_status_t expected);
    op_status_t  status;
    logic [31:0] value;
    reg_access(BUS_WRITE, address, data, status, value);
    check(status == expected, $sformatf("write of 0x%0h to 0x%04h answered %s, expected %s",
                                        data, address, status.name(), expected.name()));
  endtask

  task automatic read_expect(input logic [15:0] address, input op_status_t expected, output logic [31:0] value);
    op_status_t status;
    reg_access(BUS_READ, address, '0, status, value);
    check(status == expected, $sformatf("read of 0x%04h answered %s, expected %s",
                                        address, status.name(), expected.name()));
  endtask

  task automatic read_value(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_expect(address, OP_OK, value);
    check(value === expected, $sformatf("%s reads 0x%0h, expected 0x%0h", what, value, expected));
  endtask

  task automatic status_expect(input int state, input int cause);
    logic [31:0] value;
    read_expect(SNAP_STATUS, OP_OK, value);
    check(value[2:0] === 3'(state) && (cause < 0 || value[6:3] === 4'(cause)),
          $sformatf("SNAP_STATUS 0x%0h, expected state %0d cause %0d", value, state, cause));
  endtask

  // Poll SNAP_STATUS until the state is the wanted one.
  task automatic wait_state(input int state, input int limit_us);
    logic [31:0] value;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    do begin
      #2000;
      read_expect(SNAP_STATUS, OP_OK, value);
    end while (value[2:0] !== 3'(state) && $realtime < limit);
    check(value[2:0] === 3'(state), $sformatf("state %0d after %0d us, expected %0d", value[2:0], limit_us, state));
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = sample_count + count;
    while (sample_count < target) @(posedge clk_ref);
  endtask

  // ring record, rebuilt from the words written to the model

  // segments of consecutive samples at consecutive addresses
  int segment_address[$], segment_sample[$], segment_count[$];
  // words written after a clock stop, outside every record
  int stray_address[$], stray_after[$];
  // samples that carry the trigger, retune and dropout flags
  int trigger_samples[$], retune_samples[$], dropout_samples[$];
  int retune_requests[$];

  bit          record_open = 1'b0;    // the ring may write
  bit          segment_open = 1'b0;   // the next word continues the segment
  bit          record_started = 1'b0;
  bit          after_clock_loss = 1'b0, after_training = 1'b0;
  bit          stray_phase = 1'b0;
  int          stray_allowance = 0;
  int          arm_sample = 0, highest_sample = -1;
  int          last_sample = -1;
  logic [20:0] last_address;
  int          trigger_address = -1, post_words = 0, post_count = 0;
  int          trigger_low = 0, trigger_high = 0;
  bit          expect_pps_trigger = 1'b0;

  function automatic bit listed(input int number, input int which);
    if (which == 0) begin
      foreach (trigger_samples[k]) if (trigger_samples[k] == number) return 1'b1;
    end else if (which == 1) begin
      foreach (retune_samples[k]) if (retune_samples[k] == number) return 1'b1;
    end else begin
      foreach (dropout_samples[k]) if (dropout_samples[k] == number) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [35:0] expected_word(input int number);
    return {key_of(number), listed(number, 2), listed(number, 0), pps_of(number), listed(number, 1), 4'b0000};
  endfunction

  // Find the sample last written to an address, -1 for a stray word and
  // -2 for a word outside every record.
  function automatic int sample_at(input int address);
    int offset;
    for (int s = segment_address.size() - 1; s >= 0; s--) begin
      offset = (address - segment_address[s] + RING_WORDS) % RING_WORDS;
      if (offset < segment_count[s]) begin
        foreach (stray_address[k]) if (stray_address[k] == address && stray_after[k] > s) return -1;
        return segment_sample[s] + offset + RING_WORDS * ((segment_count[s] - 1 - offset) / RING_WORDS);
      end
    end
    foreach (stray_address[k]) if (stray_address[k] == address) return -1;
    return -2;
  endfunction

  task automatic on_write(input logic [20:0] address, input logic [35:0] data);
    int   number;
    logic [7:0] flags;
    bit   completed_late;
    number = number_of(data[35:8]);
    flags  = data[7:0];
    completed_late = 1'b0;

    // writes that complete while clk_sram is in reset
    if (rst_sram) begin
      check(stray_allowance > 0, $sformatf("write to 0x%06h while clk_sram is in reset", address));
      stray_allowance--;
      // A write addressed before the clock stop may complete when the clock
      // returns. It belongs to the record only if it holds the next sample.
      if (stray_phase) begin
        if (segment_open && address == 21'(last_address + 1) && number == last_sample + 1 && flags[7:6] == 2'b00) begin
          $display("tb_snapshot: word at 0x%06h (sample %0d) completed after the clock returned", address, number);
          completed_late = 1'b1;
        end else begin
          check(address == 21'(last_address + 1) || address == 21'(last_address + 2),
                $sformatf("write to 0x%06h after the clock stop, the record ends at 0x%06h", address, last_address));
          stray_address.push_back(int'(address));
          stray_after.push_back(segment_address.size());
          segment_open = 1'b0;
          $display("tb_snapshot: word %h at 0x%06h completed after the clock returned, outside the record", data, address);
          return;
        end
      end
    end

    if (!record_open && !completed_late) begin
      check(1'b0, $sformatf("write to 0x%06h while the ring is stopped", address));
      return;
    end
    check(flags[3:0] == 4'b0000, $sformatf("word at 0x%06h has flag bits 3:0 = %b", address, flags[3:0]));
    check(number >= 0 && number < sample_count && number > highest_sample,
          $sformatf("word %h at 0x%06h is not a new sample (sample %0d, %0d driven, last written %0d)",
                    data, address, number, sample_count, highest_sample));
    check(flags[5] == (pps_of(number) && !plant_pps),
          $sformatf("sample %0d at 0x%06h has 1PPS flag %b", number, address, flags[5]));

    if (!segment_open) begin
      if (!record_started) begin
        check(number >= arm_sample - 64, $sformatf("first word is sample %0d, armed at %0d", number, arm_sample));
        check(flags[7] == 1'b0, $sformatf("dropout flag on the first word at 0x%06h", address));
        $display("tb_snapshot: record starts at 0x%06h with sample %0d", address, number);
        record_started = 1'b1;
      end else begin
        check(address == 21'(last_address + 1),
              $sformatf("ring goes on at 0x%06h after a pause, expected 0x%06h", address, 21'(last_address + 1)));
        if (after_clock_loss)
          check(flags[7] == !plant_dropout,
                $sformatf("first word after the clock returned (0x%06h) has dropout flag %b", address, flags[7]));
        if (after_training)
          check(flags[7] == 1'b1,
                $sformatf("first word after the training gap (0x%06h) has dropout flag %b", address, flags[7]));
        after_training = 1'b0;
        $display("tb_snapshot: ring goes on at 0x%06h with sample %0d, %0d samples lost, dropout flag %b",
                 address, number, number - last_sample - 1, flags[7]);
      end
      if (flags[7]) dropout_samples.push_back(number);
      segment_address.push_back(int'(address));
      segment_sample.push_back(number);
      segment_count.push_back(1);
      segment_open = 1'b1;
    end else begin
      check(flags[7] == 1'b0, $sformatf("dropout flag inside a run at 0x%06h", address));
      if (address != 21'(last_address + 1) || number != last_sample + 1) begin
        check(1'b0, $sformatf("word at 0x%06h is sample %0d, expected sample %0d at 0x%06h",
                              address, number, last_sample + 1, 21'(last_address + 1)));
        segment_address.push_back(int'(address));
        segment_sample.push_back(number);
        segment_count.push_back(1);
      end else begin
        segment_count[segment_count.size() - 1]++;
      end
    end

    // The word with the trigger flag is the first of the post-trigger words.
    if (trigger_address >= 0 || flags[6]) begin
      post_words++;
      check(post_words <= post_count, $sformatf("post-trigger word %0d, count %0d", post_words, post_count));
    end
    if (flags[6]) begin
      check(trigger_address < 0, $sformatf("second trigger flag at 0x%06h", address));
      if (expect_pps_trigger)
        check(pps_of(number), $sformatf("1PPS trigger on sample %0d, which has no 1PPS", number));
      else
        check(number >= trigger_low && number <= trigger_high,
              $sformatf("trigger flag on sample %0d, expected %0d to %0d", number, trigger_low, trigger_high));
      trigger_samples.push_back(number);
      trigger_address = int'(address);
      $display("tb_snapshot: trigger flag on sample %0d at 0x%06h", number, address);
    end else if (expect_pps_trigger && pps_of(number) && trigger_address < 0) begin
      check(1'b0, $sformatf("1PPS sample %0d at 0x%06h did not trigger", number, address));
    end

    // retune flag near a retune pulse
    if (flags[4]) begin
      bit near;
      near = 1'b0;
      foreach (retune_requests[k]) if (number >= retune_requests[k] - 64 && number <= retune_requests[k] + 128) near = 1'b1;
      check(near, $sformatf("retune flag on sample %0d, no retune near it", number));
      retune_samples.push_back(number);
    end

    last_address   = address;
    last_sample    = number;
    highest_sample = number;
  endtask

  always @(sram.write_count)
    if (sram.write_count != 0) on_write(sram.last_write_address, sram.last_write_data);

  // readback packets

  bit          readback_active = 1'b0, readback_lenient = 1'b0, readback_finished = 1'b0;
  int          readback_start, readback_count, readback_next, readback_seen, packets_seen;
  int          corrupt_address = -1;
  logic [7:0]  payload [MAX_PACKET];
  int          payload_bytes = 0;
  logic [15:0] payload_length;
  bit          in_payload = 1'b0, waiting = 1'b0;
  logic [7:0]  waiting_data;
  logic        waiting_last;
  logic [15:0] waiting_length;
  int          reset_cycles = 0;

  function automatic int field(input int offset, input int size);
    int value;
    value = 0;
    for (int k = 0; k < size; k++) value = (value << 8) | int'(payload[offset + k]);
    return value;
  endfunction

  task automatic on_packet;
    int          address, count, flags, offset, number, where;
    int          differ_sram, differ_sample;
    string       first_sram, first_sample;
    logic [39:0] wire_word;
    logic [35:0] stored, expected;

    check(payload_bytes == int'(payload_length), $sformatf("payload of %0d bytes, length %0d", payload_bytes, payload_length));
    if (payload_bytes < 21 || (payload_bytes - 16) % 5 != 0) begin
      check(1'b0, $sformatf("payload of %0d bytes is no whole number of words", payload_bytes));
      return;
    end
    address = field(8, 4);
    count   = field(12, 2);
    flags   = field(14, 2);
    check(field(0, 4) == (plant_header ? 32'h5353_0106 : 32'h5353_0105), $sformatf("header %08h", field(0, 4)));
    check(field(4, 4) == 0, "sequence field is not zero");
    check(count == (payload_bytes - 16) / 5 && count >= 1 && count <= 256,
          $sformatf("word count %0d in a payload of %0d bytes", count, payload_bytes));
    check(address >= 0 && address < RING_WORDS, $sformatf("address 0x%0h", address));
    check((flags & 16'hfffe) == 0, $sformatf("flag field %04h", flags));
    packets_seen++;
    if (!readback_active) begin
      check(1'b0, $sformatf("readback packet at 0x%06h with no readback running", address));
      return;
    end

    // position in the readback
    offset = (address - readback_start + RING_WORDS) % RING_WORDS;
    if (readback_lenient) begin
      check(offset >= readback_seen && offset + count <= readback_count,
            $sformatf("packet of %0d words at 0x%06h outside the rest of the readback", count, address));
    end else begin
      check(address == readback_next + int'(plant_address),
            $sformatf("packet at 0x%06h, expected 0x%06h", address, readback_next + int'(plant_address)));
      offset = readback_seen;
    end
    readback_seen = offset + count;
    readback_next = (readback_start + readback_seen) % RING_WORDS;
    check(flags[0] == (readback_seen >= readback_count),
          $sformatf("last flag %0d on the packet at 0x%06h, %0d of %0d words sent", flags[0], address,
                    readback_seen, readback_count));

    if (readback_lenient)
      $display("tb_snapshot: packet of %0d words at 0x%06h, last flag %0d", count, address, flags[0]);

    // every word as the SRAM holds it and as it was driven, the first
    // difference of each kind reported with the count
    differ_sram   = 0;
    differ_sample = 0;
    for (int k = 0; k < count; k++) begin
      for (int b = 0; b < 5; b++) wire_word = {wire_word[31:0], payload[16 + 5 * k + b]};
      where  = (address + k) % RING_WORDS;
      stored = sram.peek(21'(where));
      number = sample_at(where);
      if (wire_word[39:36] != 4'b0000 || !sram.was_written(21'(where)) || wire_word[35:0] !== stored) begin
        if (differ_sram == 0) first_sram = $sformatf("word at 0x%06h reads back %h, the SRAM holds %h",
                                                     where, wire_word[35:0], stored);
        differ_sram++;
      end
      if (number >= 0) begin
        expected = expected_word(number);
        if (plant_word && where == corrupt_address) expected[8] = ~expected[8];
        if (wire_word[35:0] !== expected) begin
          if (differ_sample == 0) first_sample = $sformatf("word at 0x%06h reads back %h, expected sample %0d = %h",
                                                           where, wire_word[35:0], number, expected);
          differ_sample++;
        end
      end
    end
    check(differ_sram == 0, $sformatf("%s, %0d of %0d words differ", first_sram, differ_sram, count));
    check(differ_sample == 0, $sformatf("%s, %0d of %0d words differ", first_sample, differ_sample, count));

    if (flags[0]) begin
      readback_active   = 1'b0;
      readback_finished = 1'b1;
    end
  endtask

  always @(posedge clk_eth) begin
    if (rst_eth) begin
      reset_cycles++;
      if (reset_cycles > 2) check(!snap_valid, "snap_valid during the clk_eth reset");
      if (in_payload && reset_cycles == 1)
        $display("tb_snapshot: payload cut after %0d bytes by the clk_eth reset", payload_bytes);
      in_payload    = 1'b0;
      payload_bytes = 0;
      waiting       = 1'b0;
    end else begin
      reset_cycles = 0;
      if (waiting)
        check(snap_valid && snap_data === waiting_data && snap_last === waiting_last && snap_length === waiting_length,
              "payload byte changed while snap_ready was low");
      if (in_payload && !snap_valid) check(1'b0, $sformatf("snap_valid dropped after %0d bytes", payload_bytes));
      waiting = snap_valid && !snap_ready;
      waiting_data   = snap_data;
      waiting_last   = snap_last;
      waiting_length = snap_length;
      if (snap_valid && snap_ready) begin
        if (payload_bytes == 0) payload_length = snap_length;
        else check(snap_length == payload_length, "snap_length changed within a payload");
        if (payload_bytes < MAX_PACKET) payload[payload_bytes] = snap_data;
        payload_bytes++;
        in_payload = !snap_last;
        if (snap_last) begin
          on_packet();
          payload_bytes = 0;
        end
      end
    end
    // ready in the first cycle after a reset, then random
    snap_ready <= rst_eth || $urandom_range(3) != 0;
  end

  // The last bytes of a readback wait in the output slice of the packet
  // builder after both slots are free. The readback must stay busy until
  // they have gone, so the next readback never starts behind them.
  logic tail_before = 1'b0;
  int   tail_checks = 0;

  always @(posedge clk_eth) begin
    if (!rst_eth && tail_before) begin
      check(plant_tail ? !dut.packets.busy : dut.packets.busy,
            "packet builder not busy while a readback byte waits for the transmitter");
      tail_checks++;
    end
    tail_before = !rst_eth && snap_valid && dut.packets.slot_full == '0 && !dut.packets.filling;
  end

  task automatic start_readback(input int start, input int count);
    op_status_t  status;
    logic [31:0] value;
    write_expect(SNAP_READ_START, 32'(start), OP_OK);
    write_expect(SNAP_READ_COUNT, 32'(count), OP_OK);
    readback_start    = start;
    readback_count    = count;
    readback_next     = start;
    readback_seen     = 0;
    readback_lenient  = 1'b0;
    readback_finished = 1'b0;
    readback_active   = 1'b1;
    reg_access(BUS_WRITE, SNAP_READ_GO, 32'd1, status, value);
    check(status == OP_OK, $sformatf("SNAP_READ_GO answered %s", status.name()));
    if (status != OP_OK) readback_active = 1'b0;
    $display("tb_snapshot: readback of %0d words from 0x%06h", count, start);
  endtask

  task automatic wait_readback(input int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (readback_active && $realtime < limit) @(posedge clk_ref);
    check(readback_finished, $sformatf("readback from 0x%06h not finished, %0d of %0d words",
                                       readback_start, readback_seen, readback_count));
    readback_active = 1'b0;
  endtask

  task automatic wait_words(input int count);
    realtime limit;
    limit = $realtime + 100000.0;
    while (readback_seen < count && $realtime < limit) @(posedge clk_ref);
    check(readback_seen >= count, $sformatf("%0d of %0d words read back after 100 us", readback_seen, count));
  endtask

  task automatic readback(input int start, input int count);
    start_readback(start, count);
    wait_readback(200 + count / 10);
    status_expect(STATE_STOPPED, -1);
  endtask

  // scenario steps

  task automatic arm(input int sources, input int post);
    write_expect(SNAP_TRIGGER_SOURCE, 32'(sources), OP_OK);
    write_expect(SNAP_POST_COUNT, 32'(post), OP_OK);
    post_count         = post;
    post_words         = 0;
    trigger_address    = -1;
    expect_pps_trigger = 1'b0;
    record_started     = 1'b0;
    segment_open       = 1'b0;
    after_clock_loss   = 1'b0;
    after_training     = 1'b0;
    arm_sample         = sample_count;
    record_open        = 1'b1;
    write_expect(SNAP_CONTROL, 32'd1, OP_OK);
  endtask

  task automatic register_trigger;
    trigger_low  = sample_count - 64 + (plant_window ? 200 : 0);
    trigger_high = sample_count + 64 + (plant_window ? 200 : 0);
    write_expect(SNAP_CONTROL, 32'd2, OP_OK);
  endtask

  // Wait for the stop and check the post-trigger count and stop address.
  task automatic expect_stop(input int cause);
    wait_state(STATE_STOPPED, 200 + post_count / 30);
    record_open = 1'b0;
    status_expect(STATE_STOPPED, cause);
    check(trigger_address >= 0, "no word carries the trigger flag");
    check(post_words == post_count + int'(plant_post),
          $sformatf("%0d post-trigger words, expected %0d", post_words, post_count + int'(plant_post)));
    read_value(SNAP_STOP_ADDRESS, 32'(21'(last_address + 1)), "SNAP_STOP_ADDRESS");
  endtask

  // Measure the ring's write rate against the samples driven.
  task automatic check_rate(input int samples);
    longint  writes;
    int      first;
    realtime start;
    writes = sram.write_count;
    first  = sample_count;
    start  = $realtime;
    wait_samples(samples);
    writes = sram.write_count - writes;
    $display("tb_snapshot: %0d words written for %0d samples, %0.2fM words/s", writes, sample_count - first,
             real'(writes) * 1000.0 / ($realtime - start));
    if (plant_rate) writes = writes * 9 / 10;
    check(writes >= longint'(sample_count - first - 2) && writes <= longint'(sample_count - first + 2),
          $sformatf("%0d words written for %0d samples", writes, sample_count - first));
  endtask

  task automatic retune_pulse;
    @(posedge clk_ref);
    retune_requests.push_back(sample_count);
    retune <= 1'b1;
    @(posedge clk_ref);
    retune <= 1'b0;
  endtask

  // Accesses while the datapath is held: the clk_sram registers are refused
  // and the clk_ref registers answer.
  task automatic check_held_registers(input int sources);
    logic [31:0] value;
    read_expect(SNAP_STATUS, plant_held ? OP_OK : OP_DOMAIN_IN_RESET, value);
    read_expect(SNAP_STOP_ADDRESS, OP_DOMAIN_IN_RESET, value);
    write_expect(SNAP_CONTROL, 32'd2, OP_DOMAIN_IN_RESET);
    write_expect(SNAP_READ_GO, 32'd1, OP_DOMAIN_IN_RESET);
    read_value(SNAP_TRIGGER_SOURCE, 32'(sources), "SNAP_TRIGGER_SOURCE while held");
  endtask

  // Release the hold with a status read in the same clk_ref cycle, so the
  // access meets the first cycle after the reset.
  task automatic release_hold(input int state, input int cause);
    @(posedge clk_ref);
    datapath_hold       <= 1'b0;
    reg_request_valid   <= 1'b1;
    reg_request_kind    <= BUS_READ;
    reg_request_address <= SNAP_STATUS;
    reg_request_data    <= '0;
    outstanding = 1'b1;
    @(posedge clk_ref);
    reg_request_valid <= 1'b0;
    for (int waited = 0; outstanding && waited < 2000; waited++) @(posedge clk_ref);
    #1;
    if (plant_first) state++;
    check(!outstanding && answer_status == OP_OK && answer_data[2:0] === 3'(state) &&
          (cause < 0 || answer_data[6:3] === 4'(cause)),
          $sformatf("status read in the first cycle after the hold: %s 0x%0h, expected state %0d",
                    answer_status.name(), answer_data, state));
    outstanding = 1'b0;
  endtask

  // Clock loss as the top level sees it. The ADC clock and both PLL A
  // outputs stop at once, so no clk_sram edge follows the loss, and the
  // clocks come back only after clock_lost has fallen.
  task automatic clock_loss(input int sources, input bit stops_ring, input int state_after, input int cause_after);
    $display("tb_snapshot: ADC clock and PLL A stop at sample %0d", sample_count);
    adc_running = 1'b0;
    pll_running = 1'b0;
    #2000;
    @(posedge clk_ref);
    clock_lost    <= 1'b1;
    datapath_hold <= 1'b1;
    stray_phase     = 1'b1;
    stray_allowance = 2;
    if (stops_ring) record_open = 1'b0;
    #1000;
    check_held_registers(sources);
    #25000;
    @(posedge clk_ref);
    clock_lost <= 1'b0;
    #2000;
    $display("tb_snapshot: PLL A runs again, datapath still held");
    pll_running = 1'b1;
    sample_count = sample_count + 1000;
    adc_running  = 1'b1;
    #10000;
    check_held_registers(sources);
    stray_phase      = 1'b0;
    stray_allowance  = 0;
    segment_open     = 1'b0;
    after_clock_loss = 1'b1;
    release_hold(state_after, cause_after);
  endtask

  // scenarios

  int          stop_address, start;

  initial begin
    $display("tb_snapshot: start, planted fault %s", plant);

    // power-up with the datapath held
    case_name = "power-up";
    repeat (8) @(posedge clk_ref);
    power_up <= 1'b0;
    repeat (8) @(posedge clk_ref);
    $display("tb_snapshot: case %s", case_name);
    check_held_registers(5);
    read_value(SNAP_POST_COUNT, 32'd1048576, "SNAP_POST_COUNT after power-up");
    read_value(SNAP_READ_START, 32'd0, "SNAP_READ_START after power-up");
    read_value(SNAP_READ_COUNT, 32'd0, "SNAP_READ_COUNT after power-up");
    #4000;
    release_hold(STATE_STOPPED, 0);
    read_value(SNAP_CONTROL, 32'd0, "SNAP_CONTROL");
    read_value(SNAP_READ_GO, 32'd0, "SNAP_READ_GO");
    write_expect(SNAP_READ_COUNT, 32'h20_0001, OP_VALUE_REFUSED);
    read_value(SNAP_READ_COUNT, 32'd0, "SNAP_READ_COUNT after a refused write");
    wait_samples(200);
    check(sram.write_count == 0, "words written before the ring was armed");

    // register trigger, with the readback refused while the ring runs
    case_name = "register trigger";
    $display("tb_snapshot: case %s", case_name);
    arm(1, 3000);
    wait_samples(1500);
    if (plant_stopped) record_open = 1'b0;
    status_expect(STATE_RUNNING, -1);
    write_expect(SNAP_READ_GO, 32'd1, OP_BUSY);
    retune_pulse();
    check_rate(2000);
    register_trigger();
    status_expect(STATE_POST, -1);
    write_expect(SNAP_READ_GO, 32'd1, OP_BUSY);
    expect_stop(CAUSE_REGISTER);
    check(retune_samples.size() == 1 + int'(plant_retune),
          $sformatf("%0d words carry the retune flag, expected %0d", retune_samples.size(), 1 + int'(plant_retune)));
    stop_address = int'(last_address) + 1;

    // readback with an arm and a second start refused meanwhile
    start = (stop_address - 700 + RING_WORDS) % RING_WORDS;
    start_readback(start, 700);
    #3000;
    status_expect(STATE_READBACK, -1);
    write_expect(SNAP_CONTROL, 32'd1, plant_busy ? OP_OK : OP_BUSY);
    write_expect(SNAP_READ_GO, 32'd1, OP_BUSY);
    if (plant_contention) begin
      @(posedge clk_sram);
      extra_driver = 1'b1;
      #200;
      extra_driver = 1'b0;
    end
    wait_readback(300);
    status_expect(STATE_STOPPED, CAUSE_REGISTER);
    readback((trigger_address - 3 + RING_WORDS) % RING_WORDS, 7);
    readback(segment_address[0], 257);
    readback(trigger_address, 1);

    // 1PPS trigger, with the register trigger disabled
    case_name = "1PPS trigger";
    $display("tb_snapshot: case %s", case_name);
    while (sample_count % PPS_SAMPLES < PPS_PHASE + 100 || sample_count % PPS_SAMPLES > PPS_PHASE + 400)
      @(posedge clk_ref);
    arm(2, 500);
    expect_pps_trigger = 1'b1;
    wait_samples(1000);
    register_trigger();
    status_expect(STATE_RUNNING, -1);
    expect_stop(CAUSE_PPS);
    expect_pps_trigger = 1'b0;
    readback((trigger_address - 100 + RING_WORDS) % RING_WORDS, 600);

    // a register-requested datapath reset is no trigger
    case_name = "datapath reset";
    $display("tb_snapshot: case %s", case_name);
    arm(5, 2000);
    wait_samples(1500);
    @(posedge clk_ref);
    datapath_hold <= 1'b1;
    stray_allowance = 2;
    #1000;
    check_held_registers(5);
    #4000;
    stray_allowance = 0;
    segment_open    = 1'b0;
    release_hold(STATE_RUNNING, -1);
    wait_samples(1500);
    register_trigger();
    expect_stop(CAUSE_REGISTER);
    check(segment_address.size() >= 2, "no pause seen in the record");
    readback((segment_address[segment_address.size() - 1] - 300 + RING_WORDS) % RING_WORDS, 600);

    // clock loss with bit 2 clear: the ring pauses
    case_name = "clock loss, ring pauses";
    $display("tb_snapshot: case %s", case_name);
    arm(1, 1500);
    wait_samples(1500);
    clock_loss(1, 1'b0, STATE_RUNNING, -1);
    wait_samples(1000);
    check(dropout_samples.size() >= 1, "no word carries the dropout flag");
    register_trigger();
    expect_stop(CAUSE_REGISTER);
    readback((segment_address[segment_address.size() - 1] - 400 + RING_WORDS) % RING_WORDS, 800);

    // Samples withheld by a deskew training leave no reset behind, so only
    // sample_gap marks the first word after them.
    case_name = "training gap";
    $display("tb_snapshot: case %s", case_name);
    arm(1, 1500);
    wait_samples(1500);
    @(negedge clk_dp);
    adc_running = 1'b0;
    #20000;
    @(negedge clk_dp);
    segment_open   = 1'b0;
    after_training = 1'b1;
    sample_count   = sample_count + 600;
    gap_next       = 1'b1;
    adc_running    = 1'b1;
    wait_samples(1000);
    check(!after_training, "no word written after the training gap");
    register_trigger();
    expect_stop(CAUSE_REGISTER);
    readback((segment_address[segment_address.size() - 1] - 300 + RING_WORDS) % RING_WORDS, 600);

    // With SNAP_TRIGGER_SOURCE bit 0 clear the register trigger does nothing,
    // and only the stop bit ends the ring.
    case_name = "register stop";
    $display("tb_snapshot: case %s", case_name);
    write_expect(SNAP_CONTROL, 32'd4, OP_OK);
    status_expect(STATE_STOPPED, CAUSE_REGISTER);
    arm(4, 1048576);
    wait_samples(1500);
    register_trigger();
    wait_samples(200);
    status_expect(STATE_RUNNING, 0);
    write_expect(SNAP_CONTROL, 32'd1, OP_BUSY);
    write_expect(SNAP_CONTROL, 32'd7, OP_OK);
    record_open = 1'b0;
    status_expect(STATE_STOPPED, CAUSE_STOP);
    check(trigger_address < 0, "a word carries the trigger flag after a register stop");
    read_value(SNAP_STOP_ADDRESS, 32'(21'(last_address + 1)), "SNAP_STOP_ADDRESS after the register stop");
    wait_samples(500);
    stop_address = int'(last_address) + 1;
    start_readback((stop_address - 1500 + RING_WORDS) % RING_WORDS, 1500);
    #3000;
    write_expect(SNAP_CONTROL, 32'd4, OP_BUSY);
    wait_readback(400);
    status_expect(STATE_STOPPED, CAUSE_STOP);

    // a stop after the trigger cuts the post-trigger words short
    arm(1, 1048576);
    wait_samples(1000);
    register_trigger();
    wait_samples(500);
    write_expect(SNAP_CONTROL, 32'd4, OP_OK);
    record_open = 1'b0;
    status_expect(STATE_STOPPED, CAUSE_REGISTER + CAUSE_STOP);
    check(trigger_address >= 0 && post_words > 400 && post_words < post_count,
          $sformatf("%0d post-trigger words before the stop", post_words));
    read_value(SNAP_STOP_ADDRESS, 32'(21'(last_address + 1)), "SNAP_STOP_ADDRESS after the stop");

    // clock loss with bit 2 set: the ring stops with no post-trigger words
    case_name = "clock loss trigger";
    $display("tb_snapshot: case %s", case_name);
    arm(5, 1048576);
    wait_samples(3000);
    clock_loss(5, 1'b1, STATE_STOPPED, CAUSE_CLOCK_LOSS);
    status_expect(STATE_STOPPED, plant_cause ? CAUSE_PPS : CAUSE_CLOCK_LOSS);
    check(trigger_address < 0, "a word carries the trigger flag after a clock loss");
    read_value(SNAP_STOP_ADDRESS, 32'(21'(last_address + 1 + 21'(plant_stop))), "SNAP_STOP_ADDRESS after the clock loss");
    stop_address    = int'(last_address) + 1;
    corrupt_address = (stop_address - 3 + RING_WORDS) % RING_WORDS;
    readback((stop_address - 600 + RING_WORDS) % RING_WORDS, 600);

    // clk_eth reset in the middle of a readback
    case_name = "clk_eth reset during readback";
    $display("tb_snapshot: case %s", case_name);
    start_readback((stop_address - 1500 + RING_WORDS) % RING_WORDS, 1500);
    wait_words(256);
    @(posedge clk_eth);
    eth_reset <= 1'b1;
    readback_lenient = 1'b1;
    repeat (20) @(posedge clk_eth);
    eth_reset <= 1'b0;

    // Packets may be lost, but the readback must end and every packet that
    // leaves must match the SRAM. Packets still queued may follow the stop.
    wait_state(STATE_STOPPED, 400);
    for (int waited = 0; !readback_finished && waited < 5000; waited++) @(posedge clk_ref);
    $display("tb_snapshot: readback ended with %0d of %0d words sent, last flag %0d",
             readback_seen, readback_count, readback_finished);
    readback_active = 1'b0;
    status_expect(STATE_STOPPED, CAUSE_CLOCK_LOSS);

    // datapath reset in the middle of a readback
    case_name = "datapath reset during readback";
    $display("tb_snapshot: case %s", case_name);
    start_readback((stop_address - 1500 + RING_WORDS) % RING_WORDS, 1500);
    wait_words(256);
    @(posedge clk_ref);
    datapath_hold <= 1'b1;
    #5000;
    check_held_registers(5);
    release_hold(STATE_STOPPED, -1);
    #40000;
    check(!readback_finished && !in_payload, "readback went on through the datapath reset");
    readback_active = 1'b0;
    readback((stop_address - 10 + RING_WORDS) % RING_WORDS, 10);

    // readback across the top of the ring
    case_name = "readback across the ring end";
    $display("tb_snapshot: case %s", case_name);
    if (plant_unwritten) readback(RING_WORDS / 2, 10);
    for (int k = 0; k < 300; k++) begin
      start = (RING_WORDS - 150 + k) % RING_WORDS;
      if (!sram.was_written(21'(start))) sram.poke(21'(start), {key_of(k + 12345678), 8'h00});
    end
    readback(RING_WORDS - 150, 300);

    // the whole ring, stopped by a clock loss after it has wrapped
    if (long_run) begin
      case_name = "ring wrap";
      $display("tb_snapshot: case %s", case_name);
      arm(5, 1048576);
      while (sample_count - arm_sample < RING_WORDS + 3000) begin
        wait_samples(RING_WORDS / 8);
        $display("tb_snapshot: %0d words written", sram.write_count);
      end
      clock_loss(5, 1'b1, STATE_STOPPED, CAUSE_CLOCK_LOSS);
      check(segment_count[segment_count.size() - 1] > RING_WORDS,
            $sformatf("record of %0d words does not wrap the ring", segment_count[segment_count.size() - 1]));
      read_value(SNAP_STOP_ADDRESS, 32'(21'(last_address + 1)), "SNAP_STOP_ADDRESS after the wrap");
      stop_address = int'(last_address) + 1;
      readback((stop_address - 600 + RING_WORDS) % RING_WORDS, 600);
      readback((stop_address + 2) % RING_WORDS, 600);
      readback((segment_address[segment_address.size() - 1] - 300 + RING_WORDS) % RING_WORDS, 600);
      readback(RING_WORDS - 300, 600);
    end

    case_name = "end";
    check(sram.awake, "the SRAM model never saw the controller out of reset");
    check(tail_checks > 0, "no readback byte waited in the output slice after its slot was freed");
    $display("tb_snapshot: %0d SRAM writes, %0d reads (%0d of unwritten words), %0d packets",
             sram.write_count, sram.read_count, sram.unwritten_reads, packets_seen);
    finish_run();
  end

endmodule
