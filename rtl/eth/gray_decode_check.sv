// Gray decode check

`ifndef SYNTHESIS
module gray_decode_check
  import scanner_pkg::*;
#(
  parameter int BITS = 12
) (
  input logic            clk,
  input logic [BITS-1:0] gray,
  input logic [BITS-1:0] binary
);

  // Compare the pointer of the two-step decode with the one-step decode of
  // the Gray pointer it was taken from, two clocks earlier.
  logic [BITS-1:0] gray_late, gray_later;
  logic [1:0]      history;

  initial history = '0;

  always @(posedge clk) begin
    gray_late  <= gray;
    gray_later <= gray_late;
    if (history != 2'd3) history <= history + 2'd1;
    if (history == 2'd3 && binary != BITS'(from_gray(gray_t'(gray_later))))
      $error("gray_decode_check: the two-step decode of the pointer disagrees with the Gray decode");
  end

endmodule
`endif
