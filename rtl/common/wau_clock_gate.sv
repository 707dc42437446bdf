// Clock gate around the kit's integrated clock gating cell
module wau_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The clock is forced on during reset so that a synchronous reset still
  // reaches the registers behind the gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
