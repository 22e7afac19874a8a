// Next occupied level beyond a given tick, upwards on the ask side and downwards on the bid side
module obe_level_search
  import obe_pkg::*;
(
  input  logic [TICKS-1:0]  occupied,
  input  logic [TICK_W-1:0] from_tick,
  input  logic              ask,
  output logic              found,
  output logic [TICK_W-1:0] tick
);

  localparam int LEVELS = TICK_W;

  logic [TICKS-1:0] beyond;
  logic [TICKS-1:0] candidates;

  // bid candidates are reversed so that one lowest-first tree serves both sides
  always_comb begin
    for (int k = 0; k < TICKS; k++) begin
      beyond[k] = ask ? (TICK_W'(k) > from_tick) : (TICK_W'(k) < from_tick);
    end
    for (int k = 0; k < TICKS; k++) begin
      candidates[k] = ask ? (occupied[k] && beyond[k]) : (occupied[TICKS-1-k] && beyond[TICKS-1-k]);
    end
  end

  // lowest set bit, one tree level per tick bit
  logic [TICKS-1:0]                node_found [LEVELS+1];
  logic [TICKS-1:0][TICK_W-1:0]    node_index [LEVELS+1];

  assign node_found[0] = candidates;
  assign node_index[0] = '0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = TICKS >> (level + 1);
    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic low_found;
      assign low_found = node_found[level][2*node];
      assign node_found[level+1][node] = low_found || node_found[level][2*node+1];
      assign node_index[level+1][node] = low_found ? node_index[level][2*node]
                                                   : node_index[level][2*node+1] | TICK_W'(1 << level);
    end
    for (genvar node = NODES; node < TICKS; node++) begin : g_unused
      assign node_found[level+1][node] = 1'b0;
      assign node_index[level+1][node] = '0;
    end
  end

  assign found = node_found[LEVELS][0];
  assign tick = ask ? node_index[LEVELS][0] : ~node_index[LEVELS][0];

endmodule
