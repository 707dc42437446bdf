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

  // Asserted at once, so no check or output acts on a register that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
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
