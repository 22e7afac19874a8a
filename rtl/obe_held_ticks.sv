// Ticks of the held levels of every instrument and side, best first, as the
// lookup sees them. The row of the next head is registered a cycle early, with
// this cycle's own write patched in, so the lookup starts from a register.
module obe_held_ticks
  import obe_pkg::*;
#(
  parameter int HELD = BOOK_DEPTH
) (
  input  logic                          clk,
  input  logic                          clear,
  input  logic                          scan_en,

  input  logic [3:0]                    row,
  input  logic [3:0]                    next_row,
  output logic [HELD-1:0]               head_valid,
  output logic [HELD-1:0][TICK_W-1:0]   head_tick,

  input  logic [3:0]                    other_row,
  output logic                          other_valid,
  output logic [TICK_W-1:0]             other_tick,

  input  logic                          write,
  input  logic [HELD-1:0]               write_valid,
  input  logic [HELD-1:0][TICK_W-1:0]   write_tick
);

  localparam int ROWS = 2 * SLICE_INSTRUMENTS;

  logic [HELD-1:0]             row_valid [ROWS];
  logic [HELD-1:0][TICK_W-1:0] row_tick  [ROWS];

  for (genvar index = 0; index < ROWS; index++) begin : g_row
    logic row_clk;
    logic [HELD-1:0] valid;
    logic [HELD-1:0][TICK_W-1:0] tick;

    obe_clock_gate u_gate (
      .clk(clk),
      .enable(clear || (write && row == 4'(index))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (clear) begin
        valid <= '0;
      end else begin
        valid <= write_valid;
      end
      tick <= write_tick;
    end

    assign row_valid[index] = valid;
    assign row_tick[index] = tick;
  end

  // next head's row
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= '0;
    end else if (write && next_row == row) begin
      head_valid <= write_valid;
    end else begin
      head_valid <= row_valid[next_row];
    end
    if (write && next_row == row) begin
      head_tick <= write_tick;
    end else begin
      head_tick <= row_tick[next_row];
    end
  end

  assign other_valid = row_valid[other_row][0];
  assign other_tick = row_tick[other_row][0];

endmodule
