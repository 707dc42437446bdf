// Two-port 128 x 64 register file of the output buffer
module wau_sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // Each port's clock runs only in the cycles that use it
  logic read_clk;
  logic write_clk;

  wau_clock_gate #(.HIGH_DRIVE(1'b1)) u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  wau_clock_gate #(.HIGH_DRIVE(1'b1)) u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
