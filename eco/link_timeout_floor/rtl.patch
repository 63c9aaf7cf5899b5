diff --git a/rtl/ete_cfg_decode.sv b/rtl/ete_cfg_decode.sv
index 139d261..86953a7 100644
--- a/rtl/ete_cfg_decode.sv
+++ b/rtl/ete_cfg_decode.sv
@@ -79,8 +79,9 @@ module ete_cfg_decode (
       if (address == 16'h1000) begin
         skew <= config_value[8:0];
       end
+      // the front end sends a time at least every 16 cycles, so a shorter timeout is raised to 16
       if (address == 16'h1001) begin
-        link_timeout <= config_value[7:0];
+        link_timeout <= (config_value[7:4] == 4'd0) ? 8'd16 : config_value[7:0];
       end
       for (int p = 0; p < 4; p++) begin
         if (address == 16'h1010 + 16'(2 * p)) begin
