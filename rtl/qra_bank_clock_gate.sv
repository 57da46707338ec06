// Clock gate of one R bank clock pin, sized for the macro's clock pin
//
// The macro's clock pin loads its gate with about 25 fF at the end of a short wire. ICGx1 would take about
// 184 ps with 357 ps of slew at the slow corner into that load; ICGx4 in SLVT takes about 48 ps with 68 ps
// of slew (the kit's tables, specification section "Gated bank clocks"). Clock-gate cells are kept from every
// repair step, so the cell is fixed here.

module qra_bank_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enable is held low in both modes: the macro is on no scan chain, so its clock is never needed
  // for shift, and the bank's own enables decide its edges as they decide its reads and writes.
  ICGx4_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
