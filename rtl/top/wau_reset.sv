// Core reset synchronizer and reset pipeline
module wau_reset #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic [COPIES-1:0] rst_pipe_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Scan shift drives the reset straight from the pin.
  assign rst_sync_n = test_mode ? rst_n : sync_q[1];

  // The pipeline stage is asserted with the synchronizer and released one clock later. Each
  // copy is placed near the logic it resets, since one register cannot reach every partition.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      rst_pipe_n <= '0;
    end else begin
      rst_pipe_n <= '1;
    end
  end

endmodule
