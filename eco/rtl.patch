--- a/rtl/lpc_lane_eval.sv
+++ b/rtl/lpc_lane_eval.sv
@@ -56,7 +56,7 @@
   logic       enable_rise;
 
   assign config_write = command_hit & (command_op == OP_CONFIG);
-  assign operator_write = command_hit & (command_op == OP_OPERATOR) & (command_data[2:0] <= 3'd4);
+  assign operator_write = command_hit & (command_op == OP_OPERATOR) & (command_data[2:0] <= 3'd5);
   assign clear = operator_write & (command_data[2:0] == 3'd0);
 
   assign enable = config_write ? command_data[0] : old_word.enable;
@@ -148,6 +148,11 @@
   assign fop_pm = ~accepted & (old_word.fop_pm | (received & ~type_match));
   assign far_active = enable & far_valid & ~fop_inv & ~fop_pm;
 
+  // A far-end RR only answers an exercise and ranks as NR
+  logic [3:0] far_rank;
+
+  assign far_rank = (far_request == REQ_RR) ? REQ_NR : far_request;
+
   // Wait-to-restore and do-not-revert states
   logic last_switched;
   logic wtr_state;
@@ -173,7 +178,7 @@
   assign condition[STEP_SF_W] = effective[DEF_SF_W];
   assign condition[STEP_SD_W] = effective[DEF_SD_W];
   assign condition[STEP_SD_P] = effective[DEF_SD_P];
-  assign condition[STEP_MS] = enable & (command == CMD_MS);
+  assign condition[STEP_MS] = enable & ((command == CMD_MS) | (command == CMD_MSW));
   assign condition[STEP_WTR] = enable & wtr_state;
   assign condition[STEP_EXER] = enable & (command == CMD_EXER);
   assign condition[STEP_DNR] = enable & dnr_state;
@@ -187,12 +192,14 @@
 
   assign step = condition & ~higher;
 
-  // Signal of each step; exercise in the do-not-revert state requests protection
+  // Signal of each step. Manual switch to working requests 0, and exercise
+  // requests the signal that is selected, so that it never moves the selector.
   logic [STEPS-1:0] step_signal;
 
   always_comb begin
     step_signal = STEP_SIGNAL;
-    step_signal[STEP_EXER] = dnr_state;
+    step_signal[STEP_MS] = command == CMD_MS;
+    step_signal[STEP_EXER] = old_word.selector;
   end
 
   // Top request as one of twelve candidates, the eleven steps and the far end.
@@ -204,10 +211,12 @@
 
   always_comb begin
     for (int s = 0; s < STEPS; s++) begin
-      far_above[s] = far_active & (far_request > STEP_CODE[s]);
+      far_above[s] = far_active & (far_rank > STEP_CODE[s]);
     end
     // A far-end SD on working wins over a local SD on protection, so both ends select protection
-    far_above[STEP_SD_P] = far_active & ((far_request > REQ_SD) | ((far_request == REQ_SD) & far_signal));
+    far_above[STEP_SD_P] = far_active & ((far_rank > REQ_SD) | ((far_rank == REQ_SD) & far_signal));
+    // Manual switch to working yields to a far-end manual switch to protection in the same way
+    far_above[STEP_MS] = far_active & ((far_rank > REQ_MS) | ((far_rank == REQ_MS) & far_signal & (command == CMD_MSW)));
   end
 
   assign top_step = step & ~far_above;
@@ -230,12 +239,17 @@
     end
   end
 
+  // Answer a far-end exercise with RR, any other far-end request with NR
+  logic [3:0] far_answer;
+
+  assign far_answer = (far_request == REQ_EXER) ? REQ_RR : REQ_NR;
   assign far_bridge = arch ? far_signal : enable;
-  assign far_tx_changed = (old_word.tx_request != REQ_NR) | (far_signal != old_word.signal);
+  assign far_tx_changed = (old_word.tx_request != far_answer) | (far_signal != old_word.signal);
   assign far_map_changed = (far_signal != old_word.selector) | (far_bridge != old_word.bridge);
   assign type_changed = (arch != old_word.arch) | (revertive != old_word.revertive);
 
   // Select the top candidate
+  logic [3:0] local_request;
   logic [3:0] tx_request;
   logic [3:0] request;
   logic       signal;
@@ -244,13 +258,14 @@
   logic       map_changed;
 
   always_comb begin
-    tx_request = 4'b0000;
+    local_request = 4'b0000;
     for (int s = 0; s < STEPS; s++) begin
-      tx_request = tx_request | (STEP_CODE[s] & {4{top_step[s]}});
+      local_request = local_request | (STEP_CODE[s] & {4{top_step[s]}});
     end
   end
 
-  assign request = tx_request | (far_request & {4{top_far}});
+  assign tx_request = local_request | (far_answer & {4{top_far}});
+  assign request = local_request | (far_request & {4{top_far}});
   assign signal = |(top_step & step_signal) | (top_far & far_signal);
   assign bridge = |(top_step & step_bridge) | (top_far & far_bridge);
   assign tx_changed = |(top_step & step_tx_changed) | (top_far & far_tx_changed) | type_changed;
@@ -265,6 +280,12 @@
   assign aps_load = tx_pending & aps_free;
   assign map_load = map_pending & map_free;
 
+  // A manual switch of either kind ends when a higher request becomes the top
+  // request, so that it does not return when that request clears
+  logic manual_cancel;
+
+  assign manual_cancel = condition[STEP_MS] & (higher[STEP_MS] | (far_active & (far_rank > REQ_MS)));
+
   // Timer action
   logic        wtr_needed;
   logic        start_holdoff;
@@ -324,7 +345,7 @@
   assign new_word.timer_gen = timer_gen;
   assign new_word.fop_inv = fop_inv;
   assign new_word.fop_pm = fop_pm;
-  assign new_word.command = command;
+  assign new_word.command = manual_cancel ? CMD_NONE : command;
   assign new_word.far_valid = far_valid;
   assign new_word.far_bridged = far_bridged;
   assign new_word.far_signal = far_signal;
--- a/rtl/lpc_pkg.sv
+++ b/rtl/lpc_pkg.sv
@@ -51,7 +51,8 @@
     CMD_LO   = 3'd1,
     CMD_FS   = 3'd2,
     CMD_MS   = 3'd3,
-    CMD_EXER = 3'd4
+    CMD_EXER = 3'd4,
+    CMD_MSW  = 3'd5
   } operator_t;
 
   // Timer entry kinds
--- a/rtl/lpc_regs.sv
+++ b/rtl/lpc_regs.sv
@@ -39,7 +39,7 @@
   output logic [13:0]                    prov_data
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C50_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4C50_4302;
 
   localparam logic [1:0] STATUS_DONE = 2'd1;
   localparam logic [1:0] STATUS_NOT_READY = 2'd2;
