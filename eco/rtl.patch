diff -ruN a/rtl/emmc_host.sv b/rtl/emmc_host.sv
--- a/rtl/emmc_host.sv
+++ b/rtl/emmc_host.sv
@@ -225,6 +225,7 @@
     .cmd_timeout  (cmd_timeout),
     .cmd_error    (cmd_error),
     .ocr_ready    (cmd_resp_arg[31]),
+    .switch_error (cmd_resp_arg[7]),
     .dat_start    (init_dat_start),
     .dat_done     (dat_done),
     .dat_error    (dat_error),
diff -ruN a/rtl/emmc_init.sv b/rtl/emmc_init.sv
--- a/rtl/emmc_init.sv
+++ b/rtl/emmc_init.sv
@@ -3,7 +3,9 @@
 // OCR busy bit is set), CMD2, CMD3 (RCA 1), CMD9 and CMD7 at 399 kHz, set HS_TIMING and move
 // to core_clk/4, set an 8-bit SDR bus and read EXT_CSD with CMD8, then set 8-bit DDR when the
 // device offers it (DEVICE_TYPE bit 2) and enable command queuing (CMDQ_SUPPORT, CMDQ_DEPTH).
-// Any failed step stops the sequence in the failed state.
+// The device reports a refused switch in the status of the next command, so each CMD6 is
+// followed by CMD13, and SWITCH_ERROR there fails the switch. Any failed step stops the
+// sequence in the failed state.
 module emmc_init
   import emmc_pkg::*;
 (
@@ -33,6 +35,7 @@
   input  logic        cmd_timeout,
   input  logic        cmd_error,
   input  logic        ocr_ready,
+  input  logic        switch_error,
   output logic        dat_start,
   input  logic        dat_done,
   input  logic        dat_error,
@@ -57,7 +60,11 @@
     CMDQ_ON,
     READY,
     NO_CMDQ,
-    FAILED
+    FAILED,
+    HS_STATUS,
+    WIDTH_SDR_STATUS,
+    WIDTH_DDR_STATUS,
+    CMDQ_STATUS
   } step_t;
 
   // EXT_CSD words holding DEVICE_TYPE [196], CMDQ_DEPTH [307] and CMDQ_SUPPORT [308]
@@ -84,6 +91,7 @@
   logic        cmdq_offered;
   logic [4:0]  depth_code;
   logic        command_step;
+  logic        status_step;
   logic        link_failed;
   step_t       after_ext_csd;
   step_t       after_ddr;
@@ -94,7 +102,8 @@
   assign failed = (step == FAILED);
   assign phase = (step <= POWER_UP) ? 2'd0 : ((step <= SELECT) ? 2'd1 : 2'd2);
   assign link_failed = cmd_timeout | cmd_error;
-  assign command_step = (step >= GO_IDLE) && (step <= CMDQ_ON) && (step != CLOCK_SWITCH);
+  assign status_step = (step >= HS_STATUS);
+  assign command_step = ((step >= GO_IDLE) && (step <= CMDQ_ON) && (step != CLOCK_SWITCH)) || status_step;
   assign cmd_valid = command_step && !waiting;
   assign after_ddr = (cmdq_enable && cmdq_offered) ? CMDQ_ON : NO_CMDQ;
   assign after_ext_csd = (ddr_enable && ddr_offered) ? WIDTH_DDR : after_ddr;
@@ -153,6 +162,11 @@
         cmd_arg = SWITCH_CMDQ_ON;
         cmd_response = RESP_R1B;
       end
+      HS_STATUS, WIDTH_SDR_STATUS, WIDTH_DDR_STATUS, CMDQ_STATUS: begin
+        cmd_index = CMD_SEND_STATUS;
+        cmd_arg = {RCA, 16'd0};
+        cmd_response = RESP_R1;
+      end
       default: begin
       end
     endcase
@@ -276,7 +290,7 @@
         default: begin
           if (command_step && cmd_done) begin
             waiting <= 1'b0;
-            if (link_failed) begin
+            if (link_failed || (status_step && switch_error)) begin
               error_event <= 1'b1;
               step <= FAILED;
             end else begin
@@ -286,12 +300,16 @@
                 SET_RCA: step <= SEND_CSD;
                 SEND_CSD: step <= SELECT;
                 SELECT: step <= HS_TIMING;
-                HS_TIMING: step <= CLOCK_SWITCH;
-                WIDTH_SDR: step <= EXT_CSD;
-                WIDTH_DDR: begin
+                HS_TIMING: step <= HS_STATUS;
+                HS_STATUS: step <= CLOCK_SWITCH;
+                WIDTH_SDR: step <= WIDTH_SDR_STATUS;
+                WIDTH_SDR_STATUS: step <= EXT_CSD;
+                WIDTH_DDR: step <= WIDTH_DDR_STATUS;
+                WIDTH_DDR_STATUS: begin
                   ddr <= 1'b1;
                   step <= after_ddr;
                 end
+                CMDQ_ON: step <= CMDQ_STATUS;
                 default: step <= READY;
               endcase
             end
diff -ruN a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -32,10 +32,10 @@
   localparam logic [4:0] OP_MBIST_CONTROL = 5'b01001;
   localparam logic [4:0] OP_MBIST_STATUS = 5'b01010;
 
-  // Version 0, part number 4B55h ("KU"), manufacturer field 7FEh (bank 16, code 7Eh).
+  // Version 1 (release 1.1), part number 4B55h ("KU"), manufacturer field 7FEh (bank 16, code 7Eh).
   // The project holds no JEP106 code. That field names the last code of the last bank that
   // eleven bits can reach, far from the assigned banks, and is replaced by the owner's own code.
-  localparam logic [31:0] IDCODE = {4'h0, 16'h4B55, 11'h7FE, 1'b1};
+  localparam logic [31:0] IDCODE = {4'h1, 16'h4B55, 11'h7FE, 1'b1};
 
   // Controller states, encoded as in the standard
   typedef enum logic [3:0] {
