deliberate test bug: the fix writes the ring at once on a re-arm inside a window, as 1.0 to 1.2 do.
It plants case D1 of the design review into the fix's RTL patch.

--- a/eco/rtl_rearm_fix.patch
+++ b/eco/rtl_rearm_fix.patch
@@ -18,7 +18,7 @@
      end else begin
        valid_input <= smp_valid;
 -      ring_accept <= accept;
-+      ring_accept <= accept && (idle || window_begun);
++      ring_accept <= accept;
        ring_slot   <= pack_slot;
        ring_word   <= pack_word;
        if (arm_local) begin
