Critical-first event arbitration of the ECO revision

--- a/rtl/pmu_event_queue.sv
+++ b/rtl/pmu_event_queue.sv
@@ -1,7 +1,9 @@
 // Each bank writes its events into a 2-deep FIFO here, and a round-robin arbiter moves
-// one head a cycle into the output register that drives ev_valid and ev_data. A credit pulse
-// goes back to the bank one cycle after each pop. The winner is computed from flops only, so
-// the late ev_ready does nothing but enable the load.
+// one head a cycle into the output register that drives ev_valid and ev_data. Critical events
+// go first: one written behind a lone normal event takes the head, and the banks with a
+// critical head are served in a round-robin of their own with a second pointer. A credit
+// pulse goes back to the bank one cycle after each pop. The winner is computed from flops
+// only, so the late ev_ready does nothing but enable the load.
 module pmu_event_queue
   import pmu_pkg::*;
 (
@@ -20,11 +22,13 @@
 
   localparam int POINTER_WIDTH = 4;
   localparam int COUNT_WIDTH = 2;
+  localparam int EVENT_CRITICAL_BIT = 12;
 
   // bank FIFOs
   logic [NUM_BANKS-1:0]                  fifo_pop;
   logic [NUM_BANKS-1:0]                  fifo_ready;
   logic [NUM_BANKS-1:0][EVENT_WIDTH-1:0] fifo_head;
+  logic [NUM_BANKS-1:0]                  fifo_critical;
 
   for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_fifo
     logic [EVENT_FIFO_DEPTH-1:0][EVENT_WIDTH-1:0] slot;
@@ -57,6 +61,16 @@
       assign slot[entry] = stored;
     end
 
+    // critical event behind a normal head
+    // We swap the order by the pointers alone: the read pointer moves to the new event's
+    // slot. The write pointer then points at the head's slot, full, or at the slot that the
+    // old head frees when it leaves in the same cycle. A push finds at most one event here,
+    // because the bank holds a credit for each free slot.
+    logic swap;
+
+    assign swap = event_push[bank] & event_data[bank][EVENT_CRITICAL_BIT] & fifo_ready[bank]
+                & ~fifo_head[bank][EVENT_CRITICAL_BIT];
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         count <= '0;
@@ -64,17 +78,36 @@
         read_pointer <= 1'b0;
       end else begin
         count <= count + COUNT_WIDTH'(event_push[bank]) - COUNT_WIDTH'(fifo_pop[bank]);
-        write_pointer <= write_pointer ^ event_push[bank];
-        read_pointer <= read_pointer ^ fifo_pop[bank];
+        if (swap) begin
+          write_pointer <= ~(read_pointer ^ fifo_pop[bank]);
+          read_pointer <= ~read_pointer;
+        end else begin
+          write_pointer <= write_pointer ^ event_push[bank];
+          read_pointer <= read_pointer ^ fifo_pop[bank];
+        end
       end
     end
 
     assign fifo_ready[bank] = count != '0;
     assign fifo_head[bank] = slot[read_pointer];
+    assign fifo_critical[bank] = fifo_ready[bank] & fifo_head[bank][EVENT_CRITICAL_BIT];
   end
 
-  // round-robin winner from flops
+  // critical banks first
+  // Both groups share one masked-first selection. Its inputs are switched to the banks with
+  // a critical head and their own pointer whenever there is one, which costs far less than a
+  // second selection.
   logic [POINTER_WIDTH-1:0] pointer;
+  logic [POINTER_WIDTH-1:0] critical_pointer;
+  logic                     critical;
+  logic [NUM_BANKS-1:0]     candidate;
+  logic [POINTER_WIDTH-1:0] start;
+
+  assign critical = fifo_critical != '0;
+  assign candidate = critical ? fifo_critical : fifo_ready;
+  assign start = critical ? critical_pointer : pointer;
+
+  // round-robin winner from flops
   logic [NUM_BANKS-1:0]     upper_mask;
   logic [NUM_BANKS-1:0]     upper_ready;
   logic [NUM_BANKS-1:0]     upper_first;
@@ -85,16 +118,16 @@
 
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
 
@@ -122,11 +155,19 @@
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
