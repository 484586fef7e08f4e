CONTROL.enable resets to 0 in release 1.2, so that the block takes no header before software
has written the map and set the bit.

--- a/rtl/rpd_registers.sv
+++ b/rtl/rpd_registers.sv
@@ -196,7 +196,7 @@
 
   always_ff @(posedge control_clk) begin
     if (reset) begin
-      enable <= 1'b1;
+      enable <= 1'b0;
       age_tick <= '0;
       age_limit <= '0;
     end else if (write_control) begin
