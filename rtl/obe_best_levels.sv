// Quantities of the held levels of every instrument and side, in the order of
// the held ticks. Counts are not kept here, because the accumulate reads every
// held level from its ladder. The update stage replays the action that the
// lookup chose for its operation, so a row here always matches the held ticks
// as they stood after the same operation.
module obe_best_levels
  import obe_pkg::*;
#(
  parameter int HELD = BOOK_DEPTH,
  parameter int POS_W = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        update,
  input  logic [3:0]                  update_row,
  input  logic [1:0]                  action,
  input  logic [POS_W-1:0]            position,
  input  logic [QTY_W-1:0]            result,
  input  logic [QTY_W-1:0]            prefetched,
  output logic [QTY_W-1:0]            old_quantity,
  output logic [HELD-1:0][QTY_W-1:0]  new_quantity
);

  localparam int ROWS = 2 * SLICE_INSTRUMENTS;
  localparam logic [1:0] ACT_UPDATE = 2'd1;
  localparam logic [1:0] ACT_REMOVE = 2'd2;
  localparam logic [1:0] ACT_INSERT = 2'd3;

  logic [HELD-1:0][QTY_W-1:0] row_quantity [ROWS];
  logic [HELD-1:0][QTY_W-1:0] old_row;

  assign old_row = row_quantity[update_row];
  assign old_quantity = old_row[position];

  // replay of the lookup's action
  always_comb begin
    for (int k = 0; k < HELD; k++) begin
      new_quantity[k] = old_row[k];
      if (action == ACT_UPDATE && POS_W'(k) == position) begin
        new_quantity[k] = result;
      end
      if (action == ACT_INSERT && POS_W'(k) == position) begin
        new_quantity[k] = result;
      end
      if (action == ACT_INSERT && POS_W'(k) > position && k > 0) begin
        new_quantity[k] = old_row[k-1];
      end
      if (action == ACT_REMOVE && POS_W'(k) >= position) begin
        new_quantity[k] = (k == HELD - 1) ? prefetched : old_row[(k + 1) % HELD];
      end
    end
  end

  // entries past the held count are never read, so nothing here is reset
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clk;
    logic [HELD-1:0][QTY_W-1:0] quantity;

    obe_clock_gate u_gate (
      .clk(clk),
      .enable(update && update_row == 4'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      quantity <= new_quantity;
    end

    assign row_quantity[row] = quantity;
  end

endmodule
