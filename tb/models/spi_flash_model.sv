// Serial NOR flash model
`timescale 1ns / 1ps

module spi_flash_model #(
  parameter string       NAME          = "flash",
  parameter bit          FATAL         = 1'b1,
  parameter logic [23:0] JEDEC_ID      = 24'h5e4018,
  parameter real         PROGRAM_TIME  = 30_000.0,
  parameter real         ERASE_TIME    = 100_000.0,
  parameter real         OUTPUT_DELAY  = 7.0
) (
  input  logic sclk,
  input  logic cs_n,
  input  wire  d0,
  inout  wire  d1,
  input  wire  d2,
  input  wire  d3,
  output int   violations
);

  localparam int SIZE = 1 << 24;

  int frame_violations = 0;
  int timing_violations;

  spi_timing_checks #(
    .NAME      (NAME),
    .DATA_BITS (1),
    .FATAL     (FATAL)
  ) checks (
    .sclk       (sclk),
    .cs_n       (cs_n),
    .data       (d0),
    .violations (timing_violations)
  );

  assign violations = frame_violations + timing_violations;

  task automatic violation(input string text);
    frame_violations++;
    $display("%s: VIOLATION %s at %0t", NAME, text, $realtime);
    if (FATAL) $fatal(1, "%s: protocol violation", NAME);
  endtask

  // Keep only written bytes. Every other byte reads as erased.
  logic [7:0] memory [int];

  function automatic logic [7:0] read_byte(input int address);
    return memory.exists(address) ? memory[address] : 8'hff;
  endfunction

  function automatic void write_byte(input int address, input logic [7:0] value);
    if (value == 8'hff) memory.delete(address);
    else                memory[address] = value;
  endfunction

  // status register and the log of accepted commands
  logic       write_in_progress = 1'b0;
  logic       write_enabled     = 1'b0;
  logic [7:0] commands [$];
  int         erases   = 0;
  int         programs = 0;
  int         ignored  = 0;

  // Block protection: an erase or program that touches the range is ignored
  // and leaves the write-enable latch set. With ignore_write_enable the
  // latch never sets, as with the write-protect pin held low.
  int protect_start       = 0;
  int protect_end         = 0;
  bit ignore_write_enable = 1'b0;

  function automatic bit is_protected(input logic [23:0] at, input int bytes);
    return int'(at) < protect_end && int'(at) + bytes > protect_start;
  endfunction

  function automatic logic [7:0] status();
    return {6'b0, write_enabled, write_in_progress};
  endfunction

  // frame state
  int          bit_count;
  logic [7:0]  shift;
  logic [7:0]  command;
  logic        known;
  logic [23:0] address;
  logic [7:0]  next_out;
  logic        out_enable;
  logic        out_bit;
  logic [7:0]  page_data [$];

  assign d1 = out_enable ? out_bit : 1'bz;

  initial out_enable = 1'b0;

  logic selected = 1'b0;

  always @(negedge cs_n) begin
    selected  = 1'b1;
    bit_count = 0;
    known     = 1'b0;
    page_data.delete();
    if (d2 !== 1'b1 || d3 !== 1'b1) violation("d2 or d3 not high at chip select");
  end

  // shift in on rising edges and act on each whole byte
  always @(posedge sclk)
    if (cs_n === 1'b0) begin
      shift = {shift[6:0], d0};
      bit_count++;
      if (d2 !== 1'b1 || d3 !== 1'b1) violation("d2 or d3 not high during a frame");
      if (bit_count % 8 == 0) take_byte(bit_count / 8 - 1, shift);
    end

  task automatic take_byte(input int index, input logic [7:0] value);
    if (index == 0) begin
      command = value;
      known   = 1'b1;
      if (write_in_progress && value != 8'h05)
        violation($sformatf("command 0x%02h while a write is in progress", value));
      case (value)
        8'h9f:        next_out = JEDEC_ID[23:16];
        8'h05:        next_out = status();
        8'h06, 8'h04, 8'h03: ;
        8'h02, 8'h20: if (!write_enabled)
                        violation($sformatf("command 0x%02h without write enable", value));
        default: begin
          known = 1'b0;
          violation($sformatf("unknown command 0x%02h", value));
        end
      endcase
    end else if (known) begin
      case (command)
        8'h9f: next_out = index == 1 ? JEDEC_ID[15:8] : index == 2 ? JEDEC_ID[7:0] : 8'h00;
        8'h05: next_out = status();
        8'h03, 8'h02, 8'h20: begin
          if (index <= 3) address = {address[15:0], value};
          if (command == 8'h03 && index >= 3) begin
            next_out = read_byte(int'(address));
            address  = address + 1'b1;
          end
          if (command == 8'h02 && index >= 4) begin
            if (int'(address[7:0]) + page_data.size() == 256)
              violation($sformatf("program crosses the page at 0x%06h", address));
            page_data.push_back(value);
          end
        end
        default: ;
      endcase
    end
  endtask

  // drive data out after falling edges
  always @(negedge sclk)
    if (cs_n === 1'b0 && known && bit_count >= 8
        && (command == 8'h9f || command == 8'h05 || (command == 8'h03 && bit_count >= 32))) begin
      out_enable <= #(OUTPUT_DELAY) 1'b1;
      out_bit    <= #(OUTPUT_DELAY) next_out[7 - bit_count % 8];
    end

  // check the frame length and start the write
  always @(posedge cs_n) if (selected) begin
    selected   = 1'b0;
    out_enable = 1'b0;
    if (bit_count % 8 != 0) violation($sformatf("frame of %0d bits is not whole bytes", bit_count));
    else if (known) finish_frame();
  end

  task automatic finish_frame();
    int bytes = bit_count / 8;
    case (command)
      8'h9f: if (bytes != 4) violation($sformatf("ID read of %0d bytes, expected 4", bytes));
      8'h05: if (bytes < 2) violation("status read without a data byte");
      8'h06:
        if (bytes != 1)                violation($sformatf("write enable of %0d bytes, expected 1", bytes));
        else if (!ignore_write_enable) write_enabled = 1'b1;
      8'h04:
        if (bytes != 1) violation($sformatf("write disable of %0d bytes, expected 1", bytes));
        else            write_enabled = 1'b0;
      8'h03: if (bytes < 5) violation($sformatf("read of %0d bytes, expected at least 5", bytes));
      8'h20:
        if (bytes != 4) violation($sformatf("erase of %0d bytes, expected 4", bytes));
        else if (write_enabled && !write_in_progress && is_protected({address[23:12], 12'h000}, 4096))
          ignore(address);
        else if (write_enabled && !write_in_progress) erase_sector(address);
      8'h02:
        if (bytes < 5 || bytes > 260) violation($sformatf("program of %0d bytes", bytes));
        else if (write_enabled && !write_in_progress && is_protected(address, page_data.size()))
          ignore(address);
        else if (write_enabled && !write_in_progress) program_page(address);
      default: ;
    endcase
    commands.push_back(command);
    $display("%s: command 0x%02h, %0d bytes at %0t", NAME, command, bytes, $realtime);
  endtask

  task automatic ignore(input logic [23:0] at);
    ignored++;
    $display("%s: command 0x%02h at 0x%06h ignored, the block is protected", NAME, command, at);
  endtask

  task automatic erase_sector(input logic [23:0] at);
    for (int offset = 0; offset < 4096; offset++)
      memory.delete(int'({at[23:12], 12'h000}) + offset);
    erases++;
    busy_for(ERASE_TIME);
  endtask

  // Program only clears bits, as in the array.
  task automatic program_page(input logic [23:0] at);
    foreach (page_data[i]) write_byte(int'(at) + i, read_byte(int'(at) + i) & page_data[i]);
    programs++;
    busy_for(PROGRAM_TIME);
  endtask

  task automatic busy_for(input real duration);
    write_in_progress = 1'b1;
    fork
      begin
        #(duration);
        write_in_progress = 1'b0;
        write_enabled     = 1'b0;
      end
    join_none
  endtask

endmodule
