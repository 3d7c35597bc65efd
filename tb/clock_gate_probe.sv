// Clock gate check in scan shift, bound to every sg13g2_slgcp_1 in the chip
`timescale 1ns/1ps
module clock_gate_probe (
  input wire CLK,
  input wire SCE,
  input wire GCLK
);
  import udc_tb_pkg::*;

  // While the bench holds clock_gate_check, GCLK must rise in every high phase of CLK, whatever GATE and SCE are.
  // SCE is only reported, because a gate whose own SCE input is wrong is the fault we look for. The process sleeps
  // outside the check to keep the other runs fast.
  always begin
    wait (clock_gate_check);
    @(posedge CLK);
    if (clock_gate_check) begin
      wait (GCLK === 1'b1 || CLK !== 1'b1);
      if (GCLK !== 1'b1) begin
        if (clock_gate_misses == 0) clock_gate_first_miss = $sformatf("%m (SCE %b)", SCE);
        clock_gate_misses++;
      end
    end
  end

endmodule
