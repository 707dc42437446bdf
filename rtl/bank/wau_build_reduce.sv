// Build reducer: reduces each written group word to its aggregate for the gather.
// Stage 1 combines lanes 0 with 1 and 2 with 3, stage 2 combines the two results
// into the aggregate register. Both data stages run on gated clocks that tick only
// when their stage takes a word.
module wau_build_reduce
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   op,

  input  logic         word_valid,
  input  logic [255:0] word,

  output logic         ag_valid,
  output logic [63:0]  ag_data
);

  logic        pair_clk;
  logic        pair_valid;
  logic [63:0] pair_value [2];
  logic        ag_clk;

  // stage 1
  wau_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (word_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_value[0] <= combine(op, word[63:0], word[127:64]);
    pair_value[1] <= combine(op, word[191:128], word[255:192]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= word_valid;
    end
  end

  // stage 2
  wau_clock_gate u_ag_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (ag_clk)
  );

  always_ff @(posedge ag_clk) begin
    ag_data <= combine(op, pair_value[0], pair_value[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ag_valid <= 1'b0;
    end else begin
      ag_valid <= pair_valid;
    end
  end

endmodule
