// Single-port 256 x 128 tree memory
module wau_sram_sp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The kit's view charges its clock energy at every edge, so the clock runs only in access cycles
  logic gated_clk;

  wau_clock_gate #(.HIGH_DRIVE(1'b1)) u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
