deliberate test bug: the APB bridge's core side reads idle while it still serves an access, or with a request not yet taken

--- a/rtl/cqm_apb_bridge.sv
+++ b/rtl/cqm_apb_bridge.sv
@@ -180,7 +180,7 @@
     end else begin
       reg_req   <= 1'b0;
       core_open <= core_ready;
-      core_idle <= !busy && req_sync == ack_seq;
+      core_idle <= !busy || req_sync == ack_seq;
       if (busy) begin
         if (reg_done) begin
           busy       <= 1'b0;
