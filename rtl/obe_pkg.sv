// Shared sizes, field layouts and register map of the order book engine
package obe_pkg;

  // sorted levels kept per side, and the reserve behind them
  localparam int BOOK_DEPTH = 4;
  localparam int RESERVE_DEPTH = 0;

  // book geometry
  localparam int SLICES = 4;
  localparam int INSTRUMENTS = 32;
  localparam int SLICE_INSTRUMENTS = 8;
  localparam int TICKS = 128;
  localparam int TICK_W = 7;
  localparam int QTY_W = 24;
  localparam int COUNT_W = 8;
  localparam int SEQ_W = 13;

  // order table
  localparam int ORDER_SLOTS = 8192;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 2048;
  localparam int ENTRY_W = 39;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // feed word fields
  localparam int FEED_W = 256;
  localparam int F_TYPE_LO = 0;
  localparam int F_SIDE_LO = 8;
  localparam int F_INSTR_LO = 16;
  localparam int F_REF_LO = 32;
  localparam int F_TICK_LO = 64;
  localparam int F_QTY_LO = 96;
  localparam int F_SEQ_LO = 128;

  // message types
  localparam logic [7:0] MSG_ADD = 8'h01;
  localparam logic [7:0] MSG_MODIFY = 8'h02;
  localparam logic [7:0] MSG_EXECUTE = 8'h03;
  localparam logic [7:0] MSG_DELETE = 8'h04;

  // operation kinds
  typedef enum logic [1:0] {
    OP_ADD = 2'd0,
    OP_MODIFY = 2'd1,
    OP_EXECUTE = 2'd2,
    OP_DELETE = 2'd3
  } op_kind_t;

  // operation sent to a slice, 53 bits
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [1:0] count_delta;
    logic [QTY_W:0] qty_delta;
    logic [TICK_W-1:0] tick;
    logic side;
    logic [2:0] instrument;
    op_kind_t kind;
  } op_t;

  localparam int OP_W = $bits(op_t);

  // order table entry, 39 bits
  typedef struct packed {
    logic spare;
    logic [QTY_W-1:0] qty;
    logic [TICK_W-1:0] tick;
    logic side;
    logic [4:0] instrument;
    logic valid;
  } entry_t;

  // trigger record, 64 bits
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [26:0] imbalance;
    logic ask_present;
    logic [TICK_W-1:0] best_ask;
    logic bid_present;
    logic [TICK_W-1:0] best_bid;
    logic [4:0] instrument;
    logic crossing;
    logic imbalance_hit;
    logic spread_hit;
  } record_t;

  // configuration bus
  localparam int CFG_ADDR_W = 8;

  // top registers
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_RANGE_ERRORS = 12'h001;
  localparam logic [11:0] REG_LIVE_ADD_ERRORS = 12'h002;
  localparam logic [11:0] REG_EMPTY_SLOT_ERRORS = 12'h003;

  // slice registers, at 0x100 * (slice + 1) on the register port
  localparam logic [7:0] CFG_SLICE_STATUS = 8'h00;
  localparam logic [7:0] CFG_OVERFLOW_COUNT = 8'h01;
  localparam logic [7:0] CFG_INSTRUMENT_BASE = 8'h10;
  localparam int CFG_TRIG_ENABLE = 0;
  localparam int CFG_SPREAD_THRESHOLD = 1;
  localparam int CFG_IMBALANCE_THRESHOLD = 2;

endpackage
