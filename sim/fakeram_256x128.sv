// Simulation model of the kit macro fakeram_256x128
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // ce_in and we_in are taken active high, as the Liberty's power conditions
  // on we_in imply. An enabled cycle (read or write) loads rd_out with the
  // word as it was before the edge, so a write returns the old data. With
  // ce_in low rd_out holds, where the kit's own model drives unknowns.
  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
