deliberate test bug: a ring init keeps the old timer's deadline and running bit

diff -ru a/rtl/cqm_ring_pipe.sv b/rtl/cqm_ring_pipe.sv
--- a/rtl/cqm_ring_pipe.sv
+++ b/rtl/cqm_ring_pipe.sv
@@ -429,10 +429,8 @@
         next_producer = '0;
         next_consumer = '0;
         next_count    = '0;
-        next_deadline = '0;
         next_armed    = 1'b0;
         next_overflow = 1'b0;
-        next_running  = 1'b0;
       end
       default: ;
     endcase
