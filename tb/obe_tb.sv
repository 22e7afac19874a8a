// Self-checking top-level testbench of the order book engine
module obe_tb;

  import obe_ref::*;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic feed_tvalid = 1'b0;
  logic feed_tready;
  logic [255:0] feed_tdata = '0;
  logic trig_valid;
  logic trig_ready = 1'b0;
  logic [63:0] trig_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  aboyne_obe dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_tvalid(feed_tvalid),
    .feed_tready(feed_tready),
    .feed_tdata(feed_tdata),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // limits from the interface
  localparam int INIT_MIN_CYCLES = 2048;
  localparam int INIT_MAX_CYCLES = 3000;
  localparam int LATENCY_LIMIT = 18;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam longint REG_PERIOD_PS = 4000;

  // the register-side check sees reg_ack one reg_clk edge after it rose, so an
  // acknowledge seen this long after rst_n fell may have risen before it
  localparam real ACK_GRACE_NS = 4.0;

  // counters lag the model by the pipeline depth
  localparam int COUNTER_LAG = 48;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  longint period_ps = 943;
  longint watchdog_cycles = 100000;
  int errors = 0;
  string current_case = "";
  obe_model model;

  // random numbers
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // error reporting
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns) %s: %s", cycle, $realtime, current_case, text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string describe_record(logic [63:0] record);
    return $sformatf("fired %b instrument %0d bid %0d(%0b) ask %0d(%0b) imbalance %0d sequence %h",
                     record[2:0], record[7:3], record[14:8], record[15], record[22:16], record[23],
                     $signed(record[50:24]), record[63:51]);
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock side: feed driver, record scoreboard and output checks

  typedef struct {
    bit idle;
    logic [255:0] word;
    int tag;
  } feed_item_t;

  feed_item_t feed_queue[$];

  typedef struct {
    logic [63:0] record;
    longint accept_cycle;
    int tag;
  } expected_t;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  bit judge_core = 0;
  bit core_in_reset = 1;
  int core_resets = 0;
  realtime core_reset_time = 0;
  longint core_reset_cycle = 0;
  longint release_cycle = 0;
  bit init_done = 0;
  longint init_done_cycle = 0;
  longint init_cycles_seen = 0;
  bit presented = 0;
  int presented_tag = 0;
  bit generator_on = 0;
  bit strict_rate = 0;
  longint offered_edges = 0;
  longint accepted_in_window = 0;
  longint accepted_words = 0;
  int ready_mode = READY_HIGH;
  int ready_run = 0;
  int ready_pattern = 0;
  bit measure_latency = 0;
  int max_latency = 0;

  // The bench sees a record one edge after the edge that raised it, so the
  // raising edge is kept for the latency figure of the interface.
  bit record_on_port = 0;
  longint record_raised_cycle = 0;
  longint records_seen = 0;
  expected_t expected_records[4][$];
  longint tag_record_cycle[int];
  bit [6:0][31:0] counter_history[128] = '{default: '0};

  function automatic int expected_count();
    return expected_records[0].size() + expected_records[1].size() + expected_records[2].size() +
           expected_records[3].size();
  endfunction

  function automatic bit [31:0] counter_now(int index);
    case (index)
      0: return model.range_errors;
      1: return model.live_add_errors;
      2: return model.empty_slot_errors;
      default: return model.overflow_count[index - 3];
    endcase
  endfunction

  // live orders by bank, for the traffic generator
  int live_by_bank[4][$];
  bit live_listed[ORDER_SLOTS] = '{default: 1'b0};

  function automatic void track_live(logic [255:0] word);
    longint reference = longint'(word[63:32]);
    int slot;
    int bank;
    int position[$];
    if (reference >= ORDER_SLOTS) return;
    slot = int'(reference);
    bank = slot % 4;
    if (model.live(slot) && !live_listed[slot]) begin
      live_by_bank[bank].push_back(slot);
      live_listed[slot] = 1;
    end else if (!model.live(slot) && live_listed[slot]) begin
      position = live_by_bank[bank].find_first_index(entry) with (entry == slot);
      if (position.size() > 0) live_by_bank[bank].delete(position[0]);
      live_listed[slot] = 0;
    end
  endfunction

  function automatic void forget_live();
    foreach (live_by_bank[bank]) live_by_bank[bank].delete();
    foreach (live_listed[slot]) live_listed[slot] = 0;
  endfunction

  function automatic void accept_word(logic [255:0] word, int tag);
    logic [63:0] record;
    expected_t entry;
    bit due = model.apply(word, record);
    accepted_words++;
    if (strict_rate) accepted_in_window++;
    track_live(word);
    if (due) begin
      entry.record = record;
      entry.accept_cycle = cycle;
      entry.tag = tag;
      expected_records[record[7:6]].push_back(entry);
    end
  endfunction

  function automatic void check_record(logic [63:0] record);
    int slice = int'(record[7:6]);
    expected_t entry;
    int latency;
    records_seen++;
    if (expected_records[slice].size() == 0) begin
      fail($sformatf("record with none due from slice %0d: %s", slice, describe_record(record)));
      return;
    end
    entry = expected_records[slice].pop_front();
    if (record !== entry.record) begin
      fail($sformatf("record mismatch, slice %0d\n  seen     %s\n  expected %s", slice, describe_record(record),
                     describe_record(entry.record)));
    end
    latency = int'(record_raised_cycle - entry.accept_cycle);
    if (measure_latency && latency > max_latency) max_latency = latency;
    if (entry.tag != 0) tag_record_cycle[entry.tag] = cycle;
  endfunction

  function automatic void check_core_outputs();
    if (core_in_reset) begin
      if (feed_tready) fail("feed_tready high while rst_n is asserted");
      if (trig_valid) fail("trig_valid high while rst_n is asserted");
      record_on_port = 0;
      return;
    end
    if (!init_done && feed_tready) begin
      if (cycle - release_cycle <= INIT_MIN_CYCLES) begin
        fail($sformatf("feed_tready high %0d cycles after rst_n release, during initialization",
                       cycle - release_cycle));
      end
      init_done = 1;
      init_done_cycle = cycle;
      init_cycles_seen = cycle - release_cycle;
    end
    if (trig_valid && !record_on_port) record_raised_cycle = cycle - 1;
    record_on_port = trig_valid && !trig_ready;
    if (trig_valid && trig_ready) check_record(trig_data);
    else if (trig_valid && expected_count() == 0) fail("trig_valid high with no record due");
    if (strict_rate && init_done && feed_tvalid && !feed_tready) begin
      fail("feed word held while the bank rule holds and trig_ready is high");
    end
  endfunction

  function automatic void present_next_word();
    feed_item_t item;
    if (presented) return;
    if (feed_queue.size() > 0) begin
      item = feed_queue.pop_front();
      if (item.idle) begin
        feed_tvalid <= 1'b0;
        feed_tdata <= {4{random64()}};
      end else begin
        feed_tvalid <= 1'b1;
        feed_tdata <= item.word;
        presented = 1;
        presented_tag = item.tag;
      end
    end else if (generator_on) begin
      feed_tvalid <= 1'b1;
      feed_tdata <= bench.generate_word();
      presented = 1;
      presented_tag = 0;
    end else begin
      feed_tvalid <= 1'b0;
      feed_tdata <= {4{random64()}};
    end
  endfunction

  // backpressure patterns: long lows, short lows, bursts and per-cycle toggling
  function automatic void drive_trig_ready();
    case (ready_mode)
      READY_HIGH: trig_ready <= 1'b1;
      READY_LOW: trig_ready <= 1'b0;
      default: begin
        if (ready_run == 0) begin
          ready_pattern = random_below(4);
          case (ready_pattern)
            0: ready_run = random_between(20, 200);
            1: ready_run = random_between(1, 8);
            2: ready_run = random_between(1, 30);
            default: ready_run = random_between(10, 60);
          endcase
        end
        ready_run--;
        case (ready_pattern)
          0, 1: trig_ready <= 1'b0;
          2: trig_ready <= 1'b1;
          default: trig_ready <= chance(50);
        endcase
      end
    endcase
  endfunction

  always @(posedge clk) begin : core_side
    cycle++;
    counter_history[cycle % 128] = {counter_now(6), counter_now(5), counter_now(4), counter_now(3), counter_now(2),
                                   counter_now(1), counter_now(0)};
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    if (judge_core) check_core_outputs();
    if (strict_rate && feed_tvalid) offered_edges++;
    if (feed_tvalid && feed_tready && judge_core && !core_in_reset) begin
      accept_word(feed_tdata, presented_tag);
      presented = 0;
    end
    present_next_word();
    drive_trig_ready();
  end

  // traffic generator settings
  longint generated = 0;
  int generator_first = 0;
  int generator_last = 31;
  bit generator_skip[INSTRUMENTS] = '{default: 1'b0};
  int generator_error_rate = 8;
  int mid_tick[INSTRUMENTS] = '{default: 64};
  int generator_live_low = 24;
  int generator_live_high = 64;
  int generator_large_percent = 4;

  // ---------------------------------------------------------------------------
  // Register port checks

  localparam int INIT_SURE_BUSY = 1;
  localparam int INIT_SURE_DONE = 2;
  localparam int INIT_UNSURE = 3;

  typedef struct {
    bit completed;
    logic [31:0] data;
    int core_resets_at_request;
    int core_resets_at_ack;
    int init_at_request;
    int init_at_ack;
    bit [6:0][31:0] counter_floor;
    bit [31:0] prior;
    int length;
  } access_t;

  bit judge_reg = 0;
  bit reg_in_reset = 1;
  int reg_resets = 0;
  bit reg_busy = 0;
  bit ack_before = 0;
  longint register_accesses = 0;
  int access_length = 0;

  function automatic int init_state();
    if (core_in_reset) return INIT_SURE_BUSY;
    if (!init_done) return (cycle - release_cycle < INIT_MIN_CYCLES - 8) ? INIT_SURE_BUSY : INIT_UNSURE;
    return (cycle - init_done_cycle >= 8) ? INIT_SURE_DONE : INIT_UNSURE;
  endfunction

  function automatic int counter_index(logic [11:0] address);
    if (address[11:8] == 0) return int'(address[7:0]) - 1;
    return 3 + int'(address[11:8]) - 1;
  endfunction

  always @(posedge reg_clk) begin : register_side
    if (judge_reg) begin
      if (reg_in_reset && reg_ack) fail("reg_ack high while reg_rst_n is asserted");
      if (!reg_in_reset && reg_ack && !ack_before) begin
        if (!reg_req) fail("reg_ack rose with no request");
        if (core_in_reset && $realtime - core_reset_time > ACK_GRACE_NS) fail("reg_ack rose while rst_n is asserted");
      end
      if (!reg_in_reset && !reg_ack && ack_before && reg_req) fail("reg_ack fell while reg_req is held");
    end
    ack_before = reg_ack;
  end

  // ---------------------------------------------------------------------------
  // Drivers, resets and runs

  // methods of a class are compiled once, where tasks of the module would be
  // expanded at every call
  class obe_bench;

    // feed words
    function logic [255:0] feed_word(int msg_type, longint reference, int instrument, int side, int tick,
                                     longint quantity);
      logic [255:0] word = pack_message(msg_type, side, instrument, reference, tick, quantity, longint'(random64()));
      word[31:24] = 8'(random64());
      word[95:80] = 16'(random64());
      word[255:192] = random64();
      return word;
    endfunction

    function logic [255:0] add_word(longint reference, int instrument, int side, int tick, longint quantity);
      return feed_word(TYPE_ADD, reference, instrument, side, tick, quantity);
    endfunction

    // fields that a type does not use carry junk, out of range too
    function logic [255:0] modify_word(longint reference, longint quantity);
      return feed_word(TYPE_MODIFY, reference, random_below(256), random_below(256), random_below(65536), quantity);
    endfunction

    function logic [255:0] execute_word(longint reference, longint quantity);
      return feed_word(TYPE_EXECUTE, reference, random_below(256), random_below(256), random_below(65536), quantity);
    endfunction

    function logic [255:0] delete_word(longint reference);
      return feed_word(TYPE_DELETE, reference, random_below(256), random_below(256), random_below(65536),
                       longint'(random64() & 64'hFFFFFFFF));
    endfunction

    function logic [255:0] ignored_word();
      int msg_type = random_below(256);
      while (msg_type >= TYPE_ADD && msg_type <= TYPE_DELETE) msg_type = random_below(256);
      return feed_word(msg_type, longint'(random64() & 64'hFFFFFFFF), random_below(256), random_below(256),
                       random_below(65536), longint'(random64() & 64'hFFFFFFFF));
    endfunction

    function void send(logic [255:0] word, int tag = 0);
      feed_item_t item;
      item.idle = 0;
      item.word = word;
      item.tag = tag;
      feed_queue.push_back(item);
    endfunction

    function void send_idle(int cycles);
      feed_item_t item;
      item.idle = 1;
      item.word = '0;
      item.tag = 0;
      repeat (cycles) feed_queue.push_back(item);
    endfunction

    // traffic generator
    function int free_reference(int bank, int first, int last);
      int slot;
      for (int attempt = 0; attempt < 32; attempt++) begin
        slot = first + 4 * random_below((last - first + 1) / 4) + bank;
        if (slot <= last && !model.live(slot)) return slot;
      end
      for (slot = first + bank; slot <= last; slot += 4) begin
        if (!model.live(slot)) return slot;
      end
      return -1;
    endfunction

    function int generator_instrument();
      int instrument = random_between(generator_first, generator_last);
      while (generator_skip[instrument]) instrument = random_between(generator_first, generator_last);
      return instrument;
    endfunction

    function int clamp_tick(int tick);
      if (tick < 0) return 0;
      if (tick > 127) return 127;
      return tick;
    endfunction

    function logic [255:0] generator_add(int slot);
      int instrument = generator_instrument();
      int side = random_below(2);
      int tick;
      longint quantity = chance(generator_large_percent) ? random_between(2000, 300000) : random_between(1, 600);
      if (side == BID) tick = mid_tick[instrument] - random_between(0, 8) + (chance(10) ? random_between(1, 3) : 0);
      else tick = mid_tick[instrument] + random_between(0, 8) - (chance(10) ? random_between(1, 3) : 0);
      return add_word(slot, instrument, side, clamp_tick(tick), quantity);
    endfunction

    function logic [255:0] generate_word();
      int bank = int'(generated % 4);
      int roll = random_below(1000);
      int live_count = live_by_bank[bank].size();
      int slot;
      int choice;
      longint remaining;
      generated++;

      // words that take no bank
      if (roll < generator_error_rate / 2) return ignored_word();
      if (roll < generator_error_rate) begin
        case (random_below(4))
          0: return add_word(ORDER_SLOTS + random_below(4096), generator_instrument(), 0, 10, 10);
          1: return add_word(free_reference(bank, 0, 4095), random_between(32, 255), 0, 10, 10);
          2: return modify_word(ORDER_SLOTS * (1 + random_below(1000)), 5);
          default: return execute_word(live_count > 0 ? live_by_bank[bank][0] : bank, 0);
        endcase
      end

      // table check failures
      if (roll < generator_error_rate + 10 && live_count > 0) begin
        slot = live_by_bank[bank][random_below(live_count)];
        return add_word(slot, generator_instrument(), random_below(2), random_below(128), random_between(1, 100));
      end
      if (roll < generator_error_rate + 20) begin
        slot = free_reference(bank, 0, 4095);
        case (random_below(3))
          0: return modify_word(slot, random_between(1, 100));
          1: return execute_word(slot, random_between(1, 100));
          default: return delete_word(slot);
        endcase
      end

      // book operations
      if (live_count < generator_live_low) choice = 0;
      else if (live_count > generator_live_high) choice = 2 + random_below(2);
      else choice = random_below(100) < 34 ? 0 : 1 + random_below(3);
      if (choice == 0) return generator_add(free_reference(bank, 0, 4095));
      slot = live_by_bank[bank][random_below(live_count)];
      remaining = model.remaining(slot);
      case (choice)
        1: return modify_word(slot, random_between(1, 800));
        2: begin
          if (chance(20) || remaining <= 1) return execute_word(slot, remaining);
          if (chance(10)) return execute_word(slot, remaining + random_between(1, 300));
          return execute_word(slot, random_between(1, int'(remaining) - 1));
        end
        default: return delete_word(slot);
      endcase
    endfunction

    function void generator_setup(int first, int last);
      generator_first = first;
      generator_last = last;
      foreach (mid_tick[instrument]) mid_tick[instrument] = random_between(16, 111);
    endfunction

    // ---------------------------------------------------------------------------
    // Register port master

    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output access_t access);
      int start_resets;
      int waited;
      access.completed = 0;
      access.data = '0;
      access.length = 0;
      while (reg_busy) @(posedge reg_clk);
      reg_busy = 1;
      @(posedge reg_clk);
      while (reg_in_reset) @(posedge reg_clk);

      // request
      start_resets = reg_resets;
      access.core_resets_at_request = core_resets;
      access.init_at_request = init_state();
      access.prior = model.read_register(address, 0);
      for (int index = 0; index < 7; index++) begin
        access.counter_floor[index] = cycle - COUNTER_LAG <= core_reset_cycle ? 0 :
                                      counter_history[(cycle - COUNTER_LAG) % 128][index];
      end
      reg_addr <= address;
      reg_we <= write;
      reg_wdata <= data;
      reg_req <= 1'b1;
      register_accesses++;

      // acknowledge
      waited = 0;
      forever begin
        @(posedge reg_clk);
        waited++;
        if (reg_resets != start_resets) begin
          reg_busy = 0;
          return;
        end
        if (reg_ack) break;
        if (waited > 400) begin
          fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
          reg_req <= 1'b0;
          reg_busy = 0;
          return;
        end
      end
      access.completed = 1;
      access.data = reg_rdata;
      access.core_resets_at_ack = core_resets;
      access.init_at_ack = init_state();
      if (write) model.write_register(address, data);

      // release, with the other request lines scrambled
      reg_req <= 1'b0;
      reg_addr <= 12'(random64());
      reg_we <= random64();
      reg_wdata <= 32'(random64());
      forever begin
        @(posedge reg_clk);
        waited++;
        if (reg_resets != start_resets || !reg_ack) break;
        if (reg_rdata !== access.data) fail("reg_rdata changed while reg_ack is high");
        if (waited > 800) begin
          fail($sformatf("reg_ack stuck high after %s of %h", write ? "write" : "read", address));
          break;
        end
      end
      access.length = waited;
      access_length = waited;
      reg_busy = 0;
    endtask

    function void check_read(logic [11:0] address, access_t access);
      bit reset_met = access.core_resets_at_ack != access.core_resets_at_request;
      bit [31:0] value = access.data;
      bit [31:0] expected;
      bit [31:0] floor;
      bit [31:0] ceiling;
      bit allow_zero;
      bit allow_one;
      int index;
      if (address == 12'h000) begin
        allow_zero = !(access.init_at_request == INIT_SURE_BUSY && access.init_at_ack == INIT_SURE_BUSY);
        allow_one = !(access.init_at_request == INIT_SURE_DONE && access.init_at_ack == INIT_SURE_DONE && !reset_met);
        if (value[31:1] != 0 || (value[0] && !allow_one) || (!value[0] && !allow_zero)) begin
          fail($sformatf("STATUS reads %h, INIT_BUSY expected %s", value,
                         allow_one ? (allow_zero ? "either" : "1") : "0"));
        end
      end else if (model.is_counter(address)) begin
        index = counter_index(address);
        ceiling = counter_now(index);
        floor = access.counter_floor[index];
        if (reset_met) begin
          floor = 0;
          if (access.prior > ceiling) ceiling = access.prior;
        end
        if (value < floor || value > ceiling) begin
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, floor, ceiling));
        end
      end else begin
        expected = model.read_register(address, 0);
        if (value !== expected && !(reset_met && value === access.prior)) begin
          fail($sformatf("register %h reads %h, expected %h", address, value, expected));
        end
      end
    endfunction

    task reg_read(logic [11:0] address);
      access_t access;
      reg_access(0, address, '0, access);
      if (access.completed) check_read(address, access);
    endtask

    // a write that met a reset is carried out fully or not at all
    task resolve_write(logic [11:0] address, logic [31:0] data, bit [31:0] prior);
      access_t access;
      bit [31:0] written;
      bit [31:0] current = model.read_register(address, 0);
      model.write_register(address, data);
      written = model.read_register(address, 0);
      model.write_register(address, current);
      reg_access(0, address, '0, access);
      if (!access.completed) return;
      if (access.data === written || access.data === current || access.data === prior) begin
        model.write_register(address, access.data);
      end else begin
        fail($sformatf("register %h reads %h after an interrupted write of %h (prior %h)", address, access.data,
                       written, prior));
      end
    endtask

    // returns 0 when reg_rst_n cut the write short
    task reg_write(logic [11:0] address, logic [31:0] data, output bit completed);
      access_t access;
      reg_access(1, address, data, access);
      completed = access.completed;
      if (!access.completed) return;
      if (access.data !== '0) fail($sformatf("write of %h returned reg_rdata %h", address, access.data));
      if (access.core_resets_at_ack != access.core_resets_at_request) resolve_write(address, data, access.prior);
    endtask

    task write_register(logic [11:0] address, logic [31:0] data);
      bit completed;
      reg_write(address, data, completed);
      if (!completed) fail($sformatf("write of %h cut short with no register reset", address));
    endtask

    task configure_instrument(int instrument, int enable, int spread, int imbalance);
      write_register(instrument_register(instrument, 0), enable);
      if (model.spread_threshold[instrument] != spread[6:0]) write_register(instrument_register(instrument, 1), spread);
      if (model.imbalance_threshold[instrument] != imbalance[25:0]) begin
        write_register(instrument_register(instrument, 2), imbalance);
      end
    endtask

    task check_counters();
      reg_read(12'h001);
      reg_read(12'h002);
      reg_read(12'h003);
      for (int slice = 0; slice < SLICES; slice++) reg_read(overflow_register(slice));
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    task assert_core_reset();
      rst_n = 1'b0;
      core_in_reset = 1;
      core_reset_time = $realtime;
      core_reset_cycle = cycle;
      core_resets++;
      init_done = 0;
      model.reset();
      foreach (expected_records[slice]) expected_records[slice].delete();
      forget_live();
      #5ps;
      if (judge_core && feed_tready) fail("feed_tready did not fall as rst_n was asserted");
      if (judge_core && trig_valid) fail("trig_valid did not fall as rst_n was asserted");
    endtask

    task release_core_reset();
      rst_n = 1'b1;
      core_in_reset = 0;
      release_cycle = cycle;
    endtask

    task assert_register_reset();
      reg_rst_n = 1'b0;
      reg_in_reset = 1;
      reg_resets++;
      reg_req = 1'b0;
      #5ps;
      if (judge_reg && reg_ack) fail("reg_ack did not fall as reg_rst_n was asserted");
    endtask

    task release_register_reset();
      reg_rst_n = 1'b1;
      reg_in_reset = 0;
    endtask

    // rst_n for exactly the given number of clk periods, at a random phase
    task core_reset(int cycles);
      int phase_ps = random_between(40, int'(period_ps) - 40);
      @(posedge clk);
      #(phase_ps * 1ps);
      assert_core_reset();
      #((cycles * period_ps - 5) * 1ps);
      release_core_reset();
    endtask

    task register_reset(int cycles);
      int phase_ps = random_between(100, int'(REG_PERIOD_PS) - 100);
      @(posedge reg_clk);
      #(phase_ps * 1ps);
      assert_register_reset();
      #((cycles * REG_PERIOD_PS - 5) * 1ps);
      release_register_reset();
    endtask

    // both at once, each for its own minimum, with test_mode set while both are asserted
    task both_reset(int mode = -1);
      int phase_ps = random_between(40, int'(period_ps) - 40);
      @(posedge clk);
      #(phase_ps * 1ps);
      fork
        assert_core_reset();
        assert_register_reset();
      join
      if (mode >= 0) test_mode = mode[0];
      fork
        begin
          #((CORE_RESET_CYCLES * period_ps - 5) * 1ps);
          release_core_reset();
        end
        begin
          #((REGISTER_RESET_CYCLES * REG_PERIOD_PS - 5) * 1ps);
          release_register_reset();
        end
      join
    endtask

    // both resets fall just after time zero, so that their falling edges act
    // on a netlist that starts from a random state, and rise at random phases
    task start_up(int core_cycles, int register_cycles);
      #100ps;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      core_reset_time = $realtime;
      fork
        begin
          repeat (2) @(posedge clk);
          judge_core = 1;
          repeat (core_cycles - 2) @(posedge clk);
          #(random_between(40, int'(period_ps) - 40) * 1ps);
          release_core_reset();
        end
        begin
          repeat (2) @(posedge reg_clk);
          judge_reg = 1;
          repeat (register_cycles - 2) @(posedge reg_clk);
          #(random_between(100, int'(REG_PERIOD_PS) - 100) * 1ps);
          release_register_reset();
        end
      join
    endtask

    task wait_init();
      if (feed_queue.size() == 0 && !presented && !generator_on) send(ignored_word());
      while (!init_done) begin
        @(posedge clk);
        if (!core_in_reset && cycle - release_cycle > INIT_MAX_CYCLES) begin
          fail($sformatf("feed_tready still low %0d cycles after rst_n release", INIT_MAX_CYCLES));
          return;
        end
      end
    endtask

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_feed_idle();
      longint start = cycle;
      while (feed_queue.size() > 0 || presented || generator_on) begin
        @(posedge clk);
        if (cycle - start > 30000) begin
          fail("feed words not accepted");
          return;
        end
      end
    endtask

    // every record out, and the pipeline empty for the given number of cycles
    task wait_quiet(int idle_cycles);
      longint start;
      wait_feed_idle();
      start = cycle;
      while (expected_count() > 0) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (expected_records[slice].size() > 0) begin
              fail($sformatf("%0d records missing from slice %0d, first %s", expected_records[slice].size(), slice,
                             describe_record(expected_records[slice][0].record)));
            end
          end
          foreach (expected_records[slice]) expected_records[slice].delete();
          break;
        end
      end
      repeat (idle_cycles) @(posedge clk);
    endtask

    task finish_run();
      generator_on = 0;
      ready_mode = READY_HIGH;
      strict_rate = 0;
      current_case = "end of run";
      wait_quiet(COUNTER_LAG + 16);
      check_counters();
      reg_read(12'h000);
      wait_cycles(32);
      $display("run %s: %0d words accepted, %0d records checked, %0d register accesses, %0d core resets, %0d cycles",
               test_name, accepted_words, records_seen, register_accesses, core_resets, cycle);
      $display("initialization took %0d cycles, register access %0d reg_clk cycles", init_cycles_seen, access_length);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL with %0d errors", errors);
      $finish;
    endtask

    // ---------------------------------------------------------------------------
    // Directed cases from a file

    int reveal_next = 8064;

    function int parse_side(string text);
      if (text == "bid") return BID;
      if (text == "ask") return ASK;
      fail($sformatf("side '%s' is neither bid nor ask", text));
      return BID;
    endfunction

    // a one-lot order on the empty side's far tick makes the spread condition
    // true, so the record shows the book; the delete makes it false again
    function void send_reveal(int instrument, int side);
      int slot = reveal_next;
      reveal_next = reveal_next == ORDER_SLOTS - 1 ? 8064 : reveal_next + 1;
      send(add_word(slot, instrument, side, side == ASK ? 127 : 0, 1));
      send(delete_word(slot));
    endfunction

    task clear_instrument(int instrument);
      wait_feed_idle();
      for (int slot = 0; slot < ORDER_SLOTS; slot++) begin
        if (model.live(slot) && model.order_instrument[slot] == instrument) send(delete_word(slot));
      end
    endtask

    // every instrument of the file is moved by the offset, so one file can run in each slice
    task run_case_file(string path, int offset);
      int file = $fopen(path, "r");
      string line;
      string command;
      string side_text;
      int fields;
      int reference, instrument, tick, quantity, first, last, msg_type, side, enable, spread, imbalance;
      if (file == 0) begin
        fail($sformatf("can't open %s", path));
        return;
      end
      while (!$feof(file)) begin
        if ($fgets(line, file) == 0) break;
        if ($sscanf(line, "%s", command) != 1) continue;
        if (command.substr(0, 0) == "#") continue;
        case (command)
          "case": begin
            current_case = $sformatf("%s, instruments moved by %0d", line.substr(5, line.len() - 2), offset);
          end
          "add": begin
            fields = $sscanf(line, "%s %d %d %s %d %d", command, reference, instrument, side_text, tick, quantity);
            instrument = (instrument + offset) % INSTRUMENTS;
            if (fields != 6) fail($sformatf("bad line: %s", line));
            send(add_word(reference, instrument, parse_side(side_text), tick, quantity));
          end
          "modify": begin
            fields = $sscanf(line, "%s %d %d", command, reference, quantity);
            if (fields != 3) fail($sformatf("bad line: %s", line));
            send(modify_word(reference, quantity));
          end
          "execute": begin
            fields = $sscanf(line, "%s %d %d", command, reference, quantity);
            if (fields != 3) fail($sformatf("bad line: %s", line));
            send(execute_word(reference, quantity));
          end
          "delete": begin
            fields = $sscanf(line, "%s %d", command, reference);
            if (fields != 2) fail($sformatf("bad line: %s", line));
            send(delete_word(reference));
          end
          "raw": begin
            fields = $sscanf(line, "%s %d %d %d %d %d %d", command, msg_type, reference, instrument, side, tick,
                             quantity);
            instrument = (instrument + offset) % INSTRUMENTS;
            if (fields != 7) fail($sformatf("bad line: %s", line));
            send(feed_word(msg_type, reference, instrument, side, tick, quantity));
          end
          "book": begin
            fields = $sscanf(line, "%s %d %s %d %d %d %d", command, instrument, side_text, first, last, reference,
                             quantity);
            instrument = (instrument + offset) % INSTRUMENTS;
            if (fields != 7) fail($sformatf("bad line: %s", line));
            for (int step = 0; step <= (first > last ? first - last : last - first); step++) begin
              tick = first > last ? first - step : first + step;
              send(add_word(reference + step, instrument, parse_side(side_text), tick, quantity + tick));
            end
          end
          "idle": begin
            fields = $sscanf(line, "%s %d", command, quantity);
            send_idle(quantity);
          end
          "reveal": begin
            fields = $sscanf(line, "%s %d %s", command, instrument, side_text);
            instrument = (instrument + offset) % INSTRUMENTS;
            if (fields != 3) fail($sformatf("bad line: %s", line));
            send_reveal(instrument, parse_side(side_text));
          end
          "config": begin
            fields = $sscanf(line, "%s %d %d %d %d", command, instrument, enable, spread, imbalance);
            instrument = (instrument + offset) % INSTRUMENTS;
            if (fields != 5) fail($sformatf("bad line: %s", line));
            wait_quiet(8);
            configure_instrument(instrument, enable, spread, imbalance);
          end
          "clear": begin
            fields = $sscanf(line, "%s %d", command, instrument);
            instrument = (instrument + offset) % INSTRUMENTS;
            clear_instrument(instrument);
          end
          "drain": wait_quiet(8);
          "counters": begin
            wait_quiet(COUNTER_LAG);
            check_counters();
          end
          default: fail($sformatf("unknown command in %s: %s", path, line));
        endcase
      end
      $fclose(file);
      wait_quiet(8);
    endtask

    // ---------------------------------------------------------------------------
    // Runs

    task configure_all(int first, int last);
      for (int instrument = first; instrument <= last; instrument++) begin
        configure_instrument(instrument, chance(80) ? 7 : random_between(1, 7), chance(50) ? random_between(1, 10) : 0,
                             random_between(150, 1500));
      end
    endtask

    // sustained workload at one word a cycle
    task test_workload();
      int figure;
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          reg_read(12'h000);
          configure_all(0, 31);
        end
        wait_init();
      join
      current_case = "workload";
      wait_quiet(4);
      offered_edges = 0;
      accepted_in_window = 0;
      strict_rate = 1;
      generator_on = 1;
      repeat (3) begin
        wait_cycles(random_between(300, 900));
        reg_read(12'h001 + 12'(random_below(3)));
        reg_read(overflow_register(random_below(4)));
      end
      while (generated < 4000) @(posedge clk);
      generator_on = 0;
      wait_feed_idle();
      strict_rate = 0;
      figure = offered_edges == 0 ? 0 : int'(accepted_in_window * 1000 / offered_edges);
      $display("FIGURE accepted_per_kcycle %0d", figure);
      if (figure < 1000) fail($sformatf("%0d words accepted in %0d cycles", accepted_in_window, offered_edges));
      finish_run();
    endtask

    // message-to-record latency, one message in the pipeline at a time
    task test_latency();
      int instruments[4] = '{0, 9, 18, 27};
      int base;
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        foreach (instruments[index]) configure_instrument(instruments[index], 2, 0, 100);
        wait_init();
      join
      measure_latency = 1;
      foreach (instruments[index]) begin
        current_case = $sformatf("latency, instrument %0d", instruments[index]);
        base = 6000 + 16 * index;
        send(add_word(base, instruments[index], BID, 60, 120));
        wait_quiet(6);
        send(add_word(base + 1, instruments[index], ASK, 70, 40));
        wait_quiet(6);
        send(execute_word(base + 1, 30));
        wait_quiet(6);
        send(modify_word(base, 60));
        wait_quiet(6);
        send(modify_word(base, 150));
        wait_quiet(6);
        send(add_word(base + 2, instruments[index], ASK, 71, 100));
        wait_quiet(6);
        send(delete_word(base + 2));
        wait_quiet(6);
        send(delete_word(base));
        wait_quiet(6);
        send(delete_word(base + 1));
        wait_quiet(6);
      end
      measure_latency = 0;
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency > LATENCY_LIMIT || max_latency == 0) fail($sformatf("latency %0d cycles", max_latency));
      finish_run();
    endtask

    // bank rule: issue cycles of a word list offered back to back
    function longint issue_span(logic [255:0] words[$]);
      longint issue_cycle[$];
      longint bank_free[4] = '{0, 0, 0, 0};
      int bank;
      foreach (words[index]) begin
        issue_cycle.push_back(index == 0 ? 0 : issue_cycle[index - 1] + 1);
        if (model.takes_bank(words[index])) begin
          bank = model.bank_of(words[index]);
          if (index > 0 && issue_cycle[index] < bank_free[bank]) issue_cycle[index] = bank_free[bank];
          bank_free[bank] = issue_cycle[index] + 4;
        end
      end
      return issue_cycle[words.size() - 1];
    endfunction

    int stall_tag = 1;
    int stall_next = 4096;

    function int stall_reference(int bank);
      int slot = stall_next + bank;
      stall_next += 4;
      return slot;
    endfunction

    // a marker record, the pattern, and a probe record: the probe must leave
    // exactly as many cycles after the marker as the bank rule gives
    task stall_pattern(string name, logic [255:0] pattern[$], int marker_bank, int probe_bank);
      logic [255:0] words[$];
      int marker = stall_reference(marker_bank);
      int probe = stall_reference(probe_bank);
      int marker_tag = stall_tag;
      int probe_tag = stall_tag + 1;
      longint expected_span;
      longint seen_span;
      current_case = $sformatf("bank stall, %s", name);
      stall_tag += 2;
      wait_quiet(12);
      words.push_back(add_word(marker, 0, BID, 40, 50));
      foreach (pattern[index]) words.push_back(pattern[index]);
      words.push_back(add_word(probe, 1, BID, 40, 50));
      expected_span = issue_span(words);
      foreach (words[index]) begin
        send(words[index], index == 0 ? marker_tag : (index == words.size() - 1 ? probe_tag : 0));
      end
      wait_quiet(12);
      if (!tag_record_cycle.exists(marker_tag) || !tag_record_cycle.exists(probe_tag)) begin
        fail("marker or probe record missing");
      end else begin
        seen_span = tag_record_cycle[probe_tag] - tag_record_cycle[marker_tag];
        if (seen_span != expected_span) begin
          fail($sformatf("probe record %0d cycles after the marker, expected %0d", seen_span, expected_span));
        end
      end
      send(delete_word(marker));
      send(delete_word(probe));
    endtask

    function logic [255:0] filler_add(int bank);
      return add_word(stall_reference(bank), 2 + random_below(6), random_below(2), random_between(20, 100),
                      random_between(1, 500));
    endfunction

    task test_bank_stall();
      logic [255:0] pattern[$];
      int slot;
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          configure_instrument(0, 2, 0, 50);
          configure_instrument(1, 2, 0, 50);
        end
        wait_init();
      join

      // same bank at distances 1 to 4
      for (int distance = 1; distance <= 4; distance++) begin
        pattern.delete();
        pattern.push_back(filler_add(0));
        for (int gap = 1; gap < distance; gap++) pattern.push_back(filler_add(gap));
        pattern.push_back(filler_add(0));
        stall_pattern($sformatf("distance %0d", distance), pattern, 3, 2);
      end

      // one reference back to back
      slot = stall_reference(1);
      pattern.delete();
      pattern.push_back(add_word(slot, 3, BID, 50, 400));
      pattern.push_back(modify_word(slot, 300));
      pattern.push_back(execute_word(slot, 100));
      pattern.push_back(execute_word(slot, 50));
      pattern.push_back(delete_word(slot));
      stall_pattern("one reference", pattern, 0, 2);

      // a run on one bank
      pattern.delete();
      repeat (6) pattern.push_back(filler_add(2));
      stall_pattern("run of six", pattern, 1, 3);

      // words that take no bank between two on one bank
      pattern.delete();
      pattern.push_back(filler_add(0));
      pattern.push_back(ignored_word());
      pattern.push_back(filler_add(0));
      stall_pattern("ignored type between", pattern, 3, 2);
      pattern.delete();
      pattern.push_back(filler_add(1));
      pattern.push_back(add_word(ORDER_SLOTS + 1, 3, BID, 30, 10));
      pattern.push_back(modify_word(ORDER_SLOTS * 3 + 1, 0));
      pattern.push_back(filler_add(1));
      stall_pattern("range errors between", pattern, 3, 2);
      pattern.delete();
      pattern.push_back(filler_add(0));
      repeat (3) pattern.push_back(ignored_word());
      pattern.push_back(filler_add(0));
      stall_pattern("three ignored between", pattern, 3, 2);

      // table check failures still use their bank
      slot = stall_reference(0);
      send(add_word(slot, 4, ASK, 90, 10));
      pattern.delete();
      pattern.push_back(add_word(slot, 5, BID, 20, 10));
      pattern.push_back(filler_add(0));
      pattern.push_back(delete_word(stall_reference(1)));
      pattern.push_back(filler_add(1));
      stall_pattern("table check failures", pattern, 3, 2);

      // random banks
      for (int round = 0; round < 12; round++) begin
        pattern.delete();
        repeat (random_between(4, 14)) begin
          case (random_below(8))
            0: pattern.push_back(ignored_word());
            1: pattern.push_back(add_word(ORDER_SLOTS + random_below(64), 3, BID, 30, 10));
            default: pattern.push_back(filler_add(round < 6 ? random_below(2) : random_below(4)));
          endcase
        end
        stall_pattern($sformatf("random %0d", round), pattern, random_below(4), random_below(4));
      end
      finish_run();
    endtask

    // one order on each instrument of a slice, modified in turn above and below
    // its threshold, so that every other word raises a record
    task record_storm(int slice, int words);
      int base = 6000 + 16 * slice;
      current_case = $sformatf("record storm, slice %0d", slice);
      ready_mode = READY_HIGH;
      wait_quiet(8);
      for (int index = 0; index < 8; index++) begin
        configure_instrument(8 * slice + index, 2, 0, 150);
        send(add_word(base + index, 8 * slice + index, BID, 30 + index, 100));
      end
      wait_quiet(8);
      ready_mode = READY_RANDOM;
      for (int word = 0; word < words; word++) begin
        send(modify_word(base + word % 8, (word / 8) % 2 == 0 ? 200 + word % 50 : 100 - word % 50));
      end
      wait_feed_idle();
      ready_mode = READY_HIGH;
      for (int index = 0; index < 8; index++) send(delete_word(base + index));
      wait_quiet(8);
    endtask

    // One slice's trigger FIFO filled and held full, from the flow control of
    // the interface and the slice design. Each instrument of the slice has a
    // bid at 50 and an ask at 60, with the spread threshold at 5 and the
    // crossing enabled. An ask added at 45 fires the crossing and its delete
    // fires the spread again, so every operation raises a record. The words go
    // at one a cycle with the banks in turn while trig_ready is held low, then
    // trig_ready toggles in random stretches, and last the FIFO drains.
    task full_fifo(int slice, int hold_cycles, int words);
      int first = 8 * slice;
      int pool = 7200 + 64 * slice;
      int block;
      int instrument;
      int reference;
      longint start_cycle;
      longint start_words;
      longint start_records;
      current_case = $sformatf("full FIFO, slice %0d", slice);
      ready_mode = READY_HIGH;
      for (int index = 0; index < 8; index++) clear_instrument(first + index);
      wait_quiet(8);
      for (int index = 0; index < 8; index++) begin
        instrument = first + index;
        configure_instrument(instrument, 5, 5, int'(model.imbalance_threshold[instrument]));
        send(add_word(7500 + 16 * slice + 2 * index, instrument, BID, 50, 100 + index));
        send(add_word(7501 + 16 * slice + 2 * index, instrument, ASK, 60, 200 + index));
      end
      wait_quiet(8);

      // four adds on four instruments and then their deletes, so that a
      // reference is deleted four words after its add, in the same bank
      for (int word = 0; word < words; word++) begin
        block = word / 8;
        instrument = first + 4 * (block % 2) + word % 4;
        reference = pool + 4 * (block % 16) + word % 4;
        if (word % 8 < 4) send(add_word(reference, instrument, ASK, 45, 10 + word % 50));
        else send(delete_word(reference));
      end
      start_cycle = cycle;
      start_words = accepted_words;
      start_records = records_seen + expected_count();
      ready_mode = READY_LOW;
      wait_cycles(hold_cycles);
      $display("full FIFO, slice %0d: trig_ready low from cycle %0d to %0d, %0d words taken, %0d records due", slice,
               start_cycle, cycle, accepted_words - start_words, records_seen + expected_count() - start_records);
      ready_mode = READY_RANDOM;
      wait_feed_idle();
      ready_mode = READY_HIGH;
      wait_quiet(8);
      $display("full FIFO, slice %0d: %0d words, %0d records due, drained by cycle %0d", slice,
               accepted_words - start_words, records_seen + expected_count() - start_records, cycle);
      if (accepted_words - start_words != words || records_seen + expected_count() - start_records != words) begin
        fail($sformatf("full FIFO, slice %0d: %0d words accepted and %0d records due, for %0d words raising one each",
                       slice, accepted_words - start_words, records_seen + expected_count() - start_records, words));
      end
    endtask

    // Two or three slices whose every operation raises a record, as in
    // full_fifo, at one word a cycle with the banks in turn. trig_ready falls
    // for a while and then stays high. Once the records held meanwhile have
    // left, every word offered must again be accepted in its cycle, because
    // the merge passes one record a cycle (interface, Flow control).
    task stall_recovery(int first_slice, int slices, int hold_cycles);
      int words = 4000;
      int instrument;
      int reference;
      int block;
      int place;
      current_case = $sformatf("recovery after trig_ready low for %0d cycles, %0d slices from slice %0d", hold_cycles,
                               slices, first_slice);
      ready_mode = READY_HIGH;
      for (int index = 0; index < 8 * slices; index++) begin
        clear_instrument(8 * ((first_slice + index / 8) % SLICES) + index % 8);
      end
      wait_quiet(8);
      for (int index = 0; index < 8 * slices; index++) begin
        instrument = 8 * ((first_slice + index / 8) % SLICES) + index % 8;
        configure_instrument(instrument, 5, 5, int'(model.imbalance_threshold[instrument]));
        send(add_word(7700 + 2 * index, instrument, BID, 50, 100 + index));
        send(add_word(7701 + 2 * index, instrument, ASK, 60, 200 + index));
      end
      wait_quiet(8);

      // four adds on the slices in turn, and then their deletes
      for (int word = 0; word < words; word++) begin
        block = word / 8;
        place = 4 * block + word % 4;
        instrument = 8 * ((first_slice + place % slices) % SLICES) + (place / slices) % 8;
        reference = 7600 + 4 * (block % 16) + word % 4;
        if (word % 8 < 4) send(add_word(reference, instrument, ASK, 45, 10 + word % 50));
        else send(delete_word(reference));
      end
      wait_cycles(200);
      ready_mode = READY_LOW;
      wait_cycles(hold_cycles);
      ready_mode = READY_HIGH;
      wait_cycles(1000);
      strict_rate = 1;
      wait_cycles(1500);
      strict_rate = 0;
      wait_quiet(8);
    endtask

    // long and random trig_ready lows at full rate
    task test_backpressure();
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        for (int instrument = 0; instrument < INSTRUMENTS; instrument++) begin
          configure_instrument(instrument, 7, random_between(1, 6), random_between(200, 900));
        end
        wait_init();
      join
      current_case = "backpressure, every slice";
      generator_large_percent = 0;
      generator_live_low = 6;
      generator_live_high = 16;
      ready_mode = READY_RANDOM;
      generator_on = 1;
      while (generated < 1000) @(posedge clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        current_case = $sformatf("backpressure, slice %0d alone", slice);
        generator_first = 8 * slice;
        generator_last = 8 * slice + 7;
        while (generated < 1000 + 700 * (slice + 1)) @(posedge clk);
      end
      generator_on = 0;
      wait_feed_idle();
      for (int slice = 0; slice < SLICES; slice++) record_storm(slice, 400);
      wait_feed_idle();
      $display("backpressure: %0d records", records_seen + expected_count());
      for (int slice = 0; slice < SLICES; slice++) full_fifo(slice, 400, 1200);
      stall_recovery(random_below(SLICES), 2, random_between(1, 8));
      stall_recovery(random_below(SLICES), 3, random_between(200, 400));
      finish_run();
    endtask

    int deep_cursor = 4096;

    function int plan_free_reference(obe_model plan, int bank);
      int slot;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        slot = deep_cursor + bank;
        deep_cursor = deep_cursor + 4 >= 8064 ? 4096 : deep_cursor + 4;
        if (!plan.live(slot)) return slot;
      end
      return -1;
    endfunction

    // one side of two instruments of a slice, many levels, bursts at full rate
    task deep_book_stress(int first_instrument, int side, int bursts);
      obe_model plan;
      logic [255:0] word;
      logic [63:0] record;
      int instruments[2] = '{first_instrument, first_instrument + 1};
      int instrument;
      int bank = 0;
      int slot;
      int level_ticks[$];
      int orders[$];
      int tick;
      int depth;
      logic [255:0] burst[$];
      current_case = $sformatf("deep book, instruments %0d and %0d, %s", instruments[0], instruments[1],
                               side == BID ? "bids" : "asks");
      foreach (instruments[index]) configure_instrument(instruments[index], 3, 0, 1700);
      for (int round = 0; round < bursts; round++) begin
        wait_feed_idle();
        plan = model.copy();
        burst.delete();
        for (int step = 0; step < 36; step++) begin
          instrument = instruments[random_below(2)];

          // occupied levels from the best down, and the orders at one of them
          level_ticks.delete();
          for (int rank = 0; rank < 128; rank++) begin
            tick = side == BID ? 127 - rank : rank;
            if (plan.level_orders(instrument, side, tick) != 0) level_ticks.push_back(tick);
          end
          depth = level_ticks.size() < 12 || chance(15) ? -1 : random_below(10);
          if (depth >= 0 && chance(40)) depth = random_below(3);
          orders.delete();
          if (depth >= 0) begin
            for (int candidate = 4096; candidate < 8064; candidate++) begin
              if (plan.live(candidate) && plan.order_instrument[candidate] == instrument &&
                  plan.order_side[candidate] == side && plan.order_tick[candidate] == level_ticks[depth]) begin
                orders.push_back(candidate);
              end
            end
          end

          if (depth < 0 || orders.size() == 0) begin
            // new level, often a new best
            if (level_ticks.size() > 0 && chance(40)) tick = side == BID ? level_ticks[0] + random_between(1, 3) :
                                                                          level_ticks[0] - random_between(1, 3);
            else tick = random_between(8, 119);
            if (tick > 119) tick = 119;
            if (tick < 8) tick = 8;
            word = add_word(plan_free_reference(plan, bank), instrument, side, tick, random_between(50, 500));
          end else begin
            slot = orders[random_below(orders.size())];
            foreach (orders[index]) if (orders[index] % 4 == bank) slot = orders[index];
            case (random_below(6))
              0, 1, 2: word = delete_word(slot);
              3, 4: word = modify_word(slot, random_between(50, 500));
              default: word = execute_word(slot, random_between(1, int'(plan.remaining(slot))));
            endcase
          end
          void'(plan.apply(word, record));
          burst.push_back(word);
          bank = (bank + 1) % 4;
        end
        foreach (burst[index]) send(burst[index]);
        foreach (instruments[index]) send_reveal(instruments[index], side == BID ? ASK : BID);
      end
      wait_quiet(8);
      foreach (instruments[index]) clear_instrument(instruments[index]);
      wait_quiet(8);
    endtask

    // live orders of one level in a plan, from the references that the generated runs use
    function void level_orders(obe_model plan, int instrument, int side, int tick, ref int orders[$]);
      orders.delete();
      for (int candidate = 4096; candidate < 8064; candidate++) begin
        if (plan.live(candidate) && plan.order_instrument[candidate] == instrument &&
            plan.order_side[candidate] == side && plan.order_tick[candidate] == tick) begin
          orders.push_back(candidate);
        end
      end
    endfunction

    // occupied ticks of one side, best first
    function void occupied_ticks(obe_model plan, int instrument, int side, ref int ticks[$]);
      ticks.delete();
      for (int rank = 0; rank < 128; rank++) begin
        if (plan.level_orders(instrument, side, side == BID ? 127 - rank : rank) != 0) begin
          ticks.push_back(side == BID ? 127 - rank : rank);
        end
      end
    endfunction

    function void plan_word(obe_model plan, logic [255:0] word, ref logic [255:0] burst[$]);
      logic [63:0] record;
      void'(plan.apply(word, record));
      burst.push_back(word);
    endfunction

    // a best-level delete one to three operations behind one that changes what
    // its prefetch must find: the level behind the visible ones emptied, a new
    // level added in the gap behind them, or a level of another instrument of
    // the slice at a tick in that gap
    task prefetch_stress(int primary, int side, int rounds);
      obe_model plan;
      logic [255:0] burst[$];
      int other = primary / 8 * 8 + (primary + 1 + random_below(6)) % 8;
      int filler = primary / 8 * 8 + (primary + 7) % 8;
      int ticks[$];
      int other_ticks[$];
      int orders[$];
      int gap[$];
      int best_slot;
      int slot;
      int tick;
      int used_banks[$];
      int reveal_side = side == BID ? ASK : BID;
      current_case = $sformatf("prefetch stress, instruments %0d and %0d, %s", primary, other,
                               side == BID ? "bids" : "asks");
      for (int round = 0; round < rounds; round++) begin
        wait_feed_idle();
        plan = model.copy();
        burst.delete();
        occupied_ticks(plan, primary, side, ticks);
        level_orders(plan, primary, side, ticks.size() > 0 ? ticks[0] : 0, orders);

        // refill with single orders, spaced so that gaps open behind the visible levels
        if (ticks.size() < 7 || orders.size() != 1) begin
          if (orders.size() > 1) plan_word(plan, delete_word(orders[0]), burst);
          repeat (8) begin
            tick = random_between(10, 115);
            if (plan.level_orders(primary, side, tick) == 0) begin
              plan_word(plan, add_word(plan_free_reference(plan, random_below(4)), primary, side, tick,
                                       random_between(1, 16777215) / 4), burst);
            end
          end
          repeat (3) begin
            plan_word(plan, add_word(plan_free_reference(plan, random_below(4)), other, side, random_between(10, 115),
                                     random_between(1, 4000000)), burst);
          end
          foreach (burst[index]) send(burst[index]);
          continue;
        end

        // the pattern: A, up to two fillers, then B and sometimes C, on distinct banks
        best_slot = orders[0];
        used_banks.delete();
        gap.delete();
        for (tick = 0; tick < 128; tick++) begin
          if (side == BID ? tick > ticks[4] && tick < ticks[3] : tick < ticks[4] && tick > ticks[3]) begin
            gap.push_back(tick);
          end
        end

        // sometimes a second order on a visible level, so that the count state holds more than one
        if (chance(30)) begin
          plan_word(plan, add_word(plan_free_reference(plan, (best_slot + 2) % 4), primary, side, ticks[2], 3), burst);
          used_banks.push_back((best_slot + 2) % 4);
        end
        case (random_below(5))
          0: begin
            level_orders(plan, primary, side, ticks[4], orders);
            slot = orders[0];
            if (slot % 4 == best_slot % 4) continue;
            plan_word(plan, delete_word(slot), burst);
          end
          4: begin
            // a second order on the level behind, or one of its two taken away
            level_orders(plan, primary, side, ticks[4], orders);
            if (orders.size() == 1) begin
              slot = plan_free_reference(plan, (best_slot + 1 + random_below(3)) % 4);
              plan_word(plan, add_word(slot, primary, side, ticks[4], random_between(1, 4000000)), burst);
            end else begin
              slot = orders[random_below(orders.size())];
              if (slot % 4 == best_slot % 4) continue;
              plan_word(plan, delete_word(slot), burst);
            end
          end
          1: begin
            tick = gap.size() > 0 ? gap[random_below(gap.size())] : ticks[4];
            slot = plan_free_reference(plan, (best_slot + 1 + random_below(3)) % 4);
            plan_word(plan, add_word(slot, primary, side, tick, random_between(1, 4000000)), burst);
          end
          default: begin
            tick = gap.size() > 0 ? gap[random_below(gap.size())] : ticks[4];
            occupied_ticks(plan, other, side, other_ticks);
            slot = plan_free_reference(plan, (best_slot + 1 + random_below(3)) % 4);
            if (chance(50) && other_ticks.size() > 0) begin
              level_orders(plan, other, side, other_ticks[random_below(other_ticks.size())], orders);
              if (orders.size() > 0 && orders[0] % 4 != best_slot % 4) slot = orders[0];
            end
            if (plan.live(slot)) plan_word(plan, modify_word(slot, random_between(1, 4000000)), burst);
            else plan_word(plan, add_word(slot, other, side, tick, random_between(1, 4000000)), burst);
          end
        endcase
        used_banks.push_back(slot % 4);
        repeat (random_below(3)) begin
          for (int bank = 0; bank < 4; bank++) begin
            if (bank != best_slot % 4 && !(bank inside {used_banks})) begin
              plan_word(plan, add_word(plan_free_reference(plan, bank), filler, side, random_between(0, 127), 5),
                        burst);
              used_banks.push_back(bank);
              break;
            end
          end
        end
        plan_word(plan, delete_word(best_slot), burst);
        level_orders(plan, primary, side, ticks[1], orders);
        if (chance(50) && orders.size() == 1 && orders[0] % 4 != best_slot % 4 &&
            !(orders[0] % 4 inside {used_banks[used_banks.size() - 1]})) begin
          plan_word(plan, delete_word(orders[0]), burst);
        end
        foreach (burst[index]) send(burst[index]);
        send_reveal(primary, reveal_side);
        send_reveal(other, reveal_side);
      end
    endtask

    // every tick of one side from the best down, one or two orders a level with
    // random quantities, then deleted order by order at full rate, so that each
    // level is fetched from the macro as the one above it goes
    task tick_sweep(int instrument, int side, int first, int levels);
      int orders[$];
      int slot = 2048;
      int tick;
      current_case = $sformatf("tick sweep, instrument %0d, %s from %0d", instrument, side == BID ? "bids" : "asks",
                               first);
      configure_instrument(instrument, 3, 0, 67108863);
      for (int level = 0; level < levels; level++) begin
        tick = side == BID ? first - level : first + level;
        if (level % 2 == 0) begin
          send(add_word(slot, instrument, side, tick, random_between(1, 16777215)));
          orders.push_back(slot++);
        end else begin
          repeat (2) begin
            send(add_word(slot, instrument, side, tick, random_between(1, 8388607)));
            orders.push_back(slot++);
          end
        end
      end
      foreach (orders[index]) begin
        send(delete_word(orders[index]));
        if (index % 12 == 11) send_reveal(instrument, side == BID ? ASK : BID);
      end
      wait_quiet(8);
    endtask

    // Overlay sweeps: a best-level delete brings up the level beyond the held
    // ones while the operation one or two ahead of it changes that level. Ranks
    // count ticks from the best end of the side. The banks of each step's three
    // words are planned so that the bank rule holds none of them.
    int sweep_cursor = 1024;
    bit sweep_taken[ORDER_SLOTS];

    function int sweep_slot(int bank);
      int slot;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        slot = sweep_cursor + bank;
        sweep_cursor = sweep_cursor + 4 >= 8064 ? 1024 : sweep_cursor + 4;
        if (!model.live(slot) && !sweep_taken[slot]) begin
          sweep_taken[slot] = 1;
          return slot;
        end
      end
      fail("no free reference for the overlay sweep");
      return 0;
    endfunction

    function int sweep_tick(int side, int rank);
      return side == BID ? 127 - rank : rank;
    endfunction

    function int sweep_quantity();
      return random_between(1, 4000000);
    endfunction

    // reveal on a bank that the step's words leave free
    function void sweep_reveal(int instrument, int side, int bank);
      int slot = sweep_slot(bank);
      send(add_word(slot, instrument, side, side == ASK ? 127 : 0, 1));
      send(delete_word(slot));
    endfunction

    // level beyond the held ones emptied, and added back after the reveal
    task overlay_empty_pass(int primary, int other, int side, bit distance_two);
      int own[128];
      int other_slot[128];
      int opposite = side == BID ? ASK : BID;
      current_case = $sformatf("overlay sweep, level emptied %0d ahead, instrument %0d %s, other %0d", distance_two ? 2 : 1,
                               primary, side == BID ? "bids" : "asks", other);
      configure_instrument(primary, 1, 0, 67108863);
      configure_instrument(other, 0, 0, 0);
      foreach (sweep_taken[slot]) sweep_taken[slot] = 0;

      // ranks four apart share a bank, so the first four and every level added back take two more
      for (int rank = 0; rank < 128; rank++) begin
        own[rank] = sweep_slot(rank < 4 ? (rank + 2) % 4 : rank % 4);
        send(add_word(own[rank], primary, side, sweep_tick(side, rank), sweep_quantity()));
        if (!distance_two && rank >= 5) begin
          other_slot[rank] = sweep_slot(rank % 4);
          send(add_word(other_slot[rank], other, side, sweep_tick(side, rank), sweep_quantity()));
        end
      end

      // A word that the bank rule holds inside the engine, after the port took
      // it, would swallow a shorter gap and bunch the step behind it.
      for (int rank = 0; rank + 5 < 128; rank++) begin
        send_idle(8);
        if (distance_two) begin
          send(delete_word(own[rank + 4]));
          send(add_word(sweep_slot((rank + 1) % 4), other, side, sweep_tick(side, rank + 4), sweep_quantity()));
        end else begin
          send(delete_word(other_slot[rank + 5]));
          send(delete_word(own[rank + 4]));
        end
        send(delete_word(own[rank]));
        sweep_reveal(primary, opposite, (rank + 3) % 4);
        own[rank + 4] = sweep_slot((rank + 2) % 4);
        send(add_word(own[rank + 4], primary, side, sweep_tick(side, rank + 4), sweep_quantity()));
      end
      wait_quiet(8);
      clear_instrument(primary);
      clear_instrument(other);
      wait_quiet(8);
    endtask

    // level added in the empty tick beyond the held ones
    task overlay_fill_pass(int primary, int other, int side, bit distance_two);
      int own[128];
      int other_slot[128];
      int opposite = side == BID ? ASK : BID;
      current_case = $sformatf("overlay sweep, level filled %0d ahead, instrument %0d %s, other %0d", distance_two ? 2 : 1,
                               primary, side == BID ? "bids" : "asks", other);
      configure_instrument(primary, 1, 0, 67108863);
      configure_instrument(other, 0, 0, 0);
      foreach (sweep_taken[slot]) sweep_taken[slot] = 0;

      // rank r takes bank (r + r / 4) mod 4, so ranks four apart differ
      for (int rank = 0; rank < 128; rank++) begin
        if (rank != 4) begin
          own[rank] = sweep_slot(rank < 4 ? rank % 4 : (rank - 5 + (rank - 5) / 4 + 1) % 4);
          send(add_word(own[rank], primary, side, sweep_tick(side, rank), sweep_quantity()));
        end
        if (distance_two && rank >= 4) begin
          other_slot[rank] = sweep_slot((rank + rank / 4 + 2) % 4);
          send(add_word(other_slot[rank], other, side, sweep_tick(side, rank), sweep_quantity()));
        end
      end
      for (int rank = 0; rank + 4 < 128; rank++) begin
        send_idle(8);
        own[rank + 4] = sweep_slot((rank + 4 + (rank + 4) / 4) % 4);
        send(add_word(own[rank + 4], primary, side, sweep_tick(side, rank + 4), sweep_quantity()));
        if (distance_two) send(delete_word(other_slot[rank + 4]));
        send(delete_word(own[rank]));
        sweep_reveal(primary, opposite, (rank + rank / 4 + 2) % 4);
        if (rank + 5 < 128) send(delete_word(own[rank + 5]));
      end
      wait_quiet(8);
      clear_instrument(primary);
      clear_instrument(other);
      wait_quiet(8);
    endtask

    task test_forwarding();
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      wait_init();
      for (int slice = 0; slice < SLICES; slice++) run_case_file("tests/cases/forwarding.txt", 8 * slice);

      // The own instrument has bit 2 set or clear, and the other one differs in
      // it, so that a wrong row match shows either way.
      for (int slice = 0; slice < SLICES; slice++) begin
        overlay_empty_pass(8 * slice + 5, 8 * slice + 1, BID, 0);
        overlay_fill_pass(8 * slice + 2, 8 * slice + 6, BID, 1);
        overlay_empty_pass(8 * slice + 1, 8 * slice + 7, ASK, 1);
        overlay_fill_pass(8 * slice + 6, 8 * slice + 3, ASK, 0);
      end
      finish_run();
    endtask

    task test_sequences();
      int sides[2] = '{BID, ASK};
      string model_cases[4] = '{"tests/cases/model_cex_count_state.txt", "tests/cases/model_cex_prefetch_source.txt",
                                "tests/cases/model_cex_stale_occupancy.txt",
                                "tests/cases/model_cex_writeback_forward.txt"};
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      wait_init();
      run_case_file("tests/cases/sequences.txt", 0);
      run_case_file("tests/cases/sequences.txt", 16);
      run_case_file("tests/cases/model_cex_order_table.txt", 0);
      foreach (model_cases[index]) begin
        run_case_file(model_cases[index], 0);
        run_case_file(model_cases[index], 24);
      end
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) begin
        tick_sweep(instrument, BID, 126, 127);
        tick_sweep(instrument, ASK, 1, 127);
      end
      deep_book_stress(8, BID, 6);
      deep_book_stress(26, ASK, 6);
      deep_book_stress(0, ASK, 6);
      deep_book_stress(18, BID, 6);
      // the filler orders stay on the stressed side, so each side is cleared before the other
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) configure_instrument(instrument, 3, 0, 67108863);
      foreach (sides[index]) begin
        for (int instrument = 0; instrument < INSTRUMENTS; instrument++) prefetch_stress(instrument, sides[index], 10);
        wait_quiet(8);
        for (int instrument = 0; instrument < INSTRUMENTS; instrument++) clear_instrument(instrument);
        wait_quiet(8);
      end
      finish_run();
    endtask

    // level field limits and OVERFLOW_COUNT
    task test_limits();
      int count_only[4] = '{4, 15, 20, 28};
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          configure_instrument(8, 3, 0, 1);
          configure_instrument(9, 2, 0, 67108860);
          configure_instrument(10, 5, 127, 0);
          configure_instrument(11, 3, 0, 100);
          configure_instrument(13, 7, 0, 50);
          configure_instrument(14, 7, 0, 50);
        end
        wait_init();
      join

      current_case = "quantity wraps at 2^24";
      send(add_word(6144, 8, BID, 50, 8388608));
      send(add_word(6145, 8, BID, 50, 8388608));
      send_reveal(8, ASK);
      send(delete_word(6144));
      send_reveal(8, ASK);
      send(add_word(6146, 8, BID, 50, 16000000));
      send_reveal(8, ASK);
      send(delete_word(6146));
      send_reveal(8, ASK);
      send(add_word(6147, 8, BID, 51, 16777215));
      send(add_word(6148, 8, BID, 51, 1));
      send_reveal(8, ASK);
      send(delete_word(6145));
      send(delete_word(6147));
      send(delete_word(6148));
      send_reveal(8, ASK);
      wait_quiet(COUNTER_LAG);
      check_counters();

      current_case = "imbalance at its extremes";
      for (int level = 0; level < 5; level++) send(add_word(6160 + level, 9, BID, 10 + level, 16777215));
      for (int level = 0; level < 5; level++) send(add_word(6168 + level, 9, ASK, 100 + level, 16777215));
      for (int level = 0; level < 5; level++) send(delete_word(6160 + level));
      send(add_word(6176, 9, BID, 5, 16777214));
      send(add_word(6177, 9, BID, 5, 1));
      wait_quiet(8);
      write_register(instrument_register(9, 2), 32'hFFFF_FFFF);
      send(delete_word(6176));
      send(delete_word(6177));
      send(add_word(6178, 9, BID, 6, 16777215));
      wait_quiet(8);
      write_register(instrument_register(9, 2), 67108859);
      send(add_word(6179, 9, BID, 7, 1));
      send(delete_word(6178));
      clear_instrument(9);

      current_case = "spread at its extremes";
      send(add_word(6180, 10, BID, 0, 10));
      send(add_word(6181, 10, ASK, 127, 10));
      send(add_word(6182, 10, ASK, 126, 10));
      send(delete_word(6182));
      send(add_word(6183, 10, BID, 127, 10));
      send(delete_word(6180));
      send(delete_word(6181));
      send(delete_word(6183));

      current_case = "255 orders on one level";
      for (int order = 0; order < 255; order++) send(add_word(6400 + order, 11, BID, 70, 65536));
      send_reveal(11, ASK);
      send(execute_word(6400, 65536));
      send(modify_word(6401, 100));
      send(add_word(6400, 11, BID, 70, 65636));
      send_reveal(11, ASK);
      for (int order = 0; order < 255; order++) send(delete_word(6400 + order));
      send_reveal(11, ASK);
      wait_quiet(COUNTER_LAG);
      check_counters();

      current_case = "execute beyond the level";
      send(add_word(6190, 13, BID, 40, 100));
      send(add_word(6191, 13, BID, 40, 30));
      send(execute_word(6190, 150));
      send(add_word(6192, 13, ASK, 41, 10));
      send(delete_word(6191));
      send(delete_word(6192));
      wait_quiet(COUNTER_LAG);
      check_counters();

      // the book of the carrying instrument is not checked after the carry
      current_case = "order count carries";
      for (int order = 0; order < 256; order++) send(add_word(6656 + order, 12, ASK, 90, 65536));
      send(add_word(6200, 14, BID, 33, 500));
      send(add_word(6201, 14, ASK, 34, 700));
      send(add_word(6202, 14, ASK, 33, 100));
      send(delete_word(6202));
      send(modify_word(6200, 900));
      send(delete_word(6201));
      send(delete_word(6200));
      wait_quiet(COUNTER_LAG);
      check_counters();
      send(add_word(6203, 8, BID, 60, 16777215));
      send(add_word(6204, 8, BID, 60, 16777215));
      send_reveal(8, ASK);
      send(delete_word(6203));
      send(delete_word(6204));
      send_reveal(8, ASK);
      wait_quiet(COUNTER_LAG);
      check_counters();

      // a count that carries alone, without the quantity, in every slice
      current_case = "order count carries alone";
      foreach (count_only[slice]) begin
        for (int order = 0; order < 256; order++) begin
          send(add_word(7008 + 256 * slice + order, count_only[slice], BID, 40, 1));
        end
        wait_quiet(COUNTER_LAG);
        check_counters();
      end
      send(add_word(6205, 14, ASK, 33, 90));
      send(delete_word(6205));
      finish_run();
    endtask

    // malformed and misdirected messages
    task test_errors();
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          configure_instrument(20, 7, 0, 150);
          configure_instrument(21, 2, 0, 1);
        end
        wait_init();
      join

      current_case = "book for the error cases";
      send(add_word(100, 20, BID, 50, 100));
      send(add_word(101, 20, ASK, 52, 120));
      send(add_word(102, 20, BID, 49, 80));
      wait_quiet(8);

      current_case = "fields out of range";
      send(add_word(8192, 20, BID, 51, 500));
      send(add_word(64'hFFFFFFFF, 20, BID, 51, 500));
      send(add_word(64'h80000000 + 103, 20, BID, 51, 500));
      send(add_word(103, 20, 2, 51, 500));
      send(add_word(103, 20, 255, 51, 500));
      send(add_word(103, 32, BID, 51, 500));
      send(add_word(103, 255, BID, 51, 500));
      send(add_word(103, 20, BID, 128, 500));
      send(add_word(103, 20, BID, 65535, 500));
      send(add_word(103, 20, BID, 51, 0));
      send(add_word(103, 20, BID, 51, 16777216));
      send(add_word(103, 20, BID, 51, 64'hFFFFFFFF));
      send(modify_word(100, 0));
      send(modify_word(100, 16777216));
      send(modify_word(8192 + 100, 50));
      send(execute_word(100, 0));
      send(execute_word(100, 16777216));
      send(execute_word(9000, 10));
      send(delete_word(8192 + 100));
      send(delete_word(64'h10000064));
      send(modify_word(101, 10));
      wait_quiet(COUNTER_LAG);
      check_counters();

      current_case = "table check failures";
      send(add_word(100, 20, ASK, 10, 999));
      send(add_word(101, 21, BID, 20, 5000));
      send(modify_word(104, 10));
      send(execute_word(105, 10));
      send(delete_word(106));
      send(delete_word(102));
      send(delete_word(102));
      send(execute_word(102, 5));
      send(add_word(102, 21, BID, 30, 5000));
      send(execute_word(101, 200));
      send(execute_word(101, 1));
      wait_quiet(COUNTER_LAG);
      check_counters();

      // a dropped message is not evaluated, so a threshold change shows only at the next operation
      current_case = "no evaluation for a dropped message";
      write_register(instrument_register(21, 2), 6000);
      send(add_word(108, 21, ASK, 31, 1));
      wait_quiet(8);
      write_register(instrument_register(21, 2), 4000);
      send(add_word(102, 21, BID, 30, 77));
      send(modify_word(107, 10));
      wait_quiet(8);
      send(modify_word(102, 4500));

      current_case = "ignored types";
      send(feed_word(0, 100, 20, BID, 50, 10));
      send(feed_word(5, 100, 20, BID, 50, 10));
      send(feed_word(8'h41, 103, 20, BID, 50, 10));
      send(feed_word(8'h81, 104, 20, BID, 50, 10));
      send(feed_word(8'h0C, 100, 20, BID, 50, 10));
      send(feed_word(8'h09, 100, 20, BID, 50, 10));
      send(feed_word(8'hFF, 9999, 99, 9, 999, 0));
      send(feed_word(8'h42, 100, 20, BID, 50, 10));
      send(feed_word(8'h83, 100, 20, BID, 50, 10));
      send(feed_word(8'h44, 100, 20, BID, 50, 10));
      repeat (8) send(ignored_word());
      send(execute_word(100, 1));
      wait_quiet(COUNTER_LAG);
      check_counters();

      current_case = "errors at full rate";
      generator_setup(16, 23);
      generator_error_rate = 300;
      generator_on = 1;
      while (generated < 600) @(posedge clk);
      generator_on = 0;
      wait_quiet(COUNTER_LAG);
      check_counters();
      finish_run();
    endtask

    // a register write per slot while traffic runs, then reset tests
    task traffic(int words);
      longint target = generated + words;
      generator_on = 1;
      while (generated < target) @(posedge clk);
      generator_on = 0;
    endtask

    // reset checks: thresholds read 0, STATUS reads 1, counters 0
    task check_after_core_reset(int instrument);
      reg_read(instrument_register(instrument, 0));
      reg_read(instrument_register(instrument, 1));
      reg_read(instrument_register(instrument, 2));
      reg_read(12'h000);
      reg_read(12'h001);
      reg_read(overflow_register(instrument / 8));
    endtask

    // rst_n asserted in each reg_clk cycle of a register write
    task sweep_core_reset(int steps);
      bit completed;
      for (int step = 0; step < steps; step++) begin
        current_case = $sformatf("rst_n in cycle %0d of a register write", step);
        fork
          reg_write(instrument_register(step % 32, 2), 32'h0155_0000 + step, completed);
          begin
            @(posedge reg_req);
            repeat (step) @(posedge reg_clk);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        reg_read(instrument_register(step % 32, 2));
      end
    endtask

    task test_reset_core();
      bit completed;
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        configure_all(0, 31);
        wait_init();
      join
      current_case = "traffic before rst_n";
      traffic(random_between(500, 800));
      generator_on = 1;

      // mid-traffic, with a threshold write in flight
      current_case = "rst_n in mid-traffic, write in flight";
      fork
        reg_write(instrument_register(12, 0), 7, completed);
        begin
          repeat (random_between(0, 3)) @(posedge reg_clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join

      // the word on the port stays offered, and no new one comes until the thresholds are set
      generator_on = 0;
      check_after_core_reset(12);
      check_after_core_reset(30);
      for (int instrument = 0; instrument < 16; instrument++) configure_instrument(instrument, 7, 2, 400);
      wait_init();
      current_case = "traffic after rst_n";
      traffic(600);

      // records backed up, then a reset with an access in the first cycle after
      current_case = "rst_n with records backed up";
      ready_mode = READY_LOW;
      generator_on = 1;
      wait_cycles(random_between(100, 200));
      core_reset(CORE_RESET_CYCLES);
      generator_on = 0;
      reg_read(instrument_register(12, 0));
      ready_mode = READY_HIGH;
      check_after_core_reset(3);
      for (int instrument = 16; instrument < 32; instrument++) configure_instrument(instrument, 7, 1, 300);
      wait_init();
      current_case = "traffic after the second rst_n";
      traffic(600);
      wait_quiet(8);

      sweep_core_reset(access_length + 3);
      wait_init();
      for (int instrument = 0; instrument < 8; instrument++) configure_instrument(instrument, 7, 0, 200);
      current_case = "traffic after the sweep";
      traffic(300);
      finish_run();
    endtask

    // reg_rst_n in each cycle of a register access; the feed must not notice
    task test_reset_reg();
      logic [11:0] target;
      logic [11:0] other;
      bit [31:0] prior;
      bit completed;
      access_t access;
      generator_setup(0, 31);
      generator_skip[30] = 1;
      generator_skip[31] = 1;
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          configure_all(0, 29);
          configure_instrument(30, 5, 3, 333);
          configure_instrument(31, 6, 4, 444);
        end
        wait_init();
      join
      wait_quiet(4);
      generator_on = 1;
      strict_rate = 1;
      wait_cycles(200);
      for (int step = 0; step < access_length + 4; step++) begin
        target = instrument_register(30 + step % 2, step % 3);
        other = instrument_register(31 - step % 2, (step + 1) % 3);
        prior = model.read_register(target, 0);
        current_case = $sformatf("reg_rst_n in cycle %0d of a %s", step, step % 4 == 3 ? "read" : "write");
        fork
          begin
            if (step % 4 == 3) reg_access(0, target, '0, access);
            else reg_write(target, 32'h00AB_0000 + 32'(step * 17), completed);
          end
          begin
            @(posedge reg_req);
            repeat (step) @(posedge reg_clk);
            register_reset(REGISTER_RESET_CYCLES);
          end
        join

        // an access in the first cycle after, then the interrupted one settled
        reg_read(other);
        if (step % 4 != 3) begin
          resolve_write(target, 32'h00AB_0000 + 32'(step * 17), prior);
          write_register(target, 32'h00CD_0000 + 32'(step));
        end
        reg_read(target);
        if (step % 3 == 0) reg_read(12'h001 + 12'(step / 3 % 3));
      end
      reg_read(12'h000);
      generator_on = 0;
      wait_feed_idle();
      strict_rate = 0;
      finish_run();
    endtask

    // both resets together from a busy state
    task test_reset_both();
      bit completed;
      generator_setup(0, 31);
      start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
      fork
        begin
          reg_read(12'h000);
          configure_all(0, 31);
        end
        wait_init();
      join
      current_case = "traffic before both resets";
      traffic(400);

      // backed up, with a write in flight
      current_case = "both resets, backed up, write in flight";
      ready_mode = READY_LOW;
      generator_on = 1;
      wait_cycles(random_between(60, 160));
      fork
        reg_write(instrument_register(5, 2), 32'h0000_1234, completed);
        begin
          repeat (random_between(0, 4)) @(posedge reg_clk);
          both_reset();
        end
      join
      generator_on = 0;
      reg_read(12'h000);
      ready_mode = READY_HIGH;
      check_after_core_reset(5);
      for (int instrument = 0; instrument < 16; instrument++) configure_instrument(instrument, 7, 1, 350);
      wait_init();
      current_case = "traffic after both resets";
      traffic(500);
      wait_quiet(8);

      // both at once in each cycle of a register write
      for (int step = 0; step < access_length + 3; step++) begin
        current_case = $sformatf("both resets in cycle %0d of a register write", step);
        fork
          reg_write(instrument_register(step % 32, 0), 32'(step % 7 + 1), completed);
          begin
            @(posedge reg_req);
            repeat (step) @(posedge reg_clk);
            both_reset();
          end
        join
        reg_read(instrument_register(step % 32, 1));
        reg_read(instrument_register(step % 32, 0));
      end
      wait_init();
      for (int instrument = 0; instrument < 8; instrument++) configure_instrument(instrument, 7, 0, 250);
      current_case = "traffic after the sweep";
      traffic(300);
      wait_quiet(8);

      // With test_mode at 1 both resets act directly. The mode changes only
      // while both resets are asserted, and scan_en stays at 0.
      current_case = "both resets with test_mode at 1";
      fork
        both_reset(1);
        begin
          @(posedge reg_rst_n);
          reg_read(12'h000);
          configure_instrument(9, 7, 0, 200);
        end
      join
      wait_init();
      traffic(200);
      wait_quiet(8);
      check_counters();
      current_case = "both resets with test_mode back at 0";
      fork
        both_reset(0);
        begin
          @(posedge reg_rst_n);
          reg_read(instrument_register(9, 0));
        end
      join
      wait_init();
      configure_instrument(9, 7, 0, 200);
      traffic(200);
      finish_run();
    endtask

    // register map, masks, read-only and unmapped addresses, thresholds at their boundaries
    task test_registers();
      logic [11:0] unmapped[$] = '{12'h004, 12'h00F, 12'h010, 12'h0FF, 12'h102, 12'h10F, 12'h113, 12'h130, 12'h1FF,
                                    12'h237, 12'h32F, 12'h4FF, 12'h500, 12'h8A5, 12'hFFF};
      logic [11:0] read_only[$] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h100, 12'h101, 12'h200, 12'h201,
                                     12'h300, 12'h301, 12'h400, 12'h401};
      int value;
      fork
        start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
        begin
          @(negedge rst_n);
          @(posedge rst_n);
          current_case = "STATUS in the first cycle after rst_n";
          reg_read(12'h000);
        end
      join
      current_case = "reset values during initialization";
      foreach (read_only[index]) reg_read(read_only[index]);
      reg_read(instrument_register(0, 0));
      reg_read(instrument_register(31, 2));
      reg_read(12'h000);

      current_case = "register map";
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) begin
        value = instrument * 37 + 11;
        write_register(instrument_register(instrument, 0), 32'hFFFF_FFF8 | 32'(value % 8));
        write_register(instrument_register(instrument, 1), 32'hFFFF_FF80 | 32'(value % 128));
        write_register(instrument_register(instrument, 2), 32'hFC00_0000 | 32'(value * 1234567 % 67108864));
      end
      foreach (read_only[index]) write_register(read_only[index], 32'hFFFF_FFFF);
      foreach (unmapped[index]) write_register(unmapped[index], 32'hFFFF_FFFF);
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) begin
        reg_read(instrument_register(instrument, 0));
        reg_read(instrument_register(instrument, 1));
        reg_read(instrument_register(instrument, 2));
      end
      foreach (unmapped[index]) reg_read(unmapped[index]);
      wait_init();
      foreach (read_only[index]) reg_read(read_only[index]);

      // every bit of every field, one instrument each way
      current_case = "walking ones";
      for (int bit_index = 0; bit_index < 26; bit_index++) begin
        write_register(instrument_register(bit_index, 2), 32'(1) << bit_index);
        reg_read(instrument_register(bit_index, 2));
        if (bit_index < 7) begin
          write_register(instrument_register(31 - bit_index, 1), 32'(1) << bit_index);
          reg_read(instrument_register(31 - bit_index, 1));
        end
      end
      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) configure_instrument(instrument, 0, 0, 0);

      current_case = "spread threshold boundary";
      configure_instrument(5, 1, 10, 0);
      send(add_word(200, 5, BID, 50, 100));
      send(add_word(201, 5, ASK, 59, 100));
      send(delete_word(201));
      send(add_word(202, 5, ASK, 60, 100));
      send(add_word(203, 5, ASK, 60, 100));
      send(add_word(204, 5, BID, 51, 100));
      send(delete_word(204));
      wait_quiet(8);

      current_case = "imbalance threshold boundary";
      configure_instrument(14, 2, 0, 500);
      send(add_word(210, 14, BID, 40, 499));
      send(modify_word(210, 500));
      send(add_word(211, 14, ASK, 45, 1000));
      send(modify_word(211, 999));
      send(modify_word(211, 1000));
      send(add_word(212, 14, ASK, 46, 1));
      wait_quiet(8);

      current_case = "crossing";
      configure_instrument(22, 4, 0, 0);
      send(add_word(220, 22, BID, 70, 10));
      send(add_word(221, 22, ASK, 71, 10));
      send(add_word(222, 22, ASK, 70, 10));
      send(delete_word(222));
      send(add_word(223, 22, BID, 72, 10));
      wait_quiet(8);

      // enable and threshold writes change no remembered condition
      current_case = "threshold writes between operations";
      configure_instrument(29, 0, 0, 100);
      send(add_word(230, 29, BID, 20, 300));
      wait_quiet(8);
      write_register(instrument_register(29, 0), 7);
      wait_quiet(8);
      send(modify_word(230, 301));
      send(modify_word(230, 50));
      send(modify_word(230, 300));
      wait_quiet(8);
      write_register(instrument_register(29, 2), 1000);
      send(modify_word(230, 301));
      wait_quiet(8);
      write_register(instrument_register(29, 2), 200);
      wait_quiet(8);
      send(modify_word(230, 302));
      send(add_word(231, 29, ASK, 25, 1));
      finish_run();
    endtask

    task run();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "bank_stall": test_bank_stall();
        "backpressure": test_backpressure();
        "forwarding": test_forwarding();
        "sequences": test_sequences();
        "limits": test_limits();
        "errors": test_errors();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "reset_both": test_reset_both();
        "registers": test_registers();
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask

  endclass

  obe_bench bench;

  // ---------------------------------------------------------------------------
  // Clocks and run selection

  initial begin : main
    longint reg_phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = longint'(period_ns * 1000.0);
    random_state = 64'h2545F4914F6CDD1D ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    if (random_state == 0) random_state = 1;
    model = new();
    reg_phase_ps = 300 + random_below(3400);

    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        #((period_ps / 2) * 1ps) clk = 1'b0;
      end
      begin
        #(reg_phase_ps * 1ps);
        forever begin
          #((REG_PERIOD_PS / 2) * 1ps) reg_clk = 1'b1;
          #((REG_PERIOD_PS / 2) * 1ps) reg_clk = 1'b0;
        end
      end
    join_none

    bench = new();
    bench.run();
  end

endmodule
