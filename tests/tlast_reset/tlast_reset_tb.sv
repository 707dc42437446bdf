`timescale 1ns/1ps

// Core reset in the cycle after a row is taken, with TLAST left high at the idle row port, then
// one partition built and queried from the reset state. Run with +rows_a, +tlast_a, +rows_b and +seed.
module tlast_reset_tb;

  // figures from the specification and the interface
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int PRESETN_MIN_PCLK = 3;
  localparam int RST_N_MIN_PCLK = 5;
  localparam int RST_N_MIN_CLK = 4;
  localparam int FIRST_ROW_CYCLES = 8;
  localparam int BUILD_MIN_CYCLES = 30;
  localparam int RISE_AFTER_ONE_ROW = 51;
  localparam int RISE_AFTER_271_ROWS = 50;
  localparam int ROWS_MAX = 4096;

  // APB map
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ROWS = 12'h008;
  localparam logic [31:0] STATUS_BUILD = 32'h200;
  localparam logic [31:0] STATUS_CHECKED = 32'h307;

  // The unit is left this long after the reset with a frame waiting and no row offered, well
  // past the 51 cycles in which a build of one row would open the query phase.
  localparam int IDLE_CYCLES = 150;

  localparam int APB_TIMEOUT_PCLK = 200;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERRORS_MAX = 20;

  // clocks and resets
  real period_ns = 0.889;
  real clk_high_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ports
  logic [63:0] s_row_tdata = '0;
  logic s_row_tvalid = 1'b0;
  logic s_row_tlast = 1'b0;
  logic s_row_tready;
  logic [31:0] s_frame_tdata = '0;
  logic s_frame_tvalid = 1'b0;
  logic s_frame_tlast = 1'b0;
  logic s_frame_tready;
  logic [63:0] m_result_tdata;
  logic m_result_tvalid;
  logic m_result_tlast;
  logic m_result_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [36:0] scan_out;

  telesto_wau dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (37'd0),
    .scan_out        (scan_out),
    .s_row_tdata     (s_row_tdata),
    .s_row_tvalid    (s_row_tvalid),
    .s_row_tlast     (s_row_tlast),
    .s_row_tready    (s_row_tready),
    .s_frame_tdata   (s_frame_tdata),
    .s_frame_tvalid  (s_frame_tvalid),
    .s_frame_tlast   (s_frame_tlast),
    .s_frame_tready  (s_frame_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (m_result_tready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // run settings
  int rows_a = 7;
  int tlast_a = 1;
  int rows_b = 9;
  int seed = 1;
  longint unsigned random_state;
  longint unsigned idle_state;
  int errors = 0;

  // partition B, as sent
  logic [63:0] row_value [ROWS_MAX];
  int frame_first [ROWS_MAX];
  int frame_last [ROWS_MAX];

  // stream state, kept by the clk process
  longint cycle = 0;
  bit rows_on = 1'b0;
  int rows_to_send = 0;
  bit tlast_on_last = 1'b0;
  int rows_offered = 0;
  int rows_taken = 0;
  bit last_row_tlast = 1'b0;
  longint last_row_cycle = -1;
  bit frames_on = 1'b0;
  int frames_offered = 0;
  int frames_taken = 0;
  int results_taken = 0;
  bit frames_expected = 1'b0;
  longint first_frame_cycle = -1;
  longint reset_fall_cycle = -1;
  longint reset_rise_cycle = -1;
  longint row_ready_cycle = -1;
  bit reset_seen = 1'b0;
  bit apb_busy = 1'b0;

  // utilities

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t ps, cycle %0d] %s", $time, cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
      wait (1'b0);
    end
  endtask

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint unsigned idle_random64();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return idle_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic real rst_n_min_ns();
    return RST_N_MIN_PCLK * PCLK_PERIOD_NS + RST_N_MIN_CLK * period_ns;
  endfunction

  function automatic logic [63:0] window_sum(input int first, input int last);
    logic [63:0] sum;
    sum = '0;
    for (int r = first; r <= last; r++) sum += row_value[r];
    return sum;
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.237;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(negedge rst_n) reset_fall_cycle = cycle;
  always @(posedge rst_n) reset_rise_cycle = cycle;

  // Streams. Inputs change just after a rising edge, and the outputs are sampled at the edge.
  // While no row is offered, TLAST stays high and the row data is random.
  always @(posedge clk) begin
    bit row_fire;
    bit frame_fire;
    bit result_fire;
    int k;

    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    row_fire = s_row_tvalid && s_row_tready === 1'b1;
    frame_fire = s_frame_tvalid && s_frame_tready === 1'b1;
    result_fire = m_result_tvalid === 1'b1 && m_result_tready;

    // no transfer from one cycle after rst_n falls until it rises
    if (reset_seen && !rst_n) begin
      if (s_row_tready !== 1'b0 || s_frame_tready !== 1'b0 || m_result_tvalid !== 1'b0)
        fail($sformatf("handshake open in reset: s_row_tready %b s_frame_tready %b m_result_tvalid %b",
                       s_row_tready, s_frame_tready, m_result_tvalid));
    end else if (reset_seen) begin
      if ($isunknown({s_row_tready, s_frame_tready, m_result_tvalid}))
        fail("a ready or m_result_tvalid is unknown");
      if (row_ready_cycle < 0 && s_row_tready === 1'b1) row_ready_cycle = cycle;
      if (!frames_expected && (s_frame_tready !== 1'b0 || m_result_tvalid !== 1'b0))
        fail($sformatf("s_frame_tready %b, m_result_tvalid %b before partition B's build", s_frame_tready,
                       m_result_tvalid));
    end

    // rows
    if (row_fire) begin
      rows_taken++;
      last_row_cycle = cycle;
      last_row_tlast = s_row_tlast;
    end
    if (rows_on && (!s_row_tvalid || row_fire) && rows_offered < rows_to_send) begin
      s_row_tvalid <= 1'b1;
      s_row_tdata <= row_value[rows_offered];
      s_row_tlast <= tlast_on_last && rows_offered == rows_to_send - 1;
      rows_offered++;
    end else if (!s_row_tvalid || row_fire) begin
      s_row_tvalid <= 1'b0;
      s_row_tdata <= idle_random64();
      s_row_tlast <= 1'b1;
    end

    // frames of partition B, offered from the start
    if (frame_fire) begin
      if (!frames_expected) fail($sformatf("frame %0d taken before partition B's rows", frames_taken));
      if (first_frame_cycle < 0) first_frame_cycle = cycle;
      frames_taken++;
    end
    if (frames_on && (!s_frame_tvalid || frame_fire) && frames_offered < rows_b) begin
      k = frames_offered;
      s_frame_tvalid <= 1'b1;
      s_frame_tdata <= {4'(idle_random64()), 12'(frame_last[k]), 4'(idle_random64()), 12'(frame_first[k])};
      s_frame_tlast <= (k == rows_b - 1);
      frames_offered++;
    end else if (!s_frame_tvalid || frame_fire) begin
      s_frame_tvalid <= 1'b0;
    end

    // results
    if (result_fire && rst_n) begin
      if (results_taken >= frames_taken || results_taken >= rows_b) begin
        fail($sformatf("result %0d before its frame: %h", results_taken, m_result_tdata));
      end else if (m_result_tdata !== window_sum(frame_first[results_taken], frame_last[results_taken])
                   || m_result_tlast !== (results_taken == rows_b - 1)) begin
        fail($sformatf("result %0d (rows %0d to %0d): %h last %b, expected %h last %b", results_taken,
                       frame_first[results_taken], frame_last[results_taken], m_result_tdata, m_result_tlast,
                       window_sum(frame_first[results_taken], frame_last[results_taken]),
                       results_taken == rows_b - 1));
      end
      results_taken++;
    end
  end

  // APB master, driving and sampling at the falling edge of pclk

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      if (++waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("APB read of %h never completed", address));
        break;
      end
    end
    value = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'(idle_random64());
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error !== 1'b0 || (value & mask) !== (expected & mask))
      fail($sformatf("APB read of %h: %h pslverr %b, expected %h (mask %h)", address, value, error, expected, mask));
  endtask

  // run

  initial begin
    int rise;
    if (!$value$plusargs("rows_a=%d", rows_a)) rows_a = 7;
    if (!$value$plusargs("tlast_a=%d", tlast_a)) tlast_a = 1;
    if (!$value$plusargs("rows_b=%d", rows_b)) rows_b = 9;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    idle_state = 64'hC2B2_AE3D_27D4_EB4F ^ longint'(seed);
    for (int i = 0; i < 4; i++) begin
      void'(random64());
      void'(idle_random64());
    end
    $display("tlast_reset: %0d rows before rst_n, the last with TLAST %0d, then %0d rows, seed %0d, clk %0.3f ns",
             rows_a, tlast_a != 0, rows_b, seed, period_ns);
    if (rows_a < 1 || rows_a > ROWS_MAX || rows_b < 1 || rows_b > ROWS_MAX) begin
      $display("BENCH FAIL: row counts out of range");
      $finish;
    end

    // power-up, both resets at their minimum lengths
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
    presetn = 1'b1;
    #(rst_n_min_ns() - PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);

    // partition A, with partition B's first frame waiting behind it
    for (int r = 0; r < rows_a; r++) row_value[r] = random64();
    for (int k = 0; k < rows_b; k++) begin
      frame_first[k] = random_below(rows_b);
      frame_last[k] = frame_first[k] + random_below(rows_b - frame_first[k]);
    end
    frames_on = 1'b1;
    rows_to_send = rows_a;
    tlast_on_last = tlast_a != 0;
    rows_on = 1'b1;
    wait (rows_taken == rows_a);

    // rst_n falls in the cycle after the last row is taken, at a random point of the cycle
    reset_seen = 1'b1;
    rows_on = 1'b0;
    #(period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 1'b0;
    #(rst_n_min_ns());
    rst_n = 1'b1;
    if (reset_fall_cycle != last_row_cycle)
      fail($sformatf("rst_n fell in cycle %0d, not in the cycle after the last row (%0d)", reset_fall_cycle,
                     last_row_cycle));
    if (last_row_tlast !== (tlast_a != 0))
      fail($sformatf("the last row before the reset was taken with TLAST %b", last_row_tlast));

    // no row offered, TLAST high and a frame waiting
    repeat (IDLE_CYCLES) @(posedge clk);
    if (row_ready_cycle < 0 || row_ready_cycle - reset_rise_cycle > FIRST_ROW_CYCLES)
      fail($sformatf("s_row_tready rose in cycle %0d, more than %0d cycles after rst_n rose in cycle %0d",
                     row_ready_cycle, FIRST_ROW_CYCLES, reset_rise_cycle));
    if (frames_taken != 0) fail($sformatf("%0d frames taken with no row sent since the reset", frames_taken));
    read_expect(ADDR_ROWS, 32'd0, '1);
    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_CHECKED);

    // partition B, sent without gaps
    for (int r = 0; r < rows_b; r++) row_value[r] = random64();
    rows_taken = 0;
    rows_offered = 0;
    rows_to_send = rows_b;
    tlast_on_last = 1'b1;
    rows_on = 1'b1;
    wait (rows_taken == rows_b);
    frames_expected = 1'b1;
    wait (first_frame_cycle >= 0);
    rise = int'(first_frame_cycle - last_row_cycle);
    $display("tlast_reset: s_frame_tready rose %0d cycles after partition B's last row", rise);
    if (!last_row_tlast) fail("partition B's last row was taken without TLAST");
    if (rise < BUILD_MIN_CYCLES) fail($sformatf("query phase opened %0d cycles after the last row", rise));
    if (rows_b == 1 && rise != RISE_AFTER_ONE_ROW)
      fail($sformatf("s_frame_tready rose %0d cycles after a one-row partition, not %0d", rise, RISE_AFTER_ONE_ROW));
    if (rows_b == 271 && rise != RISE_AFTER_271_ROWS)
      fail($sformatf("s_frame_tready rose %0d cycles after 271 rows, not %0d", rise, RISE_AFTER_271_ROWS));
    wait (results_taken == rows_b);
    repeat (20) @(posedge clk);
    read_expect(ADDR_ROWS, rows_b, '1);
    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_CHECKED);

    if (errors == 0) begin
      $display("tlast_reset: %0d results checked in %0d cycles", results_taken, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
