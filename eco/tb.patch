--- a/tb/ipp_tb.sv
+++ b/tb/ipp_tb.sv
@@ -5,7 +5,7 @@
   localparam int LINE = 1536;
   localparam int WORDS = LINE / 2;
   localparam int MAX_LINES = 8;
-  localparam int CASES = 7;
+  localparam int CASES = 10;
   localparam int CASE_PIXELS = MAX_LINES * LINE;
   localparam int CASE_WORDS = MAX_LINES * WORDS;
   localparam int CFG_WORDS = 128;
@@ -13,6 +13,7 @@
   localparam int MAX_FRAMES = 96;
   localparam int ROW_SLOTS = 64;
   localparam int MAX_ERRORS = 20;
+  localparam string CASE_DIR = "build/eco1/src/tests/cases";
   localparam int FILL = 1600;
   localparam longint NEVER = 64'sd1 << 60;
 
@@ -196,12 +197,13 @@
   int    errors = 0;
   string first_error = "";
   bit    run_over = 1'b0;
+  int    max_errors = MAX_ERRORS;
   longint watchdog_cycles = 2_000_000;
 
   function automatic void fail(string message);
     errors++;
     if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
-    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
+    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cycle, message);
   endfunction
 
   task automatic finish_run();
@@ -220,7 +222,7 @@
       fail("watchdog expired");
       finish_run();
     end
-    if (!run_over && errors > MAX_ERRORS) begin
+    if (!run_over && errors > max_errors) begin
       $display("too many errors, run stopped");
       finish_run();
     end
@@ -260,13 +262,13 @@
   task automatic load_cases();
     int base;
     for (int c = 0; c < CASES; c++) begin
-      $readmemh($sformatf("tests/cases/c%0d_raw.hex", c), raw_mem, c * CASE_PIXELS);
-      $readmemh($sformatf("tests/cases/c%0d_out.hex", c), out_mem, c * CASE_PIXELS);
-      $readmemh($sformatf("tests/cases/c%0d_cal.hex", c), cal_mem, c * CASE_PIXELS);
-      $readmemh($sformatf("tests/cases/c%0d_lagin.hex", c), lagin_mem, c * CASE_WORDS);
-      $readmemh($sformatf("tests/cases/c%0d_lagout.hex", c), lagout_mem, c * CASE_WORDS);
+      $readmemh($sformatf("%s/c%0d_raw.hex", CASE_DIR, c), raw_mem, c * CASE_PIXELS);
+      $readmemh($sformatf("%s/c%0d_out.hex", CASE_DIR, c), out_mem, c * CASE_PIXELS);
+      $readmemh($sformatf("%s/c%0d_cal.hex", CASE_DIR, c), cal_mem, c * CASE_PIXELS);
+      $readmemh($sformatf("%s/c%0d_lagin.hex", CASE_DIR, c), lagin_mem, c * CASE_WORDS);
+      $readmemh($sformatf("%s/c%0d_lagout.hex", CASE_DIR, c), lagout_mem, c * CASE_WORDS);
       for (int i = 0; i < CFG_WORDS; i++) cfg_mem[c * CFG_WORDS + i] = 32'hFFFF_FFFF;
-      $readmemh($sformatf("tests/cases/c%0d_cfg.hex", c), cfg_mem, c * CFG_WORDS);
+      $readmemh($sformatf("%s/c%0d_cfg.hex", CASE_DIR, c), cfg_mem, c * CFG_WORDS);
       base = c * CFG_WORDS;
       case_lines[c] = 0;
       case_ctrl[c] = '0;
@@ -573,8 +575,8 @@
         index = fr_words[f];
         expected = lagout_mem[fr_case[f] * CASE_WORDS + index];
         if (lag_out_sof !== (index == 0) || lag_out_data !== expected)
-          fail($sformatf("frame %0d lag_out word %0d: got %08h sof %b, expected %08h sof %b",
-                         f, index, lag_out_data, lag_out_sof, expected, index == 0));
+          fail($sformatf("frame %0d case %0d lag_out word %0d: got %08h sof %b, expected %08h sof %b",
+                         f, fr_case[f], index, lag_out_data, lag_out_sof, expected, index == 0));
         fr_words[f]++;
       end
     end else if (lag_out_valid !== 1'b1 && lag_out_valid !== 1'b0 && rst_n) begin
@@ -833,8 +835,8 @@
     exp_eof = exp_eol && y == fr_lines[f] - 1;
     if (pix_out_data !== data || pix_out_sof !== exp_sof || pix_out_eof !== exp_eof
         || pix_out_sol !== exp_sol || pix_out_eol !== exp_eol)
-      fail($sformatf("frame %0d pixel (%0d, %0d): got %04h flags %b%b%b%b, expected %04h flags %b%b%b%b",
-                     f, x, y, pix_out_data, pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof,
+      fail($sformatf("frame %0d case %0d pixel (%0d, %0d): got %04h flags %b%b%b%b, expected %04h flags %b%b%b%b",
+                     f, fr_case[f], x, y, pix_out_data, pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof,
                      data, exp_sof, exp_sol, exp_eol, exp_eof));
     if (fr_first_out[f] < 0) fr_first_out[f] = cycle;
     fr_last_out[f] = cycle;
@@ -1792,6 +1794,24 @@
     expect_frame_count();
   endtask
 
+  // back-to-back frames of one case, each with its own line gap
+  task automatic defect_frames(input int c, input int gaps []);
+    int first;
+    int f;
+    disable_core();
+    load_case(c);
+    enable_case(c);
+    foreach (gaps[i]) begin
+      f = new_frame(c, gaps[i]);
+      if (i == 0) begin
+        first = f;
+        fr_not_before[f] = cycle + FILL;
+      end
+    end
+    for (int i = first; i <= f; i++) wait_frame(i);
+    expect_status('0);
+  endtask
+
   task automatic run_defects();
     int cases [3] = '{6, 2, 5};
     int f;
@@ -1805,6 +1825,12 @@
       expect_status('0);
     end
     expect_frame_count();
+
+    // flagged pairs end one line and start the next, across every gap below
+    defect_frames(7, '{0, 1, 2, 5, 37, 199});
+    defect_frames(9, '{program_random(0, 3), 12});
+    defect_frames(8, '{0, 1, 3, 64});
+    expect_frame_count();
   endtask
 
   task automatic run_axi();
@@ -2222,6 +2248,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     verbose = $test$plusargs("verbose");
+    void'($value$plusargs("max_errors=%d", max_errors));
     cycle_seed = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     program_seed = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0003_0007);
     init_frames();
