// Search engine constants
package search_pkg;

  // units elaborated alone use only some of these
  /* verilator lint_off UNUSEDPARAM */

  // pipeline depths
  localparam int READ_LATENCY       = 5;
  localparam int CORRELATOR_LATENCY = 2;
  localparam int COMBINER_LATENCY   = 13;
  localparam int LANE_LATENCY       = CORRELATOR_LATENCY + COMBINER_LATENCY;

  // visit schedule
  localparam int VISIT_READS  = scanner_pkg::HISTORY + scanner_pkg::BLOCK;
  localparam int VISIT_CLOCKS = VISIT_READS + 3;

  // one visit, counted from its block start
  typedef struct packed {
    logic        active;
    logic [8:0]  end_position;
    logic [10:0] timing;
    logic [3:0]  update;
    logic [15:0] interval;
    logic [4:0]  bursts;
    logic [4:0]  energy_shift;
  } block_desc_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
