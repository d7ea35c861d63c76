Critical-first event arbitration of the ECO revision

--- a/rtl/pmu_event_queue.sv
+++ b/rtl/pmu_event_queue.sv
@@ -1,5 +1,6 @@
 // Each bank writes its events into a 2-deep FIFO here, and a round-robin arbiter moves
-// one head a cycle into the output register that drives ev_valid and ev_data. A credit pulse
+// one head a cycle into the output register that drives ev_valid and ev_data. Heads with the
+// critical bit set go first, in a round-robin of their own with its own pointer. A credit pulse
 // goes back to the bank one cycle after each pop. The winner is computed from flops only, so
 // the late ev_ready does nothing but enable the load.
 module pmu_event_queue
@@ -20,6 +21,7 @@
 
   localparam int POINTER_WIDTH = 4;
   localparam int COUNT_WIDTH = 2;
+  localparam int EVENT_CRITICAL_BIT = 12;
 
   // bank FIFOs
   logic [NUM_BANKS-1:0]                  fifo_pop;
@@ -73,8 +75,28 @@
     assign fifo_head[bank] = slot[read_pointer];
   end
 
-  // round-robin winner from flops
+  // critical heads first
+  // Both groups share one masked-first selection. Its inputs are switched to the critical
+  // heads and their own pointer whenever one is ready, which costs far less than a second
+  // selection.
   logic [POINTER_WIDTH-1:0] pointer;
+  logic [POINTER_WIDTH-1:0] critical_pointer;
+  logic [NUM_BANKS-1:0]     critical_ready;
+  logic                     critical;
+  logic [NUM_BANKS-1:0]     candidate;
+  logic [POINTER_WIDTH-1:0] start;
+
+  always_comb begin
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      critical_ready[bank] = fifo_ready[bank] & fifo_head[bank][EVENT_CRITICAL_BIT];
+    end
+  end
+
+  assign critical = critical_ready != '0;
+  assign candidate = critical ? critical_ready : fifo_ready;
+  assign start = critical ? critical_pointer : pointer;
+
+  // round-robin winner from flops
   logic [NUM_BANKS-1:0]     upper_mask;
   logic [NUM_BANKS-1:0]     upper_ready;
   logic [NUM_BANKS-1:0]     upper_first;
@@ -85,16 +107,16 @@
 
   always_comb begin
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
-      upper_mask[bank] = POINTER_WIDTH'(bank) >= pointer;
+      upper_mask[bank] = POINTER_WIDTH'(bank) >= start;
     end
   end
 
-  assign upper_ready = fifo_ready & upper_mask;
+  assign upper_ready = candidate & upper_mask;
 
   always_comb begin
     for (int bank = 0; bank < NUM_BANKS; bank++) begin
       upper_first[bank] = upper_ready[bank] & ~|(upper_ready & ((NUM_BANKS'(1) << bank) - 1'b1));
-      ready_first[bank] = fifo_ready[bank] & ~|(fifo_ready & ((NUM_BANKS'(1) << bank) - 1'b1));
+      ready_first[bank] = candidate[bank] & ~|(candidate & ((NUM_BANKS'(1) << bank) - 1'b1));
     end
   end
 
@@ -122,11 +144,19 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pointer <= '0;
-    end else if (take) begin
+    end else if (take & ~critical) begin
       pointer <= next_pointer;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      critical_pointer <= '0;
+    end else if (take & critical) begin
+      critical_pointer <= next_pointer;
+    end
+  end
+
   // output register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
