// Spread, imbalance and crossing of the instrument just updated, checked against
// its thresholds. The evaluate stage sums the updated side's best quantities,
// keeps that sum for the side and takes the other side's kept sum, and the
// compare stage forms the imbalance, fires each enabled condition that turns
// true and forms the record.
module obe_trigger_eval
  import obe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   clear,
  input  logic                                   scan_en,

  input  logic                                   eval_valid,
  input  logic [2:0]                             eval_instrument,
  input  logic                                   eval_bid_present,
  input  logic [TICK_W-1:0]                      eval_best_bid,
  input  logic                                   eval_ask_present,
  input  logic [TICK_W-1:0]                      eval_best_ask,
  input  logic [SEQ_W-1:0]                       eval_seq,
  input  logic                                   eval_side,
  input  logic [BOOK_DEPTH-1:0]                  eval_held,
  input  logic [BOOK_DEPTH-1:0][QTY_W-1:0]       eval_quantity,

  input  logic [SLICE_INSTRUMENTS-1:0][2:0]      trig_enable,
  input  logic [SLICE_INSTRUMENTS-1:0][6:0]      spread_threshold,
  input  logic [SLICE_INSTRUMENTS-1:0][25:0]     imbalance_threshold,

  output logic                                   record_valid,
  output logic                                   record_dropped,
  output record_t                                record
);

  localparam int SUM_W = QTY_W + 3;
  localparam int IMB_W = QTY_W + 4;
  localparam int ROWS = 2 * SLICE_INSTRUMENTS;

  // evaluate
  logic                     both;
  logic signed [7:0]        spread;
  logic                     compare_valid;
  logic [2:0]               compare_instrument;
  logic                     compare_bid_present;
  logic [TICK_W-1:0]        compare_best_bid;
  logic                     compare_ask_present;
  logic [TICK_W-1:0]        compare_best_ask;
  logic [SEQ_W-1:0]         compare_seq;
  logic [SUM_W-1:0]         compare_bid_sum;
  logic [SUM_W-1:0]         compare_ask_sum;
  logic                     compare_spread;
  logic                     compare_crossing;
  logic [SUM_W-1:0]         side_sum;
  logic [SUM_W-1:0]         row_sum [ROWS];
  logic [SUM_W-1:0]         other_sum;

  // best quantities of the updated side, zero where not held
  always_comb begin
    side_sum = '0;
    for (int k = 0; k < BOOK_DEPTH; k++) begin
      if (eval_held[k]) begin
        side_sum = side_sum + SUM_W'(eval_quantity[k]);
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clk;
    logic [SUM_W-1:0] sum;

    obe_clock_gate u_gate (
      .clk(clk),
      .enable(clear || (eval_valid && {eval_instrument, eval_side} == 4'(row))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      sum <= clear ? '0 : side_sum;
    end

    assign row_sum[row] = sum;
  end

  assign other_sum = row_sum[{eval_instrument, !eval_side}];
  assign both = eval_bid_present && eval_ask_present;
  assign spread = $signed({1'b0, eval_best_ask}) - $signed({1'b0, eval_best_bid});

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= eval_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_instrument <= eval_instrument;
    compare_bid_present <= eval_bid_present;
    compare_best_bid <= eval_best_bid;
    compare_ask_present <= eval_ask_present;
    compare_best_ask <= eval_best_ask;
    compare_seq <= eval_seq;
    compare_bid_sum <= eval_side ? other_sum : side_sum;
    compare_ask_sum <= eval_side ? side_sum : other_sum;
    compare_spread <= both && spread >= $signed({1'b0, spread_threshold[eval_instrument]});
    compare_crossing <= both && eval_best_bid >= eval_best_ask;
  end

  // compare
  logic [SLICE_INSTRUMENTS-1:0][2:0] remembered;
  logic signed [IMB_W-1:0]           imbalance;
  logic signed [IMB_W-1:0]           threshold;
  logic                              imbalance_true;
  logic [2:0]                        now_true;
  logic [2:0]                        fired;

  assign imbalance = $signed({1'b0, compare_bid_sum}) - $signed({1'b0, compare_ask_sum});
  assign threshold = $signed({2'b00, imbalance_threshold[compare_instrument]});
  assign imbalance_true = imbalance >= threshold || imbalance <= -threshold;
  assign now_true = {compare_crossing, imbalance_true, compare_spread};
  assign fired = trig_enable[compare_instrument] & now_true & ~remembered[compare_instrument];

  always_ff @(posedge clk) begin
    if (reset) begin
      remembered <= '0;
    end else if (compare_valid) begin
      remembered[compare_instrument] <= now_true;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      record_valid <= compare_valid && fired != 3'b000;
      record_dropped <= compare_valid && fired == 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    record.seq <= compare_seq;
    record.imbalance <= imbalance[26:0];
    record.ask_present <= compare_ask_present;
    record.best_ask <= compare_best_ask;
    record.bid_present <= compare_bid_present;
    record.best_bid <= compare_best_bid;
    record.instrument <= {2'b00, compare_instrument};
    record.crossing <= fired[2];
    record.imbalance_hit <= fired[1];
    record.spread_hit <= fired[0];
  end

endmodule
