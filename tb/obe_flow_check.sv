// Flow-control checkers bound into each slice's ingress queue and trigger FIFO.
// Both modules exist only in the RTL, so a slice netlist runs without them.

// The queue: more than two queued, a push with no room, and the budget of 12.
module obe_flow_ingress_check #(
  parameter int DEPTH = 2,
  parameter int COUNT_W = 2,
  parameter int RESERVED_W = 4
) (
  input logic                  clk,
  input logic                  reset,
  input logic                  push,
  input logic                  pop,
  input logic [COUNT_W-1:0]    count,
  input logic                  op_valid_q,
  input logic [RESERVED_W-1:0] reserved
);

  localparam int QUEUE_LIMIT = 2;
  localparam int RECORD_LIMIT = 10;
  localparam int BUDGET = QUEUE_LIMIT + RECORD_LIMIT;

  bit reset_seen = 0;
  bit shown = 0;
  longint cycle = 0;
  int places;

  initial begin
    if (DEPTH != QUEUE_LIMIT) begin
      $error("ingress queue of %0d entries, the slice design gives %0d", DEPTH, QUEUE_LIMIT);
    end
  end

  // A pop in the same cycle makes room: the queue shifts and the push lands
  // behind the kept entries.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      places = int'(op_valid_q) + int'(count) + int'(reserved);
      if (int'(count) > QUEUE_LIMIT) begin
        $error("%0d operations queued in a queue of %0d", count, QUEUE_LIMIT);
      end
      if (push && int'(count) - int'(pop) >= DEPTH) begin
        $error("push into a full ingress queue, %0d queued and %0s", count, pop ? "one popped" : "none popped");
      end
      if (places > BUDGET) begin
        $error("%0d places taken, above the budget of %0d (input register %0d, queued %0d, reserved %0d)", places,
               BUDGET, op_valid_q, count, reserved);
      end
      if (!shown && int'(count) == QUEUE_LIMIT && int'(reserved) == RECORD_LIMIT) begin
        $display("FLOW %m: %0d queued with all %0d records reserved, %0d places of %0d taken, at cycle %0d", count,
                 reserved, places, BUDGET, cycle);
        shown = 1;
      end
    end
  end

endmodule

// The FIFO: a record written with no free entry, and more reservations than
// entries. It also shows the first time that the FIFO was full, held full, and
// full at each of its write positions. Cycles count clk edges from time zero,
// as the testbench counts them.
module obe_flow_fifo_check #(
  parameter int DEPTH = 10,
  parameter int PTR_W = 4,
  parameter int FILL_W = 4,
  parameter int QUEUE_W = 2
) (
  input logic               clk,
  input logic               reset,
  input logic               write,
  input logic               send,
  input logic [PTR_W-1:0]   write_ptr,
  input logic [FILL_W-1:0]  count,
  input logic [FILL_W-1:0]  reserved,
  input logic [QUEUE_W-1:0] queued,
  input logic               op_valid_q
);

  localparam int RECORD_LIMIT = 10;
  localparam int HELD_REPORT = 256;

  bit reset_seen = 0;
  bit full_shown = 0;
  bit held_shown = 0;
  bit positions_shown = 0;
  bit [DEPTH-1:0] full_at = '0;
  longint cycle = 0;
  int held = 0;

  initial begin
    if (DEPTH != RECORD_LIMIT) begin
      $error("trigger FIFO of %0d entries, the slice design gives %0d", DEPTH, RECORD_LIMIT);
    end
  end

  // A send in the same cycle frees the entry that the write takes.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      reset_seen = 1;
      held = 0;
    end else if (reset_seen) begin
      if (write && !send && int'(count) >= DEPTH) begin
        $error("record written into a full trigger FIFO, %0d of %0d entries and none sent", count, DEPTH);
      end
      if (int'(reserved) > RECORD_LIMIT) begin
        $error("%0d records reserved in a trigger FIFO of %0d", reserved, RECORD_LIMIT);
      end
      if (int'(count) == DEPTH) begin
        held++;
        if (int'(write_ptr) < DEPTH) full_at[write_ptr] = 1'b1;
        if (!full_shown) begin
          $display("FLOW %m: trigger FIFO full, %0d of %0d entries, at cycle %0d", count, DEPTH, cycle);
          full_shown = 1;
        end
        if (!held_shown && held == HELD_REPORT) begin
          $display("FLOW %m: FIFO held full %0d cycles to cycle %0d, %0d reserved, %0d queued, input register %0d",
                   HELD_REPORT, cycle, reserved, queued, op_valid_q);
          held_shown = 1;
        end
        if (!positions_shown && &full_at) begin
          $display("FLOW %m: trigger FIFO full at each of its %0d write positions by cycle %0d", DEPTH, cycle);
          positions_shown = 1;
        end
      end else begin
        held = 0;
      end
    end
  end

endmodule

// The widths of the slice's counts follow from the depths.
bind obe_slice_ingress obe_flow_ingress_check #(
  .DEPTH(DEPTH),
  .COUNT_W($clog2(DEPTH + 1))
) u_flow_check (
  .clk(clk),
  .reset(reset),
  .push(push),
  .pop(pop),
  .count(count),
  .op_valid_q(obe_slice.op_valid_q),
  .reserved(obe_slice.reserved)
);

bind obe_trigger_fifo obe_flow_fifo_check #(
  .DEPTH(DEPTH),
  .PTR_W($clog2(DEPTH)),
  .FILL_W($clog2(DEPTH + 1))
) u_flow_check (
  .clk(clk),
  .reset(reset),
  .write(write),
  .send(send),
  .write_ptr(write_ptr),
  .count(count),
  .reserved(reserved),
  .queued(obe_slice.queued),
  .op_valid_q(obe_slice.op_valid_q)
);
