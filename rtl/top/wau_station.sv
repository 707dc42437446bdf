// Register slice for the long buses between the partitions
module wau_station #(
  parameter int VALID_WIDTH = 1,
  parameter int DATA_WIDTH  = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,
  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
