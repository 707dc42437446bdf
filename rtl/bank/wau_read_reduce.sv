// Masked read reducer: turns the SRAM word of a read into the response value.
// In the cycle after the SRAM samples the address, the word of the addressed pair
// is selected, masked lanes are replaced by the identity and the first level is
// registered. The second level is registered in the response register. Both data
// stages run on gated clocks that tick only when their stage takes a value.
module wau_read_reduce
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   op,

  input  logic         data_valid,
  input  logic         data_pair,
  input  logic [3:0]   data_mask,
  input  logic [255:0] lower_word,
  input  logic [255:0] upper_word,

  output logic         rs_valid,
  output logic [63:0]  rs_data
);

  logic [63:0] identity_value;
  logic [63:0] lane [4];
  logic        level_clk;
  logic        level_valid;
  logic [63:0] level_value [2];
  logic        rs_clk;

  assign identity_value = identity(op);

  // Lane select, written as one AND-OR level because it follows the SRAM's
  // clock-to-output and the first reduce level must still fit in the cycle.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane[j] = ({64{data_mask[j] & ~data_pair}} & lower_word[64*j +: 64])
              | ({64{data_mask[j] &  data_pair}} & upper_word[64*j +: 64])
              | ({64{~data_mask[j]}} & identity_value);
    end
  end

  // first level
  wau_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (data_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_value[0] <= combine(op, lane[0], lane[1]);
    level_value[1] <= combine(op, lane[2], lane[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= data_valid;
    end
  end

  // second level into the response register
  wau_clock_gate u_rs_gate (
    .clk       (clk),
    .enable    (level_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (rs_clk)
  );

  always_ff @(posedge rs_clk) begin
    rs_data <= combine(op, level_value[0], level_value[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= level_valid;
    end
  end

endmodule
