// Scan shift through every chain of the routed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int LEAD = 48;
  localparam int WALK = 40;
  localparam real SHIFT_PERIOD = 40.0;

  logic        core_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_tdo;
  wire         jtag_trst_n;
  wire         emmc_rst_n;
  wire         emmc_clk;
  wire         emmc_cmd;
  wire [7:0]   emmc_dat;
  wire [15:0]  utmi_data;
  wire         utmi_txvalid;
  wire         utmi_txvalidh;
  wire [1:0]   utmi_opmode;
  wire [1:0]   utmi_xcvrselect;
  wire         utmi_termselect;
  wire         utmi_suspend_n;
  wire         utmi_reset;

  // Scan inputs on the low data byte, the high byte left to the chip
  assign utmi_data[7:0] = scan_in;
  pullup (emmc_cmd);
  pullup emmc_pullups[7:0] (emmc_dat);

  kourou_udc dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .jtag_tck            (jtag_tck),
    .jtag_tms            (jtag_tms),
    .jtag_tdi            (jtag_tdi),
    .jtag_tdo            (jtag_tdo),
    .jtag_trst_n         (jtag_trst_n),
    .scan_en             (scan_en),
    .strap_write_protect (1'b0),
    .strap_bot_only      (1'b0),
    .strap_self_powered  (1'b0),
    .strap_product_id    (3'd0),
    .emmc_rst_n          (emmc_rst_n),
    .emmc_clk            (emmc_clk),
    .emmc_cmd            (emmc_cmd),
    .emmc_dat            (emmc_dat),
    .utmi_data           (utmi_data),
    .utmi_clk            (1'b0),
    .utmi_txvalid        (utmi_txvalid),
    .utmi_txvalidh       (utmi_txvalidh),
    .utmi_txready        (1'b0),
    .utmi_rxactive       (1'b0),
    .utmi_rxvalid        (1'b0),
    .utmi_rxvalidh       (1'b0),
    .utmi_rxerror        (1'b0),
    .utmi_linestate      (2'b01),
    .utmi_opmode         (utmi_opmode),
    .utmi_xcvrselect     (utmi_xcvrselect),
    .utmi_termselect     (utmi_termselect),
    .utmi_suspend_n      (utmi_suspend_n),
    .utmi_reset          (utmi_reset)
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

  int lengths [CHAINS];
  int longest = 0;
  int errors = 0;

  // Stream of chain c: 0011 repeated, then a one walking to a place of its own in each chain
  function automatic logic stream(input int chain, input int index);
    if (index < LEAD) return 1'(index % 4 >= 2);
    return 1'(index == LEAD + 4 * chain + 3);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // SCAN_MODE through the TAP
    #(200.0);
    u_jtag.trst_n = 1'b1;
    u_jtag.reset_by_tms();
    begin
      logic [4:0] captured;
      u_jtag.ir_scan(5'b01000, captured);
      if (captured[1:0] !== 2'b01) begin
        $error("instruction register captured %05b", captured);
        errors++;
      end
    end
    u_jtag.idle(2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (utmi_data[8 + chain] === 1'bz) begin
        $error("scan output %0d not driven in test mode", chain);
        errors++;
      end
    end

    // Shift: inputs change a quarter period after the rising edge, as a tester drives them, so that a falling-edge
    // flop at a chain head takes them half a period later; outputs are read a half period after each rising edge
    for (int index = 0; index < longest + LEAD + WALK; index++) begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(chain, index);
      #(SHIFT_PERIOD / 4.0);
      core_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = index - lengths[chain];
        if (first >= 0 && utmi_data[8 + chain] !== stream(chain, first)) begin
          errors++;
          if (errors <= 20) $error("chain %0d: bit %0d of the stream leaves as %b after %0d clocks, sent %b",
                                   chain, first, utmi_data[8 + chain], index + 1, stream(chain, first));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d shift cycles, %0d bits checked", chain, lengths[chain], longest + LEAD + WALK - lengths[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $error("watchdog");
    $finish;
  end

endmodule
