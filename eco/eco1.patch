--- a/rtl/slice_hash.sv
+++ b/rtl/slice_hash.sv
@@ -13,6 +13,7 @@
   logic [6:0]  low_square_q;
   logic [15:0] cross_q;
   logic [7:0]  high_square_q;
+  logic        top_bit_q;
   logic [15:0] sum;
 
   // partial products of s * s = (h * 256 + l)^2
@@ -21,12 +22,13 @@
   assign low_square = low * low;
   assign high_square = high * high;
 
-  // only product bits 24:15 are used; bits 8:0 of l * l cannot carry into them,
+  // only product bits 24:16 are used; bits 8:0 of l * l cannot carry into them,
   // and bit 1 of a square is always zero, so neither is registered
   always_ff @(posedge square_clk) begin
     low_square_q <= low_square[15:9];
     cross_q <= low * high;
     high_square_q <= {high_square[8:2], high_square[0]};
+    top_bit_q <= state[15];
   end
 
   // product bits 24:9
@@ -34,7 +36,7 @@
 
   always_ff @(posedge sum_clk) begin
     index <= sum[15:7];
-    sign <= sum[6];
+    sign <= top_bit_q;
   end
 
 endmodule
--- a/rtl/slice_select.sv
+++ b/rtl/slice_select.sv
@@ -9,7 +9,8 @@
 
   // pair select and sign, kept to two gate levels after the sram output
   always_ff @(posedge clk) begin
-    first_weight <= pair ? read_data[47:32] : read_data[15:0];
+    first_weight[14:0] <= pair ? read_data[46:32] : read_data[14:0];
+    first_weight[15] <= (pair ? read_data[47] : read_data[15]) ^ negate;
     second_weight[14:0] <= pair ? read_data[62:48] : read_data[30:16];
     second_weight[15] <= (pair ? read_data[63] : read_data[31]) ^ negate;
   end
