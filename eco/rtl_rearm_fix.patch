--- a/rtl/fwt_window_ctrl.sv
+++ b/rtl/fwt_window_ctrl.sv
@@ -81,8 +81,12 @@
   end
 
   // SAMPLE ACCEPT
+  // A re-arm inside a window counts its samples at once, but holds their
+  // ring writes until the old window's last read has been issued, so that
+  // the window it reads stays whole.
   logic       valid_input;
   logic       accept;
+  logic       idle;
   logic [1:0] pack_slot;
   logic [9:0] pack_word;
   logic       word_complete;
@@ -101,7 +105,7 @@
       ring_word   <= 10'd0;
     end else begin
       valid_input <= smp_valid;
-      ring_accept <= accept;
+      ring_accept <= accept && (idle || window_begun);
       ring_slot   <= pack_slot;
       ring_word   <= pack_word;
       if (arm_local) begin
@@ -155,7 +159,6 @@
   logic               word_written;
   logic signed [15:0] margin;
   logic signed [11:0] pending;
-  logic               idle;
   logic               begin_window;
   logic [9:0]         prepare;
 
