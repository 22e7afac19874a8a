// Ingress queue of the slice, between the input register and the lookup, which always takes entry 0
module obe_slice_ingress
  import obe_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        push,
  input  op_t                         push_op,

  output logic                        head_valid,
  output op_t                         head_op,
  input  logic                        pop,

  output logic [3:0]                  next_row,
  output logic [TICK_W-1:0]           next_tick,
  output logic [$clog2(DEPTH+1)-1:0]  count
);

  localparam int FILL_W = $clog2(DEPTH + 1);

  op_t               entry [DEPTH];
  logic [FILL_W-1:0] kept;

  assign kept = count - FILL_W'(pop);

  // shift on pop, append behind the kept entries
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && FILL_W'(k) == kept) begin
        entry[k] <= push_op;
      end else if (pop && k < DEPTH - 1) begin
        entry[k] <= entry[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= kept + FILL_W'(push);
    end
  end

  assign head_valid = count != '0;
  assign head_op = entry[0];

  // level of the operation at the head in the next cycle
  always_comb begin
    if (pop ? count > FILL_W'(1) : count != '0) begin
      next_row = pop ? {entry[1].instrument, entry[1].side} : {entry[0].instrument, entry[0].side};
      next_tick = pop ? entry[1].tick : entry[0].tick;
    end else begin
      next_row = {push_op.instrument, push_op.side};
      next_tick = push_op.tick;
    end
  end

endmodule
