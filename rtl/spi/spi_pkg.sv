// SPI register map and flash codes
package spi_pkg;

  // register addresses
  localparam logic [15:0] ADDRESS_FLASH_ADDRESS   = 16'h0080;
  localparam logic [15:0] ADDRESS_FLASH_COMMAND   = 16'h0081;
  localparam logic [15:0] ADDRESS_FLASH_STATUS    = 16'h0082;
  localparam logic [15:0] ADDRESS_FLASH_ID        = 16'h0083;
  localparam logic [15:0] ADDRESS_FLASH_UNLOCK    = 16'h0084;
  localparam logic [15:0] ADDRESS_ADC_SETUP_COUNT = 16'h0088;
  localparam logic [15:0] ADDRESS_SPI_STATUS      = 16'h0089;
  localparam logic [15:0] ADDRESS_ADC_SETUP       = 16'h0090;
  localparam logic [15:0] ADDRESS_FLASH_BUFFER    = 16'h0100;

  localparam logic [31:0] UNLOCK_KEY    = 32'h554e_4c4b;
  localparam int          SETUP_WORDS   = 16;
  localparam int          BUFFER_WORDS  = 64;

  // FLASH_COMMAND values
  typedef enum logic [2:0] {
    FLASH_NONE        = 3'd0,
    FLASH_READ_ID     = 3'd1,
    FLASH_READ        = 3'd2,
    FLASH_ERASE       = 3'd3,
    FLASH_PROGRAM     = 3'd4,
    FLASH_READ_STATUS = 3'd5
  } flash_command_t;

  // serial NOR opcodes
  localparam logic [7:0] OPCODE_READ_ID       = 8'h9f;
  localparam logic [7:0] OPCODE_READ_STATUS   = 8'h05;
  localparam logic [7:0] OPCODE_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] OPCODE_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] OPCODE_READ          = 8'h03;
  localparam logic [7:0] OPCODE_PROGRAM       = 8'h02;
  localparam logic [7:0] OPCODE_ERASE         = 8'h20;

  // flash status register bits
  localparam int STATUS_WRITE_IN_PROGRESS = 0;
  localparam int STATUS_WRITE_ENABLED     = 1;

endpackage
