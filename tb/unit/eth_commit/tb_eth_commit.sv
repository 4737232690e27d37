// Record commit across datapath resets and clk_dp stops
`timescale 1ns / 1ps

module tb_eth_commit #(
  parameter int NUM_RASTERS = 20
);

  // The bookkeeping of the testbench updates its counts with blocking
  // assignments in clocked blocks and gives its variables initial values.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */

  localparam int RECORD_WORDS = (36 + 44 * NUM_RASTERS) / 4;

  // Report limit of the specification, from the last word to the last byte
  // on TXD. A dropout stops clk_dp for longer than the limit, so a record
  // committed before the stop must leave while the clock is still stopped.
  // The short stop ends inside the limit, and a record that waited for
  // clk_dp would still be on time, so a record committed before any stop
  // must also leave before the clock returns.
  localparam real REPORT_LIMIT_NS = 1.0e6;
  localparam int  STOP_US         = 1100;
  localparam int  SHORT_STOP_US   = 800;
  localparam int  LOSS_US         = 2;

  localparam logic [47:0] HOST_MAC    = 48'h001122334455;
  localparam logic [31:0] HOST_IP     = 32'hc0a83201;
  localparam logic [47:0] DEVICE_MAC  = 48'h025ca0000001;
  localparam logic [31:0] DEVICE_IP   = 32'hc0a83202;
  localparam logic [15:0] DEVICE_PORT = 16'd5000;
  localparam logic [15:0] REPORT_PORT = 16'd5001;

  // clocks: clk_dp at 96 MHz and able to stop, clk_eth at 125 MHz and its
  // copy 2 ns later
  logic clk_dp = 1'b0;
  logic clk_eth = 1'b0;
  logic clk_eth90 = 1'b0;
  bit   dp_clock_on = 1'b1;

  initial forever begin
    #5.208;
    if (dp_clock_on) clk_dp = ~clk_dp;
  end
  always #4 clk_eth = ~clk_eth;
  initial begin
    #2;
    forever #4 clk_eth90 = ~clk_eth90;
  end

  logic        rst_dp = 1'b1;
  logic        rst_eth = 1'b1;
  logic        record_valid = 1'b0;
  logic [31:0] record_data = '0;
  logic        record_last = 1'b0;
  logic        record_ready;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [31:0] reports_sent, records_dropped, tx_frames;

  /* verilator lint_off PINCONNECTEMPTY */
  eth_tx #(
    .NUM_RASTERS (NUM_RASTERS)
  ) dut (
    .clk_dp            (clk_dp),
    .rst_dp            (rst_dp),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_last       (record_last),
    .record_ready      (record_ready),
    .clk_eth           (clk_eth),
    .rst_eth           (rst_eth),
    .rst_ready         (rst_eth),
    .clk_eth90         (clk_eth90),
    .tx_pipeline_reset (1'b0),
    .rgmii_txc         (rgmii_txc),
    .rgmii_txd         (rgmii_txd),
    .rgmii_tx_ctl      (rgmii_tx_ctl),
    .device_mac        (DEVICE_MAC),
    .device_ip         (DEVICE_IP),
    .source_port       (DEVICE_PORT),
    .host_mac          (HOST_MAC),
    .host_ip           (HOST_IP),
    .report_port       (REPORT_PORT),
    .status_valid      (1'b0),
    .status_data       (8'd0),
    .status_last       (1'b0),
    .status_length     (16'd0),
    .status_ready      (),
    .answer_valid      (1'b0),
    .answer_data       (8'd0),
    .answer_last       (1'b0),
    .answer_length     (16'd0),
    .answer_mac        (48'd0),
    .answer_ip         (32'd0),
    .answer_port       (16'd0),
    .answer_ready      (),
    .answer_sent       (),
    .arp_valid         (1'b0),
    .arp_mac           (48'd0),
    .arp_ip            (32'd0),
    .arp_done          (),
    .echo_valid        (1'b0),
    .echo_data         (8'd0),
    .echo_last         (1'b0),
    .echo_length       (16'd0),
    .echo_mac          (48'd0),
    .echo_ip           (32'd0),
    .echo_ready        (),
    .echo_done         (),
    .live_valid        (1'b0),
    .live_data         (8'd0),
    .live_last         (1'b0),
    .live_length       (16'd0),
    .live_ready        (),
    .grid_valid        (1'b0),
    .grid_data         (8'd0),
    .grid_last         (1'b0),
    .grid_length       (16'd0),
    .grid_ready        (),
    .snap_valid        (1'b0),
    .snap_data         (8'd0),
    .snap_last         (1'b0),
    .snap_length       (16'd0),
    .snap_ready        (),
    .reports_sent      (reports_sent),
    .records_dropped   (records_dropped),
    .status_sent       (),
    .tx_frames         (tx_frames)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Results. Every check has a tag, and a planted wrong expectation names
  // the tag that must fail.
  string name;
  string plant = "";
  int    passed = 0;
  int    failed = 0;

  int tag_passed [string];
  int tag_failed [string];

  function automatic void finish_run();
    foreach (tag_passed[tag])
      $display("%s: check %s: %0d passed, %0d failed", name, tag, tag_passed[tag],
               tag_failed.exists(tag) ? tag_failed[tag] : 0);
    $display("%s: %0d checks passed, %0d failed", name, passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "%s: FAIL", name);
    $display("%s: PASS", name);
    $finish;
  endfunction

  function automatic void check(bit ok, string tag, string message);
    if (!tag_passed.exists(tag)) begin
      tag_passed[tag] = 0;
      tag_failed[tag] = 0;
    end
    if (ok) begin
      passed++;
      tag_passed[tag]++;
      return;
    end
    failed++;
    tag_failed[tag]++;
    if (failed <= 30) $display("%s: FAIL at %0t: [%s] %s", name, $time, tag, message);
  endfunction

  function automatic bit planted(string tag);
    return plant == tag;
  endfunction

  initial begin
    if (!$value$plusargs("name=%s", name)) name = "eth_commit";
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("%s: planted a wrong expectation for check %s", name, plant);
  end

  // record words: magic, zero sequence field, then the record number and
  // the word index in every other word
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] record_word(int id, int k);
    if (k == 0) return 32'h53530101;
    if (k == 1) return 32'h0;
    return {id[15:0], k[15:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // accepted records, in order, with the time of their last word
  typedef struct {
    int  id;
    real accepted;
    bit  before_stop;
  } expected_t;

  expected_t expected [$];
  int        accepted_records = 0;
  int        cut_records = 0;
  int        stops_after_commit = 0;

  real last_accept = -1.0e9;

  always @(posedge clk_dp)
    if (record_valid && record_ready && record_last) begin
      last_accept = $realtime;
      expected.push_back('{id: int'(record_data[31:16]), accepted: $realtime, before_stop: 1'b0});
      accepted_records++;
    end

  // no record word is taken while clk_dp is in reset
  always @(posedge clk_dp)
    if (rst_dp)
      check(planted("reset_ready") ? record_ready : !record_ready, "reset_ready",
            "record_ready is high while rst_dp is asserted");

  // independent checks of one frame
  function automatic logic [31:0] crc32(byte unsigned data [$], int first, int last);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int k = first; k < last; k++) begin
      crc ^= 32'(data[k]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic int field16(byte unsigned data [$], int at);
    return int'({data[at], data[at + 1]});
  endfunction

  function automatic logic [31:0] field32(byte unsigned data [$], int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  int  frames_seen = 0;
  int  reports_received = 0;
  real latency_max = 0.0;
  real report_end [$];

  // match a whole report against the oldest accepted record
  function automatic void check_frame(byte unsigned data [$], real done);
    int length, sum, payload, size, id, differ;
    logic [31:0] fcs, want;
    real limit;

    length = data.size();
    payload = 8 + 42;
    if (length < payload + 16) begin
      check(0, "whole", $sformatf("frame %0d of %0d bytes is too short", frames_seen, length));
      return;
    end
    fcs = {data[length - 1], data[length - 2], data[length - 3], data[length - 4]};
    check(fcs == crc32(data, 8, length - 4), "whole", $sformatf("frame %0d: FCS wrong", frames_seen));
    sum = 0;
    for (int k = 0; k < 20; k += 2) sum += field16(data, 22 + k);
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    check(sum == 32'hFFFF, "whole", $sformatf("frame %0d: IPv4 header sums to %h", frames_seen, sum));
    size = field16(data, 46) - 8;
    check(size == 4 * RECORD_WORDS + (planted("whole") ? 4 : 0) && length == payload + size + 4, "whole",
          $sformatf("frame %0d: UDP payload of %0d bytes in a frame of %0d", frames_seen, size, length));
    if (length != payload + 4 * RECORD_WORDS + 4) return;

    // every word of one record, with its number in word 1
    id = int'(data[payload + 8]) << 8 | int'(data[payload + 9]);
    differ = 0;
    for (int k = 0; k < RECORD_WORDS; k++) begin
      want = record_word(id, k);
      if (k == 1) continue;
      if (planted("content") && reports_received == 3 && k == 100) want ^= 32'h1;
      if (field32(data, payload + 4 * k) != want) differ++;
    end
    check(differ == 0, "content", $sformatf("report %0d (record %0d): %0d words differ from one record",
                                            reports_received, id, differ));
    want = 32'(reports_received);
    if (planted("sequence") && reports_received == 5) want++;
    check(field32(data, payload + 4) == want, "sequence",
          $sformatf("report %0d carries sequence number %0d", reports_received, field32(data, payload + 4)));

    if (planted("order") && reports_received == 4) id = -1;
    if (expected.size() == 0 || expected[0].id != id) begin
      check(0, "order", $sformatf("record %0d sent, but the oldest accepted record is %0d", id,
                                  expected.size() != 0 ? expected[0].id : -1));
    end else begin
      limit = planted("latency") ? 1000.0 : REPORT_LIMIT_NS;
      check(done - expected[0].accepted <= limit, "latency",
            $sformatf("record %0d left %.0f ns after its last word", id, done - expected[0].accepted));
      if (done - expected[0].accepted > latency_max) latency_max = done - expected[0].accepted;

      // a record committed before a stop needs no further clk_dp edge
      if (expected[0].before_stop) begin
        check(planted("stopped") ? dp_clock_on : !dp_clock_on, "stopped",
              $sformatf("record %0d, committed before a clk_dp stop, left only after the clock returned", id));
        $display("%s: record %0d, committed before a clk_dp stop, left %.0f ns after its last word%s", name, id,
                 done - expected[0].accepted, dp_clock_on ? " with clk_dp running" : " with clk_dp stopped");
      end
      void'(expected.pop_front());
    end
    report_end.push_back(done);
    reports_received++;
  endfunction

  // PHY receive: low nibble and TX_EN on the rising TXC edge, high nibble
  // and TX_EN xor TX_ER on the falling edge
  logic [3:0]   low_nibble;
  logic         control_rise;
  byte unsigned frame [$];
  int           idle_bytes = 1000;
  real          last_byte;
  bit           wire_busy = 1'b0;

  always @(posedge rgmii_txc) begin
    low_nibble   = rgmii_txd;
    control_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (!rst_eth) begin
      if (control_rise) begin
        if (frame.size() == 0)
          check(idle_bytes >= 12, "whole", $sformatf("gap of %0d bytes before frame %0d", idle_bytes, frames_seen));
        check(control_rise == rgmii_tx_ctl, "whole", $sformatf("TX_ER in frame %0d", frames_seen));
        frame.push_back({rgmii_txd, low_nibble});
        last_byte  = $realtime;
        idle_bytes = 0;
        wire_busy  = 1'b1;
      end else begin
        if (frame.size() != 0) begin
          check_frame(frame, last_byte);
          frames_seen++;
          frame.delete();
        end
        wire_busy = 1'b0;
        idle_bytes++;
      end
    end
  end

  // Slots that the buffer still holds, judged from the wire. A frame frees
  // its slot about 150 ns after its last byte, so 1 us is a safe margin.
  function automatic int slots_held();
    int freed = 0;
    foreach (report_end[k]) if (report_end[k] < $realtime - 1000.0) freed++;
    return accepted_records - freed;
  endfunction

  // Write one record. With cut_after >= -1, the record is cut after that
  // clk_dp edge, counted from the edge that takes word 0: a datapath reset
  // held for hold edges, or a dropout (clk_dp stopped for stop_us, the
  // reset asserted 2 us into the stop and released 16 edges after the
  // clock returns). Edges 0 to RECORD_WORDS - 1 take the words, and the
  // last of them commits the record. A pause stops clk_dp for stop_us with
  // no reset, and the record goes on when the clock returns.
  localparam int NO_CUT = -2;
  localparam int RESET  = 0;
  localparam int STOP   = 1;
  localparam int PAUSE  = 2;

  // Judge the first-cycle offer only with a free slot and no record
  // accepted in the eight edges before the release. record_ready stays low
  // for a few edges after every last word, with or without a reset.
  int first_cycle_checks = 0;
  int first_cycle_skipped = 0;

  task automatic write_record(int id, int cut_after = NO_CUT, int kind = RESET, int hold = 4,
                              int stop_us = STOP_US);
    int  last_edge;
    bit  ready_now, room;

    @(negedge clk_dp);
    while (!record_ready) @(negedge clk_dp);
    last_edge = (cut_after == NO_CUT) ? RECORD_WORDS - 1 : (cut_after > RECORD_WORDS - 1 ? cut_after : RECORD_WORDS - 1);
    for (int e = -1; e <= last_edge; e++) begin
      // present the word of edge e + 1
      if (e + 1 < RECORD_WORDS) begin
        record_valid = 1'b1;
        record_data  = record_word(id, e + 1);
        record_last  = (e + 1) == RECORD_WORDS - 1;
      end else begin
        record_valid = 1'b0;
        record_last  = 1'b0;
      end

      // mark a committed record that the stop follows
      if (e == cut_after && kind != RESET && e >= RECORD_WORDS - 1) begin
        stops_after_commit++;
        if (expected.size() != 0 && expected[$].id == id) expected[$].before_stop = 1'b1;
      end

      if (e == cut_after && kind == PAUSE) begin
        dp_clock_on = 1'b0;
        repeat (stop_us) #1000;
        dp_clock_on = 1'b1;
      end else if (e == cut_after) begin
        cut_records++;
        if (kind == RESET) begin
          rst_dp = 1'b1;
          @(posedge clk_dp);
          #0.1;
          record_valid = 1'b0;
          record_last  = 1'b0;
          repeat (hold - 1) @(posedge clk_dp);
        end else begin
          dp_clock_on = 1'b0;
          repeat (LOSS_US) #1000;
          rst_dp       = 1'b1;
          record_valid = 1'b0;
          record_last  = 1'b0;
          repeat (stop_us - LOSS_US) #1000;
          dp_clock_on = 1'b1;
          repeat (16) @(posedge clk_dp);
        end

        // release on an edge, and offer the next record's first word in
        // the first cycle after the reset
        #0.1;
        rst_dp = 1'b0;
        room = slots_held() < 2 && $realtime - last_accept > 8 * 10.416;
        if (!room) first_cycle_skipped++;
        record_valid = 1'b1;
        record_data  = record_word(id + 1, 0);
        record_last  = 1'b0;
        #0.1;
        ready_now = record_ready;
        if (room) begin
          check(planted("first_cycle") ? !ready_now : ready_now, "first_cycle",
                $sformatf("record %0d: word 0 is refused in the first cycle after the reset", id + 1));
          first_cycle_checks++;
        end
        @(posedge clk_dp);
        #0.1;
        record_valid = 1'b0;
        if (ready_now) begin
          // word 0 of the next record went in, so finish that record
          for (int k = 1; k < RECORD_WORDS; k++) begin
            @(negedge clk_dp);
            record_valid = 1'b1;
            record_data  = record_word(id + 1, k);
            record_last  = k == RECORD_WORDS - 1;
            #0.1;
            check(record_ready, "whole", "record_ready fell inside a record");
            @(posedge clk_dp);
            #0.1;
          end
          @(negedge clk_dp);
          record_valid = 1'b0;
          record_last  = 1'b0;
        end
        return;
      end

      @(posedge clk_dp);
      #0.1;
    end
    @(negedge clk_dp);
    record_valid = 1'b0;
    record_last  = 1'b0;
  endtask

  // wait until every accepted record that is due has left
  task automatic drain();
    int waited = 0;
    while ((expected.size() != 0 || wire_busy) && waited < 20000) begin
      #100;
      waited++;
    end
    check(expected.size() == 0, "order", $sformatf("%0d accepted records never left", expected.size()));
    expected.delete();
  endtask

  // Cut points after edge e: before word 0, words 0, 1, 2 and some between,
  // the last word offered, the edge that accepts and commits it, and the
  // cycles after it.
  localparam int CUTS = 16;
  localparam int CUT_POINTS [CUTS] = '{-1, 0, 1, 2, 57, 114, 171, 200, 225, 226, 227, 228, 229, 230, 231, 232};

  localparam int PAUSE_POINTS [6] = '{0, 114, 227, 228, 229, 231};

  int next_id = 1;

  task automatic run_case(int cut_after, int kind, int hold, bit behind = 1'b1, int stop_us = STOP_US);
    int    reports_before;
    string what;
    reports_before = reports_received;
    if (behind) write_record(next_id);
    write_record(next_id + 1, cut_after, kind, hold, stop_us);
    write_record(next_id + 3);
    drain();
    what = (kind == RESET) ? $sformatf("datapath reset held %0d edges", hold) :
           (kind == STOP) ? $sformatf("clk_dp stop of %0d us with a dropout reset", stop_us) :
           $sformatf("clk_dp pause of %0d us without a reset", stop_us);
    if (behind) what = {what, " behind a record on the wire"};
    $display("%s: %s, cut after edge %0d, %0d reports left, %0d in all", name, what, cut_after,
             reports_received - reports_before, reports_received);
    next_id += 4;
  endtask

  initial begin : drive
    #1;
    repeat (10) @(negedge clk_dp);
    rst_eth = 1'b0;
    repeat (7) @(negedge clk_dp);
    rst_dp = 1'b0;

    $display("%s: phase records back to back", name);
    for (int r = 0; r < 6; r++) begin
      write_record(next_id);
      next_id++;
    end
    drain();

    $display("%s: phase datapath reset inside a record and its commit", name);
    foreach (CUT_POINTS[c]) begin
      run_case(CUT_POINTS[c], RESET, 2 + (c % 3) * 7);
      run_case(CUT_POINTS[c], RESET, CUT_POINTS[c] >= 226 ? 9 + (c % 3) * 5 : 1 + (c % 3) * 4, 1'b0);
    end
    run_case(114, RESET, 3000);

    $display("%s: phase clk_dp stop inside a record and its commit", name);
    foreach (CUT_POINTS[c]) run_case(CUT_POINTS[c], STOP, 0);

    $display("%s: phase clk_dp pause inside a record and its commit", name);
    foreach (PAUSE_POINTS[c]) run_case(PAUSE_POINTS[c], PAUSE, 0);

    $display("%s: phase short clk_dp stop on the commit edge", name);
    run_case(RECORD_WORDS - 1, PAUSE, 0, 1'b1, SHORT_STOP_US);
    run_case(RECORD_WORDS - 1, STOP, 0, 1'b0, SHORT_STOP_US);

    $display("%s: phase end", name);
    drain();
    #2000;
    check(records_dropped == (planted("dropped") ? 32'd1 : 32'd0), "dropped",
          $sformatf("records_dropped is %0d", records_dropped));
    check(int'(reports_sent) == reports_received, "sequence",
          $sformatf("reports_sent %0d, %0d reports seen", reports_sent, reports_received));
    check(frames_seen == reports_received && int'(tx_frames) == frames_seen, "whole",
          $sformatf("%0d frames, %0d reports, tx_frames %0d", frames_seen, reports_received, tx_frames));
    check(tag_passed.exists("stopped") && tag_passed["stopped"] + tag_failed["stopped"] == stops_after_commit,
          "stopped", $sformatf("%0d stops after a commit", stops_after_commit));
    check(first_cycle_checks >= CUTS, "first_cycle", $sformatf("only %0d first-cycle offers had room", first_cycle_checks));
    $display("%s: %0d records accepted, %0d cut, %0d reports sent, longest wait %.0f ns", name,
             accepted_records, cut_records, reports_received, latency_max);
    $display("%s: %0d first-cycle offers judged, %0d without a free slot", name, first_cycle_checks,
             first_cycle_skipped);
    finish_run();
  end

endmodule
