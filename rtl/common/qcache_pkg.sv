// Queue cache shared definitions

package qcache_pkg;

  // mesh request fields
  localparam int OPCODE_WIDTH = 3;
  localparam int HANDLE_WIDTH = 11;
  localparam int CORE_WIDTH = 7;
  localparam int TAG_WIDTH = 13;
  localparam int ENTRY_WIDTH = 64;
  localparam int STATUS_WIDTH = 3;

  localparam logic [2:0] OP_ENQUEUE = 3'd1;
  localparam logic [2:0] OP_DEQUEUE = 3'd2;
  localparam logic [2:0] OP_DEQUEUE_NB = 3'd3;

  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_EMPTY = 3'd1;
  localparam logic [2:0] STATUS_FULL = 3'd2;
  localparam logic [2:0] STATUS_DENIED = 3'd3;
  localparam logic [2:0] STATUS_PARITY = 3'd4;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd5;
  localparam logic [2:0] STATUS_DISABLED = 3'd6;

  // handle table entry
  localparam int HANDLES = 2048;
  localparam int TABLE_WIDTH = 39;
  localparam int PQUEUE_WIDTH = 10;
  localparam int ASID_WIDTH = 16;
  localparam int TABLE_QUEUE_LSB = 0;
  localparam int TABLE_ASID_LSB = 10;
  localparam int TABLE_VALID_BIT = 26;
  localparam int TABLE_ENQ_BIT = 27;
  localparam int TABLE_DEQ_BIT = 28;
  localparam int TABLE_PARITY_BIT = 29;

  localparam int CORES = 128;

  // banks
  localparam int BANKS = 4;
  localparam int BANK_QUEUE_WIDTH = 8;
  localparam int BANK_INPUT_DEPTH = 4;
  localparam int TOP_RESPONSE_DEPTH = 4;

  localparam logic [1:0] BANK_ENQUEUE = 2'd0;
  localparam logic [1:0] BANK_DEQUEUE = 2'd1;
  localparam logic [1:0] BANK_DEQUEUE_NB = 2'd2;
  localparam logic [1:0] BANK_CONFIG = 2'd3;

  // queue configuration word, carried in the entry field
  localparam int CONFIG_BASE_LSB = 0;
  localparam int CONFIG_SIZE_LSB = 10;
  localparam int CONFIG_ENABLE_BIT = 14;
  localparam int MAX_LOG2_SIZE = 10;

  // scan chains
  localparam int BANK_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = TOP_CHAINS + BANKS * BANK_CHAINS;

  // sensor
  localparam int DROOP_WIDTH = 10;

endpackage
