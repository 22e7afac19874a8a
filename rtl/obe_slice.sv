// Book slice: the price ladders of eight instruments, their held best levels
// and their triggers. Operations pass an input register and the ingress queue,
// then the level pipeline (lookup, accumulate, update) and the trigger stages
// (evaluate, compare), and leave as records through the trigger FIFO.
module obe_slice
  import obe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [52:0] op_data,
  output logic        trig_valid,
  input  logic        trig_ready,
  output logic [63:0] trig_data,
  input  logic        cfg_valid,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // The stop rule lets the queue grow only while the FIFO is reserved in full,
  // and then by no more than two operations.
  localparam int INGRESS_DEPTH = 2;
  localparam int TRIG_FIFO_DEPTH = 10;

  // The link is a loop of four registers (op_ready, the dispatcher's copy of it,
  // its link register and op_valid_q). Three operations are already on the way
  // when room is decided, and room admits a fourth.
  localparam int LINK_WINDOW = 4;

  // scan is stitched after placement
  assign scan_out = '0;

  // pin registers
  logic        rst_n_q;
  logic        op_valid_q;
  op_t         op_q;
  logic        trig_ready_q;
  logic        cfg_valid_q;
  logic        cfg_we_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    op_valid_q <= op_valid;
    op_q <= op_t'(op_data);
    trig_ready_q <= trig_ready;
    cfg_valid_q <= cfg_valid;
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  assign reset = !rst_n_q;

  // units
  localparam int INGRESS_COUNT_W = $clog2(INGRESS_DEPTH + 1);
  localparam int RESERVED_W = $clog2(TRIG_FIFO_DEPTH + 1);

  logic                       push;
  logic                       head_valid;
  op_t                        head_op;
  logic [1:0]                 head_class;
  logic                       pop;
  logic [INGRESS_COUNT_W-1:0] queued;

  logic                       map_write;
  logic [3:0]                 map_row;
  logic [TICK_W-1:0]          map_tick;
  logic [1:0]                 map_class;
  logic [3:0]                 next_row;
  logic [TICK_W-1:0]          next_tick;
  logic [TICKS-1:0]           head_occupied;
  logic                       clear;

  logic                       init_busy;
  logic                       overflow;
  logic                       eval_valid;
  logic [2:0]                 eval_instrument;
  logic                       eval_bid_present;
  logic [TICK_W-1:0]          eval_best_bid;
  logic                       eval_ask_present;
  logic [TICK_W-1:0]          eval_best_ask;
  logic [SEQ_W-1:0]           eval_seq;
  logic                       eval_side;
  logic [BOOK_DEPTH-1:0]      eval_held;
  logic [BOOK_DEPTH-1:0][QTY_W-1:0] eval_quantity;

  logic [SLICE_INSTRUMENTS-1:0][2:0]  trig_enable;
  logic [SLICE_INSTRUMENTS-1:0][6:0]  spread_threshold;
  logic [SLICE_INSTRUMENTS-1:0][25:0] imbalance_threshold;

  logic                       record_valid;
  logic                       record_dropped;
  record_t                    record;
  logic                       send;
  record_t                    send_record;
  logic [RESERVED_W-1:0]      reserved;
  logic                       reserve_ok;
  logic [31:0]                cfg_read_data;

  assign push = op_valid_q && !reset;
  assign clear = reset || init_busy;

  obe_slice_ingress #(
    .DEPTH(INGRESS_DEPTH)
  ) u_ingress (
    .clk(clk),
    .reset(reset),
    .push(push),
    .push_op(op_q),
    .head_valid(head_valid),
    .head_op(head_op),
    .pop(pop),
    .next_row(next_row),
    .next_tick(next_tick),
    .count(queued)
  );

  obe_occupancy_map u_map (
    .clk(clk),
    .clear(clear),
    .scan_en(scan_en),
    .write(map_write),
    .write_row(map_row),
    .write_tick(map_tick),
    .write_class(map_class),
    .next_row(next_row),
    .next_tick(next_tick),
    .head_class(head_class),
    .head_occupied(head_occupied)
  );

  obe_level_pipe u_level_pipe (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_op(head_op),
    .head_class(head_class),
    .reserve_ok(reserve_ok),
    .pop(pop),
    .next_row(next_row),
    .map_write(map_write),
    .map_row(map_row),
    .map_tick(map_tick),
    .map_class(map_class),
    .head_occupied(head_occupied),
    .init_busy(init_busy),
    .overflow(overflow),
    .eval_valid(eval_valid),
    .eval_instrument(eval_instrument),
    .eval_bid_present(eval_bid_present),
    .eval_best_bid(eval_best_bid),
    .eval_ask_present(eval_ask_present),
    .eval_best_ask(eval_best_ask),
    .eval_seq(eval_seq),
    .eval_side(eval_side),
    .eval_held(eval_held),
    .eval_quantity(eval_quantity)
  );

  obe_trigger_eval u_trigger_eval (
    .clk(clk),
    .reset(reset),
    .clear(clear),
    .scan_en(scan_en),
    .eval_valid(eval_valid),
    .eval_instrument(eval_instrument),
    .eval_bid_present(eval_bid_present),
    .eval_best_bid(eval_best_bid),
    .eval_ask_present(eval_ask_present),
    .eval_best_ask(eval_best_ask),
    .eval_seq(eval_seq),
    .eval_side(eval_side),
    .eval_held(eval_held),
    .eval_quantity(eval_quantity),
    .trig_enable(trig_enable),
    .spread_threshold(spread_threshold),
    .imbalance_threshold(imbalance_threshold),
    .record_valid(record_valid),
    .record_dropped(record_dropped),
    .record(record)
  );

  obe_trigger_fifo #(
    .DEPTH(TRIG_FIFO_DEPTH)
  ) u_trigger_fifo (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .take(pop),
    .dropped(record_dropped),
    .write(record_valid),
    .record(record),
    .ready(trig_ready_q),
    .send(send),
    .send_record(send_record),
    .reserved(reserved),
    .reserve_ok(reserve_ok)
  );

  obe_slice_cfg u_cfg (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .access(cfg_valid_q),
    .write(cfg_we_q),
    .address(cfg_addr_q),
    .write_data(cfg_wdata_q),
    .read_data(cfg_read_data),
    .overflow(overflow),
    .trig_enable(trig_enable),
    .spread_threshold(spread_threshold),
    .imbalance_threshold(imbalance_threshold)
  );

  // output pins
  // Every operation that can still arrive, and every record that can still be
  // raised, must find room in the ingress queue or the trigger FIFO.
  logic room;

  assign room = 32'(op_valid_q) + 32'(queued) + 32'(reserved) + LINK_WINDOW <= INGRESS_DEPTH + TRIG_FIFO_DEPTH;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_ready <= 1'b0;
      trig_valid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      op_ready <= room && !init_busy;
      trig_valid <= send;
      cfg_rvalid <= cfg_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    trig_data <= send_record;
    cfg_rdata <= cfg_read_data;
  end

endmodule
