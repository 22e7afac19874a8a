// Slice registers: status, overflow counter and the per-instrument trigger settings
module obe_slice_cfg
  import obe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               access,
  input  logic                               write,
  input  logic [CFG_ADDR_W-1:0]              address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                        read_data,

  input  logic                               overflow,

  output logic [SLICE_INSTRUMENTS-1:0][2:0]  trig_enable,
  output logic [SLICE_INSTRUMENTS-1:0][6:0]  spread_threshold,
  output logic [SLICE_INSTRUMENTS-1:0][25:0] imbalance_threshold
);

  logic [31:0] overflow_count;
  logic        instrument_space;
  logic [2:0]  instrument;
  logic [1:0]  field;

  // offsets 0x10 to 0x2f, four words an instrument
  assign instrument_space = address[7:6] == 2'b00 && address[5] != address[4];
  assign instrument = {address[5], address[3:2]};
  assign field = address[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_count <= '0;
    end else if (overflow) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // one gated register each, loaded from the write data or cleared by reset
  for (genvar index = 0; index < SLICE_INSTRUMENTS; index++) begin : g_instrument
    logic hit;
    logic enable_clk;
    logic spread_clk;
    logic imbalance_clk;
    logic [2:0] enable_bits;
    logic [6:0] spread_bits;
    logic [25:0] imbalance_bits;

    assign hit = access && write && instrument_space && instrument == 3'(index);

    obe_clock_gate u_enable_gate (
      .clk(clk),
      .enable(reset || (hit && field == 2'(CFG_TRIG_ENABLE))),
      .test_enable(scan_en),
      .gated_clk(enable_clk)
    );

    obe_clock_gate u_spread_gate (
      .clk(clk),
      .enable(reset || (hit && field == 2'(CFG_SPREAD_THRESHOLD))),
      .test_enable(scan_en),
      .gated_clk(spread_clk)
    );

    obe_clock_gate u_imbalance_gate (
      .clk(clk),
      .enable(reset || (hit && field == 2'(CFG_IMBALANCE_THRESHOLD))),
      .test_enable(scan_en),
      .gated_clk(imbalance_clk)
    );

    always_ff @(posedge enable_clk) begin
      enable_bits <= reset ? '0 : write_data[2:0];
    end

    always_ff @(posedge spread_clk) begin
      spread_bits <= reset ? '0 : write_data[6:0];
    end

    always_ff @(posedge imbalance_clk) begin
      imbalance_bits <= reset ? '0 : write_data[25:0];
    end

    assign trig_enable[index] = enable_bits;
    assign spread_threshold[index] = spread_bits;
    assign imbalance_threshold[index] = imbalance_bits;
  end

  // read data, zero after a write
  always_comb begin
    read_data = '0;
    if (access && !write) begin
      if (address == CFG_OVERFLOW_COUNT) begin
        read_data = overflow_count;
      end else if (instrument_space) begin
        case (field)
          2'(CFG_TRIG_ENABLE): read_data = {29'd0, trig_enable[instrument]};
          2'(CFG_SPREAD_THRESHOLD): read_data = {25'd0, spread_threshold[instrument]};
          2'(CFG_IMBALANCE_THRESHOLD): read_data = {6'd0, imbalance_threshold[instrument]};
          default: read_data = '0;
        endcase
      end
    end
  end

endmodule
