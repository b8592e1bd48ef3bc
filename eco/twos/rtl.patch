--- a/rtl/point/ddm_point.sv
+++ b/rtl/point/ddm_point.sv
@@ -69,8 +69,9 @@
       sample_direct <= '0;
       sample_reflected <= '0;
     end else begin
-      sample_direct <= smp_direct;
-      sample_reflected <= smp_reflected;
+      // two's complement parts b1 b0 read as sign-magnitude b1 (b1 ^ b0)
+      sample_direct <= {smp_direct[3], smp_direct[3] ^ smp_direct[2], smp_direct[1], smp_direct[1] ^ smp_direct[0]};
+      sample_reflected <= {smp_reflected[3], smp_reflected[3] ^ smp_reflected[2], smp_reflected[1], smp_reflected[1] ^ smp_reflected[0]};
     end
   end
 
