// Reference model of the order book engine as seen at its ports and registers
package obe_ref;

  localparam int INSTRUMENTS = 32;
  localparam int SLICES = 4;
  localparam int TICKS = 128;
  localparam int ORDER_SLOTS = 8192;
  localparam int BOOK_DEPTH = 4;
  localparam longint QTY_LIMIT = 64'd16777215;

  localparam int TYPE_ADD = 1;
  localparam int TYPE_MODIFY = 2;
  localparam int TYPE_EXECUTE = 3;
  localparam int TYPE_DELETE = 4;

  localparam int BID = 0;
  localparam int ASK = 1;

  localparam int COND_SPREAD = 0;
  localparam int COND_IMBALANCE = 1;
  localparam int COND_CROSSING = 2;

  // feed word fields
  typedef struct {
    int unsigned msg_type;
    int unsigned side;
    int unsigned instrument;
    longint unsigned reference;
    int unsigned tick;
    longint unsigned quantity;
    longint unsigned sequence_number;
  } message_t;

  function automatic message_t unpack_message(logic [255:0] word);
    message_t message;
    message.msg_type = int'(word[7:0]);
    message.side = int'(word[15:8]);
    message.instrument = int'(word[23:16]);
    message.reference = longint'(word[63:32]);
    message.tick = int'(word[79:64]);
    message.quantity = longint'(word[127:96]);
    message.sequence_number = word[191:128];
    return message;
  endfunction

  function automatic logic [255:0] pack_message(int msg_type, int side, int instrument, longint reference, int tick,
                                                longint quantity, longint sequence_number);
    logic [255:0] word = '0;
    word[7:0] = msg_type[7:0];
    word[15:8] = side[7:0];
    word[23:16] = instrument[7:0];
    word[63:32] = reference[31:0];
    word[79:64] = tick[15:0];
    word[127:96] = quantity[31:0];
    word[191:128] = sequence_number;
    return word;
  endfunction

  // register addresses
  function automatic logic [11:0] instrument_register(int instrument, int index);
    int slice = instrument / 8;
    int local_index = instrument % 8;
    return 12'((slice + 1) * 256 + 16 + local_index * 4 + index);
  endfunction

  function automatic logic [11:0] overflow_register(int slice);
    return 12'((slice + 1) * 256 + 1);
  endfunction

  class obe_model;

    // order table
    bit order_live[ORDER_SLOTS];
    int order_instrument[ORDER_SLOTS];
    int order_side[ORDER_SLOTS];
    int order_tick[ORDER_SLOTS];
    longint order_quantity[ORDER_SLOTS];

    // ladders
    longint level_quantity[INSTRUMENTS][2][TICKS];
    int level_count[INSTRUMENTS][2][TICKS];

    // conditions after the last operation
    bit [2:0] condition[INSTRUMENTS];

    // registers and counters
    bit [2:0] trig_enable[INSTRUMENTS];
    bit [6:0] spread_threshold[INSTRUMENTS];
    bit [25:0] imbalance_threshold[INSTRUMENTS];
    bit [31:0] range_errors;
    bit [31:0] live_add_errors;
    bit [31:0] empty_slot_errors;
    bit [31:0] overflow_count[SLICES];

    function new();
      reset();
    endfunction

    function obe_model copy();
      obe_model twin = new this;
      return twin;
    endfunction

    function void reset();
      foreach (order_live[slot]) begin
        order_live[slot] = 0;
        order_instrument[slot] = 0;
        order_side[slot] = 0;
        order_tick[slot] = 0;
        order_quantity[slot] = 0;
      end
      foreach (level_quantity[instrument, side, tick]) begin
        level_quantity[instrument][side][tick] = 0;
        level_count[instrument][side][tick] = 0;
      end
      foreach (condition[instrument]) begin
        condition[instrument] = '0;
        trig_enable[instrument] = '0;
        spread_threshold[instrument] = '0;
        imbalance_threshold[instrument] = '0;
      end
      range_errors = 0;
      live_add_errors = 0;
      empty_slot_errors = 0;
      foreach (overflow_count[slice]) overflow_count[slice] = 0;
    endfunction

    // range check by type
    function bit in_range(message_t message);
      bit quantity_ok = message.quantity >= 1 && message.quantity <= QTY_LIMIT;
      if (message.reference >= ORDER_SLOTS) return 0;
      case (message.msg_type)
        TYPE_ADD: return message.side <= 1 && message.instrument < INSTRUMENTS && message.tick < TICKS && quantity_ok;
        TYPE_MODIFY, TYPE_EXECUTE: return quantity_ok;
        default: return 1;
      endcase
    endfunction

    function bit is_book_type(int msg_type);
      return msg_type >= TYPE_ADD && msg_type <= TYPE_DELETE;
    endfunction

    // whether a word uses an order-table bank, and which
    function bit takes_bank(logic [255:0] word);
      message_t message = unpack_message(word);
      return is_book_type(message.msg_type) && in_range(message);
    endfunction

    function int bank_of(logic [255:0] word);
      return int'(word[33:32]);
    endfunction

    // level operation
    function void level_operation(int instrument, int side, int tick, longint quantity_change, int count_change);
      longint quantity_sum = level_quantity[instrument][side][tick] + quantity_change;
      int count_sum = level_count[instrument][side][tick] + count_change;
      if (quantity_sum < 0 || quantity_sum > QTY_LIMIT || count_sum < 0 || count_sum > 255) begin
        overflow_count[instrument / 8]++;
      end
      level_count[instrument][side][tick] = count_sum & 255;
      level_quantity[instrument][side][tick] = quantity_sum & QTY_LIMIT;
      if (level_count[instrument][side][tick] == 0) level_quantity[instrument][side][tick] = 0;
    endfunction

    // book queries
    function bit best_bid(int instrument, output int tick);
      tick = 0;
      for (int t = TICKS - 1; t >= 0; t--) begin
        if (level_count[instrument][BID][t] != 0) begin
          tick = t;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit best_ask(int instrument, output int tick);
      tick = 0;
      for (int t = 0; t < TICKS; t++) begin
        if (level_count[instrument][ASK][t] != 0) begin
          tick = t;
          return 1;
        end
      end
      return 0;
    endfunction

    function longint depth_quantity(int instrument, int side);
      longint sum = 0;
      int found = 0;
      for (int step = 0; step < TICKS && found < BOOK_DEPTH; step++) begin
        int t = side == BID ? TICKS - 1 - step : step;
        if (level_count[instrument][side][t] != 0) begin
          sum += level_quantity[instrument][side][t];
          found++;
        end
      end
      return sum;
    endfunction

    function longint imbalance(int instrument);
      return depth_quantity(instrument, BID) - depth_quantity(instrument, ASK);
    endfunction

    // evaluate after an operation, and build its record
    function bit evaluate(int instrument, longint sequence_number, output logic [63:0] record);
      int bid_tick, ask_tick;
      bit bid_present = best_bid(instrument, bid_tick);
      bit ask_present = best_ask(instrument, ask_tick);
      longint book_imbalance = imbalance(instrument);
      longint threshold = longint'(imbalance_threshold[instrument]);
      bit [2:0] now;
      bit [2:0] fired;
      now[COND_SPREAD] = bid_present && ask_present && (ask_tick - bid_tick) >= int'(spread_threshold[instrument]);
      now[COND_IMBALANCE] = book_imbalance >= threshold || book_imbalance <= -threshold;
      now[COND_CROSSING] = bid_present && ask_present && bid_tick >= ask_tick;
      fired = now & ~condition[instrument] & trig_enable[instrument];
      condition[instrument] = now;
      record = '0;
      record[2:0] = fired;
      record[7:3] = instrument[4:0];
      record[14:8] = bid_tick[6:0];
      record[15] = bid_present;
      record[22:16] = ask_tick[6:0];
      record[23] = ask_present;
      record[50:24] = book_imbalance[26:0];
      record[63:51] = sequence_number[12:0];
      return fired != 0;
    endfunction

    // one accepted feed word; returns 1 with a record when one is due
    function bit apply(logic [255:0] word, output logic [63:0] record);
      message_t message = unpack_message(word);
      int slot;
      int instrument, side, tick;
      longint quantity_change;
      int count_change;
      record = '0;

      if (!is_book_type(message.msg_type)) return 0;
      if (!in_range(message)) begin
        range_errors++;
        return 0;
      end
      slot = int'(message.reference);

      // table check
      if (message.msg_type == TYPE_ADD) begin
        if (order_live[slot]) begin
          live_add_errors++;
          return 0;
        end
      end else if (!order_live[slot]) begin
        empty_slot_errors++;
        return 0;
      end

      // entry update and level operation
      case (message.msg_type)
        TYPE_ADD: begin
          order_live[slot] = 1;
          order_instrument[slot] = int'(message.instrument);
          order_side[slot] = int'(message.side);
          order_tick[slot] = int'(message.tick);
          order_quantity[slot] = longint'(message.quantity);
          quantity_change = longint'(message.quantity);
          count_change = 1;
        end
        TYPE_MODIFY: begin
          quantity_change = longint'(message.quantity) - order_quantity[slot];
          order_quantity[slot] = longint'(message.quantity);
          count_change = 0;
        end
        TYPE_EXECUTE: begin
          longint remaining = order_quantity[slot] - longint'(message.quantity);
          quantity_change = -longint'(message.quantity);
          if (remaining <= 0) begin
            order_live[slot] = 0;
            count_change = -1;
          end else begin
            order_quantity[slot] = remaining;
            count_change = 0;
          end
        end
        default: begin
          quantity_change = -order_quantity[slot];
          order_live[slot] = 0;
          count_change = -1;
        end
      endcase
      instrument = order_instrument[slot];
      side = order_side[slot];
      tick = order_tick[slot];
      level_operation(instrument, side, tick, quantity_change, count_change);
      return evaluate(instrument, longint'(message.sequence_number), record);
    endfunction

    // register port
    function bit [31:0] read_register(logic [11:0] address, bit init_busy);
      int slice;
      int offset;
      int instrument;
      if (address[11:8] == 0) begin
        case (address[7:0])
          8'h00: return {31'b0, init_busy};
          8'h01: return range_errors;
          8'h02: return live_add_errors;
          8'h03: return empty_slot_errors;
          default: return 0;
        endcase
      end
      if (address[11:8] > SLICES) return 0;
      slice = int'(address[11:8]) - 1;
      offset = int'(address[7:0]);
      if (offset == 1) return overflow_count[slice];
      if (offset < 16 || offset >= 48) return 0;
      instrument = slice * 8 + (offset - 16) / 4;
      case (offset % 4)
        0: return {29'b0, trig_enable[instrument]};
        1: return {25'b0, spread_threshold[instrument]};
        2: return {6'b0, imbalance_threshold[instrument]};
        default: return 0;
      endcase
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      int offset = int'(address[7:0]);
      int instrument;
      if (address[11:8] == 0 || address[11:8] > SLICES) return;
      if (offset < 16 || offset >= 48) return;
      instrument = (int'(address[11:8]) - 1) * 8 + (offset - 16) / 4;
      case (offset % 4)
        0: trig_enable[instrument] = data[2:0];
        1: spread_threshold[instrument] = data[6:0];
        2: imbalance_threshold[instrument] = data[25:0];
        default: ;
      endcase
    endfunction

    function bit is_counter(logic [11:0] address);
      if (address[11:8] == 0) return address[7:0] >= 1 && address[7:0] <= 3;
      return address[11:8] <= SLICES && address[7:0] == 1;
    endfunction

    // queries for the traffic generators
    function bit live(int slot);
      return order_live[slot];
    endfunction

    function longint remaining(int slot);
      return order_quantity[slot];
    endfunction

    function int level_orders(int instrument, int side, int tick);
      return level_count[instrument][side][tick];
    endfunction

  endclass

endpackage
