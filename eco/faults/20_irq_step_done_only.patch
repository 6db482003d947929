deliberate test bug: irq takes only STEP_DONE and drops the other enabled bits
--- a/rtl/nsol_sequencer.v
+++ b/rtl/nsol_sequencer.v
@@ -295,7 +295,7 @@
       load_error_seen <= (load_error_seen && !status_clear[6]) || load_error;
       exchange_error_seen <= (exchange_error_seen && !status_clear[7]) || exchange_error;
       if (state == DECIDE && stop) last_converged <= converged;
-      irq_request <= |(status_sticky & irq_enables);
+      irq_request <= status_sticky[1] && irq_enables[1];
     end
   end
 
