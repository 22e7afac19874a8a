--- a/rtl/obe_slice_cfg.sv
+++ b/rtl/obe_slice_cfg.sv
@@ -23,6 +23,7 @@
 );
 
   logic        clamped;
+  logic        clamped_clear;
   logic [31:0] overflow_count;
   logic        instrument_space;
   logic [2:0]  instrument;
@@ -41,11 +42,16 @@
     end
   end
 
+  // CLAMPED is write-one-to-clear, and a clamp in the clear's cycle wins
+  assign clamped_clear = access && write && address == CFG_SLICE_STATUS && write_data[0];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       clamped <= 1'b0;
     end else if (clamp) begin
       clamped <= 1'b1;
+    end else if (clamped_clear) begin
+      clamped <= 1'b0;
     end
   end
 
