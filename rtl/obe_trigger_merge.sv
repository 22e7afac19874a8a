// Trigger merge. Every record that a slice sends lands in the boundary register
// and goes on to the output in the next cycle when the round robin picks it, or
// else into that slice's eight-entry buffer. The slice's trig_ready is high
// while at most four entries are held. Up to three more records can follow the
// one that drops it, and eight hold them all. The four entries that are left
// when trig_ready rises cover the link's round trip, so a slice that gets half
// of the output never runs dry while its next records are on their way. A skid
// register in front of the output register takes trig_ready off the
// arbitration path.
module obe_trigger_merge
  import obe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_busy,

  input  logic [SLICES-1:0]      slice_trig_valid,
  // bits [7:6] of a slice's record are zero and are not taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES-1:0][63:0] slice_trig_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICES-1:0]      slice_trig_ready,

  output logic                   trig_valid,
  input  logic                   trig_ready,
  output logic [63:0]            trig_data
);

  localparam int BUFFER_DEPTH = 8;
  localparam int READY_LIMIT = 4;

  // a record without instrument bits [7:6], which the slices leave at zero
  localparam int PAYLOAD_W = 62;

  logic [SLICES-1:0]                request;
  logic [SLICES-1:0]                grant;
  logic [SLICES-1:0][PAYLOAD_W-1:0] candidate;
  logic [1:0]                       last_q;
  logic [1:0]                       winner;
  logic                             found;
  logic                             granting;
  logic [PAYLOAD_W-1:0]             selected;
  logic [63:0]                      record;
  logic                             output_valid;
  logic [63:0]                      output_data;
  logic                             output_load;
  logic                             skid_valid;
  logic [63:0]                      skid_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic                 arrived_valid;
    logic [PAYLOAD_W-1:0] arrived_data;
    logic [2:0]           write_pointer;
    logic [2:0]           read_pointer;
    logic [3:0]           count;
    logic [3:0]           count_next;
    logic                 waiting;
    logic                 push;
    logic                 pop;
    logic                 ready_q;
    logic [PAYLOAD_W-1:0] entries [BUFFER_DEPTH];

    // boundary registers
    always_ff @(posedge clk) begin
      arrived_valid <= slice_trig_valid[s];
      arrived_data <= {slice_trig_data[s][63:8], slice_trig_data[s][5:0]};
    end

    assign waiting = count != '0;
    assign request[s] = waiting | arrived_valid;
    assign candidate[s] = waiting ? entries[read_pointer] : arrived_data;
    assign pop = grant[s] & waiting;
    assign push = arrived_valid & ~(grant[s] & ~waiting);
    assign count_next = count + 4'(push) - 4'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        ready_q <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 3'd1;
        end
        count <= count_next;
        ready_q <= count_next <= 4'(READY_LIMIT);
      end
    end

    assign slice_trig_ready[s] = ready_q;

    // buffer entries
    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
      logic                 entry_clk;
      logic [PAYLOAD_W-1:0] entry_q;

      obe_clock_gate u_gate (
        .clk(clk),
        .enable((push && write_pointer == i) || !rst_n || init_busy),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= arrived_data;
      end

      assign entries[i] = entry_q;
    end
  end

  // round robin, starting after the last slice served
  always_comb begin
    winner = last_q;
    found = 1'b0;
    for (int step = 1; step <= SLICES; step++) begin
      if (!found && request[2'(last_q + 2'(step))]) begin
        winner = 2'(last_q + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign granting = found & ~skid_valid;

  always_comb begin
    grant = '0;
    grant[winner] = granting;
  end

  assign selected = candidate[winner];
  assign record = {selected[PAYLOAD_W-1:6], winner, selected[5:0]};

  // output register and its skid
  assign output_load = ~output_valid | trig_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (granting) begin
        last_q <= winner;
      end
      if (output_load) begin
        output_valid <= skid_valid | granting;
        skid_valid <= 1'b0;
      end else if (granting) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_data <= skid_valid ? skid_data : record;
    end
    if (!skid_valid) begin
      skid_data <= record;
    end
  end

  assign trig_valid = output_valid & rst_n;
  assign trig_data = output_data;

endmodule
