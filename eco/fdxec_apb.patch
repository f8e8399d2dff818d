--- a/rtl/fdxec_apb.sv
+++ b/rtl/fdxec_apb.sv
@@ -192,6 +192,7 @@
   logic        transfer_end;
   logic        pready_reg;
   logic        pslverr_reg;
+  logic        abandoned;
 
   assign core_write = pwrite & (sel_config | sel_slip_step | (sel_mem_cmd & command_legal));
   assign local_error = ~mapped | (pwrite & (read_only | sel_mem_cmd));
@@ -229,6 +230,24 @@
         waiting <= 1'b0;
         aborted_reg <= ack_abort;
       end
+      // A transfer that the master abandons (psel low before it completes)
+      // gets no answer: the answer falls, and one still to come from the
+      // core is dropped.
+      if (!psel || abandoned) begin
+        pready_reg <= 1'b0;
+        pslverr_reg <= 1'b0;
+      end
+    end
+  end
+
+  // Marks a core operation whose transfer was abandoned while it waited.
+  // The operation is carried out; the mark falls with the wait.
+  always_ff @(posedge apb_pclk) begin
+    if (!apb_rst_n) begin
+      abandoned <= 1'b0;
+    end
+    else begin
+      abandoned <= (launch | (waiting & ~answer_core)) & (abandoned | ~psel);
     end
   end
 
