// Dispatcher. Each level operation goes to the slice that instrument bits
// [4:3] select, straight into that slice's link register when its queue is empty
// and its registered op_ready is high, else into an eight-entry queue. The three
// table stages behind the parser can't stop, so the parser is held while any
// queue has four or fewer free entries.
module obe_dispatch
  import obe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_busy,

  input  logic              in_valid,
  input  logic [1:0]        in_slice,
  input  op_t               in_op,
  output logic              hold,

  output logic [SLICES-1:0] slice_op_valid,
  output op_t [SLICES-1:0]  slice_op_data,
  input  logic [SLICES-1:0] slice_op_ready
);

  localparam int QUEUE_DEPTH = 8;
  localparam int HOLD_LEVEL = QUEUE_DEPTH - 4;

  logic [SLICES-1:0] nearly_full;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       ready_q;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [3:0] count;
    logic [3:0] count_next;
    logic       arriving;
    logic       empty;
    logic       bypass;
    logic       push;
    logic       pop;
    logic       launch;
    logic       link_valid;
    logic       link_clk;
    op_t        link_data;
    op_t        entries [QUEUE_DEPTH];

    // boundary register on the slice's stop signal
    always_ff @(posedge clk) begin
      ready_q <= slice_op_ready[s];
    end

    assign arriving = in_valid && in_slice == s;
    assign empty = count == '0;
    assign bypass = arriving & empty & ready_q;
    assign push = arriving & ~bypass;
    assign pop = ready_q & ~empty;
    assign launch = ready_q & (arriving | ~empty);
    assign count_next = count + 4'(push) - 4'(pop);
    assign nearly_full[s] = count_next >= 4'(HOLD_LEVEL);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        link_valid <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count_next;
        link_valid <= launch;
      end
    end

    // queue entries
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;
      op_t  entry_q;

      obe_clock_gate u_gate (
        .clk(clk),
        .enable((push && write_pointer == i) || !rst_n || init_busy),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= in_op;
      end

      assign entries[i] = entry_q;
    end

    // link register
    obe_clock_gate u_link_gate (
      .clk(clk),
      .enable(launch || !rst_n || init_busy),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_data <= empty ? in_op : entries[read_pointer];
    end

    assign slice_op_valid[s] = link_valid;
    assign slice_op_data[s] = link_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= |nearly_full;
    end
  end

endmodule
