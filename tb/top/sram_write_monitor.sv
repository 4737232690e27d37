// SRAM write stretches at the pins

// Print the address of the last word of every stretch of SRAM writes, once
// the model has seen no write for PAUSE_CYCLES clocks, so that a script can
// hold SNAP_STOP_ADDRESS against the pins.
module sram_write_monitor #(
  parameter int ADDRESS_BITS = 21,
  parameter int PAUSE_CYCLES = 32
) (
  input wire                    clk,
  input longint unsigned        write_count,
  input wire [ADDRESS_BITS-1:0] last_write_address
);

  longint unsigned count_seen, count_reported;
  int              idle_cycles;

  initial begin
    count_seen     = 0;
    count_reported = 0;
    idle_cycles    = 0;
  end

  always @(posedge clk) begin
    if (write_count != count_seen) begin
      count_seen  = write_count;
      idle_cycles = 0;
    end else if (count_seen != count_reported) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles >= PAUSE_CYCLES) begin
        $display("[tb] %0.3f us  SRAM writes pause after address 0x%06h, %0d words written",
                 $realtime / 1us, last_write_address, count_seen);
        count_reported = count_seen;
      end
    end
  end

  final
    if (count_seen != count_reported)
      $display("[tb] %0.3f us  SRAM writes pause after address 0x%06h, %0d words written",
               $realtime / 1us, last_write_address, count_seen);

endmodule

bind zbt_sram sram_write_monitor write_monitor (
  .clk                (clk),
  .write_count        (write_count),
  .last_write_address (last_write_address)
);
