--- a/rtl/overhead_unit.v
+++ b/rtl/overhead_unit.v
@@ -92,13 +92,23 @@
 
   // remote phy fault
   wire status_fault = !aligned || |lost || !(&in_frame) || !(&mf_locked);
+  wire good_check = check && &judged && !(|mismatched);
+  reg  good_before;
+
+  // rpf clears only at the second of two good checks in a row, so that one good
+  // frame among bad ones does not drop it for a frame
+  always @(posedge clk)
+    if (rst || status_fault)
+      good_before <= 1'b0;
+    else if (check)
+      good_before <= good_check;
 
   always @(posedge clk)
     if (rst)
       txf_rpf <= 1'b1;
     else if (status_fault || (check && |mismatched))
       txf_rpf <= 1'b1;
-    else if (check && &judged)
+    else if (good_check && good_before)
       txf_rpf <= 1'b0;
 
   always @(posedge clk)
