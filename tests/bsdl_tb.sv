// Boundary scan of the chip against its BSDL, which reaches this testbench as the include file of scripts/bsdl.py
`timescale 1ns/1ps
module bsdl_tb;

  `include "bsdl.svh"

  localparam int CODE_BITS = 7;
  localparam int PATTERNS = 2 * CODE_BITS + 2;
  localparam int DR_MAX = 512;
  localparam int RESET_CLOCKS = 200;

  // Cell functions, as numbered in the include file
  localparam int FN_INPUT = 0;
  localparam int FN_CLOCK = 1;
  localparam int FN_OUTPUT2 = 2;
  localparam int FN_OUTPUT3 = 3;
  localparam int FN_CONTROL = 4;
  localparam int FN_BIDIR = 6;
  localparam int FN_OBSERVE_ONLY = 8;

  localparam int MODE_INPUT = 0;
  localparam int MODE_BIDIR = 2;

  logic jtag_tck = 1'b0;
  wire  jtag_tms;
  wire  jtag_tdi;
  wire  jtag_tdo;
  wire  jtag_trst_n;

  // Every signal pin but the TAP's, numbered as in the include file
  wire  [0:BSDL_PADS-1] pad;
  logic [0:BSDL_PADS-1] drive_value = '0;
  logic [0:BSDL_PADS-1] drive_enable = '0;

  for (genvar k = 0; k < BSDL_PADS; k++) begin : g_pad
    assign pad[k] = drive_enable[k] ? drive_value[k] : 1'bz;
  end

  kourou_udc dut (
    .jtag_tck            (jtag_tck),
    .jtag_tms            (jtag_tms),
    .jtag_tdi            (jtag_tdi),
    .jtag_tdo            (jtag_tdo),
    .jtag_trst_n         (jtag_trst_n),
    .core_clk            (pad[`BSDL_PORT_core_clk]),
    .core_rst_n          (pad[`BSDL_PORT_core_rst_n]),
    .scan_en             (pad[`BSDL_PORT_scan_en]),
    .strap_write_protect (pad[`BSDL_PORT_strap_write_protect]),
    .strap_bot_only      (pad[`BSDL_PORT_strap_bot_only]),
    .strap_self_powered  (pad[`BSDL_PORT_strap_self_powered]),
    .strap_product_id    (pad[`BSDL_PORT_strap_product_id]),
    .emmc_rst_n          (pad[`BSDL_PORT_emmc_rst_n]),
    .emmc_clk            (pad[`BSDL_PORT_emmc_clk]),
    .emmc_cmd            (pad[`BSDL_PORT_emmc_cmd]),
    .emmc_dat            (pad[`BSDL_PORT_emmc_dat]),
    .utmi_data           (pad[`BSDL_PORT_utmi_data]),
    .utmi_clk            (pad[`BSDL_PORT_utmi_clk]),
    .utmi_txvalid        (pad[`BSDL_PORT_utmi_txvalid]),
    .utmi_txvalidh       (pad[`BSDL_PORT_utmi_txvalidh]),
    .utmi_txready        (pad[`BSDL_PORT_utmi_txready]),
    .utmi_rxactive       (pad[`BSDL_PORT_utmi_rxactive]),
    .utmi_rxvalid        (pad[`BSDL_PORT_utmi_rxvalid]),
    .utmi_rxvalidh       (pad[`BSDL_PORT_utmi_rxvalidh]),
    .utmi_rxerror        (pad[`BSDL_PORT_utmi_rxerror]),
    .utmi_linestate      (pad[`BSDL_PORT_utmi_linestate]),
    .utmi_opmode         (pad[`BSDL_PORT_utmi_opmode]),
    .utmi_xcvrselect     (pad[`BSDL_PORT_utmi_xcvrselect]),
    .utmi_termselect     (pad[`BSDL_PORT_utmi_termselect]),
    .utmi_suspend_n      (pad[`BSDL_PORT_utmi_suspend_n]),
    .utmi_reset          (pad[`BSDL_PORT_utmi_reset])
  );

  jtag_driver u_jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  initial begin
    #(23.0);
    forever #(50.0) jtag_tck = ~jtag_tck;
  end

  int errors = 0;
  int checks = 0;

  task automatic expect_bit(input logic seen, input logic wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 200) $error("%s is %b, expected %b", what, seen, wanted);
    end
  endtask

  function automatic int find_pad(input string name);
    for (int k = 0; k < BSDL_PADS; k++) begin
      if (BSDL_PAD_NAME[k] == name) return k;
    end
    $fatal(1, "the BSDL has no pin %s", name);
    return -1;
  endfunction

  // A pattern bit for a cell or pad: its number plus one in binary, then inverted, then two mixed words
  function automatic logic code_bit(input int index, input int pattern);
    longint mixed;
    if (pattern < CODE_BITS) return 1'((index + 1) >> pattern);
    if (pattern < 2 * CODE_BITS) return !1'((index + 1) >> (pattern - CODE_BITS));
    mixed = (longint'(index) + 1) * 64'd2654435761 + longint'(pattern) * 64'd40503;
    return 1'(mixed >> 17);
  endfunction

  function automatic logic [DR_MAX-1:0] cell_pattern(input int pattern);
    logic [DR_MAX-1:0] bits = '0;
    for (int c = 0; c < BSDL_CELLS; c++) bits[c] = code_bit(c, pattern);
    return bits;
  endfunction

  function automatic logic is_observe(input int function_code);
    return function_code inside {FN_INPUT, FN_CLOCK, FN_BIDIR, FN_OBSERVE_ONLY};
  endfunction

  // Whether an output cell drives its pin, given the update stage
  function automatic logic enabled(input int number, input logic [DR_MAX-1:0] update);
    int control = BSDL_CELL_CONTROL[number];
    if (control < 0) return 1'b1;
    return update[control] !== BSDL_CELL_DISABLE[number];
  endfunction

  // Pin level of a disabled output, z where nothing holds it
  function automatic logic disabled_level(input int number);
    case (BSDL_CELL_RESULT[number])
      1, 3: return 1'b0;
      2, 4: return 1'b1;
      default: return 1'bz;
    endcase
  endfunction

  // Inputs change with the chip reset asserted and it is released last, so that the core never sees a
  // clock edge out of reset and starts to drive a bidirectional pin
  int core_rst_n_pad;

  task automatic apply_inputs(input logic [0:BSDL_PADS-1] values, input logic [0:BSDL_PADS-1] enables);
    drive_value[core_rst_n_pad] = 1'b0;
    drive_enable[core_rst_n_pad] = 1'b1;
    #(1.0);
    for (int k = 0; k < BSDL_PADS; k++) begin
      if (k != core_rst_n_pad) begin
        drive_value[k] = values[k];
        drive_enable[k] = enables[k];
      end
    end
    #(1.0);
    drive_value[core_rst_n_pad] = values[core_rst_n_pad];
    #(10.0);
  endtask

  function automatic logic [0:BSDL_PADS-1] input_enables(input logic bidirectional);
    logic [0:BSDL_PADS-1] enables = '0;
    for (int k = 0; k < BSDL_PADS; k++) begin
      enables[k] = (BSDL_PAD_MODE[k] == MODE_INPUT) || (bidirectional && BSDL_PAD_MODE[k] == MODE_BIDIR);
    end
    return enables;
  endfunction

  function automatic logic [0:BSDL_PADS-1] pad_pattern(input int pattern);
    logic [0:BSDL_PADS-1] values;
    for (int k = 0; k < BSDL_PADS; k++) values[k] = code_bit(k, pattern);
    return values;
  endfunction

  // Scans
  task automatic load_ir(input logic [BSDL_IR_LENGTH-1:0] instruction);
    logic [DR_MAX-1:0] captured;
    ir_scan_bits(DR_MAX'(instruction), BSDL_IR_LENGTH, captured);
    for (int i = 0; i < BSDL_IR_LENGTH; i++) begin
      if (BSDL_IR_CAPTURE_CARE[i]) expect_bit(captured[i], BSDL_IR_CAPTURE[i], $sformatf("instruction capture bit %0d", i));
    end
  endtask

  // A longer instruction scan through the driver's own scan process
  task automatic ir_scan_bits(input logic [DR_MAX-1:0] data_in, input int length, output logic [DR_MAX-1:0] data_out);
    u_jtag.scan_instruction = 1'b1;
    u_jtag.scan_in = data_in;
    u_jtag.scan_length = length;
    u_jtag.scan_pending = 1'b1;
    wait (!u_jtag.scan_pending);
    data_out = u_jtag.scan_out;
  endtask

  // Length of the selected data register: a single one shifted in first leaves at that place, and zeros stay behind
  task automatic dr_length(output int length, output logic [DR_MAX-1:0] captured);
    u_jtag.dr_scan({{(DR_MAX - 1){1'b0}}, 1'b1}, DR_MAX, captured);
    length = -1;
    for (int n = DR_MAX - 1; n >= 0; n--) begin
      if (captured[n] === 1'b1) begin
        length = n;
        break;
      end
      if (captured[n] !== 1'b0) break;
    end
  endtask

  // Pads that the update stage drives, checked against the cells
  task automatic check_driven(input logic [DR_MAX-1:0] update, input string where);
    for (int c = 0; c < BSDL_CELLS; c++) begin
      int k = BSDL_CELL_PAD[c];
      int function_code = BSDL_CELL_FUNCTION[c];
      if (!(function_code inside {FN_OUTPUT2, FN_OUTPUT3, FN_BIDIR})) continue;
      if (BSDL_CELL_CONTROL[c] >= 0 && update[BSDL_CELL_CONTROL[c]] === 1'bx) continue;
      if (enabled(c, update)) begin
        if (update[c] === 1'bx) begin
          checks++;
          if (pad[k] !== 1'b0 && pad[k] !== 1'b1) begin
            errors++;
            $error("%s: %s is %b, not driven", where, BSDL_PAD_NAME[k], pad[k]);
          end
        end else begin
          expect_bit(pad[k], update[c], $sformatf("%s: %s from cell %0d", where, BSDL_PAD_NAME[k], c));
        end
      end else if (BSDL_CELL_RESULT[c] != 5) begin
        expect_bit(pad[k], disabled_level(c), $sformatf("%s: %s with control cell %0d at %b", where,
                                                      BSDL_PAD_NAME[k], BSDL_CELL_CONTROL[c], update[BSDL_CELL_CONTROL[c]]));
      end
    end
  endtask

  // Bidirectional pins that the update stage leaves off, as a drive mask
  function automatic logic [0:BSDL_PADS-1] released(input logic [DR_MAX-1:0] update);
    logic [0:BSDL_PADS-1] free = '0;
    for (int k = 0; k < BSDL_PADS; k++) free[k] = (BSDL_PAD_MODE[k] == MODE_BIDIR);
    for (int c = 0; c < BSDL_CELLS; c++) begin
      if (BSDL_CELL_FUNCTION[c] inside {FN_OUTPUT3, FN_BIDIR} && enabled(c, update)) free[BSDL_CELL_PAD[c]] = 1'b0;
    end
    return free;
  endfunction

  task automatic check_observed(input logic [DR_MAX-1:0] captured, input string where);
    for (int c = 0; c < BSDL_CELLS; c++) begin
      if (is_observe(BSDL_CELL_FUNCTION[c])) begin
        expect_bit(captured[c], pad[BSDL_CELL_PAD[c]], $sformatf("%s: cell %0d of %s", where, c,
                                                                 BSDL_PAD_NAME[BSDL_CELL_PAD[c]]));
      end
    end
  endtask

  initial begin
    logic [DR_MAX-1:0] out;
    logic [DR_MAX-1:0] update;
    logic [DR_MAX-1:0] data;
    logic [0:BSDL_PADS-1] values;
    int length;

    if (BSDL_TAP_CLOCK != "jtag_tck" || BSDL_TAP_MODE != "jtag_tms" || BSDL_TAP_IN != "jtag_tdi"
        || BSDL_TAP_OUT != "jtag_tdo" || BSDL_TAP_RESET != "jtag_trst_n") begin
      $fatal(1, "the BSDL names other TAP pins: %s %s %s %s %s", BSDL_TAP_CLOCK, BSDL_TAP_MODE, BSDL_TAP_IN,
             BSDL_TAP_OUT, BSDL_TAP_RESET);
    end
    if (BSDL_CELLS >= (1 << CODE_BITS) || BSDL_PADS >= (1 << CODE_BITS)) begin
      $fatal(1, "%0d cells and %0d pins need longer codes than %0d bits", BSDL_CELLS, BSDL_PADS, CODE_BITS);
    end
    core_rst_n_pad = find_pad("core_rst_n");

    // Chip reset asserted, every input low, TRST low through power-up. The core and UTMI clocks run in reset
    // for a while, because some of the core's registers clear only on a clock edge.
    apply_inputs('0, input_enables(1'b0));
    for (int edge_count = 0; edge_count < 2 * RESET_CLOCKS; edge_count++) begin
      #(10.0);
      drive_value[find_pad("core_clk")] = !drive_value[find_pad("core_clk")];
      drive_value[find_pad("utmi_clk")] = !drive_value[find_pad("utmi_clk")];
    end
    #(500.0);
    u_jtag.trst_n = 1'b1;
    u_jtag.idle(2);

    // IDCODE selected by the reset, then BYPASS
    $display("IDCODE and BYPASS");
    dr_length(length, out);
    expect_bit(length == 32, 1'b1, $sformatf("data register after reset has %0d bits, so it", length));
    for (int i = 0; i < 32; i++) begin
      if (BSDL_IDCODE_CARE[i]) expect_bit(out[i], BSDL_IDCODE[i], $sformatf("IDCODE bit %0d", i));
    end
    $display("IDCODE %08x", out[31:0]);
    load_ir(BSDL_OPCODE_BYPASS);
    dr_length(length, out);
    expect_bit(length == 1, 1'b1, $sformatf("BYPASS register of %0d bits", length));
    expect_bit(out[0], 1'b0, "BYPASS capture");

    // Instruction register length: what is shifted in leaves after exactly that many bits
    data = '0;
    for (int i = 0; i < 16; i++) data[i] = 1'(32'h0000_b4e3 >> i);
    data[16 +: BSDL_IR_LENGTH] = BSDL_OPCODE_BYPASS;
    ir_scan_bits(data, 16 + BSDL_IR_LENGTH, out);
    for (int i = 0; i < BSDL_IR_LENGTH; i++) begin
      if (BSDL_IR_CAPTURE_CARE[i]) expect_bit(out[i], BSDL_IR_CAPTURE[i], $sformatf("instruction capture bit %0d", i));
    end
    for (int i = 0; i < 16; i++) begin
      expect_bit(out[BSDL_IR_LENGTH + i], data[i], $sformatf("instruction register bit %0d after %0d shifts", i,
                                                             BSDL_IR_LENGTH + i));
    end

    // Every opcode reaches a register of the length that the BSDL gives
    $display("register lengths of %0d opcodes", BSDL_OPCODES);
    for (int row = 0; row < BSDL_OPCODES; row++) begin
      u_jtag.reset_by_tms();
      load_ir(BSDL_OPCODE_VALUE[row]);
      dr_length(length, out);
      expect_bit(length == BSDL_OPCODE_LENGTH[row], 1'b1, $sformatf("%s (%b) selects %0d bits, not %0d, so it",
                 BSDL_OPCODE_NAME[row], BSDL_OPCODE_VALUE[row], length, BSDL_OPCODE_LENGTH[row]));
      if (BSDL_OPCODE_REGISTER[row] == "BYPASS") expect_bit(out[0], 1'b0, $sformatf("%s capture", BSDL_OPCODE_NAME[row]));
      if (BSDL_OPCODE_REGISTER[row] == "DEVICE_ID") begin
        for (int i = 0; i < 32; i++) begin
          if (BSDL_IDCODE_CARE[i]) expect_bit(out[i], BSDL_IDCODE[i], $sformatf("IDCODE bit %0d", i));
        end
      end
    end
    u_jtag.reset_by_tms();
    apply_inputs('0, input_enables(1'b0));

    // SAMPLE with the chip in reset: pins off, output cells hold what the core drives
    $display("SAMPLE");
    load_ir(BSDL_OPCODE_SAMPLE);
    u_jtag.dr_scan('0, BSDL_CELLS, out);
    for (int c = 0; c < BSDL_CELLS; c++) begin
      automatic int k = BSDL_CELL_PAD[c];
      case (BSDL_CELL_FUNCTION[c])
        FN_OUTPUT2: expect_bit(out[c], pad[k], $sformatf("SAMPLE: cell %0d of %s", c, BSDL_PAD_NAME[k]));
        FN_OUTPUT3, FN_BIDIR: begin
          expect_bit(pad[k], disabled_level(c), $sformatf("SAMPLE in reset: %s", BSDL_PAD_NAME[k]));
          expect_bit(out[BSDL_CELL_CONTROL[c]], BSDL_CELL_DISABLE[c],
                     $sformatf("SAMPLE in reset: control cell %0d of %s", BSDL_CELL_CONTROL[c], BSDL_PAD_NAME[k]));
        end
        default: ;
      endcase
    end

    // SAMPLE of every input and bidirectional pin, each with a code of its own
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      apply_inputs(pad_pattern(pattern), input_enables(1'b1));
      u_jtag.dr_scan('0, BSDL_CELLS, out);
      check_observed(out, $sformatf("SAMPLE pattern %0d", pattern));
    end
    apply_inputs('0, input_enables(1'b0));

    // PRELOAD, then EXTEST. Each pattern is shifted twice: the first scan sets the pins, the second captures
    // them with the same update stage, after the bench drives the inputs and the pins left off.
    $display("PRELOAD and EXTEST");
    load_ir(BSDL_OPCODE_PRELOAD);
    update = cell_pattern(0);
    u_jtag.dr_scan(update, BSDL_CELLS, out);
    load_ir(BSDL_OPCODE_EXTEST);
    #(20.0);
    check_driven(update, "EXTEST after PRELOAD");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      update = cell_pattern(pattern);
      apply_inputs(pad_pattern(pattern), input_enables(1'b0));
      u_jtag.dr_scan(update, BSDL_CELLS, out);
      #(20.0);
      check_driven(update, $sformatf("EXTEST pattern %0d", pattern));
      apply_inputs(pad_pattern(pattern), input_enables(1'b0) | released(update));
      u_jtag.dr_scan(update, BSDL_CELLS, out);
      for (int c = 0; c < BSDL_CELLS; c++) begin
        automatic int k = BSDL_CELL_PAD[c];
        logic wanted;
        if (!is_observe(BSDL_CELL_FUNCTION[c])) continue;
        wanted = code_bit(k, pattern);
        for (int d = 0; d < BSDL_CELLS; d++) begin
          if (BSDL_CELL_PAD[d] == k && BSDL_CELL_FUNCTION[d] inside {FN_OUTPUT3, FN_BIDIR} && enabled(d, update)) begin
            wanted = update[d];
          end
        end
        expect_bit(out[c], wanted, $sformatf("EXTEST pattern %0d: cell %0d of %s", pattern, c, BSDL_PAD_NAME[k]));
      end
      apply_inputs(pad_pattern(pattern), input_enables(1'b0));
    end

    // Safe values in the update stage: pins off where the control cells' safe values say so
    $display("safe values");
    update = '0;
    for (int c = 0; c < BSDL_CELLS; c++) update[c] = BSDL_CELL_SAFE[c];
    data = update;
    for (int c = 0; c < BSDL_CELLS; c++) if (data[c] === 1'bx) data[c] = code_bit(c, 3);
    u_jtag.dr_scan(data, BSDL_CELLS, out);
    #(20.0);
    check_driven(update, "EXTEST with safe values");

    // A TAP reset clears the update stage to the safe values, so that EXTEST without PRELOAD finds every pin safe
    u_jtag.reset_by_tms();
    load_ir(BSDL_OPCODE_EXTEST);
    #(20.0);
    check_driven(update, "EXTEST after a TAP reset");

    // CLAMP drives the preloaded values with BYPASS selected
    $display("CLAMP");
    u_jtag.reset_by_tms();
    load_ir(BSDL_OPCODE_PRELOAD);
    update = cell_pattern(PATTERNS - 1);
    u_jtag.dr_scan(update, BSDL_CELLS, out);
    load_ir(BSDL_OPCODE_CLAMP);
    #(20.0);
    check_driven(update, "CLAMP");
    u_jtag.dr_scan('1, DR_MAX, out);
    #(20.0);
    check_driven(update, "CLAMP after a data scan");
    u_jtag.reset_by_tms();

    $display("%0d checks, %0d cells, %0d pins, %0d opcodes", checks, BSDL_CELLS, BSDL_PADS, BSDL_OPCODES);
    if (errors == 0) $display("BSDL CHECK PASS");
    else $display("BSDL CHECK FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(20.0e6);
    $error("watchdog");
    $finish;
  end

endmodule
