// Scan shift testbench for a placed netlist
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int  PREAMBLE = 4;
  localparam int  QUIET = 8;
  localparam int  ALTERNATING = 16;
  localparam int  MARGIN = 16;

  // Chain c sees its walking one PREAMBLE + c cycles into the stream, so two chains of equal length
  // that trade places at the outputs show up as a shift.
  localparam int PATTERN_LENGTH = PREAMBLE + CHAIN_COUNT + QUIET + ALTERNATING;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_LENGTH + MARGIN;

  function automatic logic pattern(int chain, int index);
    int alternating_start = PREAMBLE + CHAIN_COUNT + QUIET;
    if (index == PREAMBLE + chain) begin
      return 1'b1;
    end
    if (index >= alternating_start && index < alternating_start + ALTERNATING) begin
      return 1'((index - alternating_start) % 2 == 0);
    end
    return 1'b0;
  endfunction

  logic                   clk = 1'b0;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef LEVEL_TELESTO_WAU
  // pclk has the shift period of clk but its own phase, since the two clocks are unrelated.
  // Each pclk edge still falls between two sampling points, so both count the same cycles.
  logic pclk = 1'b0;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end
`endif

  // device under test, shift mode
`ifdef LEVEL_WAU_BANK
  wau_bank dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_op      (2'd0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .wr_valid    (4'd0),
    .wr_addr     (9'd0),
    .wr_data     (256'd0),
    .rq_valid    (4'd0),
    .rq_addr     (36'd0),
    .rq_mask     (16'd0),
    .ag_valid_in (3'd0),
    .ag_data_in  (192'd0),
    .rs_valid_in (3'd0),
    .rs_data_in  (192'd0)
  );
`elsif LEVEL_WAU_QUERY
  wau_query dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .rst_async_n          (1'b1),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_frame_tdata        (32'd0),
    .s_frame_tvalid       (1'b0),
    .s_frame_tlast        (1'b0),
    .m_result_tready      (1'b0),
    .rs_valid             (4'd0),
    .rs_data              (256'd0),
    .ctl_build_done       (1'b0),
    .ctl_rows             (13'd0),
    .ctl_op               (2'd0),
    .ctl_overflow         (1'b0),
    .ctl_clear_errors     (1'b0),
    .ctl_clear_round_trip (1'b0)
  );
`elsif LEVEL_TELESTO_WAU
  telesto_wau dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .scan_en         (scan_en),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_row_tdata     (64'd0),
    .s_row_tvalid    (1'b0),
    .s_row_tlast     (1'b0),
    .s_frame_tdata   (32'd0),
    .s_frame_tvalid  (1'b0),
    .s_frame_tlast   (1'b0),
    .m_result_tready (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0)
  );
`else
  initial $fatal(1, "no level given: define LEVEL_WAU_BANK, LEVEL_WAU_QUERY or LEVEL_TELESTO_WAU");
`endif

  // QN of every chain flop, in chain file order
  logic flop_state [FLOP_COUNT];
  `include "flops.svh"

  // Every stage inverts, so scan_out shows the stream delayed by the chain length and inverted
  // once for each flop. Before that the output shows the unknown start state and is not compared.
  logic observed [CHAIN_COUNT][CYCLES];

  // After cycle k the flop at position p holds stream cycle k - 1 - p, and its QN shows it
  // inverted p + 1 times. The walking one reaches each position in a cycle of its own, so a flop
  // out of place misses in that cycle at the latest.
  logic stream [CHAIN_COUNT][CYCLES];
  int   order_miss [CHAIN_COUNT];
  logic flop_last [FLOP_COUNT];
  int   flop_change [FLOP_COUNT];

  task automatic check_flops(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain] && position < cycle; position++) begin
        automatic int   flop = CHAIN_FIRST[chain] + position;
        automatic logic state = flop_state[flop];
        if (position < order_miss[chain]
            && state !== (stream[chain][cycle - 1 - position] ^ 1'((position + 1) % 2))) begin
          order_miss[chain] = position;
        end
        // first change between two known states, which the walking one causes
        if (flop_change[flop] < 0 && !$isunknown(state) && !$isunknown(flop_last[flop])
            && state !== flop_last[flop]) begin
          flop_change[flop] = cycle;
        end
        flop_last[flop] = state;
      end
    end
  endtask

  function automatic string order_note(int chain);
    automatic int flop = CHAIN_FIRST[chain] + order_miss[chain];
    if (flop_change[flop] < 0) begin
      return $sformatf("out of order from position %0d (%s never shows the walking one)",
                       order_miss[chain], FLOP_NAME[flop]);
    end
    return $sformatf("out of order from position %0d (%s acts as position %0d)", order_miss[chain],
                     FLOP_NAME[flop], flop_change[flop] - 1 - PREAMBLE - chain);
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      order_miss[chain] = CHAIN_LENGTH[chain];
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = pattern(chain, cycle);
      end
    end
    for (int flop = 0; flop < FLOP_COUNT; flop++) begin
      flop_change[flop] = -1;
      flop_last[flop] = 1'bx;
    end

    // shift
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      check_flops(cycle);
    end

    // compare chain by chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int   length = CHAIN_LENGTH[chain];
      automatic logic invert = 1'(length % 2);
      automatic int   mismatches = 0;
      automatic int   first_miss = -1;
      automatic int   seen_at = -1;
      automatic logic seen_value = 1'bx;
      for (int cycle = 1; cycle < CYCLES; cycle++) begin
        if (seen_at < 0 && cycle > 1 && cycle < CYCLES - 1 && !$isunknown(observed[chain][cycle - 1])
            && observed[chain][cycle - 1] === observed[chain][cycle + 1]
            && observed[chain][cycle] === !observed[chain][cycle - 1]) begin
          seen_at = cycle;
          seen_value = observed[chain][cycle];
        end
        if (cycle >= length && observed[chain][cycle] !== (stream[chain][cycle - length] ^ invert)) begin
          mismatches++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      if (mismatches == 0 && order_miss[chain] == length) begin
        $display("chain %0d: %0d flops in order, walking one seen after %0d cycles %s: pass", chain, length,
                 seen_at - PREAMBLE - chain, seen_value ? "not inverted" : "inverted");
      end else if (mismatches == 0) begin
        failed++;
        $display("chain %0d: %0d flops: FAIL, %s", chain, length, order_note(chain));
      end else begin
        automatic string order = order_miss[chain] < length ? {", ", order_note(chain)} : "";
        failed++;
        if (seen_at < 0) begin
          $display("chain %0d: %0d flops: FAIL, walking one never seen, %0d mismatches from cycle %0d%s",
                   chain, length, mismatches, first_miss, order);
        end else begin
          $display("chain %0d: %0d flops: FAIL, walking one seen after %0d cycles %s, %0d mismatches from cycle %0d%s",
                   chain, length, seen_at - PREAMBLE - chain, seen_value ? "not inverted" : "inverted",
                   mismatches, first_miss, order);
        end
      end
    end

    $display("scan shift: %0d passed, %0d failed", CHAIN_COUNT - failed, failed);
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
