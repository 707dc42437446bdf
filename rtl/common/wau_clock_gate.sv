// Clock gate around the kit's integrated clock gating cell
module wau_clock_gate #(
  // A memory clock pin loads 25 fF, which the smallest gate drives in some 200 ps at the slow
  // corner, so the memories' gates take the strongest cell
  parameter bit HIGH_DRIVE = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic scan_en,
  output logic gated_clk
);

  // The clock is forced on during reset so that a synchronous reset still
  // reaches the registers behind the gate.
  if (HIGH_DRIVE) begin : g_high
    ICGx8DC_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable | ~rst_n),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end else begin : g_low
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable | ~rst_n),
      .SE   (scan_en),
      .GCLK (gated_clk)
    );
  end

endmodule
