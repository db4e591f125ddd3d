--- a/rtl/pcc_cfar.sv
+++ b/rtl/pcc_cfar.sv
@@ -14,6 +14,7 @@
   input  logic [LANES-1:0]                  score_valid,
   input  logic [LANES-1:0]                  score_end,
   input  logic [LANES-1:0][SCORE_BITS-1:0]  score,
+  input  logic [LANES-1:0]                  score_balanced,
   input  logic [LANES-1:0]                  score_active,
   input  logic [LANES-1:0]                  score_len31,
   input  logic [LANES-1:0][4:0]             score_code,
@@ -54,6 +55,7 @@
   logic [LANES-1:0][4:0]            hand_code;
   logic [LANES-1:0][1:0]            hand_quarter;
   logic [LANES-1:0][SCORE_BITS-1:0] hand_peak;
+  logic [LANES-1:0]                 hand_balanced;
   logic [LANES-1:0][4:0]            hand_cell;
   logic [LANES-1:0][4:0]            hand_offset;
   logic [LANES-1:0][SUM_BITS-1:0]   hand_sum;
@@ -62,12 +64,14 @@
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     logic [SCORE_BITS-1:0] peak;
+    logic                  balanced;
     logic [4:0]            peak_cell;
     logic [4:0]            offset;
     logic [SUM_BITS-1:0]   sum;
     logic [COUNT_BITS-1:0] count;
     logic                  higher;
     logic [SCORE_BITS-1:0] peak_next;
+    logic                  balanced_next;
     logic [4:0]            peak_cell_next;
     logic [4:0]            offset_next;
     logic [SUM_BITS-1:0]   sum_next;
@@ -75,6 +79,7 @@
 
     assign higher = score_valid[i] && score[i] > peak;
     assign peak_next = higher ? score[i] : peak;
+    assign balanced_next = higher ? score_balanced[i] : balanced;
     assign peak_cell_next = higher ? score_cell[i] : peak_cell;
     assign offset_next = higher ? score_offset[i] : offset;
     assign sum_next = sum + (score_valid[i] ? SUM_BITS'(score[i]) : '0);
@@ -84,12 +89,14 @@
     always_ff @(posedge clk) begin
       if (start || score_end[i]) begin
         peak <= '0;
+        balanced <= 1'b0;
         peak_cell <= '0;
         offset <= '0;
         sum <= '0;
         count <= '0;
       end else begin
         peak <= peak_next;
+        balanced <= balanced_next;
         peak_cell <= peak_cell_next;
         offset <= offset_next;
         sum <= sum_next;
@@ -111,6 +118,7 @@
         hand_code[i] <= score_code[i];
         hand_quarter[i] <= score_quarter[i];
         hand_peak[i] <= peak_next;
+        hand_balanced[i] <= balanced_next;
         hand_cell[i] <= peak_cell_next;
         hand_offset[i] <= offset_next;
         hand_sum[i] <= sum_next;
@@ -133,6 +141,7 @@
   logic [3:0]                bit_index;
   logic [4:0]                open_code;
   logic [SCORE_BITS-1:0]     open_peak;
+  logic                      open_balanced;
   logic [6:0]                open_phase;
   logic [4:0]                open_offset;
   logic [SUM_BITS-1:0]       open_sum;
@@ -211,6 +220,7 @@
       open_count <= (fresh ? '0 : open_count) + hand_count[lane];
       if (fresh || hand_peak[lane] > open_peak) begin
         open_peak <= hand_peak[lane];
+        open_balanced <= hand_balanced[lane];
         open_phase <= {hand_quarter[lane], hand_cell[lane]};
         open_offset <= hand_offset[lane];
       end
@@ -239,7 +249,10 @@
   end
 
   assign ratio = open_sum == '0 ? '0 : quotient;
-  assign passed = ratio > RATIO_BITS'(threshold_held) && open_peak >= floor_held;
+  // A pair whose first fold holds no preamble, or only its first chips, peaks where fold-A noise
+  // meets the fold-B sum, often at the wrong phase or offset. Such a peak has unequal fold
+  // magnitudes, so a code passes only if neither is more than twice the other at its peak.
+  assign passed = ratio > RATIO_BITS'(threshold_held) && open_peak >= floor_held && open_balanced;
 
   // the code with the highest ratio, the lower code on a tie, and the runner-up ratio
   always_ff @(posedge clk) begin
--- a/rtl/pcc_search.sv
+++ b/rtl/pcc_search.sv
@@ -136,6 +136,7 @@
   logic [LANES-1:0]                 score_valid;
   logic [LANES-1:0]                 score_end;
   logic [LANES-1:0][SCORE_BITS-1:0] score;
+  logic [LANES-1:0]                 score_balanced;
   logic [LANES-1:0]                 score_active;
   logic [LANES-1:0]                 score_len31;
   logic [LANES-1:0][4:0]            score_code;
@@ -178,6 +179,7 @@
       .score_valid   (score_valid[i]),
       .score_end     (score_end[i]),
       .score         (score[i]),
+      .score_balanced(score_balanced[i]),
       .score_active  (score_active[i]),
       .score_len31   (score_len31[i]),
       .score_code    (score_code[i]),
@@ -199,6 +201,7 @@
     .score_valid       (score_valid),
     .score_end         (score_end),
     .score             (score),
+    .score_balanced    (score_balanced),
     .score_active      (score_active),
     .score_len31       (score_len31),
     .score_code        (score_code),
--- a/rtl/pcc_stat.sv
+++ b/rtl/pcc_stat.sv
@@ -21,6 +21,7 @@
   output logic                  score_valid,
   output logic                  score_end,
   output logic [SCORE_BITS-1:0] score,
+  output logic                  score_balanced,
   output logic                  score_active,
   output logic                  score_len31,
   output logic [4:0]            score_code,
@@ -69,6 +70,14 @@
     score <= SCORE_BITS'(partial_low) + {partial_high, HALF'(0)};
   end
 
+  // neither fold's magnitude more than twice the other's, in step with the score
+  logic balanced_early;
+
+  always_ff @(posedge clk) begin
+    balanced_early <= {1'b0, magnitude[0]} <= {magnitude[1], 1'b0} && {1'b0, magnitude[1]} <= {magnitude[0], 1'b0};
+    score_balanced <= balanced_early;
+  end
+
   // tags, counted in step with the partial products
   logic [2:0] unload_delay;
   logic       counting;
