--- a/tb/pb_model.sv
+++ b/tb/pb_model.sv
@@ -18,6 +18,7 @@
   localparam int DEFAULT_TAIL = 16;
   localparam int DEFAULT_ADMIT = 256;
   localparam int MAX_CHUNKS = 256;
+  localparam int DROPS_LIMIT = 'hFFFF;      // DROPS holds here, the other counters wrap
   localparam int TOTAL_CHUNKS = SLICES * CHUNKS;
   localparam int FREE_SETTLE = 16;          // clk cycles from a last beat until its frees are counted
 
@@ -389,7 +390,7 @@
       packets++;
       open_chunks = 0;
       if (decision == NO) begin
-        drops++;
+        count_drop();
         state = DROPPING;
         open = null;
         return;
@@ -409,6 +410,11 @@
       take(cluster, 1);
     endfunction
 
+    function void count_drop();
+      if (drops < DROPS_LIMIT)
+        drops++;
+    endfunction
+
     // INGRESS
     // One accepted beat, in the order the block accepted them.
     function void beat(int unsigned key, bit sop, bit eop, int bytes, int cluster);
@@ -476,7 +482,7 @@
         if (p.error)
           frame_errors++;
       end else begin
-        drops++;
+        count_drop();
         total_lo += p.chunks();
       end
     endfunction
--- a/tb/skate_pb_tb.sv
+++ b/tb/skate_pb_tb.sv
@@ -1548,7 +1548,7 @@
     logic [31:0] reset_values[16] = '{'hFF, 16, 256, 0, 0, 0, 0, 0, 256, 256, 256, 256, 256, 256, 256, 256};
     logic [11:0] unmapped[6] = '{'h040, 'h044, 'h080, 'h100, 'h7FC, 'hFFC};
     logic [11:0] counters[12];
-    limit_cycles = 30000;
+    limit_cycles = 100000;
 
     // reset values and unmapped reads
     for (int i = 0; i < 16; i++)
@@ -1665,6 +1665,58 @@
     probe("written settings");
     configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
     probe("default settings");
+
+    drops_limit();
+  endtask
+
+  // Single-beat packets for a disabled slice are dropped at one a cycle, so
+  // DROPS reaches its limit in about 62 us.
+  task automatic drops_limit();
+    int count = DROPS_LIMIT - 1 - model.drops;
+    longint from;
+
+    // one below the limit
+    configure(8'hDF, DEFAULT_TAIL, DEFAULT_ADMIT);
+    gathers(1);
+    for (int i = 0; i < count; i++)
+      send_beat(1, 1, 1, 5);
+    from = cycle;
+    while (!ingress_idle())
+      @(posedge clk);
+    $display("%0d drops in %0d cycles", count, cycle - from);
+    wait_quiet("DROPS below its limit");
+    check_counts("DROPS below its limit");
+    ahb_expect(REG_DROPS, 32'hFFFE, "DROPS below its limit");
+
+    // The first drop of this burst reaches the limit and the rest follow in
+    // the next cycles. The burst must be taken back to back, or a count that
+    // saturates a cycle late would go unseen.
+    write_window_start();
+    for (int i = 0; i < 8; i++)
+      send_beat(1, 1, 1, 5);
+    wait_quiet("DROPS at its limit");
+    void'(write_window_stop());
+    if (write_count != 8 || write_last - write_first != 7)
+      fail($sformatf("burst across the DROPS limit took %0d beats in %0d cycles", write_count,
+                     write_last - write_first + 1));
+    check_counts("DROPS at its limit");
+    ahb_expect(REG_DROPS, 32'hFFFF, "DROPS at its limit");
+
+    // past it, with other traffic and counters moving
+    send_packet(2, 200);
+    for (int i = 0; i < 300; i++)
+      send_beat(1, 1, 1, 5);
+    send_beat(0, 1, 7, 2);
+    send_beat(1, 0, 64, 3);
+    send_beat(0, 1, 0, 3);
+    drain("DROPS past its limit");
+    ahb_expect(REG_DROPS, 32'hFFFF, "DROPS past its limit");
+
+    // cleared by rst_n alone
+    core_reset(8);
+    wait_ports("DROPS cleared");
+    check_counts("DROPS cleared");
+    configure(DEFAULT_ENABLE, DEFAULT_TAIL, DEFAULT_ADMIT);
   endtask
 
   // RESETS
