// Saturated order count (0, 1, 2, 3 or more) of every level of the slice, one
// row per instrument and side, written by the update stage from the exact count.
// A level is occupied while its class is not zero. For the operation that will
// be at the ingress head next cycle, the class of its level and the occupancy of
// its row are registered, with this cycle's write patched in.
module obe_occupancy_map
  import obe_pkg::*;
(
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,

  input  logic              write,
  input  logic [3:0]        write_row,
  input  logic [TICK_W-1:0] write_tick,
  input  logic [1:0]        write_class,

  input  logic [3:0]        next_row,
  input  logic [TICK_W-1:0] next_tick,
  output logic [1:0]        head_class,
  output logic [TICKS-1:0]  head_occupied
);

  localparam int ROWS = 2 * SLICE_INSTRUMENTS;

  logic [TICKS-1:0][1:0] level_class [ROWS];
  logic [TICKS-1:0][1:0] next_class;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic row_clk;
    logic [TICKS-1:0][1:0] row_class;

    obe_clock_gate u_gate (
      .clk(clk),
      .enable(clear || (write && write_row == 4'(row))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int tick = 0; tick < TICKS; tick++) begin
        if (clear) begin
          row_class[tick] <= 2'd0;
        end else if (write_tick == TICK_W'(tick)) begin
          row_class[tick] <= write_class;
        end
      end
    end

    assign level_class[row] = row_class;
  end

  // next head's row, as the row registers will hold it after this cycle's write
  always_comb begin
    next_class = level_class[next_row];
    if (write && write_row == next_row) begin
      next_class[write_tick] = write_class;
    end
  end

  always_ff @(posedge clk) begin
    head_class <= next_class[next_tick];
    for (int tick = 0; tick < TICKS; tick++) begin
      head_occupied[tick] <= next_class[tick] != 2'd0;
    end
  end

endmodule
