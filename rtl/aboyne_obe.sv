// Aboyne-OBE order book engine: parser, order table, dispatcher, trigger merge, register port and four slices
module aboyne_obe
  import obe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feed_tvalid,
  output logic         feed_tready,
  input  logic [255:0] feed_tdata,

  output logic         trig_valid,
  input  logic         trig_ready,
  output logic [63:0]  trig_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  // chains 16 to 23 are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic core_rst_n;
  logic reg_rst_sync_n;
  logic init_busy;
  logic hold;

  // issued message
  logic              issue;
  op_kind_t          issue_kind;
  logic [12:0]       issue_reference;
  logic [4:0]        issue_instrument;
  logic              issue_side;
  logic [TICK_W-1:0] issue_tick;
  logic [QTY_W-1:0]  issue_quantity;
  logic [SEQ_W-1:0]  issue_seq;

  // level operation
  logic       op_valid;
  logic [1:0] op_slice;
  op_t        op;

  // error counters
  logic [31:0] range_errors;
  logic [31:0] live_add_errors;
  logic [31:0] empty_slot_errors;

  // slice links
  logic [SLICES-1:0]        slice_op_valid;
  op_t [SLICES-1:0]         slice_op_data;
  logic [SLICES-1:0]        slice_op_ready;
  logic [SLICES-1:0]        slice_trig_valid;
  logic [SLICES-1:0][63:0]  slice_trig_data;
  logic [SLICES-1:0]        slice_trig_ready;
  logic [SLICES-1:0]        cfg_valid;
  logic                     cfg_we;
  logic [CFG_ADDR_W-1:0]    cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [SLICES-1:0]        cfg_rvalid;
  logic [SLICES-1:0][31:0]  cfg_rdata;

  // resets
  obe_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  obe_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reg_rst_sync_n)
  );

  // feed to level operations
  obe_feed_parser u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .hold(hold),
    .feed_tvalid(feed_tvalid),
    .feed_tready(feed_tready),
    .feed_tdata(feed_tdata),
    .issue(issue),
    .issue_kind(issue_kind),
    .issue_reference(issue_reference),
    .issue_instrument(issue_instrument),
    .issue_side(issue_side),
    .issue_tick(issue_tick),
    .issue_quantity(issue_quantity),
    .issue_seq(issue_seq),
    .range_errors(range_errors)
  );

  obe_order_table u_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .issue(issue),
    .issue_kind(issue_kind),
    .issue_reference(issue_reference),
    .issue_instrument(issue_instrument),
    .issue_side(issue_side),
    .issue_tick(issue_tick),
    .issue_quantity(issue_quantity),
    .issue_seq(issue_seq),
    .init_busy(init_busy),
    .op_valid(op_valid),
    .op_slice(op_slice),
    .op(op),
    .live_add_errors(live_add_errors),
    .empty_slot_errors(empty_slot_errors)
  );

  obe_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .in_valid(op_valid),
    .in_slice(op_slice),
    .in_op(op),
    .hold(hold),
    .slice_op_valid(slice_op_valid),
    .slice_op_data(slice_op_data),
    .slice_op_ready(slice_op_ready)
  );

  // slices
  obe_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .op_valid(slice_op_valid[0]),
    .op_ready(slice_op_ready[0]),
    .op_data(slice_op_data[0]),
    .trig_valid(slice_trig_valid[0]),
    .trig_ready(slice_trig_ready[0]),
    .trig_data(slice_trig_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  obe_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .op_valid(slice_op_valid[1]),
    .op_ready(slice_op_ready[1]),
    .op_data(slice_op_data[1]),
    .trig_valid(slice_trig_valid[1]),
    .trig_ready(slice_trig_ready[1]),
    .trig_data(slice_trig_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  obe_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .op_valid(slice_op_valid[2]),
    .op_ready(slice_op_ready[2]),
    .op_data(slice_op_data[2]),
    .trig_valid(slice_trig_valid[2]),
    .trig_ready(slice_trig_ready[2]),
    .trig_data(slice_trig_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  obe_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .op_valid(slice_op_valid[3]),
    .op_ready(slice_op_ready[3]),
    .op_data(slice_op_data[3]),
    .trig_valid(slice_trig_valid[3]),
    .trig_ready(slice_trig_ready[3]),
    .trig_data(slice_trig_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // records to the trigger port
  obe_trigger_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .init_busy(init_busy),
    .slice_trig_valid(slice_trig_valid),
    .slice_trig_data(slice_trig_data),
    .slice_trig_ready(slice_trig_ready),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data)
  );

  // register port
  obe_regif u_regif (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .core_reset_n(rst_n),
    .init_busy(init_busy),
    .range_errors(range_errors),
    .live_add_errors(live_add_errors),
    .empty_slot_errors(empty_slot_errors),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata)
  );

endmodule
