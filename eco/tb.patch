diff -ruN a/tb/emmc_device.sv b/tb/emmc_device.sv
--- a/tb/emmc_device.sv
+++ b/tb/emmc_device.sv
@@ -23,6 +23,13 @@
 // - EXT_CSD: CMDQ_SUPPORT 1, CMDQ_DEPTH from +cmdq_depth=N (1 to 32, default 32), SEC_COUNT 2^24,
 //   DEVICE_TYPE 07h (HS 26 and 52 MHz, DDR 52 MHz), EXT_CSD_REV 8. Writes reach bytes 0 to 191 only.
 // - A hardware reset (emmc_rst_n low) is always honoured, as if RST_n_FUNCTION were enabled.
+// - The clock may exceed 26 MHz only with HS_TIMING 1; a faster clock in backward-compatible timing
+//   is a host fault.
+// - +emmc_refuse_switch=N refuses one switch: 1 HS_TIMING, 2 BUS_WIDTH 8-bit SDR, 3 BUS_WIDTH 8-bit
+//   DDR, 4 CMDQ_MODE_EN. The CMD6 leaves EXT_CSD as it was, its R1b shows no error, and SWITCH_ERROR
+//   comes in the status of the next command, as for the standard's execution-time errors. The
+//   refusal lasts until the first hardware reset after the device has refused, so a chip reset in
+//   the same run then identifies the device normally. A testbench may set refuse_switch itself.
 // Fault plusargs: +emmc_bad_read_crc=K corrupts the CRC of the K-th data block sent (counted from 1),
 // +emmc_bad_write_crc=K answers the K-th received data block with a negative CRC status.
 module emmc_device (
@@ -40,6 +47,7 @@
   localparam realtime READY_DELAY = 1000.0;
   localparam realtime READY_STEP = 250.0;
   localparam realtime BUSY_TIME = 400.0;
+  localparam realtime LEGACY_PERIOD = 1000.0 / 26.0;
   localparam int NCR = 2;
   localparam int NAC = 2;
   localparam int NCRC = 2;
@@ -80,6 +88,7 @@
   int busy_polls;
   int bad_read_crc;
   int bad_write_crc;
+  int refuse_switch;
 
   task automatic read_plusargs();
     if (!$value$plusargs("cmdq_depth=%d", cmdq_depth)) begin
@@ -98,6 +107,13 @@
     if (!$value$plusargs("emmc_bad_write_crc=%d", bad_write_crc)) begin
       bad_write_crc = 0;
     end
+    if (!$value$plusargs("emmc_refuse_switch=%d", refuse_switch)) begin
+      refuse_switch = 0;
+    end
+    if (refuse_switch < 0 || refuse_switch > 4) begin
+      $error("emmc_device: +emmc_refuse_switch=%0d is outside 0 to 4", refuse_switch);
+      refuse_switch = 0;
+    end
   endtask
 
   // Sector store
@@ -119,6 +135,7 @@
   logic [15:0] rca;
   bit [7:0]    ext_csd [512];
   logic [31:0] status_errors;
+  int          refusals;
 
   // Command queue
   bit          task_queued [32];
@@ -426,6 +443,10 @@
       6'd6: begin
         if (state != STATE_TRAN || job != JOB_NONE) begin
           illegal(index, "not in the transfer state");
+        end else if (refused(arg)) begin
+          respond_r1(index, card_status(), 1'b1);
+          status_errors[SWITCH_ERROR] = 1'b1;
+          refusals++;
         end else begin
           switch_field(arg[25:24], int'(arg[23:16]), arg[15:8]);
           respond_r1(index, card_status(), 1'b1);
@@ -543,6 +564,17 @@
     endcase
   endtask
 
+  // The switch chosen by +emmc_refuse_switch
+  function automatic bit refused(input logic [31:0] arg);
+    case (refuse_switch)
+      1: return arg[25:8] == {2'd3, 8'd185, 8'd1};
+      2: return arg[25:8] == {2'd3, 8'd183, 8'd2};
+      3: return arg[25:8] == {2'd3, 8'd183, 8'd6};
+      4: return arg[25:8] == {2'd3, 8'd15, 8'd1};
+      default: return 1'b0;
+    endcase
+  endfunction
+
   // CMD6 SWITCH: access 1 sets bits, 2 clears bits, 3 writes the byte
   task automatic switch_field(input logic [1:0] access, input int index, input logic [7:0] value);
     logic [7:0] result;
@@ -587,6 +619,23 @@
     end
   endtask
 
+  // Clock rate against HS_TIMING, edge by edge only while it is 0
+  task automatic speed_check();
+    realtime previous;
+    previous = 0.0;
+    forever begin
+      if (ext_csd[185] != 8'd0) begin
+        wait (ext_csd[185] == 8'd0);
+        previous = 0.0;
+      end
+      @(posedge emmc_clk);
+      if (previous > 0.0 && ext_csd[185] == 8'd0 && $realtime - previous < LEGACY_PERIOD) begin
+        $error("emmc_device: clock period of %0.1f ns with HS_TIMING 0", $realtime - previous);
+      end
+      previous = $realtime;
+    end
+  endtask
+
   // DAT lines
   task automatic drive_dat(input logic [7:0] value, input logic [7:0] enable);
     #(OUTPUT_DELAY);
@@ -834,6 +883,7 @@
     read_plusargs();
     blocks_sent = 0;
     blocks_received = 0;
+    refusals = 0;
     forever begin
       release_pins();
       reset_registers();
@@ -841,9 +891,13 @@
       fork
         command_loop();
         data_loop();
+        speed_check();
         @(negedge emmc_rst_n);
       join_any
       disable fork;
+      if (refusals != 0) begin
+        refuse_switch = 0;
+      end
     end
   end
 
diff -ruN a/tb/emmc_monitor.sv b/tb/emmc_monitor.sv
--- a/tb/emmc_monitor.sv
+++ b/tb/emmc_monitor.sv
@@ -3,6 +3,7 @@
 module emmc_monitor (
   input  wire       enable,
   input  wire       emmc_clk,
+  input  wire       emmc_rst_n,
   input  wire       emmc_cmd,
   input  wire [7:0] emmc_dat
 );
@@ -45,12 +46,36 @@
   logic        expect_discard = 1'b0;
   int          discards = 0;
 
+  // Commands other than queue commands since the last device reset, with the clock period at their end bit
+  // and the end of their response; the first fast clock edge since that reset
+  int          setup_index [$];
+  logic [31:0] setup_arg [$];
+  realtime     setup_period [$];
+  realtime     setup_response_end [$];
+  int          commands_since_reset = 0;
+  logic        setup_answer_due = 1'b0;
+  realtime     fast_clock_time = 0;
+
   // Data block tracking
   int          block_left = 0;
   logic        block_host = 1'b0;
   logic        write_phase = 1'b0;
   logic [7:0]  dat_previous = 8'hff;
 
+  // A chip reset can cut a frame or a block, so the device reset also ends the one in progress
+  task automatic device_reset();
+    frame_bits = 0;
+    block_left = 0;
+    bus_width = 0;
+    setup_index.delete();
+    setup_arg.delete();
+    setup_period.delete();
+    setup_response_end.delete();
+    commands_since_reset = 0;
+    setup_answer_due = 1'b0;
+    fast_clock_time = 0;
+  endtask
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
     for (int i = 0; i < 64; i++) cmd_count[i] = 0;
@@ -118,6 +143,8 @@
   always @(posedge emmc_clk) begin
     if (enable === 1'b1) begin
       if (last_rise_time > 0) clock_period = $realtime - last_rise_time;
+      if (emmc_rst_n === 1'b0) device_reset();
+      else if (fast_clock_time == 0 && clock_period < 1000.0) fast_clock_time = $realtime;
       last_rise_time = $realtime;
       previous_edge_time = (bus_width >= 5) ? last_edge_time : last_rise_time - clock_period;
       last_edge_time = $realtime;
@@ -183,7 +210,11 @@
     logic [5:0]  index;
     logic [31:0] argument;
     logic [6:0]  crc;
-    if (!frame_host) return;
+    if (!frame_host) begin
+      if (setup_answer_due) setup_response_end[$] = $realtime;
+      setup_answer_due = 1'b0;
+      return;
+    end
     index = frame[45:40];
     argument = frame[39:8];
     crc = frame[7:1];
@@ -192,6 +223,15 @@
     if (frame[0] !== 1'b1) error($sformatf("CMD%0d without end bit", index));
     if (frame_timing_bad) error($sformatf("CMD%0d: %s", index, frame_timing_text));
     cmd_count[index]++;
+    commands_since_reset++;
+    setup_answer_due = 1'b0;
+    if (!(index inside {6'd12, 6'd44, 6'd45, 6'd46, 6'd47, 6'd48} || (index == 6'd13 && argument[15]))) begin
+      setup_index.push_back(index);
+      setup_arg.push_back(argument);
+      setup_period.push_back(clock_period);
+      setup_response_end.push_back(0);
+      setup_answer_due = 1'b1;
+    end
     last_index = index;
     last_arg = argument;
     if (index == 44) begin
diff -ruN a/tb/kourou_udc_tb.sv b/tb/kourou_udc_tb.sv
--- a/tb/kourou_udc_tb.sv
+++ b/tb/kourou_udc_tb.sv
@@ -133,10 +133,11 @@
   );
 
   emmc_monitor u_emon (
-    .enable   (reset_done),
-    .emmc_clk (emmc_clk),
-    .emmc_cmd (emmc_cmd),
-    .emmc_dat (emmc_dat)
+    .enable     (reset_done),
+    .emmc_clk   (emmc_clk),
+    .emmc_rst_n (emmc_rst_n),
+    .emmc_cmd   (emmc_cmd),
+    .emmc_dat   (emmc_dat)
   );
 
   udc_ref_model u_ref ();
@@ -161,6 +162,8 @@
   string test_name = "";
   int    errors = 0;
   int    cmdq_depth = 32;
+  int    refuse_switch = 0;
+  int    identification_refused = 0;
 
   task automatic error(input string text);
     errors++;
@@ -181,6 +184,11 @@
              $realtime, u_host.bulk_packets, u_ref.sectors_checked, u_emon.commands, u_emon.sectors,
              u_host.max_latency);
     if (u_host.u_phy.collisions != 0) error($sformatf("%0d packets collided on the bus", u_host.u_phy.collisions));
+    if (identification_refused == 0 && !(test_name inside {"enum", "mbist"})) begin
+      int state;
+      int error_count;
+      check_identification(0, state, error_count);
+    end
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1791,6 +1799,156 @@
     emmc_recovery_cases();
   endtask
 
+  // The last identification on the eMMC bus against the reference model: its commands in order, 399 kHz up to the
+  // status read after HS_TIMING and 28.75 MHz from the command after it, and no command at all after a setup that
+  // ended in state 6 or 7. No test writes the control register, so DDR and command queuing stay enabled.
+  task automatic check_identification(input int refused, output int state, output int error_count);
+    int          index[$];
+    logic [31:0] argument[$];
+    int          status_read;
+    real         period;
+    u_ref.identification(refused, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
+                         argument, state, error_count);
+    if (u_emon.setup_index.size() != index.size()) begin
+      error($sformatf("identification of %0d commands, expected %0d", u_emon.setup_index.size(), index.size()));
+    end
+    for (int i = 0; i < index.size() && i < u_emon.setup_index.size(); i++) begin
+      if (u_emon.setup_index[i] != index[i] || u_emon.setup_arg[i] !== argument[i]) begin
+        error($sformatf("identification command %0d is CMD%0d %08x, expected CMD%0d %08x", i, u_emon.setup_index[i],
+                        u_emon.setup_arg[i], index[i], argument[i]));
+        break;
+      end
+    end
+    if (state != 3 && u_emon.commands_since_reset != index.size()) begin
+      error($sformatf("%0d eMMC commands after an identification that ended in state %0d",
+                      u_emon.commands_since_reset - index.size(), state));
+    end
+
+    status_read = 0;
+    while (status_read < index.size() && argument[status_read] != 32'h03b9_0100) status_read++;
+    status_read++;
+    for (int i = 0; i < u_emon.setup_period.size(); i++) begin
+      period = core_period * ((i <= status_read) ? 288.0 : 4.0);
+      if (u_emon.setup_period[i] < 0.99 * period || u_emon.setup_period[i] > 1.01 * period) begin
+        error($sformatf("identification command %0d (CMD%0d) at a clock period of %0.1f ns, expected %0.1f", i,
+                        u_emon.setup_index[i], u_emon.setup_period[i], period));
+        break;
+      end
+    end
+    if (u_emon.setup_index.size() > status_read) begin
+      if (u_emon.setup_response_end[status_read] == 0) begin
+        error("no response to the CMD13 after HS_TIMING");
+      end else if (refused == 1 && u_emon.fast_clock_time != 0) begin
+        error("eMMC clock left 399 kHz after HS_TIMING was refused");
+      end else if (refused != 1 && u_emon.fast_clock_time <= u_emon.setup_response_end[status_read]) begin
+        error($sformatf("eMMC clock at 28.75 MHz from %0.1f ns, the status after HS_TIMING ended at %0.1f ns",
+                        u_emon.fast_clock_time, u_emon.setup_response_end[status_read]));
+      end
+    end
+  endtask
+
+  // Until the identification has ended as the reference model expects, or stopped short of it for 4 ms, and then
+  // 20 us for its state to reach the status register
+  task automatic wait_identification(input int refused);
+    int          index[$];
+    logic [31:0] argument[$];
+    int          state;
+    int          error_count;
+    realtime     start;
+    u_ref.identification(refused, 1'b1, 1'b1, u_emmc.ext_csd[196], u_emmc.ext_csd[308], u_emmc.busy_polls + 1, index,
+                         argument, state, error_count);
+    start = $realtime;
+    while (!(u_emon.setup_index.size() >= index.size() && u_emon.setup_response_end[$] != 0)
+           && $realtime - start < 4.0e6) #(1000.0);
+    #(20000.0);
+  endtask
+
+  // A device that refuses switch N of the bus setup (+emmc_refuse_switch=N), with the host connected in the setting
+  // that the case uses. Identification must end in state 7 with one eMMC error, and nothing may reach the eMMC bus
+  // after it. The host still answers control requests, and takes a READ or WRITE that it never completes: switches 1
+  // and 2 meet BOT, ended by a Mass Storage Reset, 3 and 4 meet UAS, ended by ABORT TASK. Odd switches read, even
+  // ones write.
+  task automatic refused_setup(input int refused);
+    logic [7:0]  cdb[16];
+    logic [7:0]  packet[$];
+    logic [7:0]  sector[$];
+    logic [7:0]  data[$];
+    logic [15:0] value;
+    int          state;
+    int          error_count;
+    int          result;
+    int          commands;
+    logic        write;
+    logic        uas;
+
+    write = (refused % 2 == 0);
+    uas = (refused >= 3);
+    case (refused)
+      1: note("switch 1 refused, BOT READ");
+      2: note("switch 2 refused, BOT WRITE");
+      3: note("switch 3 refused, UAS READ");
+      default: note("switch 4 refused, UAS WRITE");
+    endcase
+
+    // The command, and the data of a write
+    make_cdb(write ? 8'h2a : 8'h28, 3000, 1, cdb);
+    if (uas) packet = {8'h01, 8'h00, 8'h00, 8'd90, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
+                       8'h00, 8'h00, 8'h00};
+    else packet = {8'h55, 8'h53, 8'h42, 8'h43, 8'd90, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00, 8'h00,
+                   write ? 8'h00 : 8'h80, 8'h00, 8'd10};
+    for (int i = 0; i < 16; i++) packet.push_back(cdb[i]);
+    u_host.bulk_out(EP_COMMAND, packet, 0, 4000, result);
+    if (result != R_ACK && result != R_NYET) error($sformatf("command of the refused-switch case not taken (%0d)", result));
+    if (write) begin
+      u_ref.make_sector(3000, 7, sector);
+      if (uas) begin
+        u_host.bulk_in(EP_STATUS, IN_NORMAL, 400, result, data);
+        if (result != R_ACK || data.size() != 4 || data[0] != 8'h07 || data[3] != 8'd90) begin
+          error($sformatf("no WRITE READY before the identification failed (%0d, %0d bytes)", result, data.size()));
+        end
+      end
+      u_host.bulk_out(uas ? EP_DATA_OUT : EP_COMMAND, sector, 0, 4000, result);
+      if (result != R_ACK && result != R_NYET) error($sformatf("data-out of the WRITE not taken (%0d)", result));
+    end
+
+    // The failed step: the CMD13 after the refused switch and its response, then the registers
+    wait_identification(refused);
+    check_identification(refused, state, error_count);
+    vendor_read(8'h04, value);
+    if (value[7:4] != 4'(state)) error($sformatf("eMMC state %0d after switch %0d was refused", value[7:4], refused));
+    vendor_read(8'h07, value);
+    if (value !== 16'(error_count)) error($sformatf("eMMC error count %0d after switch %0d was refused", value, refused));
+    vendor_read(8'h05, value);
+    if (value !== 16'h0000) error($sformatf("queue depth register %04x after a failed identification", value));
+    commands = u_emon.commands_since_reset;
+
+    // Still open, then ended by the host
+    u_host.bulk_in(EP_STATUS, IN_NORMAL, 8, result, data);
+    if (result != R_NAK) error($sformatf("status pipe answered %0d with %0d bytes after a failed identification", result,
+                                         data.size()));
+    if (uas) begin
+      packet = {8'h05, 8'h00, 8'h00, 8'd91, 8'h01, 8'h00, 8'h00, 8'd90, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
+                8'h00};
+      u_host.bulk_out(EP_COMMAND, packet, 0, 4000, result);
+      u_host.bulk_in(EP_STATUS, IN_NORMAL, 400, result, data);
+      if (result != R_ACK || data.size() != 8 || data[0] != 8'h04 || data[3] != 8'd91 || data[7] != 8'h00) begin
+        error($sformatf("ABORT TASK after a failed identification answered %0d with %0d bytes", result, data.size()));
+      end
+      u_host.bulk_in(EP_STATUS, IN_NORMAL, 8, result, data);
+      if (result != R_NAK) error($sformatf("status pipe answered %0d after ABORT TASK", result));
+    end else begin
+      mass_storage_reset();
+      clear_halt(8'h81);
+      clear_halt(8'h02);
+      make_cdb(8'h00, 0, 0, cdb);
+      bot_failing(cdb, 6, 0, 1'b0, 8'd0, "TEST UNIT READY after the Mass Storage Reset");
+    end
+    #(20000.0);
+    if (u_emon.commands_since_reset != commands) begin
+      error($sformatf("%0d eMMC commands after the failed identification", u_emon.commands_since_reset - commands));
+    end
+  endtask
+
   // Background UAS traffic for the reset tests
   task automatic start_uas_traffic(input int tags);
     uas_refill = 1'b1;
@@ -1823,10 +1981,10 @@
     #(500.0);
     u_jtag.trst_n = 1'b1;
     u_jtag.dr_scan(512'd0, 32, capture);
-    if (capture[31:0] !== 32'h04b5_5ffd) error($sformatf("first scan after TRST read %08x", capture[31:0]));
+    if (capture[31:0] !== 32'h14b5_5ffd) error($sformatf("first scan after TRST read %08x", capture[31:0]));
     u_jtag.reset_by_tms();
     u_jtag.dr_scan(512'd0, 32, capture);
-    if (capture[31:0] !== 32'h04b5_5ffd) error($sformatf("first scan after the TMS reset read %08x", capture[31:0]));
+    if (capture[31:0] !== 32'h14b5_5ffd) error($sformatf("first scan after the TMS reset read %08x", capture[31:0]));
     #(30000.0);
     uas_refill = 1'b0;
     uas_run(2.0e6);
@@ -2056,7 +2214,7 @@
     u_jtag.idle(2);
     dr_length(length, out);
     if (length != 32) error($sformatf("default data register has %0d bits", length));
-    if (out[31:0] !== 32'h04b5_5ffd) error($sformatf("IDCODE %08x", out[31:0]));
+    if (out[31:0] !== 32'h14b5_5ffd) error($sformatf("IDCODE %08x", out[31:0]));
     load_ir(IR_BYPASS);
     dr_length(length, out);
     if (length != 1 || out[0] !== 1'b0) error($sformatf("BYPASS register of %0d bits captured %b", length, out[0]));
@@ -2177,7 +2335,7 @@
     bot_rw(8'h28, 700, 4, 0);
     load_ir(IR_IDCODE);
     dr_length(length, out);
-    if (out[31:0] !== 32'h04b5_5ffd) error("IDCODE changed");
+    if (out[31:0] !== 32'h14b5_5ffd) error("IDCODE changed");
   endtask
 
   task automatic test_mbist();
@@ -2382,6 +2540,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("cmdq_depth=%d", cmdq_depth)) cmdq_depth = 32;
+    if (!$value$plusargs("emmc_refuse_switch=%d", refuse_switch)) refuse_switch = 0;
+    identification_refused = refuse_switch;
     tck_free = (test_name == "jtag" || test_name == "mbist");
     case (test_name)
       "workload": watchdog_ms = 8.0;
@@ -2399,6 +2559,7 @@
       "emmcstop": watchdog_ms = 6.0;
       default: watchdog_ms = 1.0;
     endcase
+    if (refuse_switch != 0) watchdog_ms += 4.0;
 
     // Chip reset from power-up; TRST stays low until a test releases it
     core_rst_n = 1'b0;
@@ -2418,6 +2579,17 @@
       u_jtag.reset_by_tms();
     end
 
+    // A refused switch comes first, and a chip reset then gives the test a device that takes every switch. The enum
+    // test needs no identified device, so it enumerates only once the identification has failed, and the case ends
+    // the run. The mbist run takes the case after its own test.
+    if (refuse_switch != 0 && !(test_name inside {"enum", "mbist"})) begin
+      connect(refuse_switch >= 3);
+      refused_setup(refuse_switch);
+      u_host.stop_sof();
+      chip_reset(200.0);
+      identification_refused = 0;
+    end
+
     note($sformatf("test %s", test_name));
     tests_start = 1'b1;
     if (!(test_name inside {"workload", "enum", "bot", "uas", "errors", "resets", "suspend", "jtag", "mbist",
@@ -2441,7 +2613,9 @@
   initial begin
     wait (tests_start);
     if (test_name == "enum") begin
+      if (refuse_switch != 0) wait_identification(refuse_switch);
       test_enum();
+      if (refuse_switch != 0) refused_setup(refuse_switch);
       finish_test();
     end
   end
@@ -2498,6 +2672,14 @@
     wait (tests_start);
     if (test_name == "mbist") begin
       test_mbist();
+      if (refuse_switch != 0) begin
+        // TCK stops once the memory BIST is done. The test's own chip reset came in test mode, so a functional one
+        // starts the case.
+        tck_free = 1'b0;
+        chip_reset(200.0);
+        connect(refuse_switch >= 3);
+        refused_setup(refuse_switch);
+      end
       finish_test();
     end
   end
diff -ruN a/tb/udc_ref_model.sv b/tb/udc_ref_model.sv
--- a/tb/udc_ref_model.sv
+++ b/tb/udc_ref_model.sv
@@ -200,6 +200,45 @@
     if (csw[12] != status) error($sformatf("%s: CSW status %0d, expected %0d", where, csw[12], status));
   endtask
 
+  // Identification and bus setup: the host's commands, the eMMC state it ends in (3, 6 or 7) and the eMMC errors
+  // it counts. Switch n (1 HS_TIMING, 2 BUS_WIDTH 8-bit SDR, 3 BUS_WIDTH 8-bit DDR, 4 CMDQ_MODE_EN) is refused
+  // when refused is n.
+  localparam logic [31:0] SWITCH_ARGUMENT [1:4] = '{32'h03b9_0100, 32'h03b7_0200, 32'h03b7_0600, 32'h030f_0100};
+
+  task automatic identification(input int refused, input logic ddr_enable, input logic cmdq_enable,
+                                input logic [7:0] device_type, input logic [7:0] cmdq_support, input int op_cond_polls,
+                                output int index[$], output logic [31:0] argument[$], output int state,
+                                output int error_count);
+    index = {0};
+    argument = {32'h0000_0000};
+    for (int i = 0; i < op_cond_polls; i++) begin
+      index.push_back(1);
+      argument.push_back(32'h40ff_8080);
+    end
+    index = {index, 2, 3, 9, 7};
+    argument = {argument, 32'h0000_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000};
+    state = 3;
+    error_count = 0;
+    for (int n = 1; n <= 4; n++) begin
+      if (n == 3 && !(ddr_enable && device_type[2])) continue;
+      if (n == 4 && !(cmdq_enable && cmdq_support[0])) begin
+        state = 6;
+        break;
+      end
+      index = {index, 6, 13};
+      argument = {argument, SWITCH_ARGUMENT[n], 32'h0001_0000};
+      if (n == refused) begin
+        state = 7;
+        error_count = 1;
+        break;
+      end
+      if (n == 2) begin
+        index.push_back(8);
+        argument.push_back(32'h0000_0000);
+      end
+    end
+  endtask
+
   // Status order among completed reads: a tag whose last data-in was acknowledged earlier is older
   // in completion, and among those the oldest command reports first
   longint      tag_sequence [int];
