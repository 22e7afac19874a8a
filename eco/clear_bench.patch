--- a/model/obe_ref.sv
+++ b/model/obe_ref.sv
@@ -96,6 +96,10 @@
     bit [31:0] empty_slot_errors;
     bit [31:0] overflow_count[SLICES];
     bit clamped[SLICES];
+    longint clamp_cycle[SLICES];
+
+    // core-clock cycle of the operations and writes applied now
+    longint now = 0;
 
     function new();
       reset();
@@ -130,6 +134,7 @@
       foreach (overflow_count[slice]) begin
         overflow_count[slice] = 0;
         clamped[slice] = 0;
+        clamp_cycle[slice] = -1;
       end
     endfunction
 
@@ -168,7 +173,10 @@
       end
       if (quantity_sum < 0) begin
         quantity_sum = 0;
-        if (execute) clamped[instrument / 8] = 1;
+        if (execute) begin
+          clamped[instrument / 8] = 1;
+          clamp_cycle[instrument / 8] = now;
+        end
       end
       level_count[instrument][side][tick] = count_sum & 255;
       level_quantity[instrument][side][tick] = quantity_sum & QTY_LIMIT;
@@ -337,10 +345,17 @@
       endcase
     endfunction
 
+    // A clamping execute in the clear's own cycle or later leaves CLAMPED
+    // set, since the set wins over a clear in the same cycle.
+    function void clear_clamped(int slice, longint cycle);
+      if (clamp_cycle[slice] < cycle) clamped[slice] = 0;
+    endfunction
+
     function void write_register(logic [11:0] address, logic [31:0] data);
       int offset = int'(address[7:0]);
       int instrument;
       if (address[11:8] == 0 || address[11:8] > SLICES) return;
+      if (offset == 0 && data[0]) clear_clamped(int'(address[11:8]) - 1, now);
       if (offset < 16 || offset >= 48) return;
       instrument = (int'(address[11:8]) - 1) * 8 + (offset - 16) / 4;
       case (offset % 4)
--- a/tb/obe_tb.sv
+++ b/tb/obe_tb.sv
@@ -65,7 +65,10 @@
 
   // counters and CLAMPED flags lag the model by the pipeline depth
   localparam int COUNTER_LAG = 48;
-  localparam int TRACKED_VALUES = 11;
+  localparam int TRACKED_VALUES = 7;
+
+  // the clear's request rises this many reg_clk cycles after a sweep step starts
+  localparam int CLEAR_LEAD = 14;
 
   // run settings
   string test_name = "workload";
@@ -179,11 +182,59 @@
       0: return model.range_errors;
       1: return model.live_add_errors;
       2: return model.empty_slot_errors;
-      3, 4, 5, 6: return model.overflow_count[index - 3];
-      default: return {31'b0, model.clamped[index - 7]};
+      default: return model.overflow_count[index - 3];
     endcase
   endfunction
 
+  // Clamps of each slice by accept cycle, from the oldest that no clear has
+  // surely removed, and the last cycle in which a clear may have acted. A
+  // clear cut short by reg_rst_n may still act until the next access is
+  // acknowledged.
+  longint clamp_accepts[SLICES][$];
+  longint clear_latest[SLICES] = '{default: -1};
+  bit clear_open[SLICES] = '{default: 1'b0};
+  longint ack_rise_cycle = 0;
+
+  // words accepted up to the cycle after the rise count as accepted before it
+  always @(posedge reg_ack) ack_rise_cycle = cycle + 1;
+
+  function automatic void note_clamps();
+    foreach (clamp_accepts[slice]) begin
+      if (model.clamp_cycle[slice] == cycle) clamp_accepts[slice].push_back(cycle);
+    end
+  endfunction
+
+  function automatic void note_clear(int slice, longint request_cycle, longint ack_cycle);
+    while (clamp_accepts[slice].size() > 0 && clamp_accepts[slice][0] + COUNTER_LAG < request_cycle) begin
+      void'(clamp_accepts[slice].pop_front());
+    end
+    if (ack_cycle > clear_latest[slice]) clear_latest[slice] = ack_cycle;
+  endfunction
+
+  function automatic void close_open_clears(longint ack_cycle);
+    foreach (clear_open[slice]) begin
+      if (clear_open[slice]) clear_latest[slice] = ack_cycle;
+      clear_open[slice] = 0;
+    end
+  endfunction
+
+  // CLAMPED may read 1 when a clamp that no clear surely removed was accepted
+  // before the read's acknowledge
+  function automatic bit clamp_possible(int slice, longint ack_cycle);
+    return clamp_accepts[slice].size() > 0 && clamp_accepts[slice][0] <= ack_cycle;
+  endfunction
+
+  // and must read 1 when a clamp was accepted after every clear and took
+  // effect before the read's request
+  function automatic bit clamp_certain(int slice, longint request_cycle);
+    if (clear_open[slice]) return 0;
+    foreach (clamp_accepts[slice][index]) begin
+      if (clamp_accepts[slice][index] > clear_latest[slice] &&
+          clamp_accepts[slice][index] + COUNTER_LAG <= request_cycle) return 1;
+    end
+    return 0;
+  endfunction
+
   // live orders by bank, for the traffic generator
   int live_by_bank[4][$];
   bit live_listed[ORDER_SLOTS] = '{default: 1'b0};
@@ -215,6 +266,7 @@
     logic [63:0] record;
     expected_t entry;
     bit due = model.apply(word, record);
+    note_clamps();
     accepted_words++;
     if (strict_rate) accepted_in_window++;
     track_live(word);
@@ -322,6 +374,7 @@
 
   always @(posedge clk) begin : core_side
     cycle++;
+    model.now = cycle;
     for (int index = 0; index < TRACKED_VALUES; index++) counter_history[cycle % 128][index] = counter_now(index);
     if (cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
@@ -367,6 +420,8 @@
     bit [TRACKED_VALUES-1:0][31:0] counter_floor;
     bit [31:0] prior;
     int length;
+    longint request_cycle;
+    longint ack_cycle;
   } access_t;
 
   bit judge_reg = 0;
@@ -385,7 +440,6 @@
 
   function automatic int counter_index(logic [11:0] address);
     if (address[11:8] == 0) return int'(address[7:0]) - 1;
-    if (address[7:0] == 0) return 7 + int'(address[11:8]) - 1;
     return 3 + int'(address[11:8]) - 1;
   endfunction
 
@@ -575,6 +629,7 @@
         access.counter_floor[index] = cycle - COUNTER_LAG <= core_reset_cycle ? 0 :
                                       counter_history[(cycle - COUNTER_LAG) % 128][index];
       end
+      access.request_cycle = cycle;
       reg_addr <= address;
       reg_we <= write;
       reg_wdata <= data;
@@ -587,6 +642,7 @@
         @(posedge reg_clk);
         waited++;
         if (reg_resets != start_resets) begin
+          if (write && model.is_slice_status(address) && data[0]) clear_open[int'(address[11:8]) - 1] = 1;
           reg_busy = 0;
           return;
         end
@@ -602,7 +658,12 @@
       access.data = reg_rdata;
       access.core_resets_at_ack = core_resets;
       access.init_at_ack = init_state();
+      access.ack_cycle = ack_rise_cycle;
+      close_open_clears(access.ack_cycle);
       if (write) model.write_register(address, data);
+      if (write && model.is_slice_status(address) && data[0]) begin
+        note_clear(int'(address[11:8]) - 1, access.request_cycle, access.ack_cycle);
+      end
 
       // release, with the other request lines scrambled
       reg_req <= 1'b0;
@@ -633,6 +694,7 @@
       bit allow_zero;
       bit allow_one;
       int index;
+      int slice;
       if (address == 12'h000) begin
         allow_zero = !(access.init_at_request == INIT_SURE_BUSY && access.init_at_ack == INIT_SURE_BUSY);
         allow_one = !(access.init_at_request == INIT_SURE_DONE && access.init_at_ack == INIT_SURE_DONE && !reset_met);
@@ -640,7 +702,14 @@
           fail($sformatf("STATUS reads %h, INIT_BUSY expected %s", value,
                          allow_one ? (allow_zero ? "either" : "1") : "0"));
         end
-      end else if (model.is_counter(address) || model.is_slice_status(address)) begin
+      end else if (model.is_slice_status(address)) begin
+        slice = int'(address[11:8]) - 1;
+        allow_one = reset_met || clamp_possible(slice, access.ack_cycle);
+        allow_zero = reset_met || !clamp_certain(slice, access.request_cycle);
+        if (value[31:1] != 0 || (value[0] && !allow_one) || (!value[0] && !allow_zero)) begin
+          fail($sformatf("SLICE_STATUS %h reads %h, CLAMPED expected %0d", address, value, allow_one));
+        end
+      end else if (model.is_counter(address)) begin
         index = counter_index(address);
         ceiling = counter_now(index);
         floor = access.counter_floor[index];
@@ -649,8 +718,7 @@
           if (access.prior > ceiling) ceiling = access.prior;
         end
         if (value < floor || value > ceiling) begin
-          fail($sformatf("%s %h reads %0d, expected %0d to %0d", model.is_counter(address) ? "counter" : "SLICE_STATUS",
-                         address, value, floor, ceiling));
+          fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, floor, ceiling));
         end
       end else begin
         expected = model.read_register(address, 0);
@@ -691,7 +759,11 @@
       completed = access.completed;
       if (!access.completed) return;
       if (access.data !== '0) fail($sformatf("write of %h returned reg_rdata %h", address, access.data));
-      if (access.core_resets_at_ack != access.core_resets_at_request) resolve_write(address, data, access.prior);
+      if (access.core_resets_at_ack == access.core_resets_at_request) return;
+
+      // a clear can't be played back on the model, so CLAMPED is only read
+      if (model.is_slice_status(address)) reg_read(address);
+      else resolve_write(address, data, access.prior);
     endtask
 
     task write_register(logic [11:0] address, logic [31:0] data);
@@ -710,18 +782,18 @@
 
     // Two orders on bid tick 3 of instrument 8s+7, below every tick that the
     // generator uses, and an execute of the first beyond the level, so that
-    // CLAMPED of each listed slice is set whatever the traffic did.
+    // CLAMPED of the slice is set whatever the traffic did.
+    function void send_clamp(int slice);
+      int instrument = 8 * slice + 7;
+      int slot = 7900 + 4 * slice;
+      send(add_word(slot, instrument, BID, 3, 30));
+      send(add_word(slot + 1, instrument, BID, 3, 20));
+      send(execute_word(slot, 80));
+      send(delete_word(slot + 1));
+    endfunction
+
     task set_clamped(int slices[$]);
-      int instrument;
-      int slot;
-      foreach (slices[index]) begin
-        instrument = 8 * slices[index] + 7;
-        slot = 7900 + 4 * slices[index];
-        send(add_word(slot, instrument, BID, 3, 30));
-        send(add_word(slot + 1, instrument, BID, 3, 20));
-        send(execute_word(slot, 80));
-        send(delete_word(slot + 1));
-      end
+      foreach (slices[index]) send_clamp(slices[index]);
       wait_quiet(COUNTER_LAG);
       check_counters();
     endtask
@@ -748,6 +820,7 @@
       init_done = 0;
       model.reset();
       foreach (expected_records[slice]) expected_records[slice].delete();
+      foreach (clamp_accepts[slice]) clamp_accepts[slice].delete();
       forget_live();
       #5ps;
       if (judge_core && feed_tready) fail("feed_tready did not fall as rst_n was asserted");
@@ -1263,6 +1336,221 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // CLAMPED clears of the second ECO revision
+
+    // CLAMPED as read, and the value that the read checks held it to (-1 for either)
+    task read_clamped(int slice, output bit flag, output int forced);
+      access_t access;
+      reg_access(0, slice_status_register(slice), '0, access);
+      flag = access.data[0];
+      forced = -1;
+      if (!access.completed) return;
+      check_read(slice_status_register(slice), access);
+      if (access.core_resets_at_ack != access.core_resets_at_request) return;
+      if (!clamp_possible(slice, access.ack_cycle)) forced = 0;
+      else if (clamp_certain(slice, access.request_cycle)) forced = 1;
+    endtask
+
+    task clear_clamped(int slice);
+      write_register(slice_status_register(slice), 32'h0000_0001);
+    endtask
+
+    task read_all_clamped();
+      for (int slice = 0; slice < SLICES; slice++) reg_read(slice_status_register(slice));
+    endtask
+
+    // two orders on bid tick 4 of instrument 8s+6, which an execute of the first takes below zero
+    function void send_clamp_orders(int slice);
+      send(add_word(7800 + 4 * slice, 8 * slice + 6, BID, 4, 30));
+      send(add_word(7801 + 4 * slice, 8 * slice + 6, BID, 4, 20));
+    endfunction
+
+    // A reg_clk edge that clk follows within the given quarter of its period
+    // (-1 for any). The clk period is no divisor of reg_clk's, so the edges
+    // move through every phase, but after 64 edges the next is taken anyway,
+    // since a period such as 1 ns would never leave its phase.
+    task reg_edge_in_quarter(int quarter);
+      longint since_rise;
+      for (int tries = 0; tries < 64; tries++) begin
+        @(posedge reg_clk);
+        since_rise = (longint'($realtime * 1000.0) - (period_ps - period_ps / 2)) % period_ps;
+        if (quarter < 0 || (period_ps - since_rise) * 4 / period_ps == quarter) return;
+      end
+    endtask
+
+    // one step of the sweep: the execute goes offset core cycles after the step starts
+    task clear_step(int slice, int offset, output bit flag, output int forced, input int quarter = -1);
+      send_clamp_orders(slice);
+      wait_quiet(4);
+      reg_edge_in_quarter(quarter);
+      fork
+        begin
+          repeat (CLEAR_LEAD - 1) @(posedge reg_clk);
+          clear_clamped(slice);
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          send(execute_word(7800 + 4 * slice, 80));
+        end
+      join
+      send(delete_word(7801 + 4 * slice));
+      wait_quiet(COUNTER_LAG);
+      read_clamped(slice, flag, forced);
+    endtask
+
+    // A clamping execute accepted at offsets from well before a clear of its
+    // slice to well after it, first every fourth cycle and then every cycle
+    // before the first offset that left CLAMPED set. The flag must change
+    // once, from 0 to 1, and the first and last steps must be decided by the
+    // read checks alone, so that the sweep spans the clear.
+    task clear_sweep(int slice, output int first_set);
+      bit flags[int];
+      bit flag;
+      int forced;
+      int last = int'((CLEAR_LEAD + 12) * REG_PERIOD_PS / period_ps);
+      bit previous = 0;
+      current_case = $sformatf("CLAMPED sweep, slice %0d, execute around the clear", slice);
+      first_set = -1;
+      for (int offset = 0; offset <= last; offset += 4) begin
+        clear_step(slice, offset, flag, forced);
+        flags[offset] = flag;
+        if (offset == 0 && forced != 0) fail($sformatf("sweep starts %0d, not before the clear", forced));
+        if (offset + 4 > last && forced != 1) fail($sformatf("sweep ends %0d, not after the clear", forced));
+        if (flag && first_set < 0) first_set = offset;
+      end
+      for (int offset = first_set - 3; offset > 0 && offset < first_set; offset++) begin
+        clear_step(slice, offset, flag, forced);
+        flags[offset] = flag;
+      end
+      foreach (flags[offset]) begin
+        if (previous && !flags[offset]) fail($sformatf("CLAMPED reads 0 for an execute at offset %0d, after 1", offset));
+        if (flags[offset] && !previous) first_set = offset;
+        previous = flags[offset];
+      end
+      $display("CLAMPED sweep, slice %0d: set from an execute at offset %0d of %0d", slice, first_set, last);
+
+      // the model takes the clear at its acknowledge, so the steps near the change leave it behind
+      clear_clamped(slice);
+    endtask
+
+    // The execute at every offset from three before the sweep's change to two
+    // after it, once for each quarter of the clk period in which clk follows
+    // the step's first reg_clk edge. The clear's synchronizer takes it a core
+    // cycle earlier or later with that phase, so we hold the phase and move
+    // the execute one cycle a step through the clear's cycle and the cycles
+    // on either side. At any phase, offsets up to two before the change must
+    // leave the flag clear and offsets from one after it must leave it set.
+    task clear_align(int slice, int change);
+      bit flag;
+      int forced;
+      current_case = $sformatf("CLAMPED alignment, slice %0d, execute in the cycles around the clear", slice);
+      for (int offset = change - 3; offset <= change + 2; offset++) begin
+        for (int quarter = 0; quarter < 4; quarter++) begin
+          clear_step(slice, offset, flag, forced, quarter);
+          if (offset <= change - 2 && flag) begin
+            fail($sformatf("CLAMPED reads 1 for an execute at offset %0d, quarter %0d", offset, quarter));
+          end
+          if (offset >= change + 1 && !flag) begin
+            fail($sformatf("CLAMPED reads 0 for an execute at offset %0d, quarter %0d", offset, quarter));
+          end
+        end
+      end
+      clear_clamped(slice);
+    endtask
+
+    task clear_cases();
+      bit flag;
+      int forced;
+      int change;
+      logic [11:0] elsewhere[$] = '{12'h000, 12'h101, 12'h104, 12'h180, 12'h1FF, 12'h201, 12'h2F0, 12'h500,
+                                    12'h600, 12'h700, 12'h800, 12'hD00, 12'hF00};
+
+      current_case = "CLAMPED clear, data bit 0 alone counts";
+      set_clamped('{0, 1, 2, 3});
+      clear_clamped(0);
+      write_register(slice_status_register(1), 32'hFFFF_FFFE);
+      write_register(slice_status_register(2), 32'h0000_0000);
+      write_register(slice_status_register(3), 32'h8000_0003);
+      expect_clamped(0, 0);
+      expect_clamped(1, 1);
+      expect_clamped(2, 1);
+      expect_clamped(3, 0);
+      read_all_clamped();
+
+      current_case = "CLAMPED, reads do not clear";
+      repeat (3) reg_read(slice_status_register(1));
+      reg_read(slice_status_register(2));
+      reg_read(slice_status_register(1));
+
+      // addresses that differ from a SLICE_STATUS in one field, or alias it in a decode of two bits
+      current_case = "CLAMPED, writes to other addresses";
+      set_clamped('{0, 3});
+      foreach (elsewhere[index]) write_register(elsewhere[index], 32'hFFFF_FFFF);
+      read_all_clamped();
+      for (int slice = 0; slice < SLICES; slice++) begin
+        current_case = $sformatf("CLAMPED, slice %0d cleared alone", slice);
+        write_register(slice_status_register(slice), 32'hFFFF_FFFF);
+        read_all_clamped();
+      end
+      current_case = "CLAMPED, a clear of a clear flag";
+      clear_clamped(2);
+      read_clamped(2, flag, forced);
+      if (forced != 0) fail("CLAMPED not decided after a clear with nothing in flight");
+
+      // the execute is accepted after the edge of reg_ack, and no later read may miss it
+      for (int slice = 0; slice < SLICES; slice++) begin
+        current_case = $sformatf("CLAMPED, slice %0d, execute accepted as reg_ack rises", slice);
+        send_clamp_orders(slice);
+        wait_quiet(4);
+        fork
+          clear_clamped(slice);
+          begin
+            @(posedge reg_ack);
+            send(execute_word(7800 + 4 * slice, 80));
+          end
+        join
+        send(delete_word(7801 + 4 * slice));
+        wait_quiet(COUNTER_LAG);
+        read_clamped(slice, flag, forced);
+        if (forced != 1) fail("the read checks do not require the flag set");
+        clear_clamped(slice);
+      end
+
+      for (int slice = 0; slice < SLICES; slice++) begin
+        clear_sweep(slice, change);
+        clear_align(slice, change);
+      end
+      read_all_clamped();
+    endtask
+
+    // clears while the generator runs and clamps meet them from the queue
+    task clear_traffic(int rounds);
+      int slice;
+      current_case = "CLAMPED clears in mid-traffic";
+      generator_setup(0, 31);
+      generator_on = 1;
+      repeat (rounds) begin
+        slice = random_below(SLICES);
+        if (chance(50)) send_clamp(slice);
+        wait_cycles(random_between(0, 60));
+        fork
+          clear_clamped(slice);
+          begin
+            wait_cycles(random_between(0, 40));
+            if (chance(60)) send_clamp(slice);
+          end
+        join
+        reg_read(slice_status_register(slice));
+        reg_read(slice_status_register((slice + 1) % SLICES));
+      end
+      generator_on = 0;
+      wait_quiet(COUNTER_LAG);
+      read_all_clamped();
+      for (int instrument = 0; instrument < INSTRUMENTS; instrument++) clear_instrument(instrument);
+      wait_quiet(8);
+    endtask
+
+    // ---------------------------------------------------------------------------
     // Runs
 
     task configure_all(int first, int last);
@@ -1275,6 +1563,7 @@
     // sustained workload at one word a cycle
     task test_workload();
       int figure;
+      int slice;
       generator_setup(0, 31);
       start_up(CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
       fork
@@ -1295,6 +1584,9 @@
         reg_read(12'h001 + 12'(random_below(3)));
         reg_read(overflow_register(random_below(4)));
         reg_read(slice_status_register(int'(generated % 4)));
+        slice = random_below(SLICES);
+        clear_clamped(slice);
+        reg_read(slice_status_register(slice));
       end
       while (generated < 4000) @(posedge clk);
       generator_on = 0;
@@ -2321,6 +2613,100 @@
       end
     endtask
 
+    // A clear of slice 0 with rst_n asserted in a cycle of it, then clears
+    // during rst_n, in the first reg_clk cycle after it and during
+    // initialization. Each is served after the reset has cleared the flag,
+    // and the next clamp must still set it.
+    task clear_core_reset(int steps[$]);
+      bit completed;
+      wait_quiet(8);
+      set_clamped('{0, 3});
+      foreach (steps[index]) begin
+        current_case = $sformatf("CLAMPED clear with rst_n in cycle %0d of it", steps[index]);
+        fork
+          reg_write(slice_status_register(0), 32'h0000_0001, completed);
+          begin
+            @(posedge reg_req);
+            repeat (steps[index]) @(posedge reg_clk);
+            core_reset(CORE_RESET_CYCLES);
+          end
+        join
+        read_all_clamped();
+        wait_init();
+        set_clamped('{0, 3});
+      end
+
+      current_case = "CLAMPED clear during rst_n";
+      fork
+        core_reset(CORE_RESET_CYCLES);
+        begin
+          @(negedge rst_n);
+          clear_clamped(3);
+        end
+      join
+      read_all_clamped();
+      wait_init();
+      set_clamped('{0, 3});
+
+      current_case = "CLAMPED clear in the first cycle after rst_n, and during initialization";
+      fork
+        core_reset(CORE_RESET_CYCLES);
+        begin
+          @(posedge rst_n);
+          clear_clamped(0);
+        end
+      join
+      clear_clamped(3);
+      read_all_clamped();
+      wait_init();
+      set_clamped('{0, 3});
+    endtask
+
+    // A clear with reg_rst_n asserted in each cycle of it. The flag is read
+    // in the first access after the reset, as software must before it
+    // repeats the clear, and on every other step a clamp comes between that
+    // read and the repeat, which then clears it.
+    task clear_register_reset(int steps);
+      bit completed;
+      bit flag;
+      int forced;
+      int slice;
+      for (int step = 0; step < steps; step++) begin
+        slice = step % SLICES;
+        current_case = $sformatf("CLAMPED clear with reg_rst_n in cycle %0d of it", step);
+        send_clamp(slice);
+        wait_quiet(COUNTER_LAG);
+        fork
+          reg_write(slice_status_register(slice), 32'h0000_0001, completed);
+          begin
+            @(posedge reg_req);
+            repeat (step) @(posedge reg_clk);
+            register_reset(REGISTER_RESET_CYCLES);
+          end
+        join
+        read_clamped(slice, flag, forced);
+        if (completed && forced != 0) fail("CLAMPED not decided after a completed clear");
+        if (!flag) model.clear_clamped(slice, model.now);
+        if (step % 2 == 1) begin
+          current_case = $sformatf("CLAMPED clamp between the read and the repeated clear, step %0d", step);
+          send_clamp(slice);
+          wait_quiet(COUNTER_LAG);
+          read_clamped(slice, flag, forced);
+          if (forced != 1) fail("the read checks do not require the flag set");
+        end
+        current_case = $sformatf("CLAMPED clear repeated after reg_rst_n in cycle %0d", step);
+        clear_clamped(slice);
+        read_clamped(slice, flag, forced);
+        if (forced != 0) fail("CLAMPED not decided after the repeated clear");
+      end
+
+      current_case = "CLAMPED clear in the first cycle after reg_rst_n";
+      set_clamped('{1, 2});
+      register_reset(REGISTER_RESET_CYCLES);
+      clear_clamped(1);
+      read_all_clamped();
+    endtask
+
     task test_reset_core();
       bit completed;
       generator_setup(0, 31);
@@ -2374,6 +2760,7 @@
       for (int instrument = 0; instrument < 8; instrument++) configure_instrument(instrument, 7, 0, 200);
       current_case = "traffic after the sweep";
       traffic(300);
+      clear_core_reset('{0, 3, 6});
       finish_run();
     endtask
 
@@ -2435,6 +2822,7 @@
       generator_on = 0;
       wait_feed_idle();
       strict_rate = 0;
+      clear_register_reset(access_length + 4);
       finish_run();
     endtask
 
@@ -2522,6 +2910,28 @@
       wait_init();
       configure_instrument(9, 7, 0, 200);
       traffic(200);
+
+      // the clear of slice 2 comes in the first reg_clk cycle after reg_rst_n
+      current_case = "CLAMPED clear with both resets";
+      wait_quiet(8);
+      set_clamped('{1, 2});
+      fork
+        reg_write(slice_status_register(1), 32'h0000_0001, completed);
+        begin
+          @(posedge reg_req);
+          repeat (random_between(0, access_length)) @(posedge reg_clk);
+          fork
+            both_reset();
+            begin
+              @(posedge reg_rst_n);
+              clear_clamped(2);
+            end
+          join
+        end
+      join
+      read_all_clamped();
+      wait_init();
+      set_clamped('{1, 2});
       finish_run();
     endtask
 
@@ -2627,8 +3037,8 @@
       send(add_word(231, 29, ASK, 25, 1));
       wait_quiet(8);
 
-      // CLAMPED ignores writes, survives reg_rst_n and is cleared by rst_n,
-      // each read in the first cycle after the reset
+      // CLAMPED ignores writes with data bit 0 clear, survives reg_rst_n and
+      // is cleared by rst_n, each read in the first cycle after the reset
       current_case = "CLAMPED through writes and resets";
       set_clamped('{1, 3});
       write_register(slice_status_register(1), 32'h0000_0000);
@@ -2647,6 +3057,8 @@
       both_reset();
       reg_read(slice_status_register(2));
       wait_init();
+      clear_cases();
+      clear_traffic(16);
       finish_run();
     endtask
 
--- /dev/null
+++ b/tb/obe_clear_check.sv
@@ -0,0 +1,71 @@
+// Next-state checker of CLAMPED, bound into each slice's registers
+
+// The flag at an edge is judged against the reset, clamp and clear sampled at
+// the edge before, and a clamp in the clear's cycle must leave it set.
+module obe_clear_check (
+  input logic clk,
+  input logic reset,
+  input logic clamp,
+  input logic clear,
+  input logic flag
+);
+
+  bit reset_seen = 0;
+  logic reset_q;
+  logic clamp_q;
+  logic clear_q;
+  logic flag_q;
+  longint cycle = 0;
+  longint clamps = 0;
+  longint clears = 0;
+  longint clamp_before = 0;
+  longint clamp_with = 0;
+  longint clamp_after = 0;
+
+  always @(posedge clk) begin
+    cycle++;
+    if (reset_seen) begin
+      if (reset_q) begin
+        if (flag !== 1'b0) $error("CLAMPED %b after a cycle in reset, 0 expected, cycle %0d", flag, cycle);
+      end else if (clamp_q) begin
+        if (flag !== 1'b1) begin
+          $error("CLAMPED %b after a clamp%s, 1 expected, cycle %0d", flag, clear_q ? " in the clear's cycle" : "",
+                 cycle);
+        end
+      end else if (clear_q) begin
+        if (flag !== 1'b0) $error("CLAMPED %b after a clear with no clamp, 0 expected, cycle %0d", flag, cycle);
+      end else if (flag !== flag_q) begin
+        $error("CLAMPED went from %b to %b with no clamp, clear or reset, cycle %0d", flag_q, flag, cycle);
+      end
+
+      // hits, outside reset
+      if (!reset) begin
+        if (clamp) clamps++;
+        if (clear) clears++;
+        if (clamp && clear) clamp_with++;
+        if (clear && !reset_q && clamp_q) clamp_before++;
+        if (clamp && !reset_q && clear_q) clamp_after++;
+      end
+    end
+
+    if (reset) reset_seen = 1;
+    reset_q = reset;
+    clamp_q = clamp;
+    clear_q = clear;
+    flag_q = flag;
+  end
+
+  final begin
+    $write("CLEAR %m: clamp a cycle before the clear %0d, in its cycle %0d, ", clamp_before, clamp_with);
+    $display("a cycle after it %0d, of %0d clears and %0d clamps", clamp_after, clears, clamps);
+  end
+
+endmodule
+
+bind obe_slice_cfg obe_clear_check u_clear_check (
+  .clk(clk),
+  .reset(reset),
+  .clamp(clamp),
+  .clear(clamped_clear),
+  .flag(clamped)
+);
