// Snapshot shared types
package snapshot_pkg;

  // SRAM geometry
  localparam int ADDRESS_BITS = 21;
  localparam int WORD_BITS    = 36;
  localparam int COUNT_BITS   = 22;

  // readback packets
  localparam int PACKET_WORDS = 256;

  // ring state, as read in SNAP_STATUS bits 2:0
  typedef enum logic [2:0] {
    RING_STOPPED      = 3'd0,
    RING_RUNNING      = 3'd1,
    RING_POST_TRIGGER = 3'd2,
    RING_READBACK     = 3'd3
  } ring_state_t;

  // trigger sources, in the bit order of SNAP_TRIGGER_SOURCE, and the
  // register stop, which is the fourth bit of the cause
  localparam int SOURCE_REGISTER   = 0;
  localparam int SOURCE_PPS        = 1;
  localparam int SOURCE_CLOCK_LOSS = 2;
  localparam int CAUSE_STOP        = 3;
  localparam int CAUSE_BITS        = 4;

  // word flags
  localparam int FLAG_DROPOUT = 7;
  localparam int FLAG_TRIGGER = 6;
  localparam int FLAG_PPS     = 5;
  localparam int FLAG_RETUNE  = 4;

  // register requests that cross into clk_sram
  typedef enum logic [1:0] {
    COMMAND_CONTROL = 2'd0,
    COMMAND_READ_GO = 2'd1,
    COMMAND_STATUS  = 2'd2,
    COMMAND_STOP    = 2'd3
  } command_kind_t;

  typedef struct packed {
    command_kind_t           kind;
    logic                    arm;
    logic                    trigger;
    logic                    stop;
    logic                    read_go;
    logic [2:0]              trigger_source;
    logic [ADDRESS_BITS-1:0] post_count;
    logic [ADDRESS_BITS-1:0] read_start;
    logic [COUNT_BITS-1:0]   read_count;
  } command_t;

  // Readback entries into clk_eth carry a packet header or one word, so
  // clk_eth can drop words that lost their header to a reset.
  localparam int ENTRY_BITS = WORD_BITS + 1;
  localparam int ENTRY_HEADER = WORD_BITS;

  typedef struct packed {
    logic                    last;
    logic [8:0]              words;
    logic [ADDRESS_BITS-1:0] address;
  } packet_header_t;

endpackage
