// Trigger FIFO of the slice, with the count of entries reserved for the operations between lookup and the FIFO
module obe_trigger_fifo
  import obe_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         take,
  input  logic                         dropped,
  input  logic                         write,
  input  record_t                      record,

  input  logic                         ready,
  output logic                         send,
  output record_t                      send_record,

  output logic [$clog2(DEPTH+1)-1:0]   reserved,
  output logic                         reserve_ok
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  record_t            entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [FILL_W-1:0] count;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    record_t stored;

    obe_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_ptr == PTR_W'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= record;
    end

    assign entry[index] = stored;
  end

  assign send = ready && count != '0;
  always_comb begin
    send_record = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_ptr == PTR_W'(index)) begin
        send_record = entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (send) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + FILL_W'(write) - FILL_W'(send);
      reserved <= reserved + FILL_W'(take) - FILL_W'(dropped) - FILL_W'(send);
    end
  end

  assign reserve_ok = reserved < FILL_W'(DEPTH);

endmodule
