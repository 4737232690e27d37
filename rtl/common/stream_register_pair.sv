// Two stream register slices in series
module stream_register_pair #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_near,
  input  logic             rst_far,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  input  logic             out_ready,

  // a word waits in either slice
  output logic             held
);

  // The far slice can be placed beside the sink and the near one beside
  // the source, so only registered signals cross between them.
  logic             middle_valid, middle_last, middle_ready;
  logic [WIDTH-1:0] middle_data;

  stream_register #(.WIDTH(WIDTH)) near (
    .clk       (clk),
    .rst       (rst_near),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .out_valid (middle_valid),
    .out_data  (middle_data),
    .out_last  (middle_last),
    .out_ready (middle_ready)
  );

  stream_register #(.WIDTH(WIDTH)) far (
    .clk       (clk),
    .rst       (rst_far),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .in_last   (middle_last),
    .in_ready  (middle_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

  assign held = middle_valid || out_valid;

endmodule
