// One order-table bank, 2048 entries of 39 bits, single port
module obe_table_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
