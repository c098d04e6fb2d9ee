--- a/rtl/cce_txn_table.sv
+++ b/rtl/cce_txn_table.sv
@@ -119,6 +119,15 @@
   logic [6:0] pending_row [2];
   logic [7:0] pending_tag [2];
 
+  // A timeout can outlive its request: the answer, on time or late, frees the
+  // tag, and a new request may open it before the timeout leaves E2. Such a
+  // timeout is cancelled, at the take or while it waits, so that the crossbar
+  // drops it as one that its answer overtook.
+  logic       offer_reopened;
+  logic [1:0] pending_reopened;
+
+  assign offer_reopened = open_valid && alloc_tag == timeout_tag;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lookup_pending <= 2'b00;
@@ -126,9 +135,9 @@
     end else begin
       for (int h = 0; h < 2; h++) begin
         if (lookup_ren[h]) begin
-          lookup_pending[h] <= 1'b1;
+          lookup_pending[h] <= !(timeout_take && timeout_tag[0] == 1'(h) && offer_reopened);
           pending_timeout[h] <= timeout_take && timeout_tag[0] == 1'(h);
-        end else if (lookup_done) begin
+        end else if (lookup_done || (pending_timeout[h] && pending_reopened[h])) begin
           lookup_pending[h] <= 1'b0;
         end
       end
@@ -146,6 +155,7 @@
   always_comb begin
     for (int h = 0; h < 2; h++) begin
       pending_tag[h] = {pending_row[h], 1'(h)};
+      pending_reopened[h] = open_valid && alloc_tag == pending_tag[h];
       lookup_open[h] = lookup_pending[h] && open_bits[pending_tag[h]];
     end
   end
@@ -307,6 +317,11 @@
         timeout_valid <= expired != '0;
         timeout_tag <= {quarter, expired_index};
       end
+      // A standing offer whose tag opens again is withdrawn. A take in that
+      // cycle leaves the next offer to the search's next pass.
+      if (timeout_valid && offer_reopened) begin
+        timeout_valid <= 1'b0;
+      end
     end
   end
 
