--- a/rtl/pb_counters.sv
+++ b/rtl/pb_counters.sv
@@ -15,6 +15,7 @@
 );
 
   logic [3:0] double_free_count;
+  logic       drops_full;           // DROPS has reached 0xFFFF
 
   always_comb begin
     double_free_count = '0;
@@ -29,9 +30,11 @@
       drops <= '0;
       double_frees <= '0;
       discards <= '0;
+      drops_full <= 1'b0;
     end else begin
       frame_errors <= frame_errors + {15'd0, frame_error};
-      drops <= drops + {15'd0, drop};
+      drops <= drops + {15'd0, drop && !drops_full};
+      drops_full <= drops_full || drops == 16'hFFFF || (drops == 16'hFFFE && drop);
       double_frees <= double_frees + {12'd0, double_free_count};
       discards <= discards + {15'd0, discard};
     end
