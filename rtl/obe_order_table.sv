// Order table. Each issued message reads its entry from the bank that
// reference bits [1:0] select, forms the level operation and the new entry from
// it, and writes the entry back three cycles after the read. The parser keeps
// every other message off that bank meanwhile, so the write never meets a read.
// After reset all four banks are cleared in parallel, one word a cycle.
module obe_order_table
  import obe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              issue,
  input  op_kind_t          issue_kind,
  input  logic [12:0]       issue_reference,
  input  logic [4:0]        issue_instrument,
  input  logic              issue_side,
  input  logic [TICK_W-1:0] issue_tick,
  input  logic [QTY_W-1:0]  issue_quantity,
  input  logic [SEQ_W-1:0]  issue_seq,

  output logic              init_busy,

  output logic              op_valid,
  output logic [1:0]        op_slice,
  output op_t               op,

  output logic [31:0]       live_add_errors,
  output logic [31:0]       empty_slot_errors
);

  logic [10:0]        init_address;
  logic [BANKS-1:0]   write_next;
  logic [BANKS-1:0]   write_q;
  logic [10:0]        write_address;
  entry_t             write_entry;
  logic [ENTRY_W-1:0] bank_wdata;
  logic [ENTRY_W-1:0] bank_rdata [BANKS];

  // message fields while the bank reads
  logic              read_valid;
  op_kind_t          read_kind;
  logic [12:0]       read_reference;
  logic [4:0]        read_instrument;
  logic              read_side;
  logic [TICK_W-1:0] read_tick;
  logic [QTY_W-1:0]  read_quantity;
  logic [SEQ_W-1:0]  read_seq;

  // message fields with the registered entry
  logic              entry_valid;
  op_kind_t          entry_kind;
  logic [12:0]       entry_reference;
  logic [4:0]        entry_instrument;
  logic              entry_side;
  logic [TICK_W-1:0] entry_tick;
  logic [QTY_W-1:0]  entry_quantity;
  logic [SEQ_W-1:0]  entry_seq;
  entry_t            current;

  // initialization pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 11'd1;
      if (init_address == 11'(BANK_WORDS - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // banks
  assign bank_wdata = init_busy ? '0 : write_entry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        read;
    logic [10:0] address;

    assign read = issue && issue_reference[1:0] == b;
    assign address = init_busy ? init_address : (write_q[b] ? write_address : issue_reference[12:2]);

    obe_table_ram u_ram (
      .clk(clk),
      .enable(init_busy | write_q[b] | read),
      .write(init_busy | write_q[b]),
      .addr(address),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_reference <= issue_reference;
    read_instrument <= issue_instrument;
    read_side <= issue_side;
    read_tick <= issue_tick;
    read_quantity <= issue_quantity;
    read_seq <= issue_seq;
  end

  // entry stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    current <= bank_rdata[read_reference[1:0]];
    entry_kind <= read_kind;
    entry_reference <= read_reference;
    entry_instrument <= read_instrument;
    entry_side <= read_side;
    entry_tick <= read_tick;
    entry_quantity <= read_quantity;
    entry_seq <= read_seq;
  end

  // operation forming
  logic              is_add;
  logic              is_execute;
  logic              is_delete;
  logic              accepted;
  logic [QTY_W:0]    remaining;
  logic              filled;
  logic [QTY_W:0]    quantity_change;
  logic [1:0]        count_change;
  logic [4:0]        level_instrument;
  logic              level_side;
  logic [TICK_W-1:0] level_tick;
  entry_t            next_entry;
  op_t               next_op;

  assign is_add = entry_kind == OP_ADD;
  assign is_execute = entry_kind == OP_EXECUTE;
  assign is_delete = entry_kind == OP_DELETE;
  assign accepted = is_add ? !current.valid : current.valid;

  // an execute removes the order when nothing remains
  assign remaining = {1'b0, current.qty} - {1'b0, entry_quantity};
  assign filled = remaining[QTY_W] || remaining[QTY_W-1:0] == '0;

  // level change
  always_comb begin
    case (entry_kind)
      OP_ADD: quantity_change = {1'b0, entry_quantity};
      OP_MODIFY: quantity_change = {1'b0, entry_quantity} - {1'b0, current.qty};
      OP_EXECUTE: quantity_change = -{1'b0, entry_quantity};
      OP_DELETE: quantity_change = -{1'b0, current.qty};
    endcase
  end

  assign count_change = is_add ? 2'b01 : ((is_delete || (is_execute && filled)) ? 2'b11 : 2'b00);

  assign level_instrument = is_add ? entry_instrument : current.instrument;
  assign level_side = is_add ? entry_side : current.side;
  assign level_tick = is_add ? entry_tick : current.tick;

  always_comb begin
    next_entry = current;
    if (accepted) begin
      case (entry_kind)
        OP_ADD: begin
          next_entry.spare = 1'b0;
          next_entry.qty = entry_quantity;
          next_entry.tick = entry_tick;
          next_entry.side = entry_side;
          next_entry.instrument = entry_instrument;
          next_entry.valid = 1'b1;
        end
        OP_MODIFY: begin
          next_entry.qty = entry_quantity;
        end
        OP_EXECUTE: begin
          if (filled) begin
            next_entry = '0;
          end else begin
            next_entry.qty = remaining[QTY_W-1:0];
          end
        end
        OP_DELETE: begin
          next_entry = '0;
        end
      endcase
    end
  end

  assign next_op.seq = entry_seq;
  assign next_op.count_delta = count_change;
  assign next_op.qty_delta = quantity_change;
  assign next_op.tick = level_tick;
  assign next_op.side = level_side;
  assign next_op.instrument = level_instrument[2:0];
  assign next_op.kind = entry_kind;

  // operation and write-back registers
  always_comb begin
    write_next = '0;
    write_next[entry_reference[1:0]] = entry_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      write_q <= '0;
      live_add_errors <= '0;
      empty_slot_errors <= '0;
    end else begin
      op_valid <= entry_valid & accepted;
      write_q <= write_next;
      if (entry_valid && is_add && current.valid) begin
        live_add_errors <= live_add_errors + 32'd1;
      end
      if (entry_valid && !is_add && !current.valid) begin
        empty_slot_errors <= empty_slot_errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    op <= next_op;
    op_slice <= level_instrument[4:3];
    write_address <= entry_reference[12:2];
    write_entry <= next_entry;
  end

endmodule
