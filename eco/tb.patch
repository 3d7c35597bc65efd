diff -ruN a/tb/emmc_device.sv b/tb/emmc_device.sv
--- a/tb/emmc_device.sv
+++ b/tb/emmc_device.sv
@@ -30,6 +30,11 @@
 //   comes in the status of the next command, as for the standard's execution-time errors. The
 //   refusal lasts until the first hardware reset after the device has refused, so a chip reset in
 //   the same run then identifies the device normally. A testbench may set refuse_switch itself.
+// - +emmc_status_error_switch=N +emmc_status_error_bit=B: switch N (numbered as above) takes effect,
+//   and bit B of the card status comes in the status of the next command. This starts once no
+//   refusal is pending and lasts until the first hardware reset after that switch, so a refusal in
+//   the same run comes first, and the identification after the next chip reset is normal. Bits 8
+//   to 12 (READY_FOR_DATA, CURRENT_STATE) can't be chosen.
 // Fault plusargs: +emmc_bad_read_crc=K corrupts the CRC of the K-th data block sent (counted from 1),
 // +emmc_bad_write_crc=K answers the K-th received data block with a negative CRC status.
 module emmc_device (
@@ -89,6 +94,8 @@
   int bad_read_crc;
   int bad_write_crc;
   int refuse_switch;
+  int status_error_switch;
+  int status_error_bit;
 
   task automatic read_plusargs();
     if (!$value$plusargs("cmdq_depth=%d", cmdq_depth)) begin
@@ -114,6 +121,22 @@
       $error("emmc_device: +emmc_refuse_switch=%0d is outside 0 to 4", refuse_switch);
       refuse_switch = 0;
     end
+    if (!$value$plusargs("emmc_status_error_switch=%d", status_error_switch)) begin
+      status_error_switch = 0;
+    end
+    if (!$value$plusargs("emmc_status_error_bit=%d", status_error_bit)) begin
+      status_error_bit = -1;
+    end
+    if (status_error_switch < 0 || status_error_switch > 4) begin
+      $error("emmc_device: +emmc_status_error_switch=%0d is outside 0 to 4", status_error_switch);
+      status_error_switch = 0;
+    end
+    if (status_error_switch != 0 && (status_error_bit < 0 || status_error_bit > 31
+                                     || (status_error_bit >= 8 && status_error_bit <= 12))) begin
+      $error("emmc_device: +emmc_status_error_bit=%0d is not a status bit that the model can report",
+             status_error_bit);
+      status_error_switch = 0;
+    end
   endtask
 
   // Sector store
@@ -136,6 +159,7 @@
   bit [7:0]    ext_csd [512];
   logic [31:0] status_errors;
   int          refusals;
+  int          status_reports;
 
   // Command queue
   bit          task_queued [32];
@@ -443,13 +467,17 @@
       6'd6: begin
         if (state != STATE_TRAN || job != JOB_NONE) begin
           illegal(index, "not in the transfer state");
-        end else if (refused(arg)) begin
+        end else if (refuse_switch != 0 && setup_switch(arg) == refuse_switch) begin
           respond_r1(index, card_status(), 1'b1);
           status_errors[SWITCH_ERROR] = 1'b1;
           refusals++;
         end else begin
           switch_field(arg[25:24], int'(arg[23:16]), arg[15:8]);
           respond_r1(index, card_status(), 1'b1);
+          if (refuse_switch == 0 && status_error_switch != 0 && setup_switch(arg) == status_error_switch) begin
+            status_errors[status_error_bit] = 1'b1;
+            status_reports++;
+          end
         end
       end
 
@@ -564,14 +592,14 @@
     endcase
   endtask
 
-  // The switch chosen by +emmc_refuse_switch
-  function automatic bit refused(input logic [31:0] arg);
-    case (refuse_switch)
-      1: return arg[25:8] == {2'd3, 8'd185, 8'd1};
-      2: return arg[25:8] == {2'd3, 8'd183, 8'd2};
-      3: return arg[25:8] == {2'd3, 8'd183, 8'd6};
-      4: return arg[25:8] == {2'd3, 8'd15, 8'd1};
-      default: return 1'b0;
+  // Bus-setup switch of a CMD6 argument, numbered as for +emmc_refuse_switch; 0 for any other
+  function automatic int setup_switch(input logic [31:0] arg);
+    case (arg[25:8])
+      {2'd3, 8'd185, 8'd1}: return 1;
+      {2'd3, 8'd183, 8'd2}: return 2;
+      {2'd3, 8'd183, 8'd6}: return 3;
+      {2'd3, 8'd15, 8'd1}: return 4;
+      default: return 0;
     endcase
   endfunction
 
@@ -884,6 +912,7 @@
     blocks_sent = 0;
     blocks_received = 0;
     refusals = 0;
+    status_reports = 0;
     forever begin
       release_pins();
       reset_registers();
@@ -898,6 +927,9 @@
       if (refusals != 0) begin
         refuse_switch = 0;
       end
+      if (status_reports != 0) begin
+        status_error_switch = 0;
+      end
     end
   end
 
diff -ruN a/tb/kourou_udc_tb.sv b/tb/kourou_udc_tb.sv
--- a/tb/kourou_udc_tb.sv
+++ b/tb/kourou_udc_tb.sv
@@ -164,6 +164,12 @@
   int    cmdq_depth = 32;
   int    refuse_switch = 0;
   int    identification_refused = 0;
+  int    status_error_switch = 0;
+  int    status_error_bit = -1;
+
+  // Failed identifications that the run takes in turn: the switch whose step fails, and why
+  int    setup_failures[$];
+  string setup_causes[$];
 
   task automatic error(input string text);
     errors++;
@@ -184,6 +190,9 @@
              $realtime, u_host.bulk_packets, u_ref.sectors_checked, u_emon.commands, u_emon.sectors,
              u_host.max_latency);
     if (u_host.u_phy.collisions != 0) error($sformatf("%0d packets collided on the bus", u_host.u_phy.collisions));
+    if (status_error_switch != 0 && u_emmc.status_reports == 0) begin
+      error($sformatf("status bit %0d never came after switch %0d", status_error_bit, status_error_switch));
+    end
     if (identification_refused == 0 && !(test_name inside {"enum", "mbist"})) begin
       int state;
       int error_count;
@@ -1802,12 +1811,12 @@
   // The last identification on the eMMC bus against the reference model: its commands in order, 399 kHz up to the
   // status read after HS_TIMING and 28.75 MHz from the command after it, and no command at all after a setup that
   // ended in state 6 or 7. No test writes the control register, so DDR and command queuing stay enabled.
-  task automatic check_identification(input int refused, output int state, output int error_count);
+  task automatic check_identification(input int failed, output int state, output int error_count);
     int          index[$];
     logic [31:0] argument[$];
     int          status_read;
     real         period;
-    u_ref.identification(refused, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
+    u_ref.identification(failed, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
                          argument, state, error_count);
     if (u_emon.setup_index.size() != index.size()) begin
       error($sformatf("identification of %0d commands, expected %0d", u_emon.setup_index.size(), index.size()));
@@ -1838,9 +1847,9 @@
     if (u_emon.setup_index.size() > status_read) begin
       if (u_emon.setup_response_end[status_read] == 0) begin
         error("no response to the CMD13 after HS_TIMING");
-      end else if (refused == 1 && u_emon.fast_clock_time != 0) begin
-        error("eMMC clock left 399 kHz after HS_TIMING was refused");
-      end else if (refused != 1 && u_emon.fast_clock_time <= u_emon.setup_response_end[status_read]) begin
+      end else if (failed == 1 && u_emon.fast_clock_time != 0) begin
+        error("eMMC clock left 399 kHz after the HS_TIMING step failed");
+      end else if (failed != 1 && u_emon.fast_clock_time <= u_emon.setup_response_end[status_read]) begin
         error($sformatf("eMMC clock at 28.75 MHz from %0.1f ns, the status after HS_TIMING ended at %0.1f ns",
                         u_emon.fast_clock_time, u_emon.setup_response_end[status_read]));
       end
@@ -1849,13 +1858,13 @@
 
   // Until the identification has ended as the reference model expects, or stopped short of it for 4 ms, and then
   // 20 us for its state to reach the status register
-  task automatic wait_identification(input int refused);
+  task automatic wait_identification(input int failed);
     int          index[$];
     logic [31:0] argument[$];
     int          state;
     int          error_count;
     realtime     start;
-    u_ref.identification(refused, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
+    u_ref.identification(failed, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
                          argument, state, error_count);
     start = $realtime;
     while (!(u_emon.setup_index.size() >= index.size() && u_emon.setup_response_end[$] != 0)
@@ -1863,12 +1872,12 @@
     #(20000.0);
   endtask
 
-  // A device that refuses switch N of the bus setup (+emmc_refuse_switch=N), with the host connected in the setting
-  // that the case uses. Identification must end in state 7 with one eMMC error, and nothing may reach the eMMC bus
-  // after it. The host still answers control requests, and takes a READ or WRITE that it never completes: switches 1
-  // and 2 meet BOT, ended by a Mass Storage Reset, 3 and 4 meet UAS, ended by ABORT TASK. Odd switches read, even
-  // ones write.
-  task automatic refused_setup(input int refused);
+  // A device that refuses switch N of the bus setup (+emmc_refuse_switch=N), or reports a failing status after it
+  // (+emmc_status_error_switch=N), with the host connected in the setting that the case uses. Identification must
+  // end in state 7 with one eMMC error, and nothing may reach the eMMC bus after it. The host still answers control
+  // requests, and takes a READ or WRITE that it never completes: switches 1 and 2 meet BOT, ended by a Mass Storage
+  // Reset, 3 and 4 meet UAS, ended by ABORT TASK. Odd switches read, even ones write.
+  task automatic failed_setup(input int failed, input string cause);
     logic [7:0]  cdb[16];
     logic [7:0]  packet[$];
     logic [7:0]  sector[$];
@@ -1880,15 +1889,17 @@
     int          commands;
     logic        write;
     logic        uas;
+    string       setting;
 
-    write = (refused % 2 == 0);
-    uas = (refused >= 3);
-    case (refused)
-      1: note("switch 1 refused, BOT READ");
-      2: note("switch 2 refused, BOT WRITE");
-      3: note("switch 3 refused, UAS READ");
-      default: note("switch 4 refused, UAS WRITE");
+    write = (failed % 2 == 0);
+    uas = (failed >= 3);
+    case (failed)
+      1: setting = "BOT READ";
+      2: setting = "BOT WRITE";
+      3: setting = "UAS READ";
+      default: setting = "UAS WRITE";
     endcase
+    note($sformatf("switch %0d %s, %s", failed, cause, setting));
 
     // The command, and the data of a write
     make_cdb(write ? 8'h2a : 8'h28, 3000, 1, cdb);
@@ -1898,7 +1909,7 @@
                    write ? 8'h00 : 8'h80, 8'h00, 8'd10};
     for (int i = 0; i < 16; i++) packet.push_back(cdb[i]);
     u_host.bulk_out(EP_COMMAND, packet, 0, 4000, result);
-    if (result != R_ACK && result != R_NYET) error($sformatf("command of the refused-switch case not taken (%0d)", result));
+    if (result != R_ACK && result != R_NYET) error($sformatf("command of the failed-switch case not taken (%0d)", result));
     if (write) begin
       u_ref.make_sector(3000, 7, sector);
       if (uas) begin
@@ -1911,13 +1922,13 @@
       if (result != R_ACK && result != R_NYET) error($sformatf("data-out of the WRITE not taken (%0d)", result));
     end
 
-    // The failed step: the CMD13 after the refused switch and its response, then the registers
-    wait_identification(refused);
-    check_identification(refused, state, error_count);
+    // The failed step: the CMD13 after the failed switch and its response, then the registers
+    wait_identification(failed);
+    check_identification(failed, state, error_count);
     vendor_read(8'h04, value);
-    if (value[7:4] != 4'(state)) error($sformatf("eMMC state %0d after switch %0d was refused", value[7:4], refused));
+    if (value[7:4] != 4'(state)) error($sformatf("eMMC state %0d after switch %0d %s", value[7:4], failed, cause));
     vendor_read(8'h07, value);
-    if (value !== 16'(error_count)) error($sformatf("eMMC error count %0d after switch %0d was refused", value, refused));
+    if (value !== 16'(error_count)) error($sformatf("eMMC error count %0d after switch %0d %s", value, failed, cause));
     vendor_read(8'h05, value);
     if (value !== 16'h0000) error($sformatf("queue depth register %04x after a failed identification", value));
     commands = u_emon.commands_since_reset;
@@ -1981,10 +1992,10 @@
     #(500.0);
     u_jtag.trst_n = 1'b1;
     u_jtag.dr_scan(512'd0, 32, capture);
-    if (capture[31:0] !== 32'h24b5_5ffd) error($sformatf("first scan after TRST read %08x", capture[31:0]));
+    if (capture[31:0] !== 32'h34b5_5ffd) error($sformatf("first scan after TRST read %08x", capture[31:0]));
     u_jtag.reset_by_tms();
     u_jtag.dr_scan(512'd0, 32, capture);
-    if (capture[31:0] !== 32'h24b5_5ffd) error($sformatf("first scan after the TMS reset read %08x", capture[31:0]));
+    if (capture[31:0] !== 32'h34b5_5ffd) error($sformatf("first scan after the TMS reset read %08x", capture[31:0]));
     #(30000.0);
     uas_refill = 1'b0;
     uas_run(2.0e6);
@@ -2214,7 +2225,7 @@
     u_jtag.idle(2);
     dr_length(length, out);
     if (length != 32) error($sformatf("default data register has %0d bits", length));
-    if (out[31:0] !== 32'h24b5_5ffd) error($sformatf("IDCODE %08x", out[31:0]));
+    if (out[31:0] !== 32'h34b5_5ffd) error($sformatf("IDCODE %08x", out[31:0]));
     load_ir(IR_BYPASS);
     dr_length(length, out);
     if (length != 1 || out[0] !== 1'b0) error($sformatf("BYPASS register of %0d bits captured %b", length, out[0]));
@@ -2335,7 +2346,7 @@
     bot_rw(8'h28, 700, 4, 0);
     load_ir(IR_IDCODE);
     dr_length(length, out);
-    if (out[31:0] !== 32'h24b5_5ffd) error("IDCODE changed");
+    if (out[31:0] !== 32'h34b5_5ffd) error("IDCODE changed");
   endtask
 
   task automatic test_mbist();
@@ -2541,7 +2552,17 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("cmdq_depth=%d", cmdq_depth)) cmdq_depth = 32;
     if (!$value$plusargs("emmc_refuse_switch=%d", refuse_switch)) refuse_switch = 0;
-    identification_refused = refuse_switch;
+    if (!$value$plusargs("emmc_status_error_switch=%d", status_error_switch)) status_error_switch = 0;
+    if (!$value$plusargs("emmc_status_error_bit=%d", status_error_bit)) status_error_bit = -1;
+    if (refuse_switch != 0) begin
+      setup_failures.push_back(refuse_switch);
+      setup_causes.push_back("refused");
+    end
+    if (status_error_switch != 0 && u_ref.switch_status_fails(32'd1 << status_error_bit)) begin
+      setup_failures.push_back(status_error_switch);
+      setup_causes.push_back($sformatf("failed by status bit %0d", status_error_bit));
+    end
+    identification_refused = setup_failures.size();
     tck_free = (test_name == "jtag" || test_name == "mbist");
     case (test_name)
       "workload": watchdog_ms = 8.0;
@@ -2559,7 +2580,7 @@
       "emmcstop": watchdog_ms = 6.0;
       default: watchdog_ms = 1.0;
     endcase
-    if (refuse_switch != 0) watchdog_ms += 4.0;
+    watchdog_ms += 4.0 * setup_failures.size();
 
     // Chip reset from power-up; TRST stays low until a test releases it
     core_rst_n = 1'b0;
@@ -2579,14 +2600,17 @@
       u_jtag.reset_by_tms();
     end
 
-    // A refused switch comes first, and a chip reset then gives the test a device that takes every switch. The enum
-    // test needs no identified device, so it enumerates only once the identification has failed, and the case ends
-    // the run. The mbist run takes the case after its own test.
-    if (refuse_switch != 0 && !(test_name inside {"enum", "mbist"})) begin
-      connect(refuse_switch >= 3);
-      refused_setup(refuse_switch);
-      u_host.stop_sof();
-      chip_reset(200.0);
+    // Failed identifications come first, a refused switch before a failing status, each followed by a chip reset, so
+    // the test gets a device that takes every switch. The enum test needs no identified device, so it enumerates only
+    // once the first identification has failed, and the cases end the run. The mbist run takes the cases after its
+    // own test.
+    if (!(test_name inside {"enum", "mbist"})) begin
+      foreach (setup_failures[i]) begin
+        connect(setup_failures[i] >= 3);
+        failed_setup(setup_failures[i], setup_causes[i]);
+        u_host.stop_sof();
+        chip_reset(200.0);
+      end
       identification_refused = 0;
     end
 
@@ -2613,9 +2637,16 @@
   initial begin
     wait (tests_start);
     if (test_name == "enum") begin
-      if (refuse_switch != 0) wait_identification(refuse_switch);
+      if (setup_failures.size() != 0) wait_identification(setup_failures[0]);
       test_enum();
-      if (refuse_switch != 0) refused_setup(refuse_switch);
+      foreach (setup_failures[i]) begin
+        if (i != 0) begin
+          u_host.stop_sof();
+          chip_reset(200.0);
+          connect(setup_failures[i] >= 3);
+        end
+        failed_setup(setup_failures[i], setup_causes[i]);
+      end
       finish_test();
     end
   end
@@ -2672,13 +2703,14 @@
     wait (tests_start);
     if (test_name == "mbist") begin
       test_mbist();
-      if (refuse_switch != 0) begin
-        // TCK stops once the memory BIST is done. The test's own chip reset came in test mode, so a functional one
-        // starts the case.
-        tck_free = 1'b0;
+      // TCK stops once the memory BIST is done. The test's own chip reset came in test mode, so a functional one
+      // starts each case.
+      if (setup_failures.size() != 0) tck_free = 1'b0;
+      foreach (setup_failures[i]) begin
+        u_host.stop_sof();
         chip_reset(200.0);
-        connect(refuse_switch >= 3);
-        refused_setup(refuse_switch);
+        connect(setup_failures[i] >= 3);
+        failed_setup(setup_failures[i], setup_causes[i]);
       end
       finish_test();
     end
diff -ruN a/tb/udc_ref_model.sv b/tb/udc_ref_model.sv
--- a/tb/udc_ref_model.sv
+++ b/tb/udc_ref_model.sv
@@ -200,12 +200,19 @@
     if (csw[12] != status) error($sformatf("%s: CSW status %0d, expected %0d", where, csw[12], status));
   endtask
 
+  // Status bits that fail a switch's step in the CMD13 after it: SWITCH_ERROR and the command queue's error mask
+  localparam logic [31:0] SWITCH_STATUS_ERRORS = 32'h0000_0080 | 32'he438_0000;
+
+  function automatic bit switch_status_fails(input logic [31:0] status);
+    return (status & SWITCH_STATUS_ERRORS) != 0;
+  endfunction
+
   // Identification and bus setup: the host's commands, the eMMC state it ends in (3, 6 or 7) and the eMMC errors
-  // it counts. Switch n (1 HS_TIMING, 2 BUS_WIDTH 8-bit SDR, 3 BUS_WIDTH 8-bit DDR, 4 CMDQ_MODE_EN) is refused
-  // when refused is n.
+  // it counts. Switch n (1 HS_TIMING, 2 BUS_WIDTH 8-bit SDR, 3 BUS_WIDTH 8-bit DDR, 4 CMDQ_MODE_EN) fails its step
+  // when failed is n, because the device refused it or reported a status that switch_status_fails() rejects.
   localparam logic [31:0] SWITCH_ARGUMENT [1:4] = '{32'h03b9_0100, 32'h03b7_0200, 32'h03b7_0600, 32'h030f_0100};
 
-  task automatic identification(input int refused, input logic ddr_enable, input logic cmdq_enable,
+  task automatic identification(input int failed, input logic ddr_enable, input logic cmdq_enable,
                                 input logic [7:0] device_type, input logic [7:0] cmdq_support, input int op_cond_polls,
                                 output int index[$], output logic [31:0] argument[$], output int state,
                                 output int error_count);
@@ -227,7 +234,7 @@
       end
       index = {index, 6, 13};
       argument = {argument, SWITCH_ARGUMENT[n], 32'h0001_0000};
-      if (n == refused) begin
+      if (n == failed) begin
         state = 7;
         error_count = 1;
         break;
