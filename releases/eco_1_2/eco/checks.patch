--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -204,7 +204,7 @@
       fail("s_axis_tready", $sformatf("s_axis_tready is %b with the partition running and idle", s_axis_tready));
 
     // registers read back known after reset
-    expect_register(ADDRESS_ID, 32'h5150_0100, 32'hFFFF_FF00, 1'b0);
+    expect_register(ADDRESS_ID, 32'h5150_0200, 32'hFFFF_FF00, 1'b0);
     expect_register(ADDRESS_CTRL, 32'h1, 32'hFFFF_FFFF, 1'b0);
     expect_register(ADDRESS_RST_HOLD, 32'h10, 32'hFFFF_FFFF, 1'b0);
     expect_register(ADDRESS_PWR_STATUS, 32'h30, 32'h3F, 1'b0);
