package evaporite_pkg;

  // reference window
  localparam int BANK_WORDS = 256;
  localparam int WORD_BASES = 32;
  localparam int WINDOW_BASES = BANK_WORDS * WORD_BASES;

  // record limits
  localparam int MAX_OPS = 12;
  localparam int HEADER_OPS = 4;
  localparam int MAX_READ_LENGTH = 1023;
  localparam int RUN_COUNT_BITS = 13;

  // CIGAR operations, as coded in BAM
  localparam logic [3:0] OP_M = 4'd0;
  localparam logic [3:0] OP_I = 4'd1;
  localparam logic [3:0] OP_D = 4'd2;
  localparam logic [3:0] OP_N = 4'd3;
  localparam logic [3:0] OP_S = 4'd4;
  localparam logic [3:0] OP_H = 4'd5;
  localparam logic [3:0] OP_P = 4'd6;
  localparam logic [3:0] OP_EQ = 4'd7;
  localparam logic [3:0] OP_X = 4'd8;

  // bin types, one state byte each in a context word
  localparam logic [2:0] BIN_MATCH = 3'd0;
  localparam logic [2:0] BIN_SUB_HIGH = 3'd1;
  localparam logic [2:0] BIN_SUB_LOW = 3'd2;
  localparam logic [2:0] BIN_KIND = 3'd3;
  localparam logic [2:0] BIN_LENGTH = 3'd4;
  localparam logic [2:0] BIN_BASE_HIGH = 3'd5;
  localparam logic [2:0] BIN_BASE_LOW = 3'd6;
  localparam logic [2:0] BIN_ESCAPE = 3'd7;

  // bank states
  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_LOADING = 2'd1;
  localparam logic [1:0] BANK_READY = 2'd2;
  localparam logic [1:0] BANK_DRAINING = 2'd3;

  // register addresses on the ring
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_RECORDS = 8'h03;
  localparam logic [7:0] REG_NO_REFERENCE = 8'h04;
  localparam logic [7:0] REG_FORMAT_ERRORS = 8'h05;
  localparam logic [7:0] REG_WINDOWS = 8'h06;
  localparam logic [7:0] REG_LOAD_ERRORS = 8'h07;
  localparam logic [7:0] REG_FIRST_BIN = 8'h08;
  localparam logic [7:0] REG_FLUSH_MAX = 8'h09;
  localparam logic [7:0] REG_SCRATCH = 8'h0a;
  localparam int SHADOW_COUNT = 10;
  localparam logic [31:0] BLOCK_ID = 32'h4556_0001;

  // ring response status
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_REFUSED = 2'd1;
  localparam logic [1:0] RING_NOT_VALID = 2'd2;
  localparam logic [1:0] RING_CORE_RESET = 2'd3;

  // a record as dealt to a lane
  typedef struct packed {
    logic [15:0] sequence_number;
    logic [7:0] window;
    logic bank;
    logic no_reference;
    logic format_error;
    logic [15:0] position;
    logic [15:0] length;
    logic [3:0] op_count;
    logic [MAX_OPS*16-1:0] ops;
  } record_t;

endpackage
