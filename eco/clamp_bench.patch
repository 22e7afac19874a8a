--- a/model/obe_ref.sv
+++ b/model/obe_ref.sv
@@ -67,6 +67,10 @@
     return 12'((slice + 1) * 256 + 1);
   endfunction
 
+  function automatic logic [11:0] slice_status_register(int slice);
+    return 12'((slice + 1) * 256);
+  endfunction
+
   class obe_model;
 
     // order table
@@ -91,6 +95,7 @@
     bit [31:0] live_add_errors;
     bit [31:0] empty_slot_errors;
     bit [31:0] overflow_count[SLICES];
+    bit clamped[SLICES];
 
     function new();
       reset();
@@ -122,7 +127,10 @@
       range_errors = 0;
       live_add_errors = 0;
       empty_slot_errors = 0;
-      foreach (overflow_count[slice]) overflow_count[slice] = 0;
+      foreach (overflow_count[slice]) begin
+        overflow_count[slice] = 0;
+        clamped[slice] = 0;
+      end
     endfunction
 
     // range check by type
@@ -150,13 +158,18 @@
       return int'(word[33:32]);
     endfunction
 
-    // level operation
-    function void level_operation(int instrument, int side, int tick, longint quantity_change, int count_change);
+    // level operation, with a quantity below zero clamped and still counted
+    function void level_operation(int instrument, int side, int tick, longint quantity_change, int count_change,
+                                  bit execute);
       longint quantity_sum = level_quantity[instrument][side][tick] + quantity_change;
       int count_sum = level_count[instrument][side][tick] + count_change;
       if (quantity_sum < 0 || quantity_sum > QTY_LIMIT || count_sum < 0 || count_sum > 255) begin
         overflow_count[instrument / 8]++;
       end
+      if (quantity_sum < 0) begin
+        quantity_sum = 0;
+        if (execute) clamped[instrument / 8] = 1;
+      end
       level_count[instrument][side][tick] = count_sum & 255;
       level_quantity[instrument][side][tick] = quantity_sum & QTY_LIMIT;
       if (level_count[instrument][side][tick] == 0) level_quantity[instrument][side][tick] = 0;
@@ -291,7 +304,7 @@
       instrument = order_instrument[slot];
       side = order_side[slot];
       tick = order_tick[slot];
-      level_operation(instrument, side, tick, quantity_change, count_change);
+      level_operation(instrument, side, tick, quantity_change, count_change, message.msg_type == TYPE_EXECUTE);
       return evaluate(instrument, longint'(message.sequence_number), record);
     endfunction
 
@@ -312,6 +325,7 @@
       if (address[11:8] > SLICES) return 0;
       slice = int'(address[11:8]) - 1;
       offset = int'(address[7:0]);
+      if (offset == 0) return {31'b0, clamped[slice]};
       if (offset == 1) return overflow_count[slice];
       if (offset < 16 || offset >= 48) return 0;
       instrument = slice * 8 + (offset - 16) / 4;
@@ -342,6 +356,10 @@
       return address[11:8] <= SLICES && address[7:0] == 1;
     endfunction
 
+    function bit is_slice_status(logic [11:0] address);
+      return address[11:8] != 0 && address[11:8] <= SLICES && address[7:0] == 0;
+    endfunction
+
     // queries for the traffic generators
     function bit live(int slot);
       return order_live[slot];
--- a/tb/obe_tb.sv
+++ b/tb/obe_tb.sv
@@ -63,8 +63,9 @@
   // acknowledge seen this long after rst_n fell may have risen before it
   localparam real ACK_GRACE_NS = 4.0;
 
-  // counters lag the model by the pipeline depth
+  // counters and CLAMPED flags lag the model by the pipeline depth
   localparam int COUNTER_LAG = 48;
+  localparam int TRACKED_VALUES = 11;
 
   // run settings
   string test_name = "workload";
@@ -166,7 +167,7 @@
   longint records_seen = 0;
   expected_t expected_records[4][$];
   longint tag_record_cycle[int];
-  bit [6:0][31:0] counter_history[128] = '{default: '0};
+  bit [TRACKED_VALUES-1:0][31:0] counter_history[128] = '{default: '0};
 
   function automatic int expected_count();
     return expected_records[0].size() + expected_records[1].size() + expected_records[2].size() +
@@ -178,7 +179,8 @@
       0: return model.range_errors;
       1: return model.live_add_errors;
       2: return model.empty_slot_errors;
-      default: return model.overflow_count[index - 3];
+      3, 4, 5, 6: return model.overflow_count[index - 3];
+      default: return {31'b0, model.clamped[index - 7]};
     endcase
   endfunction
 
@@ -320,8 +322,7 @@
 
   always @(posedge clk) begin : core_side
     cycle++;
-    counter_history[cycle % 128] = {counter_now(6), counter_now(5), counter_now(4), counter_now(3), counter_now(2),
-                                   counter_now(1), counter_now(0)};
+    for (int index = 0; index < TRACKED_VALUES; index++) counter_history[cycle % 128][index] = counter_now(index);
     if (cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
       $display("BENCH FAIL");
@@ -363,7 +364,7 @@
     int core_resets_at_ack;
     int init_at_request;
     int init_at_ack;
-    bit [6:0][31:0] counter_floor;
+    bit [TRACKED_VALUES-1:0][31:0] counter_floor;
     bit [31:0] prior;
     int length;
   } access_t;
@@ -384,6 +385,7 @@
 
   function automatic int counter_index(logic [11:0] address);
     if (address[11:8] == 0) return int'(address[7:0]) - 1;
+    if (address[7:0] == 0) return 7 + int'(address[11:8]) - 1;
     return 3 + int'(address[11:8]) - 1;
   endfunction
 
@@ -569,7 +571,7 @@
       access.core_resets_at_request = core_resets;
       access.init_at_request = init_state();
       access.prior = model.read_register(address, 0);
-      for (int index = 0; index < 7; index++) begin
+      for (int index = 0; index < TRACKED_VALUES; index++) begin
         access.counter_floor[index] = cycle - COUNTER_LAG <= core_reset_cycle ? 0 :
                                       counter_history[(cycle - COUNTER_LAG) % 128][index];
       end
@@ -638,7 +640,7 @@
           fail($sformatf("STATUS reads %h, INIT_BUSY expected %s", value,
                          allow_one ? (allow_zero ? "either" : "1") : "0"));
         end
-      end else if (model.is_counter(address)) begin
+      end else if (model.is_counter(address) || model.is_slice_status(address)) begin
         index = counter_index(address);
         ceiling = counter_now(index);
         floor = access.counter_floor[index];
@@ -647,7 +649,8 @@
           if (access.prior > ceiling) ceiling = access.prior;
         end
         if (value < floor || value > ceiling) begin
-          fail($sformatf("counter %h reads %0d, expected %0d to %0d", address, value, floor, ceiling));
+          fail($sformatf("%s %h reads %0d, expected %0d to %0d", model.is_counter(address) ? "counter" : "SLICE_STATUS",
+                         address, value, floor, ceiling));
         end
       end else begin
         expected = model.read_register(address, 0);
@@ -705,11 +708,32 @@
       end
     endtask
 
+    // Two orders on bid tick 3 of instrument 8s+7, below every tick that the
+    // generator uses, and an execute of the first beyond the level, so that
+    // CLAMPED of each listed slice is set whatever the traffic did.
+    task set_clamped(int slices[$]);
+      int instrument;
+      int slot;
+      foreach (slices[index]) begin
+        instrument = 8 * slices[index] + 7;
+        slot = 7900 + 4 * slices[index];
+        send(add_word(slot, instrument, BID, 3, 30));
+        send(add_word(slot + 1, instrument, BID, 3, 20));
+        send(execute_word(slot, 80));
+        send(delete_word(slot + 1));
+      end
+      wait_quiet(COUNTER_LAG);
+      check_counters();
+    endtask
+
     task check_counters();
       reg_read(12'h001);
       reg_read(12'h002);
       reg_read(12'h003);
-      for (int slice = 0; slice < SLICES; slice++) reg_read(overflow_register(slice));
+      for (int slice = 0; slice < SLICES; slice++) begin
+        reg_read(overflow_register(slice));
+        reg_read(slice_status_register(slice));
+      end
     endtask
 
     // ---------------------------------------------------------------------------
@@ -1001,6 +1025,244 @@
     endtask
 
     // ---------------------------------------------------------------------------
+    // Clamp of the ECO revision
+
+    // the model against the worked numbers of a case
+    task expect_level(int instrument, int side, int tick, longint quantity, int orders);
+      longint held_quantity;
+      int held_orders;
+      wait_feed_idle();
+      held_quantity = model.level_quantity[instrument][side][tick];
+      held_orders = model.level_count[instrument][side][tick];
+      if (held_quantity != quantity || held_orders != orders) begin
+        fail($sformatf("model holds {%0d, %0d} at instrument %0d side %0d tick %0d, the case expects {%0d, %0d}",
+                       held_quantity, held_orders, instrument, side, tick, quantity, orders));
+      end
+    endtask
+
+    task expect_clamped(int slice, bit flag);
+      wait_feed_idle();
+      if (model.clamped[slice] != flag) begin
+        fail($sformatf("model has CLAMPED %0d in slice %0d, the case expects %0d", model.clamped[slice], slice, flag));
+      end
+    endtask
+
+    task read_counters();
+      wait_quiet(COUNTER_LAG);
+      check_counters();
+    endtask
+
+    // one order on every tick from first to last, quantity base plus the tick
+    function void send_book(int instrument, int side, int first, int last, int reference, int base);
+      int tick;
+      for (int step = 0; step <= (first > last ? first - last : last - first); step++) begin
+        tick = first > last ? first - step : first + step;
+        send(add_word(reference + step, instrument, side, tick, base + tick));
+      end
+    endfunction
+
+    task show_only(int instrument);
+      wait_quiet(8);
+      configure_instrument(instrument, 1, 0, 0);
+    endtask
+
+    // Every CLAMPED flag is still clear when the first execute below zero
+    // reaches its slice: slice 0 on a visible level that keeps orders, slice 1
+    // on a level behind the best four that empties, slice 2 on one behind the
+    // best four that keeps orders, and slice 3 on the best level of a full
+    // list, which fetches a replacement. Reveals show the levels, and counter
+    // reads show CLAMPED and OVERFLOW_COUNT.
+    task clamp_cases();
+      current_case = "clamp, exact executes and clamps by modify and delete leave CLAMPED clear";
+      show_only(1);
+      send(add_word(5000, 1, BID, 50, 40));
+      send(execute_word(5000, 40));
+      expect_level(1, BID, 50, 0, 0);
+      send_reveal(1, ASK);
+      send(add_word(5001, 1, BID, 50, 16777215));
+      send(add_word(5002, 1, BID, 50, 10));
+      expect_level(1, BID, 50, 9, 2);
+      send_reveal(1, ASK);
+      send(modify_word(5002, 1));
+      expect_level(1, BID, 50, 0, 2);
+      send_reveal(1, ASK);
+      send(modify_word(5001, 16777214));
+      expect_level(1, BID, 50, 0, 2);
+      send(add_word(5003, 1, BID, 50, 6));
+      send(execute_word(5003, 2));
+      send(execute_word(5002, 1));
+      expect_level(1, BID, 50, 3, 2);
+      send_reveal(1, ASK);
+      send(delete_word(5001));
+      expect_level(1, BID, 50, 0, 1);
+      send_reveal(1, ASK);
+      send(delete_word(5003));
+      expect_level(1, BID, 50, 0, 0);
+      send(add_word(5010, 1, BID, 52, 30));
+      send(add_word(5011, 1, BID, 52, 20));
+      send(execute_word(5010, 45));
+      expect_level(1, BID, 52, 5, 1);
+      send_reveal(1, ASK);
+      send(delete_word(5011));
+      expect_level(1, BID, 52, 0, 0);
+      expect_clamped(0, 0);
+      read_counters();
+
+      current_case = "clamp, orders of 10, 5 and 5 at one level, an execute of 25, then deletes";
+      show_only(2);
+      send(add_word(5004, 2, BID, 60, 10));
+      send(add_word(5005, 2, BID, 60, 5));
+      send(add_word(5006, 2, BID, 60, 5));
+      expect_level(2, BID, 60, 20, 3);
+      send_reveal(2, ASK);
+      send(execute_word(5004, 25));
+      expect_level(2, BID, 60, 0, 2);
+      expect_clamped(0, 1);
+      send_reveal(2, ASK);
+      read_counters();
+      send(delete_word(5005));
+      expect_level(2, BID, 60, 0, 1);
+      send_reveal(2, ASK);
+      read_counters();
+      send(delete_word(5006));
+      expect_level(2, BID, 60, 0, 0);
+      send_reveal(2, ASK);
+      read_counters();
+
+      current_case = "clamp, a modify below zero after a clamp";
+      send(add_word(5008, 2, BID, 61, 30));
+      send(add_word(5009, 2, BID, 61, 20));
+      send(execute_word(5008, 60));
+      expect_level(2, BID, 61, 0, 1);
+      send(modify_word(5009, 15));
+      expect_level(2, BID, 61, 0, 1);
+      send_reveal(2, ASK);
+      send(modify_word(5009, 25));
+      expect_level(2, BID, 61, 10, 1);
+      send_reveal(2, ASK);
+      send(delete_word(5009));
+      expect_level(2, BID, 61, 0, 0);
+      read_counters();
+
+      // one word a cycle, so that the clamped results are forwarded
+      current_case = "clamp, the example at full rate";
+      send(add_word(5012, 2, BID, 62, 10));
+      send(add_word(5013, 2, BID, 62, 5));
+      send(add_word(5014, 2, BID, 62, 5));
+      send(execute_word(5012, 25));
+      send(delete_word(5013));
+      send(add_word(5015, 2, BID, 62, 7));
+      send_reveal(2, ASK);
+      send(delete_word(5014));
+      send(delete_word(5015));
+      send_reveal(2, ASK);
+      expect_level(2, BID, 62, 0, 0);
+
+      current_case = "clamp, the example on the ask side, then a bid on the same tick kept whole";
+      show_only(3);
+      send(add_word(5016, 3, ASK, 70, 10));
+      send(add_word(5017, 3, ASK, 70, 5));
+      send(add_word(5018, 3, ASK, 70, 5));
+      send(execute_word(5016, 25));
+      send_reveal(3, BID);
+      send(delete_word(5017));
+      send_reveal(3, BID);
+      send(delete_word(5018));
+      expect_level(3, ASK, 70, 0, 0);
+      send(add_word(5019, 3, BID, 70, 33));
+      send(add_word(5020, 3, ASK, 70, 10));
+      send(add_word(5021, 3, ASK, 70, 5));
+      send(execute_word(5020, 16));
+      expect_level(3, ASK, 70, 0, 1);
+      send(delete_word(5021));
+      expect_level(3, BID, 70, 33, 1);
+      send_reveal(3, ASK);
+      send(delete_word(5019));
+
+      current_case = "clamp, an execute below zero that empties a level behind the best four";
+      show_only(12);
+      send_book(12, BID, 90, 85, 5200, 2000);
+      send(execute_word(5205, 2086));
+      expect_level(12, BID, 85, 0, 0);
+      expect_clamped(1, 1);
+      read_counters();
+      for (int slot = 5200; slot < 5204; slot++) send(delete_word(slot));
+      send_reveal(12, ASK);
+      clear_instrument(12);
+
+      current_case = "clamp, executes on a level behind the best four that keeps orders";
+      show_only(17);
+      send_book(17, BID, 100, 95, 5100, 1000);
+      send(add_word(5106, 17, BID, 95, 20));
+      send(execute_word(5106, 20));
+      send(execute_word(5105, 1095));
+      expect_level(17, BID, 95, 0, 0);
+      expect_clamped(2, 0);
+      read_counters();
+      send(add_word(5107, 17, BID, 96, 4));
+      send(execute_word(5104, 1200));
+      expect_level(17, BID, 96, 0, 1);
+      expect_clamped(2, 1);
+      send_reveal(17, ASK);
+      read_counters();
+      send(delete_word(5100));
+      send(delete_word(5101));
+      send_reveal(17, ASK);
+      send(delete_word(5102));
+      send(delete_word(5103));
+      send_reveal(17, ASK);
+      send(delete_word(5107));
+      expect_level(17, BID, 96, 0, 0);
+      send_reveal(17, ASK);
+
+      current_case = "clamp, executes that empty the best ask of a full list";
+      show_only(27);
+      send_book(27, ASK, 20, 26, 5300, 3000);
+      send(execute_word(5300, 3020));
+      expect_level(27, ASK, 20, 0, 0);
+      expect_clamped(3, 0);
+      send_reveal(27, BID);
+      read_counters();
+      send(execute_word(5301, 3100));
+      expect_level(27, ASK, 21, 0, 0);
+      expect_clamped(3, 1);
+      send_reveal(27, BID);
+      read_counters();
+      send(execute_word(5302, 4000));
+      send(execute_word(5303, 3023));
+      send(delete_word(5304));
+      send_reveal(27, BID);
+      send(add_word(5307, 27, ASK, 30, 10));
+      send(add_word(5308, 27, ASK, 30, 5));
+      send(execute_word(5307, 16));
+      expect_level(27, ASK, 30, 0, 1);
+      send_reveal(27, BID);
+      clear_instrument(27);
+
+      current_case = "clamp, CLAMPED stays set through traffic in every slice";
+      send_book(5, BID, 40, 47, 5400, 100);
+      send_book(12, ASK, 40, 47, 5410, 100);
+      send_book(21, BID, 40, 47, 5420, 100);
+      send_book(29, ASK, 40, 47, 5430, 100);
+      send(execute_word(5400, 140));
+      send(modify_word(5411, 5));
+      send(delete_word(5422));
+      send(execute_word(5433, 10));
+      send(execute_word(5403, 200));
+      clear_instrument(5);
+      clear_instrument(12);
+      clear_instrument(21);
+      clear_instrument(29);
+      read_counters();
+      clear_instrument(1);
+      clear_instrument(2);
+      clear_instrument(3);
+      clear_instrument(17);
+      wait_quiet(8);
+      configure_instrument(12, 0, 0, 0);
+    endtask
+
+    // ---------------------------------------------------------------------------
     // Runs
 
     task configure_all(int first, int last);
@@ -1032,6 +1294,7 @@
         wait_cycles(random_between(300, 900));
         reg_read(12'h001 + 12'(random_below(3)));
         reg_read(overflow_register(random_below(4)));
+        reg_read(slice_status_register(int'(generated % 4)));
       end
       while (generated < 4000) @(posedge clk);
       generator_on = 0;
@@ -1821,6 +2084,7 @@
         end
         wait_init();
       join
+      clamp_cases();
 
       current_case = "quantity wraps at 2^24";
       send(add_word(6144, 8, BID, 50, 8388608));
@@ -2037,6 +2301,7 @@
       reg_read(12'h000);
       reg_read(12'h001);
       reg_read(overflow_register(instrument / 8));
+      reg_read(slice_status_register(instrument / 8));
     endtask
 
     // rst_n asserted in each reg_clk cycle of a register write
@@ -2089,6 +2354,7 @@
 
       // records backed up, then a reset with an access in the first cycle after
       current_case = "rst_n with records backed up";
+      set_clamped('{0, 1, 2, 3});
       ready_mode = READY_LOW;
       generator_on = 1;
       wait_cycles(random_between(100, 200));
@@ -2131,6 +2397,8 @@
         wait_init();
       join
       wait_quiet(4);
+      current_case = "CLAMPED set before the register resets";
+      set_clamped('{3});
       generator_on = 1;
       strict_rate = 1;
       wait_cycles(200);
@@ -2160,6 +2428,9 @@
         reg_read(target);
         if (step % 3 == 0) reg_read(12'h001 + 12'(step / 3 % 3));
       end
+      current_case = "CLAMPED in the first cycle after reg_rst_n";
+      register_reset(REGISTER_RESET_CYCLES);
+      reg_read(slice_status_register(3));
       reg_read(12'h000);
       generator_on = 0;
       wait_feed_idle();
@@ -2184,6 +2455,7 @@
 
       // backed up, with a write in flight
       current_case = "both resets, backed up, write in flight";
+      set_clamped('{0, 1, 2, 3});
       ready_mode = READY_LOW;
       generator_on = 1;
       wait_cycles(random_between(60, 160));
@@ -2353,6 +2625,28 @@
       wait_quiet(8);
       send(modify_word(230, 302));
       send(add_word(231, 29, ASK, 25, 1));
+      wait_quiet(8);
+
+      // CLAMPED ignores writes, survives reg_rst_n and is cleared by rst_n,
+      // each read in the first cycle after the reset
+      current_case = "CLAMPED through writes and resets";
+      set_clamped('{1, 3});
+      write_register(slice_status_register(1), 32'h0000_0000);
+      write_register(slice_status_register(3), 32'hFFFF_FFFE);
+      write_register(slice_status_register(0), 32'hFFFF_FFFF);
+      write_register(slice_status_register(2), 32'h0000_0001);
+      check_counters();
+      register_reset(REGISTER_RESET_CYCLES);
+      reg_read(slice_status_register(1));
+      check_counters();
+      core_reset(CORE_RESET_CYCLES);
+      reg_read(slice_status_register(3));
+      check_counters();
+      wait_init();
+      set_clamped('{0, 2});
+      both_reset();
+      reg_read(slice_status_register(2));
+      wait_init();
       finish_run();
     endtask
 
