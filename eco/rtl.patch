diff -ru a/rtl/emmc_host.sv b/rtl/emmc_host.sv
--- a/rtl/emmc_host.sv
+++ b/rtl/emmc_host.sv
@@ -225,7 +225,7 @@
     .cmd_timeout  (cmd_timeout),
     .cmd_error    (cmd_error),
     .ocr_ready    (cmd_resp_arg[31]),
-    .switch_error (cmd_resp_arg[7]),
+    .switch_error (cmd_resp_arg[7] | (|(cmd_resp_arg & emmc_pkg::STATUS_ERRORS))),
     .dat_start    (init_dat_start),
     .dat_done     (dat_done),
     .dat_error    (dat_error),
diff -ru a/rtl/emmc_init.sv b/rtl/emmc_init.sv
--- a/rtl/emmc_init.sv
+++ b/rtl/emmc_init.sv
@@ -4,8 +4,8 @@
 // to core_clk/4, set an 8-bit SDR bus and read EXT_CSD with CMD8, then set 8-bit DDR when the
 // device offers it (DEVICE_TYPE bit 2) and enable command queuing (CMDQ_SUPPORT, CMDQ_DEPTH).
 // The device reports a refused switch in the status of the next command, so each CMD6 is
-// followed by CMD13, and SWITCH_ERROR there fails the switch. Any failed step stops the
-// sequence in the failed state.
+// followed by CMD13, and SWITCH_ERROR or any bit of the queue's STATUS_ERRORS there fails the
+// switch. Any failed step stops the sequence in the failed state.
 module emmc_init
   import emmc_pkg::*;
 (
diff -ru a/rtl/revision_id.sv b/rtl/revision_id.sv
--- a/rtl/revision_id.sv
+++ b/rtl/revision_id.sv
@@ -3,7 +3,7 @@
 // The bit's net leaves from the cell of the release's value; the other cell of the pair stays unconnected, so a
 // later revision changes a bit by moving one connection in the metal layers. Both cells are kept, and the tap
 // controller loads the nets only at Capture-DR, so that no register's reset value follows the release.
-// Release 2.0 reads version 2h: bit 1 from its tie-high cell, bits 0, 2 and 3 from their tie-low cells.
+// Release 2.1 reads version 3h: bits 0 and 1 from their tie-high cells, bits 2 and 3 from their tie-low cells.
 module revision_id (
   output logic [3:0] version
 );
@@ -12,8 +12,8 @@
   logic [3:0] spare_hi;
   logic [3:0] spare_lo;
 
-  (* keep *) sg13g2_tielo lo_0 (.L_LO(version[0]));
-  (* keep *) sg13g2_tiehi hi_0 (.L_HI(spare_hi[0]));
+  (* keep *) sg13g2_tielo lo_0 (.L_LO(spare_lo[0]));
+  (* keep *) sg13g2_tiehi hi_0 (.L_HI(version[0]));
 
   (* keep *) sg13g2_tielo lo_1 (.L_LO(spare_lo[1]));
   (* keep *) sg13g2_tiehi hi_1 (.L_HI(version[1]));
