--- a/tb/ddm_tb.sv
+++ b/tb/ddm_tb.sv
@@ -178,6 +178,8 @@
   logic [31:0] gen_rate [4];
   logic [31:0] gen_phase [4];
   logic [11:0] gen_level [64];
+  string sample_code = "sign_magnitude";
+  bit twos_code = 1'b0;
 
   function automatic logic [31:0] mix(input logic [31:0] value);
     logic [31:0] x;
@@ -255,6 +257,10 @@
 
       word[8*point +: 8] = {reflected, direct};
     end
+
+    // two's complement code of the same values, bit 0 of every part xored with bit 1
+    if (twos_code)
+      word = word ^ ((word >> 1) & 32'h5555_5555);
     return word;
   endfunction
 
@@ -1255,6 +1261,14 @@
     if (!$value$plusargs("cases=%s", cases))
       cases = "tests/cases";
 
+    // sample code of the design under test
+    void'($value$plusargs("sample_code=%s", sample_code));
+    if (sample_code == "twos")
+      twos_code = 1'b1;
+    else if (sample_code != "sign_magnitude")
+      fail($sformatf("unknown sample code %s", sample_code));
+    $display("%s: samples in the %s code", test_name, twos_code ? "two's complement" : "sign-magnitude");
+
     $readmemh({cases, "/", test_name, ".stim"}, stim);
     $readmemh({cases, "/", test_name, ".rec"}, expected);
     if (stim[0] !== STIM_FORMAT || expected[0] !== RECORD_FORMAT)
