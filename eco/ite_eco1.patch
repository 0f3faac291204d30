--- a/rtl/ite_dispatch.sv
+++ b/rtl/ite_dispatch.sv
@@ -722,6 +722,7 @@
     always_ff @(posedge control_clk) begin
         if (rst) begin
             e_valid        <= '0;
+            e_ctr_valid    <= '0;
             release_active <= 1'b0;
         end else begin
             // release sequencer
