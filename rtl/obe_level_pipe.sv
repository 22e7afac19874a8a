// Read-modify-write pipeline of the slice's levels, one operation a cycle. The
// lookup decides, with the two operations ahead counted as done, whether the
// level is held and whether it empties or enters the held list, and it reads
// either the level itself or, when a held level empties, the next occupied level
// beyond the held ones. The accumulate adds the deltas in one cycle with
// forwarding from the two results still in flight, and the update writes the
// ladder, the count map and the held quantities.
module obe_level_pipe
  import obe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  head_valid,
  // The operation kind does not change the level in this revision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                   head_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            head_class,
  input  logic                  reserve_ok,
  output logic                  pop,

  output logic                  map_write,
  output logic [3:0]            map_row,
  output logic [TICK_W-1:0]     map_tick,
  output logic [1:0]            map_class,
  input  logic [3:0]            next_row,
  input  logic [TICKS-1:0]      head_occupied,

  output logic                  init_busy,
  output logic                  overflow,

  output logic                  eval_valid,
  output logic [2:0]            eval_instrument,
  output logic                  eval_bid_present,
  output logic [TICK_W-1:0]     eval_best_bid,
  output logic                  eval_ask_present,
  output logic [TICK_W-1:0]     eval_best_ask,
  output logic [SEQ_W-1:0]      eval_seq,
  output logic                  eval_side,
  output logic [BOOK_DEPTH-1:0] eval_held,
  output logic [BOOK_DEPTH-1:0][QTY_W-1:0] eval_quantity
);

  localparam int HELD = BOOK_DEPTH + RESERVE_DEPTH;
  localparam int POS_W = (HELD > 1) ? $clog2(HELD) : 1;

  localparam logic [1:0] ACT_NONE = 2'd0;
  localparam logic [1:0] ACT_UPDATE = 2'd1;
  localparam logic [1:0] ACT_REMOVE = 2'd2;
  localparam logic [1:0] ACT_INSERT = 2'd3;

  // Class 3 stands for three or more orders, so a step down from it stays at 3.
  function automatic logic [1:0] step_class(input logic [1:0] level_class, input logic [1:0] delta);
    logic signed [3:0] sum;
    sum = $signed({2'b00, level_class}) + $signed({{2{delta[1]}}, delta});
    if (level_class == 2'd3 || sum < 0 || sum > 3) begin
      return 2'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [1:0] saturate(input logic [COUNT_W-1:0] count);
    return (count > COUNT_W'(2)) ? 2'd3 : count[1:0];
  endfunction

  // lookup to accumulate
  logic                  look_valid;
  logic [3:0]            look_row;
  logic [TICK_W-1:0]     look_tick;
  logic [1:0]            look_count_delta;
  logic [QTY_W:0]        look_qty_delta;
  logic [SEQ_W-1:0]      look_seq;
  logic                  look_occupied;
  logic [1:0]            look_action;
  logic [POS_W-1:0]      look_position;
  logic                  look_prefetch;
  logic                  look_forward_one;
  logic                  look_forward_two;
  logic [2*SLICE_INSTRUMENTS-1:0] look_half;
  logic [HELD-1:0]       look_held_valid;
  logic                  look_bid_present;
  logic [TICK_W-1:0]     look_best_bid;
  logic                  look_ask_present;
  logic [TICK_W-1:0]     look_best_ask;

  // accumulate to update
  logic                  acc_valid;
  logic [3:0]            acc_row;
  logic [TICK_W-1:0]     acc_tick;
  logic [31:0]           acc_result;
  logic                  acc_overflow;
  logic [QTY_W:0]        acc_qty_delta;
  logic [SEQ_W-1:0]      acc_seq;
  logic [1:0]            acc_action;
  logic [POS_W-1:0]      acc_position;
  logic                  acc_prefetch;
  logic [HELD-1:0]       acc_held_valid;
  logic                  acc_bid_present;
  logic [TICK_W-1:0]     acc_best_bid;
  logic                  acc_ask_present;
  logic [TICK_W-1:0]     acc_best_ask;
  logic [QTY_W-1:0]      prefetched;

  // update to the accumulate two operations behind
  logic [31:0]           written;

  // ladder ports
  logic [SLICE_INSTRUMENTS-1:0]       ladder_read;
  logic [TICK_W-1:0]                  ladder_read_tick;
  logic [SLICE_INSTRUMENTS-1:0][63:0] ladder_data;
  logic [SLICE_INSTRUMENTS-1:0]       ladder_write;
  logic [TICK_W-1:0]                  ladder_write_tick;
  logic [63:0]                        ladder_write_data;
  logic [63:0]                        ladder_write_mask;

  // initialization pass
  logic [TICK_W-1:0] init_tick;
  logic clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_tick <= '0;
    end else if (init_busy) begin
      init_busy <= init_tick != TICK_W'(TICKS - 1);
      init_tick <= init_tick + 1'b1;
    end
  end

  assign clear = reset || init_busy;

  // lookup
  logic [3:0]                  row;
  logic [HELD-1:0]             row_valid;
  logic [HELD-1:0][TICK_W-1:0] row_tick;
  logic                        other_valid;
  logic [TICK_W-1:0]           other_tick;
  logic [HELD-1:0]             match;
  logic [HELD-1:0]             better;
  logic                        held;
  logic [POS_W-1:0]            held_position;
  logic [POS_W-1:0]            insert_position;
  logic                        one_ahead;
  logic                        two_ahead;
  logic [1:0]                  base_class;
  logic [1:0]                  before_class;
  logic                        occupied_after;
  logic [1:0]                  action;
  logic [POS_W-1:0]            position;
  logic [TICKS-1:0]            occupied;
  logic                        beyond_found;
  logic [TICK_W-1:0]           beyond_tick;
  logic                        prefetch;
  logic [TICK_W-1:0]           read_tick;
  logic [HELD-1:0]             next_valid;
  logic [HELD-1:0][TICK_W-1:0] next_tick;
  logic                        row_write;

  assign pop = head_valid && reserve_ok && !clear;
  assign row = {head_op.instrument, head_op.side};

  obe_held_ticks #(
    .HELD(HELD)
  ) u_held_ticks (
    .clk(clk),
    .clear(clear),
    .scan_en(scan_en),
    .row(row),
    .next_row(next_row),
    .head_valid(row_valid),
    .head_tick(row_tick),
    .other_row({head_op.instrument, !head_op.side}),
    .other_valid(other_valid),
    .other_tick(other_tick),
    .write(row_write),
    .write_valid(next_valid),
    .write_tick(next_tick)
  );

  // own entry in the held list, or where it would go
  always_comb begin
    held_position = '0;
    insert_position = '0;
    for (int k = 0; k < HELD; k++) begin
      match[k] = row_valid[k] && row_tick[k] == head_op.tick;
      better[k] = row_valid[k] && (head_op.side ? row_tick[k] < head_op.tick : row_tick[k] > head_op.tick);
      if (match[k]) begin
        held_position = POS_W'(k);
      end
      if (better[k] && k < HELD - 1) begin
        insert_position = POS_W'(k + 1);
      end
    end
    held = |match;
  end

  // The head's class already holds every update that has been written. The
  // operation in update adds its exact count and the one in accumulate adds its
  // step. Two unknown steps from a saturated class always tell whether the level
  // is still occupied.
  assign two_ahead = acc_valid && acc_row == row && acc_tick == head_op.tick;
  assign one_ahead = look_valid && look_row == row && look_tick == head_op.tick;
  assign base_class = two_ahead ? saturate(acc_result[31:24]) : head_class;
  assign before_class = one_ahead ? step_class(base_class, look_count_delta) : base_class;
  assign occupied_after = step_class(before_class, head_op.count_delta) != 2'd0;

  always_comb begin
    action = ACT_NONE;
    position = insert_position;
    if (held) begin
      action = occupied_after ? ACT_UPDATE : ACT_REMOVE;
      position = held_position;
    end else if (occupied_after && !better[HELD-1]) begin
      action = ACT_INSERT;
    end
  end

  // occupancy row of this head, with the two operations ahead applied
  always_comb begin
    for (int k = 0; k < TICKS; k++) begin
      occupied[k] = head_occupied[k];
      if (acc_valid && acc_row == row && acc_tick == TICK_W'(k)) begin
        occupied[k] = acc_result[31:24] != '0;
      end
      if (look_valid && look_row == row && look_tick == TICK_W'(k)) begin
        occupied[k] = look_occupied;
      end
    end
  end

  obe_level_search u_search (
    .occupied(occupied),
    .from_tick(row_tick[HELD-1]),
    .ask(head_op.side),
    .found(beyond_found),
    .tick(beyond_tick)
  );

  // replacement for a held level that empties from a full list
  assign prefetch = action == ACT_REMOVE && row_valid[HELD-1] && beyond_found;
  assign read_tick = prefetch ? beyond_tick : head_op.tick;

  // held ticks after this operation
  always_comb begin
    next_valid = row_valid;
    next_tick = row_tick;
    for (int k = 0; k < HELD; k++) begin
      if (action == ACT_REMOVE && POS_W'(k) >= position) begin
        if (k == HELD - 1) begin
          next_valid[k] = prefetch;
          next_tick[k] = beyond_tick;
        end else begin
          next_valid[k] = row_valid[(k + 1) % HELD];
          next_tick[k] = row_tick[(k + 1) % HELD];
        end
      end
      if (action == ACT_INSERT && POS_W'(k) == position) begin
        next_valid[k] = 1'b1;
        next_tick[k] = head_op.tick;
      end
      if (action == ACT_INSERT && POS_W'(k) > position && k > 0) begin
        next_valid[k] = row_valid[k-1];
        next_tick[k] = row_tick[k-1];
      end
    end
  end

  assign row_write = pop && (action == ACT_REMOVE || action == ACT_INSERT);

  for (genvar instrument = 0; instrument < SLICE_INSTRUMENTS; instrument++) begin : g_read
    assign ladder_read[instrument] = pop && head_op.instrument == 3'(instrument);
  end

  assign ladder_read_tick = read_tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    look_row <= row;
    look_tick <= head_op.tick;
    look_count_delta <= head_op.count_delta;
    look_qty_delta <= head_op.qty_delta;
    look_seq <= head_op.seq;
    look_occupied <= occupied_after;
    look_action <= action;
    look_position <= position;
    look_prefetch <= prefetch;
    look_forward_one <= prefetch ? look_valid && look_row == row && look_tick == beyond_tick : one_ahead;
    look_forward_two <= prefetch ? acc_valid && acc_row == row && acc_tick == beyond_tick : two_ahead;
    for (int half = 0; half < 2 * SLICE_INSTRUMENTS; half++) begin
      look_half[half] <= row == 4'(half);
    end
    look_held_valid <= next_valid;
    if (head_op.side) begin
      look_bid_present <= other_valid;
      look_best_bid <= other_valid ? other_tick : '0;
      look_ask_present <= next_valid[0];
      look_best_ask <= next_valid[0] ? next_tick[0] : '0;
    end else begin
      look_bid_present <= next_valid[0];
      look_best_bid <= next_valid[0] ? next_tick[0] : '0;
      look_ask_present <= other_valid;
      look_best_ask <= other_valid ? other_tick : '0;
    end
  end

  // accumulate
  logic [31:0]          stored;
  logic [31:0]          level;
  logic [COUNT_W:0]     count_sum;
  logic [QTY_W+1:0]     qty_sum;
  logic                 empties;
  logic [31:0]          result;

  // read data of the operation's own half word, selected one-hot to keep the loop short
  always_comb begin
    stored = '0;
    for (int half = 0; half < 2 * SLICE_INSTRUMENTS; half++) begin
      stored = stored | (ladder_data[half / 2][32*(half % 2) +: 32] & {32{look_half[half]}});
    end
  end

  // the forwarding mux of the one-cycle loop
  always_comb begin
    if (look_forward_one) begin
      level = acc_result;
    end else if (look_forward_two) begin
      level = written;
    end else begin
      level = stored;
    end
  end

  assign count_sum = {1'b0, level[31:24]} + {{(COUNT_W-1){look_count_delta[1]}}, look_count_delta};
  assign qty_sum = {2'b00, level[QTY_W-1:0]} + {look_qty_delta[QTY_W], look_qty_delta};
  assign empties = count_sum[COUNT_W-1:0] == '0;

  // A prefetching removal reads its replacement instead of its own level, so its
  // result is simply zero.
  assign result = (look_prefetch || empties) ? 32'd0 : {count_sum[COUNT_W-1:0], qty_sum[QTY_W-1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= look_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_row <= look_row;
    acc_tick <= look_tick;
    acc_result <= result;
    acc_overflow <= !look_prefetch && (count_sum[COUNT_W] || qty_sum[QTY_W+1] || qty_sum[QTY_W]);
    acc_qty_delta <= look_qty_delta;
    acc_seq <= look_seq;
    acc_action <= look_action;
    acc_position <= look_position;
    acc_prefetch <= look_prefetch;
    acc_held_valid <= look_held_valid;
    acc_bid_present <= look_bid_present;
    acc_best_bid <= look_best_bid;
    acc_ask_present <= look_ask_present;
    acc_best_ask <= look_best_ask;
    prefetched <= level[QTY_W-1:0];
  end

  // update
  logic [QTY_W-1:0]            old_quantity;
  logic [HELD-1:0][QTY_W-1:0]  new_quantity;
  logic [QTY_W+1:0]            removed_sum;

  obe_best_levels #(
    .HELD(HELD),
    .POS_W(POS_W)
  ) u_best_levels (
    .clk(clk),
    .scan_en(scan_en),
    .update(acc_valid && acc_action != ACT_NONE),
    .update_row(acc_row),
    .action(acc_action),
    .position(acc_position),
    .result(acc_result[QTY_W-1:0]),
    .prefetched(prefetched),
    .old_quantity(old_quantity),
    .new_quantity(new_quantity)
  );

  // A prefetching removal did not read its own level, so its quantity carry is
  // checked here against the held quantity.
  assign removed_sum = {2'b00, old_quantity} + {acc_qty_delta[QTY_W], acc_qty_delta};
  assign overflow = acc_valid && (acc_overflow || (acc_prefetch && (removed_sum[QTY_W+1] || removed_sum[QTY_W])));

  assign map_write = acc_valid;
  assign map_row = acc_row;
  assign map_tick = acc_tick;
  assign map_class = saturate(acc_result[31:24]);

  for (genvar instrument = 0; instrument < SLICE_INSTRUMENTS; instrument++) begin : g_write
    assign ladder_write[instrument] = init_busy || (acc_valid && acc_row[3:1] == 3'(instrument));
  end

  assign ladder_write_tick = init_busy ? init_tick : acc_tick;
  assign ladder_write_data = init_busy ? 64'd0 : {acc_result, acc_result};
  assign ladder_write_mask = init_busy ? '1 : (acc_row[0] ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff});

  always_ff @(posedge clk) begin
    written <= acc_result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    eval_instrument <= acc_row[3:1];
    eval_side <= acc_row[0];
    eval_held <= acc_held_valid[BOOK_DEPTH-1:0];
    eval_quantity <= new_quantity[BOOK_DEPTH-1:0];
    eval_bid_present <= acc_bid_present;
    eval_best_bid <= acc_best_bid;
    eval_ask_present <= acc_ask_present;
    eval_best_ask <= acc_best_ask;
    eval_seq <= acc_seq;
  end

  // ladders
  for (genvar instrument = 0; instrument < SLICE_INSTRUMENTS; instrument++) begin : g_ladder
    obe_ladder_ram u_ladder (
      .clk(clk),
      .read(ladder_read[instrument]),
      .raddr(ladder_read_tick),
      .rdata(ladder_data[instrument]),
      .write(ladder_write[instrument]),
      .waddr(ladder_write_tick),
      .wdata(ladder_write_data),
      .wmask(ladder_write_mask)
    );
  end

endmodule
