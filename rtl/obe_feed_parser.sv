// Feed parser. A feed word is registered, decoded and range checked, and then
// waits in the issue register until its order-table bank is free. A bank stays
// busy for the three cycles after a message is issued to it. The skid register
// between the input and issue registers lets feed_tready come straight from a
// flop and still take one word a cycle while no bank repeats within four
// messages.
module obe_feed_parser
  import obe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                init_busy,
  input  logic                hold,

  input  logic                feed_tvalid,
  output logic                feed_tready,
  // the feed word's unlisted bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FEED_W-1:0]   feed_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                issue,
  output op_kind_t            issue_kind,
  output logic [12:0]         issue_reference,
  output logic [4:0]          issue_instrument,
  output logic                issue_side,
  output logic [TICK_W-1:0]   issue_tick,
  output logic [QTY_W-1:0]    issue_quantity,
  output logic [SEQ_W-1:0]    issue_seq,

  output logic [31:0]         range_errors
);

  // feed word fields as they arrive
  typedef struct packed {
    logic [7:0]       msg_type;
    logic [7:0]       side;
    logic [7:0]       instrument;
    logic [31:0]      slot;
    logic [15:0]      tick;
    logic [31:0]      quantity;
    logic [SEQ_W-1:0] seq;
  } word_t;

  // decoded message
  typedef struct packed {
    logic              uses_bank;
    logic              range_error;
    op_kind_t          kind;
    logic [12:0]       slot;
    logic [4:0]        instrument;
    logic              side;
    logic [TICK_W-1:0] tick;
    logic [QTY_W-1:0]  quantity;
    logic [SEQ_W-1:0]  seq;
  } message_t;

  logic     ready_q;
  logic     accept;
  word_t    word_in;
  logic     word_valid;
  word_t    word_q;
  logic     word_clk;
  message_t decoded;
  logic     skid_valid;
  message_t skid_q;
  logic     issue_valid;
  message_t issue_q;

  logic [1:0]       bank;
  logic             blocked;
  logic             advance;
  logic             word_moves;
  logic             word_valid_next;
  logic             skid_valid_next;
  logic             issue_valid_next;
  logic [BANKS-1:0] issued;
  logic [BANKS-1:0] issued_last;
  logic [BANKS-1:0] issued_before;
  logic [BANKS-1:0] busy_q;

  // input register
  assign feed_tready = ready_q & rst_n;
  assign accept = feed_tvalid & feed_tready;

  assign word_in.msg_type = feed_tdata[F_TYPE_LO +: 8];
  assign word_in.side = feed_tdata[F_SIDE_LO +: 8];
  assign word_in.instrument = feed_tdata[F_INSTR_LO +: 8];
  assign word_in.slot = feed_tdata[F_REF_LO +: 32];
  assign word_in.tick = feed_tdata[F_TICK_LO +: 16];
  assign word_in.quantity = feed_tdata[F_QTY_LO +: 32];
  assign word_in.seq = feed_tdata[F_SEQ_LO +: SEQ_W];

  // While feed_tready is high the register is always free at the next edge,
  // so it can load on ready alone and needs no other enable.
  obe_clock_gate u_word_gate (
    .clk(clk),
    .enable(ready_q | ~rst_n | init_busy),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= word_in;
  end

  // decode and range check
  always_comb begin
    logic is_add;
    logic is_modify;
    logic is_execute;
    logic is_delete;
    logic slot_ok;
    logic quantity_ok;
    logic add_ok;
    logic fields_ok;

    is_add = word_q.msg_type == MSG_ADD;
    is_modify = word_q.msg_type == MSG_MODIFY;
    is_execute = word_q.msg_type == MSG_EXECUTE;
    is_delete = word_q.msg_type == MSG_DELETE;

    slot_ok = word_q.slot < ORDER_SLOTS;
    quantity_ok = word_q.quantity != 0 && word_q.quantity < (32'd1 << QTY_W);
    add_ok = word_q.side < 8'd2 && word_q.instrument < 8'(INSTRUMENTS) && word_q.tick < 16'(TICKS);

    fields_ok = slot_ok;
    if (is_add) begin
      fields_ok = slot_ok && quantity_ok && add_ok;
    end else if (is_modify || is_execute) begin
      fields_ok = slot_ok && quantity_ok;
    end

    decoded.uses_bank = (is_add || is_modify || is_execute || is_delete) && fields_ok;
    decoded.range_error = (is_add || is_modify || is_execute || is_delete) && !fields_ok;
    // types 1 to 4 map onto kinds 0 to 3
    decoded.kind = op_kind_t'(word_q.msg_type[1:0] - 2'd1);
    decoded.slot = word_q.slot[12:0];
    decoded.instrument = word_q.instrument[4:0];
    decoded.side = word_q.side[0];
    decoded.tick = word_q.tick[TICK_W-1:0];
    decoded.quantity = word_q.quantity[QTY_W-1:0];
    decoded.seq = word_q.seq;
  end

  // bank rule
  assign bank = issue_q.slot[1:0];
  assign blocked = issue_q.uses_bank & (busy_q[bank] | hold);
  assign advance = ~issue_valid | ~blocked;
  assign issue = issue_valid & ~blocked & issue_q.uses_bank;

  always_comb begin
    issued = '0;
    issued[bank] = issue;
  end

  // occupancy of the three word registers
  assign word_moves = advance | ~skid_valid;
  assign word_valid_next = accept | (word_valid & ~word_moves);
  assign skid_valid_next = advance ? (skid_valid & word_valid) : (skid_valid | word_valid);
  assign issue_valid_next = advance ? (skid_valid | word_valid) : issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
      issue_valid <= 1'b0;
      issued_last <= '0;
      issued_before <= '0;
      busy_q <= '0;
      range_errors <= '0;
    end else begin
      ready_q <= ~init_busy & ~(skid_valid_next & word_valid_next);
      word_valid <= word_valid_next;
      skid_valid <= skid_valid_next;
      issue_valid <= issue_valid_next;
      issued_last <= issued;
      issued_before <= issued_last;
      busy_q <= issued | issued_last | issued_before;
      if (issue_valid && issue_q.range_error) begin
        range_errors <= range_errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_moves) begin
      skid_q <= decoded;
    end
    if (advance) begin
      issue_q <= skid_valid ? skid_q : decoded;
    end
  end

  assign issue_kind = issue_q.kind;
  assign issue_reference = issue_q.slot;
  assign issue_instrument = issue_q.instrument;
  assign issue_side = issue_q.side;
  assign issue_tick = issue_q.tick;
  assign issue_quantity = issue_q.quantity;
  assign issue_seq = issue_q.seq;

endmodule
