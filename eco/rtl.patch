--- a/rtl/ipp_correct.sv
+++ b/rtl/ipp_correct.sv
@@ -43,7 +43,7 @@
   logic [10:0] col_stage [2:8];
   logic [8:2]  first_stage;
   logic [8:2]  last_stage;
-  logic [6:2]  defect_stage;
+  logic [7:2]  defect_stage;
 
   always_ff @(posedge clk) begin
     col_stage[2] <= w_col;
@@ -52,7 +52,7 @@
     end
     first_stage <= {first_stage[7:2], w_row_first};
     last_stage <= {last_stage[7:2], w_row_last};
-    defect_stage <= {defect_stage[5:2], w_valid && cal_head[31]};
+    defect_stage <= {defect_stage[6:2], w_valid && cal_head[31]};
   end
 
   assign t_col = col_stage[8];
@@ -104,20 +104,45 @@
   end
 
   // defect replacement
-  // column 1535 takes its left neighbour twice and ignores whatever beat
-  // stands in stage 5 behind it.
+  // the row ends mirror their inner neighbour, so both neighbours of column 0
+  // are column 1 and both of column 1535 are column 1534. With both neighbours
+  // flagged the pixel repeats the left neighbour's output, which stands in cf7,
+  // except at column 0, which keeps its own value.
+  logic        first_col;
+  logic        last_col;
   logic [15:0] left;
   logic [15:0] right;
+  logic        left_defect;
+  logic        right_defect;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [16:0] pair_sum;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [15:0] cf;
   logic [15:0] cf7;
 
-  assign left = (col_stage[6] == 11'd0) ? c5 : c_left;
-  assign right = (col_stage[6] == LAST_COL) ? c_left : c5;
+  assign first_col = col_stage[6] == 11'd0;
+  assign last_col = col_stage[6] == LAST_COL;
+  assign left = first_col ? c5 : c_left;
+  assign right = last_col ? c_left : c5;
+  assign left_defect = first_col ? defect_stage[5] : defect_stage[7];
+  assign right_defect = last_col ? defect_stage[7] : defect_stage[5];
   assign pair_sum = {1'b0, left} + {1'b0, right} + 17'd1;
-  assign cf = defect_stage[6] ? pair_sum[16:1] : c6;
+
+  always_comb begin
+    if (!defect_stage[6]) begin
+      cf = c6;
+    end else if (!left_defect && !right_defect) begin
+      cf = pair_sum[16:1];
+    end else if (!left_defect) begin
+      cf = left;
+    end else if (!right_defect) begin
+      cf = right;
+    end else if (first_col) begin
+      cf = c6;
+    end else begin
+      cf = cf7;
+    end
+  end
 
   always_ff @(posedge clk) begin
     cf7 <= cf;
