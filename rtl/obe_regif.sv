// Register port. The front on reg_clk keeps the master's four-phase handshake
// and holds each request's address and data while it crosses. The core side
// on clk carries out one access at a time, either on the top's own registers
// or over the configuration bus to one slice, and returns its busy and done
// flags through synchronizers. The front starts a request only while the busy
// flag's copy reads low, and the core lowers its done flag two cycles before
// its busy flag, so that no done left from an earlier access can complete a
// new request. The core reset clears the front's copy of the done flag at
// once, so an access that the reset undoes stays pending and is carried out
// after it. That copy changes asynchronously to reg_clk as the reset is
// asserted, so exactly one reg_clk flip-flop, acknowledge_q, takes it. The
// request, the read data and the held words never read the copy.
module obe_regif
  import obe_pkg::*;
(
  // register port
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // core registers
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_reset_n,
  input  logic                    init_busy,
  input  logic [31:0]             range_errors,
  input  logic [31:0]             live_add_errors,
  input  logic [31:0]             empty_slot_errors,

  // configuration bus
  output logic [SLICES-1:0]       cfg_valid,
  output logic                    cfg_we,
  output logic [CFG_ADDR_W-1:0]   cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [SLICES-1:0]       cfg_rvalid,
  input  logic [SLICES-1:0][31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_WAIT,
    CORE_DONE,
    CORE_DROP,
    CORE_RELEASE
  } core_state_t;

  // front
  logic        request_q;
  logic        acknowledge_q;
  logic        held_we;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        core_busy_seen;
  logic        core_done_seen;
  logic        start;
  logic        complete;

  // core
  logic                    request_seen;
  core_state_t             state;
  logic                    core_busy;
  logic                    core_done;
  logic [3:0]              target;
  logic [1:0]              slice_index;
  logic [31:0]             core_rdata;
  logic [31:0]             local_rdata;
  logic                    slice_access;
  logic [SLICES-1:0]       answer_valid;
  logic [SLICES-1:0][31:0] answer_data;
  logic [31:0]             answer;

  // front handshake: acknowledge_q is the only flip-flop that takes the done
  // flag's copy. request_q falls in the cycle after acknowledge_q rises, and
  // reg_rdata loads the core's word in every cycle of a pending request, the
  // last time at the edge where acknowledge_q rises.
  assign start = reg_req & ~request_q & ~acknowledge_q & ~core_busy_seen;
  assign complete = request_q & ~acknowledge_q & core_done_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_q) begin
        request_q <= 1'b0;
      end
      if (complete) begin
        acknowledge_q <= 1'b1;
      end else if (!reg_req) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
    if (request_q && !acknowledge_q) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = acknowledge_q & reg_rst_n;

  // crossings
  obe_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_q),
    .q(request_seen)
  );

  // The flags are synchronized without reg_rst_n, so that the front sees the
  // core's state in the first cycle after reg_rst_n ends. The done flag's copy
  // is cleared by the raw core reset as it is asserted, because the core's own
  // flag falls only at the next clk edge and its copy would take two reg_clk
  // edges more. The core holds its flag low when the clear is released. The
  // busy flag's copy is not cleared. Because the core lowers its done flag two
  // clk cycles before its busy flag, the busy flag's copy never falls before
  // the done flag's copy.
  obe_sync u_busy_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(core_busy),
    .q(core_busy_seen)
  );

  obe_sync_clear u_done_sync (
    .clk(reg_clk),
    .clear_n(core_reset_n),
    .d(core_done),
    .q(core_done_seen)
  );

  // boundary registers on the slices' answers
  always_ff @(posedge clk) begin
    answer_valid <= cfg_rvalid;
    answer_data <= cfg_rdata;
  end

  always_comb begin
    answer = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (answer_valid[s]) begin
        answer = answer | answer_data[s];
      end
    end
  end

  // top registers
  always_comb begin
    case (cfg_addr)
      REG_STATUS[CFG_ADDR_W-1:0]: local_rdata = {31'd0, init_busy};
      REG_RANGE_ERRORS[CFG_ADDR_W-1:0]: local_rdata = range_errors;
      REG_LIVE_ADD_ERRORS[CFG_ADDR_W-1:0]: local_rdata = live_add_errors;
      REG_EMPTY_SLOT_ERRORS[CFG_ADDR_W-1:0]: local_rdata = empty_slot_errors;
      default: local_rdata = '0;
    endcase
  end

  // core access, one at a time
  assign slice_access = target >= 4'd1 && target <= 4'(SLICES);
  assign slice_index = 2'(target - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_busy <= 1'b1;
            state <= CORE_ISSUE;
          end
        end
        CORE_ISSUE: begin
          if (slice_access) begin
            cfg_valid[slice_index] <= 1'b1;
            state <= CORE_WAIT;
          end else begin
            core_done <= 1'b1;
            state <= CORE_DONE;
          end
        end
        CORE_WAIT: begin
          if (|answer_valid) begin
            core_done <= 1'b1;
            state <= CORE_DONE;
          end
        end
        // The done flag falls two cycles before the busy flag (1.9 ns, far
        // beyond a synchronizer's sampling window), so that the front's copy
        // of the busy flag never reads low while its copy of the done flag
        // still reads high.
        CORE_DONE: begin
          if (!request_seen) begin
            core_done <= 1'b0;
            state <= CORE_DROP;
          end
        end
        CORE_DROP: begin
          state <= CORE_RELEASE;
        end
        CORE_RELEASE: begin
          core_busy <= 1'b0;
          state <= CORE_IDLE;
        end
        default: begin
          state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The front holds these words from before its request rises until the core
  // is done, so they are taken once the synchronized request is seen.
  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && request_seen) begin
      cfg_we <= held_we;
      cfg_addr <= held_address[CFG_ADDR_W-1:0];
      cfg_wdata <= held_wdata;
      target <= held_address[11:8];
    end
    if (state == CORE_ISSUE) begin
      core_rdata <= (cfg_we || target != '0) ? '0 : local_rdata;
    end
    if (state == CORE_WAIT && |answer_valid) begin
      core_rdata <= cfg_we ? '0 : answer;
    end
  end

endmodule
