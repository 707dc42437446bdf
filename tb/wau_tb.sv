`timescale 1ns/1ps

// Self-checking testbench of telesto_wau, run once per +test=NAME
module wau_tb;

  // case file sizes
  localparam int ROWS_MAX = 16384;
  localparam int FRAMES_MAX = 16384;
  localparam int RESULTS_MAX = 16384;
  localparam int PARTS_MAX = 320;
  localparam logic [67:0] END_WIDE = 68'h4_0000_0000_0000_0000;
  localparam logic [35:0] END_FRAME = 36'h4_0000_0000;

  // figures from the specification
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int PRESETN_MIN_PCLK = 3;
  localparam int RST_N_MIN_PCLK = 5;
  localparam int RST_N_MIN_CLK = 4;
  localparam int ROUND_TRIP_NEAR = 7;
  localparam int ROUND_TRIP_FAR = 9;
  localparam logic [31:0] ID_VALUE = 32'h5741_5503;

  // The root is written after five aggregate returns of at least six cycles each, so no frame
  // can be accepted earlier than this after a partition's last row.
  localparam int BUILD_MIN_CYCLES = 30;

  // build timing, from the Telesto-WAU interface under Build timing
  localparam int LEAF_READY_CYCLES = 2;
  localparam int AGGREGATE_CYCLES = 7;
  localparam int FRAMES_AFTER_ROOT = 4;
  localparam int BUS_HISTORY = 16;

  // STATUS bit 8 is high from the cycle after the root word is on the bus, two cycles before
  // s_frame_tready rises
  localparam int QUERY_AFTER_ROOT = 2;

  // Results that can still wait at the port when the next partition's first row is taken:
  // the 128 buffer slots and the four that the reader keeps in flight up to the skid register.
  localparam int RESULTS_HELD_MAX = 132;

  // one result taken in this many cycles, slower than short partitions fill the buffer
  localparam int TRICKLE_CYCLES = 32;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int APB_TIMEOUT_PCLK = 200;
  localparam int ERRORS_MAX = 20;

  // APB map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ROWS = 12'h008;
  localparam logic [11:0] ADDR_ROUND_TRIP = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h010;
  localparam logic [31:0] STATUS_STALL = 32'h8;
  localparam logic [31:0] STATUS_FRAME_STALL = 32'h10;
  localparam logic [31:0] STATUS_QUERY = 32'h100;
  localparam logic [31:0] STATUS_BUILD = 32'h200;
  localparam logic [11:0] UNMAPPED [10] = '{12'h014, 12'h018, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001,
                                            12'h002, 12'h003, 12'h00E};

  // result stream readiness
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LONG, READY_TRICKLE} ready_mode_t;

  // power-up reset sequences
  typedef enum int {POWER_LONG, POWER_TOGETHER, POWER_APART} power_t;

  // clocks and resets
  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;
  real pclk_offset_ns;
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
  logic m_result_tready = 1'b0;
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

  // case data
  logic [67:0] row_mem [ROWS_MAX];
  logic [35:0] frame_mem [FRAMES_MAX];
  logic [67:0] result_mem [RESULTS_MAX];
  logic [31:0] part_mem [4 + 6 * PARTS_MAX];
  int part_count;
  int row_total;
  int frame_total;
  int result_total;
  int part_rows [PARTS_MAX];
  int part_op [PARTS_MAX];
  logic [31:0] part_status [PARTS_MAX];
  int part_row_start [PARTS_MAX + 1];
  int part_frame_start [PARTS_MAX + 1];
  int part_result_start [PARTS_MAX + 1];

  // stream state
  longint cycle = 0;
  int row_ptr = 0;
  int row_limit = 0;
  int frame_ptr = 0;
  int frame_limit = 0;
  int result_ptr = 0;
  int row_gap_pct = 0;
  int frame_gap_pct = 0;
  int frame_space = 0;
  int frame_wait = 0;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_pct = 100;
  int ready_run = 0;
  bit first_after_reset = 1'b0;
  bit reset_between = 1'b0;
  int first_row_wait = -1;
  longint frame_cycle [FRAMES_MAX];
  longint tree_cycle [PARTS_MAX];
  longint first_frame_cycle = -1;
  longint last_result_cycle = -1;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;

  // write bus schedule of the build
  int leaf_group [$];
  bit leaf_last [$];
  longint leaf_ready [$];
  bit bus_valid [BUS_HISTORY];
  int bus_level [BUS_HISTORY];
  int bus_lane [BUS_HISTORY];
  int outstanding [5];
  bit held [5][3];
  int parent_count [4];
  bit closing = 1'b0;
  int close_level = 0;
  bit build_open = 1'b0;
  longint frames_open_cycle = -1;
  int builds_timed = 0;

  // register state known to the bench
  int ctrl_value = 0;
  bit keeper_on = 1'b0;
  bit apb_busy = 1'b0;
  bit apb_defined = 1'b0;
  logic [31:0] status_expected = '0;
  int status_from = 0;

  // STATUS bit 3, followed from the result port
  bit stall_expected = 1'b0;
  bit stall_known = 1'b1;
  longint stall_total = 0;
  bit stall_hold = 1'b0;
  int stall_unchecked = 0;

  // STATUS bit 4, followed from the frame port and the query phase
  bit query_phase = 1'b0;
  longint query_from = -1;
  int query_part = 0;
  bit frame_stall_expected = 1'b0;
  bit frame_stall_known = 1'b1;
  longint frame_stall_total = 0;
  longint frame_build_waits = 0;
  longint frame_stalls_held = 0;
  int held_frame = -1;
  bit frame_unstalled = 1'b0;
  bit frame_hold = 1'b0;
  int frame_stall_unchecked = 0;

  // run control
  string test_name;
  int seed = 1;
  int errors = 0;
  longint unsigned random_state;

  // utility tasks

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t ps, cycle %0d] %s", $time, cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
      wait (1'b0);
    end
  endtask

  // The calling process waits for ever, because $finish lets the current time step run on.
  task automatic fatal(input string message);
    errors++;
    $display("ERROR [%0t ps, cycle %0d] %s", $time, cycle, message);
    $display("BENCH FAIL: test %s stopped", test_name);
    $finish;
    wait (1'b0);
  endtask

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int part_of_row(input int index);
    for (int p = 0; p < part_count; p++)
      if (index < part_row_start[p + 1]) return p;
    return part_count;
  endfunction

  function automatic int part_of_frame(input int index);
    for (int p = 0; p < part_count; p++)
      if (index < part_frame_start[p + 1]) return p;
    return part_count;
  endfunction

  function automatic int part_of_result(input int index);
    for (int p = 0; p < part_count; p++)
      if (index < part_result_start[p + 1]) return p;
    return part_count;
  endfunction

  // case loading

  task automatic load_case(input string name);
    string path;
    int handle;
    int rows_taken;
    int frames_taken;
    string kinds [4] = '{"parts", "rows", "frames", "results"};

    foreach (kinds[k]) begin
      path = $sformatf("tests/cases/%s_%s.hex", name, kinds[k]);
      handle = $fopen(path, "r");
      if (handle == 0) fatal($sformatf("case file %s is missing", path));
      $fclose(handle);
    end
    $readmemh($sformatf("tests/cases/%s_parts.hex", name), part_mem);
    $readmemh($sformatf("tests/cases/%s_rows.hex", name), row_mem);
    $readmemh($sformatf("tests/cases/%s_frames.hex", name), frame_mem);
    $readmemh($sformatf("tests/cases/%s_results.hex", name), result_mem);

    part_count = part_mem[0];
    row_total = part_mem[1];
    frame_total = part_mem[2];
    result_total = part_mem[3];
    if (part_count < 1 || part_count > PARTS_MAX || row_total >= ROWS_MAX || frame_total >= FRAMES_MAX
        || result_total >= RESULTS_MAX)
      fatal($sformatf("case %s does not fit the bench", name));

    part_row_start[0] = 0;
    part_frame_start[0] = 0;
    part_result_start[0] = 0;
    for (int p = 0; p < part_count; p++) begin
      part_rows[p] = part_mem[4 + 6 * p];
      rows_taken = part_mem[5 + 6 * p];
      frames_taken = part_mem[6 + 6 * p];
      part_op[p] = part_mem[7 + 6 * p];
      part_status[p] = part_mem[8 + 6 * p];
      if (part_mem[9 + 6 * p] != p) fatal($sformatf("case %s: partition record %0d is out of place", name, p));
      part_row_start[p + 1] = part_row_start[p] + rows_taken;
      part_frame_start[p + 1] = part_frame_start[p] + frames_taken;
      part_result_start[p + 1] = part_result_start[p] + part_rows[p];
    end

    // end markers catch a truncated or stale file
    if (part_row_start[part_count] != row_total || part_frame_start[part_count] != frame_total
        || part_result_start[part_count] != result_total)
      fatal($sformatf("case %s: partition records do not add up", name));
    if (row_mem[row_total] !== END_WIDE || row_mem[row_total - 1][67:65] !== 3'b000)
      fatal($sformatf("case %s: row file length is wrong", name));
    if (frame_mem[frame_total] !== END_FRAME || frame_mem[frame_total - 1][35:33] !== 3'b000)
      fatal($sformatf("case %s: frame file length is wrong", name));
    if (result_mem[result_total] !== END_WIDE || result_mem[result_total - 1][67:65] !== 3'b000)
      fatal($sformatf("case %s: result file length is wrong", name));

    for (int p = 0; p < PARTS_MAX; p++) tree_cycle[p] = -1;
    $display("case %s: %0d partitions, %0d rows, %0d frames, %0d results", name, part_count, row_total,
             frame_total, result_total);
  endtask

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    pclk_offset_ns = 1.237 + 0.731 * (seed % 7);
    #(pclk_offset_ns);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // watchdog
  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES) fatal($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));

  always @(negedge rst_n) reset_between = 1'b1;

  // stream checks and drivers

  task automatic check_result_port();
    int expected_part;
    int frame_index;
    if ($isunknown(m_result_tvalid)) begin
      fail("m_result_tvalid is unknown");
      return;
    end

    // a result held without tready stays put
    if (previous_valid && !previous_ready && !reset_between) begin
      if (!m_result_tvalid)
        fail("m_result_tvalid fell before the result was taken");
      else if (m_result_tdata !== previous_data || m_result_tlast !== previous_last)
        fail("m_result changed while it waited for tready");
    end

    if (m_result_tvalid) begin
      if (result_ptr >= result_total) begin
        fail($sformatf("result offered beyond the %0d expected: %h", result_total, m_result_tdata));
      end else begin
        expected_part = part_of_result(result_ptr);
        frame_index = part_frame_start[expected_part] + result_ptr - part_result_start[expected_part];
        if (frame_index >= frame_ptr)
          fail($sformatf("result %0d offered before its frame %0d was accepted", result_ptr, frame_index));
        if (m_result_tdata !== result_mem[result_ptr][63:0] || m_result_tlast !== result_mem[result_ptr][64])
          fail($sformatf("result %0d (partition %0d row %0d): got %h last %b, expected %h last %b", result_ptr,
                         expected_part, result_ptr - part_result_start[expected_part], m_result_tdata,
                         m_result_tlast, result_mem[result_ptr][63:0], result_mem[result_ptr][64]));
      end
    end
    previous_valid = m_result_tvalid;
    previous_ready = m_result_tready;
    previous_data = m_result_tdata;
    previous_last = m_result_tlast;
  endtask

  task automatic accept_row();
    int p;
    int k;
    p = part_of_row(row_ptr);
    k = row_ptr - part_row_start[p];
    if (k == 0 && frame_ptr < part_frame_start[p])
      fail($sformatf("partition %0d's first row accepted before the frames of partition %0d", p, p - 1));
    if (k == 0 && result_ptr < part_result_start[p] - RESULTS_HELD_MAX)
      fail($sformatf("partition %0d's first row accepted with %0d results of the last partition unsent", p,
                     part_result_start[p] - result_ptr));
    if (k == part_rows[p] - 1) begin
      tree_cycle[p] = cycle;
      build_open = 1'b1;
    end
    if (k < part_rows[p] && (k % 4 == 3 || k == part_rows[p] - 1)) begin
      leaf_group.push_back(k / 4);
      leaf_last.push_back(k == part_rows[p] - 1);
      leaf_ready.push_back(cycle + LEAF_READY_CYCLES);
    end
    row_ptr++;
  endtask

  task automatic accept_frame();
    int p;
    p = part_of_frame(frame_ptr);
    if (row_ptr < part_row_start[p] + part_rows[p] || tree_cycle[p] < 0)
      fail($sformatf("frame %0d of partition %0d accepted before the partition's rows", frame_ptr, p));
    else if (cycle - tree_cycle[p] < BUILD_MIN_CYCLES)
      fail($sformatf("frame %0d accepted %0d cycles after partition %0d's last row, before its build could end",
                     frame_ptr, cycle - tree_cycle[p], p));
    frame_cycle[frame_ptr] = cycle;
    if (first_frame_cycle < 0) first_frame_cycle = cycle;
    frame_ptr++;
  endtask

  // build schedule

  task automatic schedule_reset();
    leaf_group.delete();
    leaf_last.delete();
    leaf_ready.delete();
    for (int i = 0; i < BUS_HISTORY; i++) bus_valid[i] = 1'b0;
    for (int level = 0; level < 5; level++) begin
      outstanding[level] = 0;
      for (int lane = 0; lane < 3; lane++) held[level][lane] = 1'b0;
    end
    for (int level = 0; level < 4; level++) parent_count[level] = 0;
    closing = 1'b0;
    close_level = 0;
    build_open = 1'b0;
    frames_open_cycle = -1;
  endtask

  // One cycle of the gather's write bus. Parent index p is the word of level p + 1.
  task automatic schedule_cycle();
    int arrival;
    bit arrived;
    int arrival_level;
    int arrival_lane;
    bit completion;
    bit close_ready;
    bit close_issue;
    bit issue_parent;
    bit take_leaf;
    int p;
    int next;

    arrival = int'((cycle + BUS_HISTORY - AGGREGATE_CYCLES) % BUS_HISTORY);
    arrived = bus_valid[arrival];
    arrival_level = bus_level[arrival];
    arrival_lane = bus_lane[arrival];
    bus_valid[arrival] = 1'b0;

    // level 5 aggregates are dropped
    completion = arrived && arrival_level < 5 && arrival_lane == 3;
    close_ready = closing && !completion && outstanding[close_level] == 0;
    close_issue = close_ready && (held[close_level][0] || held[close_level][1] || held[close_level][2]);
    issue_parent = completion || close_issue;
    p = completion ? arrival_level : close_level;
    take_leaf = !issue_parent && leaf_ready.size() > 0 && leaf_ready[0] <= cycle;

    // the word goes onto the bus in the next cycle, in the bank of its lane
    next = int'((cycle + 1) % BUS_HISTORY);
    bus_valid[next] = issue_parent || take_leaf;
    bus_level[next] = issue_parent ? p + 1 : 0;
    if (issue_parent) bus_lane[next] = (p == 4) ? 0 : parent_count[p] % 4;
    else if (take_leaf) bus_lane[next] = leaf_group[0] % 4;

    if (issue_parent && p < 4) outstanding[p + 1]++;
    if (take_leaf) outstanding[0]++;
    if (arrived && arrival_level < 5) outstanding[arrival_level]--;
    if (issue_parent)
      for (int lane = 0; lane < 3; lane++) held[p][lane] = 1'b0;
    if (arrived && arrival_level < 5 && arrival_lane != 3) held[arrival_level][arrival_lane] = 1'b1;

    if (issue_parent && p == 4) begin
      for (int level = 0; level < 4; level++) parent_count[level] = 0;
      frames_open_cycle = cycle + FRAMES_AFTER_ROOT;
      query_from = cycle + QUERY_AFTER_ROOT;
    end else if (issue_parent) begin
      parent_count[p] = (parent_count[p] + 1) % (256 >> (2 * p));
    end

    if (take_leaf && leaf_last[0]) begin
      closing = 1'b1;
      close_level = 0;
    end else if (issue_parent && p == 4) begin
      closing = 1'b0;
    end else if (close_ready) begin
      if (close_level == 4) closing = 1'b0;
      else close_level++;
    end

    if (take_leaf) begin
      void'(leaf_group.pop_front());
      void'(leaf_last.pop_front());
      void'(leaf_ready.pop_front());
    end
  endtask

  function automatic bit row_offer_allowed();
    int p;
    if (row_ptr >= row_limit) return 1'b0;
    p = part_of_row(row_ptr);
    // the partition latches CTRL at its first row
    if (row_ptr == part_row_start[p] && ctrl_value != part_op[p]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    bit row_fire;
    bit frame_fire;
    bit result_fire;
    bit stalled;
    bit frame_waiting;
    bit first;

    cycle = cycle + 1;
    row_fire = s_row_tvalid && s_row_tready;
    frame_fire = s_frame_tvalid && s_frame_tready;
    result_fire = m_result_tvalid && m_result_tready;
    stalled = rst_n && m_result_tvalid === 1'b1 && m_result_tready === 1'b0;

    // result stall bit
    if (!rst_n) begin
      stall_expected = 1'b0;
      stall_known = 1'b1;
    end else if (stalled) begin
      stall_expected = 1'b1;
      stall_known = 1'b1;
      stall_total++;
    end

    if (!rst_n) schedule_reset();
    else schedule_cycle();

    // Query phase as STATUS bit 8 shows it. It ends in the cycle in which s_row_tready rises,
    // unless that is a row discard of the same partition.
    if (!rst_n) begin
      query_phase = 1'b0;
      query_from = -1;
    end else if (query_from >= 0 && cycle >= query_from) begin
      query_phase = 1'b1;
      query_part = part_of_row(row_ptr - 1);
      query_from = -1;
    end else if (query_phase && s_row_tready === 1'b1 && row_ptr >= part_row_start[query_part + 1]) begin
      query_phase = 1'b0;
    end

    // frame stall bit
    frame_waiting = rst_n && s_frame_tvalid === 1'b1 && s_frame_tready === 1'b0;
    if (!rst_n) begin
      frame_stall_expected = 1'b0;
      frame_stall_known = 1'b1;
    end else if (frame_waiting && query_phase && frame_ptr >= part_frame_start[query_part + 1]
                 && row_ptr < part_row_start[query_part + 1]) begin
      // While rows are still discarded, s_row_tready cannot show the phase end, so this frame
      // may be waiting after it.
      frame_stall_known = 1'b0;
    end else if (frame_waiting && query_phase) begin
      frame_stall_expected = 1'b1;
      frame_stall_known = 1'b1;
      frame_stall_total++;
    end else if (frame_waiting) begin
      frame_build_waits++;
    end

    // frames are first taken in the cycle that the build schedule gives
    if (rst_n && build_open) begin
      if (cycle == frames_open_cycle) begin
        if (s_frame_tready !== 1'b1)
          fail($sformatf("s_frame_tready is %b in cycle %0d, where the build schedule opens the query phase",
                         s_frame_tready, cycle));
        else builds_timed++;
        build_open = 1'b0;
      end else if (s_frame_tready !== 1'b0) begin
        fail($sformatf("s_frame_tready rose in cycle %0d, before the build schedule opens the query phase (%0d)",
                       cycle, frames_open_cycle));
        build_open = 1'b0;
      end
    end

    // no transfer while the core is in reset
    if (!rst_n) begin
      if (s_row_tready !== 1'b0 || s_frame_tready !== 1'b0 || m_result_tvalid !== 1'b0)
        fail($sformatf("handshake open in reset: s_row_tready %b s_frame_tready %b m_result_tvalid %b",
                       s_row_tready, s_frame_tready, m_result_tvalid));
      previous_valid = 1'b0;
    end else begin
      if ($isunknown({s_row_tready, s_frame_tready}))
        fail("s_row_tready or s_frame_tready is unknown");
      check_result_port();
      if (result_fire && result_ptr < result_total) begin
        last_result_cycle = cycle;
        result_ptr++;
      end
      if (row_fire) accept_row();
      if (frame_fire) accept_frame();
    end
    reset_between = 1'b0;
    first = first_after_reset && rst_n;

    // a row offered from the first cycle after reset is taken within 8 cycles
    if (first_row_wait >= 0 && rst_n) begin
      if (row_fire) begin
        first_row_wait = -1;
      end else if (++first_row_wait > 7) begin
        fail("s_row_tready did not rise within 8 clk cycles of the reset's end");
        first_row_wait = -1;
      end
    end

    // rows
    if (!rst_n) begin
      s_row_tvalid <= 1'b0;
      first_row_wait = -1;
    end else if (!s_row_tvalid || row_fire) begin
      if (row_offer_allowed() && (first || !chance(row_gap_pct))) begin
        if (first) first_row_wait = 0;
        s_row_tvalid <= 1'b1;
        s_row_tdata <= row_mem[row_ptr][63:0];
        s_row_tlast <= row_mem[row_ptr][64];
      end else begin
        s_row_tvalid <= 1'b0;
      end
    end

    // frames
    if (frame_fire) frame_wait = frame_space;
    if (!rst_n) begin
      s_frame_tvalid <= 1'b0;
    end else if (!s_frame_tvalid || frame_fire) begin
      if (frame_wait > 0) begin
        frame_wait--;
        s_frame_tvalid <= 1'b0;
      end else if (frame_hold) begin
        // the held frame waits exactly one cycle, the last before s_frame_tready rises
        if (frame_ptr < frame_limit && build_open && cycle == frames_open_cycle - 2) begin
          s_frame_tvalid <= 1'b1;
          s_frame_tdata <= frame_mem[frame_ptr][31:0];
          s_frame_tlast <= frame_mem[frame_ptr][32];
          held_frame = frame_ptr;
          frame_hold = 1'b0;
        end else begin
          s_frame_tvalid <= 1'b0;
        end
      end else if (frame_ptr < frame_limit && (first || !chance(frame_gap_pct))) begin
        s_frame_tvalid <= !frame_unstalled;
        s_frame_tdata <= frame_mem[frame_ptr][31:0];
        s_frame_tlast <= frame_mem[frame_ptr][32];

        // An unstalled frame goes out in mid-cycle once s_frame_tready is seen high, so it is taken
        // at the same edge as from a source that always offers. The readies never depend on tvalid.
        if (frame_unstalled)
          fork
            begin
              @(negedge clk);
              if (rst_n && s_frame_tready === 1'b1) s_frame_tvalid <= 1'b1;
            end
          join_none
      end else begin
        s_frame_tvalid <= 1'b0;
      end
    end

    // result readiness
    if (first) begin
      m_result_tready <= 1'b1;
    end else if (stall_hold) begin
      // tready stays low until a result has waited one cycle
      m_result_tready <= stalled;
      if (stalled) stall_hold = 1'b0;
    end else begin
      case (ready_mode)
        READY_ALWAYS: m_result_tready <= 1'b1;
        READY_RANDOM: m_result_tready <= chance(ready_pct);
        READY_LONG: begin
          if (ready_run > 0) begin
            ready_run--;
          end else begin
            m_result_tready <= !m_result_tready;
            ready_run = m_result_tready ? random_range(100, 600) : random_range(30, 300);
          end
        end
        READY_TRICKLE: begin
          m_result_tready <= ready_run == 0;
          ready_run = (ready_run == 0) ? TRICKLE_CYCLES - 1 : ready_run - 1;
        end
        default: m_result_tready <= 1'b1;
      endcase
    end
    if (rst_n) first_after_reset = 1'b0;
  end

  // APB checks, from the first presetn on
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_defined = 1'b1;
      if (apb_pready !== 1'b0) fail("apb_pready is not low while presetn is low");
    end else if (apb_defined) begin
      if ($isunknown(apb_pready)) fail("apb_pready is unknown");
      else if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready outside an access phase");
    end
  end

  // APB master

  task automatic apb_lock();
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_busy = 1'b0;
  endtask

  // One transfer; `done` is low when presetn ended it. The master drives and samples at the
  // falling edge of pclk, because Verilator may resume a task at the rising edge after the
  // slave's registers have already moved.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int waited;
    done = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) break;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT_PCLK)
        fatal($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
    end

    // the transfer ends at the next rising edge, and the slave must ignore the bus after it
    if (done) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random32() % 2 == 1;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit done;
    apb_lock();
    apb_transfer(1'b0, address, '0, read_data, error, done);
    apb_unlock();
    if (!done) fail($sformatf("APB read of %h cut off by presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit done;
    apb_lock();
    apb_transfer(1'b1, address, data, ignored, error, done);
    apb_unlock();
    if (!done) fail($sformatf("APB write of %h cut off by presetn", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input bit expect_error = 1'b0);
    logic [31:0] value;
    bit error;
    bit stall_before;
    bit known_before;
    longint stalls_before;
    bit frame_before;
    bit frame_known_before;
    longint frame_stalls_before;
    stall_before = stall_expected;
    known_before = stall_known;
    stalls_before = stall_total;
    frame_before = frame_stall_expected;
    frame_known_before = frame_stall_known;
    frame_stalls_before = frame_stall_total;
    apb_read(address, value, error);

    // Bits 3 and 4 are left unchecked after a stall that met a clearing write, or one inside this
    // read while the bit was clear, because the ports do not show the cycle in which the core
    // cleared or sampled it.
    if (address == ADDR_STATUS && mask[3]) begin
      expected[3] = stall_expected;
      if (!known_before || !stall_known || (!stall_before && stall_total != stalls_before)) begin
        mask[3] = 1'b0;
        stall_unchecked++;
      end
    end
    if (address == ADDR_STATUS && mask[4]) begin
      expected[4] = frame_stall_expected;
      if (!frame_known_before || !frame_stall_known || (!frame_before && frame_stall_total != frame_stalls_before)) begin
        mask[4] = 1'b0;
        frame_stall_unchecked++;
      end
    end
    if (error !== expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("APB read of %h: %h, expected %h (mask %h), bits %h differ", address, value, expected, mask,
                     (value ^ expected) & mask));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    longint stalls_before;
    longint frame_stalls_before;
    stalls_before = stall_total;
    frame_stalls_before = frame_stall_total;
    apb_write(address, data, error);
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (address == ADDR_CTRL && !error) ctrl_value = data[1:0];
    if (address == ADDR_STATUS && data[3] && !error) begin
      if (stall_total == stalls_before) begin
        stall_expected = 1'b0;
        stall_known = 1'b1;
      end else begin
        stall_known = 1'b0;
      end
    end
    if (address == ADDR_STATUS && data[4] && !error) begin
      if (frame_stall_total == frame_stalls_before) begin
        frame_stall_expected = 1'b0;
        frame_stall_known = 1'b1;
      end else begin
        frame_stall_known = 1'b0;
      end
    end
  endtask

  // Writes CTRL for the next partition once the current one has latched its operation.
  task automatic ctrl_keeper();
    int p;
    bit error;
    forever begin
      @(posedge pclk);
      if (keeper_on && rst_n && !apb_busy && row_ptr < row_total) begin
        p = part_of_row(row_ptr);
        if (row_ptr > part_row_start[p]) p++;
        if (p < part_count && ctrl_value != part_op[p]) begin
          apb_write(ADDR_CTRL, part_op[p], error);
          if (!error) ctrl_value = part_op[p];
        end
      end
    end
  endtask

  // resets

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic rewind(input int p);
    row_ptr = part_row_start[p];
    frame_ptr = part_frame_start[p];
    result_ptr = part_result_start[p];
    for (int q = p; q < PARTS_MAX; q++) tree_cycle[q] = -1;
    frame_wait = 0;
    status_from = p;
  endtask

  // presetn comes from a pclk register, so it rises just after a pclk edge
  task automatic release_presetn();
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.1);
    presetn = 1'b1;
  endtask

  function automatic real rst_n_min_ns();
    return RST_N_MIN_PCLK * PCLK_PERIOD_NS + RST_N_MIN_CLK * period_ns;
  endfunction

  // An access in the first pclk cycle after a core reset may still see the core in reset. After
  // presetn alone it must complete normally.
  task automatic first_access(input logic [11:0] address, input logic [31:0] expected, input bit core_reset = 1'b1);
    logic [31:0] value;
    bit error;
    bit done;
    apb_transfer(1'b0, address, '0, value, error, done);
    if (!done || (error && !core_reset) || (error ? value !== '0 : value !== expected))
      fail($sformatf("first APB read of %h after %s: %h pslverr %b, expected %h%s", address,
                     core_reset ? "rst_n" : "presetn", value, error, expected,
                     core_reset ? " or pslverr with zero" : ""));
  endtask

  // Pulses rst_n between clock edges, restarts the streams at partition `restart` and reads
  // `address` in the first pclk cycle after the reset, then again once the core is out of reset.
  task automatic core_reset(input real length_ns, input int restart, input logic [11:0] address,
                            input logic [31:0] expected);
    apb_lock();
    @(posedge clk);
    #(period_ns * random_range(10, 90) / 100.0);
    rst_n = 1'b0;
    #(length_ns);
    rewind(restart);
    ctrl_value = 0;
    status_expected = '0;
    first_after_reset = 1'b1;
    rst_n = 1'b1;
    first_access(address, expected);
    apb_unlock();
    repeat (8) @(posedge pclk);
    read_expect(address, expected);
  endtask

  // streams

  task automatic open_through(input int p);
    row_limit = part_row_start[p + 1];
    frame_limit = part_frame_start[p + 1];
  endtask

  task automatic wait_through(input int p, input int timeout_cycles = 100000);
    int waited;
    waited = 0;
    while (result_ptr < part_result_start[p + 1] || frame_ptr < part_frame_start[p + 1]
           || row_ptr < part_row_start[p + 1]) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles)
        fatal($sformatf("partition %0d not done after %0d cycles: rows %0d/%0d frames %0d/%0d results %0d/%0d", p,
                        timeout_cycles, row_ptr, part_row_start[p + 1], frame_ptr, part_frame_start[p + 1],
                        result_ptr, part_result_start[p + 1]));
    end
    for (int q = status_from; q <= p; q++) status_expected |= part_status[q];
    if (status_from <= p) status_from = p + 1;
  endtask

  task automatic run_through(input int p);
    open_through(p);
    wait_through(p);
  endtask

  // Holds m_result_tready low for exactly one cycle with a result waiting. The result stream
  // must otherwise be always ready.
  task automatic stall_once();
    longint stalls_before;
    stalls_before = stall_total;
    stall_hold = 1'b1;
    wait (!stall_hold);
    wait_cycles(2);
    if (stall_total != stalls_before + 1)
      fail($sformatf("%0d stalled cycles where one was set up", stall_total - stalls_before));
  endtask

  // Holds frames back until the cycle before s_frame_tready rises for the next build, so that
  // exactly one frame cycle stalls in the query phase. Frames go out unstalled from now on.
  task automatic hold_frames();
    frame_unstalled = 1'b1;
    frame_hold = 1'b1;
    frame_stalls_held = frame_stall_total;
  endtask

  task automatic frame_stall_once();
    wait (!frame_hold && frame_ptr > held_frame);
    if (frame_stall_total != frame_stalls_held + 1)
      fail($sformatf("%0d stalled frame cycles where one was set up", frame_stall_total - frame_stalls_held));
  endtask

  // partition p with one stalled frame cycle as its query phase opens and one stalled result
  // cycle after its first result
  task automatic run_stalled(input int p);
    bit unstalled;
    unstalled = frame_unstalled;
    hold_frames();
    open_through(p);
    frame_stall_once();
    wait (result_ptr > part_result_start[p]);
    stall_once();
    wait_through(p);
    if (frame_stall_total != frame_stalls_held + 1)
      fail($sformatf("partition %0d: %0d stalled frame cycles where one was set up", p,
                     frame_stall_total - frame_stalls_held));
    frame_unstalled = unstalled;
  endtask

  // Status and ROWS once the unit is idle after partition p.
  task automatic check_idle(input int p, input bit clear = 1'b1);
    wait_cycles(20);
    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
    read_expect(ADDR_ROWS, part_rows[p]);
    if (clear) begin
      write_expect(ADDR_STATUS, 32'h7);
      status_expected = '0;
      read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    end
  endtask

  task automatic drain();
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    if (result_ptr != result_total) fail($sformatf("%0d results of %0d arrived", result_ptr, result_total));
    if (row_ptr != row_total || frame_ptr != frame_total)
      fail($sformatf("streams not used up: rows %0d/%0d frames %0d/%0d", row_ptr, row_total, frame_ptr, frame_total));
  endtask

  // rst_n falls shortly after time 0, before the first clk edge, so that no register is judged
  // before its reset. POWER_TOGETHER and POWER_APART hold each reset for its minimum length
  // exactly, for runs that start from the simulator's random state.
  task automatic power_up(input power_t style = POWER_LONG);
    #0.05;
    rst_n = 1'b0;
    case (style)
      POWER_TOGETHER: begin
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
        presetn = 1'b1;
        #(rst_n_min_ns() - PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
        rst_n = 1'b1;
      end
      POWER_APART: begin
        #(rst_n_min_ns());
        rst_n = 1'b1;
        repeat (2) @(posedge pclk);
        #(PCLK_PERIOD_NS * 0.63);
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
        presetn = 1'b1;
      end
      default: begin
        presetn = 1'b0;
        #(2.0 * rst_n_min_ns());
        release_presetn();
        #(PCLK_PERIOD_NS * 1.3);
        rst_n = 1'b1;
      end
    endcase
    first_after_reset = 1'b1;

    // the APB side sees the core out of reset a few pclk periods later
    repeat (8) @(posedge pclk);
  endtask

  // tests

  task automatic test_workload();
    load_case("workload");
    power_up();
    frame_unstalled = 1'b1;
    open_through(part_count - 1);
    wait_through(part_count - 1);
    $display("FIGURE workload_cycles %0d", last_result_cycle - first_frame_cycle);
    $display("FIGURE workload_results %0d", result_total);
    drain();
    if (stall_total != 0) fail($sformatf("the result stream stalled in %0d cycles", stall_total));
    if (frame_stall_total + frame_build_waits != 0)
      fail($sformatf("the frame stream stalled in %0d cycles", frame_stall_total + frame_build_waits));
    check_idle(part_count - 1, 1'b0);
  endtask

  task automatic test_latency();
    logic [31:0] value;
    bit error;
    load_case("latency");
    power_up();
    keeper_on = 1'b1;
    read_expect(ADDR_ROUND_TRIP, 32'd0);
    frame_space = 40;

    run_through(0);
    wait_cycles(20);
    read_expect(ADDR_ROUND_TRIP, ROUND_TRIP_NEAR);
    write_expect(ADDR_ROUND_TRIP, 32'hFFFF_FFFF);
    read_expect(ADDR_ROUND_TRIP, 32'd0);

    run_through(1);
    wait_cycles(20);
    apb_read(ADDR_ROUND_TRIP, value, error);
    if (error || value !== ROUND_TRIP_FAR)
      fail($sformatf("ROUND_TRIP after bank 3 frames: %0d pslverr %b, expected %0d", value, error, ROUND_TRIP_FAR));
    $display("FIGURE round_trip_cycles %0d", value);
    drain();
  endtask

  task automatic test_stream(input string name, input int row_gap, input int frame_gap, input ready_mode_t mode,
                             input int ready);
    load_case(name);
    power_up();
    keeper_on = 1'b1;
    row_gap_pct = row_gap;
    frame_gap_pct = frame_gap;
    ready_mode = mode;
    ready_pct = ready;
    open_through(part_count - 1);
    wait_through(part_count - 1, 150000);
    drain();
    check_idle(part_count - 1);
  endtask

  // After the long partitions, the result stream is held off until the output buffer is full, so
  // that a one-row partition's TLAST result sits in the oldest slot while the next frame waits.
  // It then takes one result at a time, and each freed slot goes at once to a waiting frame.
  task automatic test_backpressure();
    int full_part;
    int held_from;
    load_case("backpressure");
    power_up();
    keeper_on = 1'b1;

    // the partition that fills the buffer is the last long one, after eight of one row
    full_part = part_count - 1;
    while (part_rows[full_part] < 100) full_part--;
    held_from = full_part - 8;

    ready_mode = READY_LONG;
    open_through(held_from - 1);
    wait_through(held_from - 1, 150000);

    ready_mode = READY_RANDOM;
    ready_pct = 0;
    open_through(full_part);
    wait (frame_ptr >= part_frame_start[full_part] + 100);
    wait_cycles(300);
    if (s_frame_tready !== 1'b0) fail("s_frame_tready is still high with the output buffer full");
    if (result_ptr != part_result_start[held_from])
      fail($sformatf("%0d results taken while m_result_tready was low", result_ptr - part_result_start[held_from]));

    ready_mode = READY_TRICKLE;
    open_through(part_count - 1);
    wait (frame_ptr >= frame_total);
    ready_mode = READY_ALWAYS;
    wait_through(part_count - 1);
    drain();
    check_idle(part_count - 1);
  endtask

  task automatic test_errors();
    load_case("errors");
    power_up();
    keeper_on = 1'b1;

    // bits 3 and 4, set in partition 0, outlive every later clear of bits 0 to 2
    for (int p = 0; p < part_count; p++) begin
      if (p == 0) run_stalled(p);
      else run_through(p);
      check_idle(p);
    end
    keeper_on = 1'b0;

    // CTRL
    write_expect(ADDR_CTRL, 32'd2);
    write_expect(ADDR_CTRL, 32'd3, 1'b1);
    read_expect(ADDR_CTRL, 32'd2);
    write_expect(ADDR_CTRL, 32'hFFFF_FFF1);
    read_expect(ADDR_CTRL, 32'd1);
    write_expect(ADDR_CTRL, 32'd0);

    // unmapped and unaligned addresses
    foreach (UNMAPPED[i]) begin
      read_expect(UNMAPPED[i], 32'd0, '1, 1'b1);
      write_expect(UNMAPPED[i], 32'd2, 1'b1);
    end
    read_expect(ADDR_CTRL, 32'd0);

    // read-only registers keep their value
    write_expect(ADDR_ROWS, 32'h0000_0FFF);
    read_expect(ADDR_ROWS, part_rows[part_count - 1]);
    write_expect(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE);

    // writes elsewhere with bits 3 and 4 high leave STATUS
    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
    drain();
  endtask

  task automatic test_overflow();
    load_case("overflow");
    power_up();
    keeper_on = 1'b1;
    run_through(0);
    check_idle(0);

    // the discards overlap the next partition's offer
    open_through(2);
    wait_through(1);
    wait_through(2);
    check_idle(2);
    drain();
  endtask

  task automatic test_core_reset();
    load_case("core_reset");
    power_up(POWER_TOGETHER);
    keeper_on = 1'b1;
    open_through(part_count - 1);

    // in mid-build, with partition 0's frames held back from the restart on
    wait (row_ptr >= 300);
    hold_frames();
    core_reset(2.0 * rst_n_min_ns(), 0, ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    read_expect(ADDR_ROWS, 32'd0);
    read_expect(ADDR_ROUND_TRIP, 32'd0);

    // one stalled frame and one stalled result, for the next reset to clear
    frame_stall_once();
    wait (result_ptr > 0);
    stall_once();
    read_expect(ADDR_STATUS, STATUS_STALL | STATUS_FRAME_STALL, STATUS_STALL | STATUS_FRAME_STALL);
    frame_unstalled = 1'b0;

    // in mid-query with the contexts busy, after partition 0's range error
    wait (frame_ptr >= part_frame_start[1] + 200);
    core_reset(rst_n_min_ns(), 1, ADDR_STATUS, STATUS_BUILD);
    read_expect(ADDR_ROWS, 32'd0);

    // with the output buffer full
    wait (frame_ptr >= part_frame_start[2] + 10);
    ready_mode = READY_RANDOM;
    ready_pct = 0;
    wait (frame_ptr >= part_frame_start[2] + 100);
    wait_cycles(200);
    if (!m_result_tvalid) fail("no result waiting before the reset with a full output buffer");
    core_reset(rst_n_min_ns(), 3, ADDR_ID, ID_VALUE);
    ready_mode = READY_ALWAYS;

    wait_through(part_count - 1);
    drain();
    check_idle(part_count - 1);
  endtask

  // presetn alone, in mid-access, while the streams run
  task automatic apb_side_reset(input bit write, input int delay_pclk);
    logic [31:0] value;
    bit error;
    bit done;
    int ctrl_before;

    ctrl_before = ctrl_value;
    apb_lock();
    fork
      apb_transfer(write, write ? ADDR_CTRL : ADDR_ID, 32'd2, value, error, done);
      begin
        repeat (delay_pclk) @(posedge pclk);
        #(PCLK_PERIOD_NS * 0.37);
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
        release_presetn();
      end
    join
    if (done)
      fail("an APB transfer completed across presetn");
    apb_transfer(1'b0, ADDR_ID, '0, value, error, done);
    if (!done || error || value !== ID_VALUE)
      fail($sformatf("first APB read after presetn: %h pslverr %b", value, error));
    apb_transfer(1'b0, ADDR_CTRL, '0, value, error, done);
    apb_unlock();
    if (error || !(value == ctrl_before || (write && value == 2)))
      fail($sformatf("CTRL after presetn in mid-write: %h", value));
    ctrl_value = value;
  endtask

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    load_case("apb");
    power_up();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    read_expect(ADDR_ROWS, 32'd0);
    read_expect(ADDR_ROUND_TRIP, 32'd0);
    for (int op = 2; op >= 0; op--) begin
      write_expect(ADDR_CTRL, op);
      read_expect(ADDR_CTRL, op);
    end
    keeper_on = 1'b1;

    // phases seen in STATUS, and frames held back in the build phase leave bit 4
    open_through(0);
    wait (row_ptr >= 1000);
    if (frame_build_waits == 0) fail("no frame waited in the build phase before the STATUS read");
    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_BUILD | STATUS_QUERY | STATUS_STALL | STATUS_FRAME_STALL);
    ready_mode = READY_RANDOM;
    ready_pct = 0;
    wait (frame_ptr >= 100);
    read_expect(ADDR_STATUS, STATUS_QUERY | 32'h1,
                STATUS_BUILD | STATUS_QUERY | STATUS_STALL | STATUS_FRAME_STALL | 32'h1);
    ready_mode = READY_ALWAYS;
    wait_through(0);
    wait_cycles(20);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
    read_expect(ADDR_ROWS, 32'd4096);

    // write one to clear, with bits 3 and 4 set by the held results and frames
    write_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
    write_expect(ADDR_STATUS, 32'h6);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
    write_expect(ADDR_STATUS, 32'h10);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
    write_expect(ADDR_STATUS, 32'h8);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
    write_expect(ADDR_STATUS, 32'h1);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);

    // one stalled cycle sets bit 3, and one stalled frame cycle bit 4
    run_stalled(1);
    wait_cycles(20);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);
    read_expect(ADDR_ROWS, 32'd50);

    // presetn alone leaves STATUS
    apb_lock();
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
    release_presetn();
    apb_unlock();
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);

    write_expect(ADDR_STATUS, 32'h1);
    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);
    write_expect(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    write_expect(ADDR_STATUS, 32'h4);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    write_expect(ADDR_STATUS, 32'h8);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    write_expect(ADDR_STATUS, 32'h10);
    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
    status_expected = '0;

    // round trip kept and cleared
    apb_read(ADDR_ROUND_TRIP, value, error);
    if (error || value < ROUND_TRIP_NEAR || value > 255)
      fail($sformatf("ROUND_TRIP after traffic: %0d pslverr %b", value, error));
    write_expect(ADDR_ROUND_TRIP, 32'd0);
    read_expect(ADDR_ROUND_TRIP, 32'd0);

    // presetn alone in mid-access, with the streams running
    open_through(2);
    ready_mode = READY_RANDOM;
    ready_pct = 60;
    keeper_on = 1'b0;
    wait (row_ptr >= part_row_start[2] + 100);
    apb_side_reset(1'b0, 1);
    apb_side_reset(1'b0, 3);
    apb_side_reset(1'b1, 2);
    write_expect(ADDR_CTRL, part_op[2]);
    wait_through(2);
    drain();
    check_idle(2);
  endtask

  // presetn alone, for its minimum length, falling `offset` clk cycles into a transfer and rising
  // in any phase of pclk. A CTRL write may take effect or not, unless it completed first.
  task automatic presetn_in_transfer(input bit write, input int offset);
    logic [31:0] value;
    bit error;
    bit done;
    bit completed;
    int ctrl_before;
    int written;

    ctrl_before = ctrl_value;
    written = (ctrl_before == 1) ? 2 : 1;
    apb_lock();
    fork
      apb_transfer(write, write ? ADDR_CTRL : ADDR_ID, written, value, error, done);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge clk);
        #(period_ns * random_range(5, 95) / 100.0);
        presetn = 1'b0;
        #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
        presetn = 1'b1;
      end
    join
    completed = done;
    if (completed && (error || (!write && value !== ID_VALUE)))
      fail($sformatf("offset %0d: APB %s before presetn: %h pslverr %b", offset, write ? "write" : "read", value,
                     error));

    // an access in the first pclk cycle after presetn rises
    first_access(ADDR_ID, ID_VALUE, 1'b0);
    apb_transfer(1'b0, ADDR_CTRL, '0, value, error, done);
    apb_unlock();
    if (!done || error)
      fail($sformatf("offset %0d: CTRL read after presetn: pslverr %b", offset, error));
    else if (write ? !(value == written || (!completed && value == ctrl_before)) : value != ctrl_before)
      fail($sformatf("offset %0d: CTRL %0d after presetn in a %s %s, was %0d", offset, value,
                     completed ? "completed" : "cut", write ? $sformatf("write of %0d", written) : "read",
                     ctrl_before));
    ctrl_value = value;
  endtask

  // rst_n in each clk cycle of one APB transfer
  task automatic test_apb_reset();
    logic [31:0] value;
    bit error;
    bit done;
    longint start;
    int span;

    load_case("apb_reset");
    power_up();
    keeper_on = 1'b1;
    run_stalled(0);
    keeper_on = 1'b0;
    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);

    apb_lock();
    @(posedge pclk);
    start = cycle;
    apb_transfer(1'b0, ADDR_ID, '0, value, error, done);
    span = int'(cycle - start) + 8;
    apb_unlock();
    $display("APB read takes %0d clk cycles; sweeping each reset over %0d", span - 8, span);

    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < span; offset++) presetn_in_transfer(write[0], offset);
    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);

    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < span; offset++) begin
        apb_lock();
        fork
          begin
            apb_transfer(write[0], write ? ADDR_CTRL : ADDR_ID, 32'd2, value, error, done);
          end
          begin
            @(posedge pclk);
            repeat (offset) @(posedge clk);
            #(period_ns * random_range(5, 95) / 100.0);
            rst_n = 1'b0;
            #(rst_n_min_ns());
            rst_n = 1'b1;
          end
        join
        if (!done)
          fail($sformatf("offset %0d: transfer did not complete", offset));
        else if (!write && (error ? value !== '0 : value !== ID_VALUE))
          fail($sformatf("offset %0d: read %h pslverr %b, expected ID or pslverr with zero", offset, value, error));
        repeat (8) @(posedge pclk);
        apb_transfer(1'b0, ADDR_CTRL, '0, value, error, done);
        if (error || value !== '0)
          fail($sformatf("offset %0d: CTRL after core reset %h pslverr %b, expected 0", offset, value, error));
        apb_unlock();
      end
    end

    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);

    // the core still works
    rewind(1);
    ctrl_value = 0;
    keeper_on = 1'b1;
    first_after_reset = 1'b1;
    run_through(1);
    drain();
    check_idle(1);
  endtask

  task automatic test_reset_min();
    bit error;
    logic [31:0] value;
    bit done;
    int restart;

    load_case("reset_min");
    power_up(POWER_APART);
    keeper_on = 1'b1;
    row_gap_pct = 15;
    frame_gap_pct = 15;
    ready_mode = READY_RANDOM;
    ready_pct = 70;

    // rst_n alone
    open_through(part_count - 1);
    wait_cycles(random_range(300, 1200));
    restart = part_of_row(row_ptr) + 1;
    if (restart > part_count - 2) restart = part_count - 2;
    core_reset(rst_n_min_ns(), restart, ADDR_ID, ID_VALUE);
    open_through(restart);
    wait_through(restart);
    check_idle(restart);

    // presetn alone; the streams carry on
    open_through(part_count - 1);
    wait_cycles(random_range(100, 400));
    apb_side_reset(1'b0, random_range(0, 2));
    wait_through(restart + 1);

    // both together
    wait_cycles(random_range(100, 600));
    restart = part_of_row(row_ptr) + 1;
    if (restart > part_count - 2) restart = part_count - 2;
    apb_lock();
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.41);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
    release_presetn();
    #(rst_n_min_ns() - PCLK_PERIOD_NS * (PRESETN_MIN_PCLK + 1));
    rewind(restart);
    ctrl_value = 0;
    status_expected = '0;
    first_after_reset = 1'b1;
    rst_n = 1'b1;
    first_access(ADDR_ID, ID_VALUE);
    apb_unlock();
    wait_through(part_count - 1);
    drain();
    check_idle(part_count - 1);
  endtask

  // run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    for (int i = 0; i < 4; i++) void'(random32());
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    fork
      ctrl_keeper();
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "minmax": test_stream("minmax", 10, 10, READY_RANDOM, 80);
      "random": test_stream($sformatf("random%0d", seed), 25, 25, READY_RANDOM, 65);
      "backpressure": test_backpressure();
      "errors": test_errors();
      "overflow": test_overflow();
      "ordering": test_stream("ordering", 0, 0, READY_ALWAYS, 100);
      "core_reset": test_core_reset();
      "apb": test_apb();
      "apb_reset": test_apb_reset();
      "reset_min": test_reset_min();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("test %s: %0d results checked in %0d cycles, %0d builds ended on schedule", test_name, result_ptr,
               cycle, builds_timed);
      if (stall_unchecked > 0)
        $display("note: STATUS bit 3 unchecked in %0d reads, each with a stall during the access", stall_unchecked);
      if (frame_stall_unchecked > 0)
        $display("note: STATUS bit 4 unchecked in %0d reads, each with a frame stall during the access",
                 frame_stall_unchecked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
