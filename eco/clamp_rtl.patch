--- a/rtl/obe_level_pipe.sv
+++ b/rtl/obe_level_pipe.sv
@@ -13,10 +13,7 @@
   input  logic                  scan_en,
 
   input  logic                  head_valid,
-  // The operation kind does not change the level in this revision.
-  /* verilator lint_off UNUSEDSIGNAL */
   input  op_t                   head_op,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [1:0]            head_class,
   input  logic                  reserve_ok,
   output logic                  pop,
@@ -30,6 +27,7 @@
 
   output logic                  init_busy,
   output logic                  overflow,
+  output logic                  clamp,
 
   output logic                  eval_valid,
   output logic [2:0]            eval_instrument,
@@ -76,6 +74,7 @@
   logic [1:0]            look_action;
   logic [POS_W-1:0]      look_position;
   logic                  look_prefetch;
+  logic                  look_execute;
   logic                  look_forward_one;
   logic                  look_forward_two;
   logic [2*SLICE_INSTRUMENTS-1:0] look_half;
@@ -96,6 +95,7 @@
   logic [1:0]            acc_action;
   logic [POS_W-1:0]      acc_position;
   logic                  acc_prefetch;
+  logic                  acc_clamp;
   logic [HELD-1:0]       acc_held_valid;
   logic                  acc_bid_present;
   logic [TICK_W-1:0]     acc_best_bid;
@@ -293,6 +293,7 @@
     look_action <= action;
     look_position <= position;
     look_prefetch <= prefetch;
+    look_execute <= head_op.kind == OP_EXECUTE;
     look_forward_one <= prefetch ? look_valid && look_row == row && look_tick == beyond_tick : one_ahead;
     look_forward_two <= prefetch ? acc_valid && acc_row == row && acc_tick == beyond_tick : two_ahead;
     for (int half = 0; half < 2 * SLICE_INSTRUMENTS; half++) begin
@@ -318,6 +319,7 @@
   logic [COUNT_W:0]     count_sum;
   logic [QTY_W+1:0]     qty_sum;
   logic                 empties;
+  logic                 below_zero;
   logic [31:0]          result;
 
   // read data of the operation's own half word, selected one-hot to keep the loop short
@@ -344,8 +346,10 @@
   assign empties = count_sum[COUNT_W-1:0] == '0;
 
   // A prefetching removal reads its replacement instead of its own level, so its
-  // result is simply zero.
-  assign result = (look_prefetch || empties) ? 32'd0 : {count_sum[COUNT_W-1:0], qty_sum[QTY_W-1:0]};
+  // result is simply zero. A quantity that would fall below zero is clamped to zero.
+  assign below_zero = qty_sum[QTY_W+1];
+  assign result = (look_prefetch || empties) ? 32'd0 :
+    {count_sum[COUNT_W-1:0], below_zero ? QTY_W'(0) : qty_sum[QTY_W-1:0]};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -365,6 +369,7 @@
     acc_action <= look_action;
     acc_position <= look_position;
     acc_prefetch <= look_prefetch;
+    acc_clamp <= look_execute && (look_prefetch || below_zero);
     acc_held_valid <= look_held_valid;
     acc_bid_present <= look_bid_present;
     acc_best_bid <= look_best_bid;
@@ -399,6 +404,9 @@
   assign removed_sum = {2'b00, old_quantity} + {acc_qty_delta[QTY_W], acc_qty_delta};
   assign overflow = acc_valid && (acc_overflow || (acc_prefetch && (removed_sum[QTY_W+1] || removed_sum[QTY_W])));
 
+  // an execute that clamps, with the sign of a prefetching removal taken here
+  assign clamp = acc_valid && acc_clamp && (!acc_prefetch || removed_sum[QTY_W+1]);
+
   assign map_write = acc_valid;
   assign map_row = acc_row;
   assign map_tick = acc_tick;
--- a/rtl/obe_slice.sv
+++ b/rtl/obe_slice.sv
@@ -86,6 +86,7 @@
 
   logic                       init_busy;
   logic                       overflow;
+  logic                       clamp;
   logic                       eval_valid;
   logic [2:0]                 eval_instrument;
   logic                       eval_bid_present;
@@ -159,6 +160,7 @@
     .head_occupied(head_occupied),
     .init_busy(init_busy),
     .overflow(overflow),
+    .clamp(clamp),
     .eval_valid(eval_valid),
     .eval_instrument(eval_instrument),
     .eval_bid_present(eval_bid_present),
@@ -221,6 +223,7 @@
     .write_data(cfg_wdata_q),
     .read_data(cfg_read_data),
     .overflow(overflow),
+    .clamp(clamp),
     .trig_enable(trig_enable),
     .spread_threshold(spread_threshold),
     .imbalance_threshold(imbalance_threshold)
--- a/rtl/obe_slice_cfg.sv
+++ b/rtl/obe_slice_cfg.sv
@@ -15,12 +15,14 @@
   output logic [31:0]                        read_data,
 
   input  logic                               overflow,
+  input  logic                               clamp,
 
   output logic [SLICE_INSTRUMENTS-1:0][2:0]  trig_enable,
   output logic [SLICE_INSTRUMENTS-1:0][6:0]  spread_threshold,
   output logic [SLICE_INSTRUMENTS-1:0][25:0] imbalance_threshold
 );
 
+  logic        clamped;
   logic [31:0] overflow_count;
   logic        instrument_space;
   logic [2:0]  instrument;
@@ -39,6 +41,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      clamped <= 1'b0;
+    end else if (clamp) begin
+      clamped <= 1'b1;
+    end
+  end
+
   // one gated register each, loaded from the write data or cleared by reset
   for (genvar index = 0; index < SLICE_INSTRUMENTS; index++) begin : g_instrument
     logic hit;
@@ -93,7 +103,9 @@
   always_comb begin
     read_data = '0;
     if (access && !write) begin
-      if (address == CFG_OVERFLOW_COUNT) begin
+      if (address == CFG_SLICE_STATUS) begin
+        read_data = {31'd0, clamped};
+      end else if (address == CFG_OVERFLOW_COUNT) begin
         read_data = overflow_count;
       end else if (instrument_space) begin
         case (field)
