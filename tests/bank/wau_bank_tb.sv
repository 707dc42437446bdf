`timescale 1ns/1ps

// Self-checking testbench of one bank partition against its own copy of the 512 tree words
module wau_bank_tb;

  // operations
  localparam logic [1:0] OP_SUM = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;
  localparam logic [63:0] IDENTITY_SUM = 64'h0000_0000_0000_0000;
  localparam logic [63:0] IDENTITY_MIN = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] IDENTITY_MAX = 64'h8000_0000_0000_0000;

  // bank timing at the pins
  localparam int AGGREGATE_CYCLES = 3;
  localparam int RESPONSE_CYCLES = 4;
  localparam int READ_QUEUE_DEPTH = 4;

  localparam int WORDS = 512;
  localparam int POWER_UP_CYCLES = 8;
  localparam int SCHEDULE = 8;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int ERRORS_MAX = 20;

  // tree layout
  localparam int LEVELS = 6;
  localparam int LEVEL_BASE [LEVELS] = '{0, 256, 320, 336, 340, 341};

  // unit workload, a 100-row sliding SUM over 4,096 rows
  localparam int WORKLOAD_ROWS = 4096;
  localparam int WORKLOAD_WIDTH = 100;

  // build timing in the unit
  localparam int LEAF_READY_CYCLES = 2;
  localparam int GATHER_RETURN_CYCLES = 7;
  localparam int FRAMES_AFTER_ROOT = 4;

  // query partition, with latencies counted to bank 0's pins
  localparam int SPLIT_CYCLES = 3;
  localparam int ISSUE_CYCLES = 2;
  localparam int RECORD_CYCLES = 2;
  localparam int RELEASE_CYCLES = 5;
  localparam int CONTEXTS = 12;
  localparam int ISSUE_DEPTH = 8;
  localparam int RECORD_DEPTH = 16;

  // Banks 2 and 3 sit behind station s2, one cycle further away in each direction.
  localparam int FAR_CYCLES = 2;
  localparam int CALENDAR = 32;

  // clock and reset
  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // inputs
  logic [1:0] cfg_op = OP_SUM;
  logic [3:0] scan_in = '0;
  logic [3:0] wr_valid = '0;
  logic [8:0] wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic [3:0] rq_valid = '0;
  logic [35:0] rq_addr = '0;
  logic [15:0] rq_mask = '0;
  logic [2:0] ag_valid_in = '0;
  logic [191:0] ag_data_in = '0;
  logic [2:0] rs_valid_in = '0;
  logic [191:0] rs_data_in = '0;

  // outputs
  logic [3:0] scan_out;
  logic [3:0] ag_valid;
  logic [255:0] ag_data;
  logic [3:0] rs_valid;
  logic [255:0] rs_data;
  logic [2:0] wr_valid_out;
  logic [8:0] wr_addr_out;
  logic [255:0] wr_data_out;
  logic [2:0] rq_valid_out;
  logic [26:0] rq_addr_out;
  logic [11:0] rq_mask_out;

  wau_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_op       (cfg_op),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .ag_valid     (ag_valid),
    .ag_data      (ag_data),
    .rq_valid     (rq_valid),
    .rq_addr      (rq_addr),
    .rq_mask      (rq_mask),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .wr_valid_out (wr_valid_out),
    .wr_addr_out  (wr_addr_out),
    .wr_data_out  (wr_data_out),
    .ag_valid_in  (ag_valid_in),
    .ag_data_in   (ag_data_in),
    .rq_valid_out (rq_valid_out),
    .rq_addr_out  (rq_addr_out),
    .rq_mask_out  (rq_mask_out),
    .rs_valid_in  (rs_valid_in),
    .rs_data_in   (rs_data_in)
  );

  // reference words; a word is known once written, and a reset forgets the words it may have cut
  logic [255:0] memory [WORDS];
  bit known [WORDS];
  logic [1:0] op_now = OP_SUM;

  // reads waiting in the bank's queue, oldest first
  logic [8:0] waiting_addr [$];
  logic [3:0] waiting_mask [$];

  // own outputs expected in each cycle, by cycle number modulo SCHEDULE
  longint ag_cycle [SCHEDULE];
  logic [63:0] ag_value [SCHEDULE];
  longint rs_cycle [SCHEDULE];
  logic [63:0] rs_value [SCHEDULE];
  bit rs_known [SCHEDULE];

  // run state
  longint cycle = 0;
  int settled = 0;
  logic [63:0] previous_ag;
  logic [63:0] previous_rs;
  int last_write_addr [2] = '{-1, -1};
  int writes = 0;
  int reads = 0;
  int reads_checked = 0;
  int queue_full_cycles = 0;
  int mask_seen [16];
  int errors = 0;
  int seed = 1;
  string test_name = "random";
  longint unsigned random_state;

  // Idle pins hold their values, as the unit's bus registers do, instead of random traffic.
  bit quiet = 1'b0;

  // workload pins by cycle, posted ahead by the unit's schedule
  typedef struct {
    longint       cycle;
    logic [3:0]   wr_lanes;
    logic [8:0]   wr_addr;
    logic [255:0] wr_word;
    logic [3:0]   rq_lanes;
    logic [35:0]  rq_addr;
    logic [15:0]  rq_mask;
    logic [2:0]   ag_lanes;
    logic [191:0] ag_data;
    logic [2:0]   rs_lanes;
    logic [191:0] rs_data;
  } pins_t;

  typedef struct {
    logic [8:0] addr;
    logic [3:0] mask;
    int         frame;
  } read_t;

  pins_t calendar [CALENDAR];
  longint last_posted;

  // the tree as the four banks hold it
  logic [63:0] workload_row [WORKLOAD_ROWS];
  logic [255:0] tree_word [4][WORDS];

  // build state
  int leaf_next;
  int parent_next [LEVELS];
  longint arrival_cycle [CALENDAR];
  int arrival_level [CALENDAR];
  int arrival_group [CALENDAR];
  longint rows_from;
  longint root_cycle;

  // query state
  read_t pending [4][$];
  read_t issue_queue [4][$];
  longint record_due [4][$];
  int record_count [4];
  bit record_room [4];
  bit room_one [4];
  bit room_two [4];
  longint release_due [$];
  int contexts_busy;
  bit context_free;
  int frame_next;
  longint frames_from;
  longint last_dispatch;
  int reads_left [WORKLOAD_ROWS];
  longint last_response [WORKLOAD_ROWS];

  // workload figures at the pins
  int lane_writes [4];
  int lane_reads [4];
  longint first_write;
  longint last_write;
  longint first_read;
  longint last_read;

  // utility tasks

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t ps, cycle %0d] %s", $time, cycle, message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors, seed %0d", errors, seed);
      $finish;
      wait (1'b0);
    end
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

  // values with the extremes of both compares and of the wrapping sum
  function automatic logic [63:0] random_value();
    case (random_range(0, 9))
      0: return IDENTITY_MIN;
      1: return IDENTITY_MAX;
      2: return 64'hFFFF_FFFF_FFFF_FFFF;
      3: return 64'h0;
      4: return 64'(longint'(random_range(-1000, 1000)));
      default: return {random32(), random32()};
    endcase
  endfunction

  function automatic logic [255:0] random_word();
    return {random_value(), random_value(), random_value(), random_value()};
  endfunction

  // reference operations

  function automatic logic [63:0] identity(input logic [1:0] op);
    case (op)
      OP_MIN: return IDENTITY_MIN;
      OP_MAX: return IDENTITY_MAX;
      default: return IDENTITY_SUM;
    endcase
  endfunction

  function automatic logic [63:0] combine(input logic [1:0] op, input logic [63:0] a, input logic [63:0] b);
    case (op)
      OP_MIN: return ($signed(a) < $signed(b)) ? a : b;
      OP_MAX: return ($signed(a) > $signed(b)) ? a : b;
      default: return a + b;
    endcase
  endfunction

  function automatic logic [63:0] reduce(input logic [1:0] op, input logic [255:0] word, input logic [3:0] mask);
    logic [63:0] value;
    value = identity(op);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) value = combine(op, value, word[64 * lane +: 64]);
    return value;
  endfunction

  function automatic bit is_waiting(input int address);
    foreach (waiting_addr[i])
      if (waiting_addr[i] == address) return 1'b1;
    return 1'b0;
  endfunction

  // A read address, mostly of a known word.
  function automatic int pick_read_address();
    int address;
    for (int attempt = 0; attempt < 6; attempt++) begin
      address = random_range(0, WORDS - 1);
      if (known[address]) return address;
    end
    return address;
  endfunction

  // Writes avoid a word that a waiting read still has to fetch.
  function automatic int pick_write_address();
    int address;
    do address = random_range(0, WORDS - 1); while (is_waiting(address));
    return address;
  endfunction

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Cycles are counted at the rising edge, and `settled` counts edges since the local reset
  // register released. The data registers behind the clock gates load during reset and at
  // the release edge, so they are held to their values only from the second edge on. After
  // the release edge they hold what a reset of two or more edges leaves: the operation is
  // reset to SUM and the read mask to 0, so the response register holds the SUM identity, and
  // the aggregate register the SUM of the write word sampled two edges before the release,
  // because the word register has no reset.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    settled <= rst_n ? settled + 1 : 0;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR [%0t ps] watchdog: %0d cycles", $time, WATCHDOG_CYCLES);
      $display("BENCH FAIL: watchdog, seed %0d", seed);
      $finish;
    end
  end

  always @(negedge rst_n) settled <= 0;

  // write words as sampled, and the cycle in which the reset last rose
  logic [255:0] wr_sampled [4];
  longint released_in;

  always @(posedge clk) wr_sampled[cycle % 4] <= wr_data;
  always @(posedge rst_n) released_in = cycle;

  // checks, in the middle of every cycle

  task automatic check_outputs();
    int slot;
    bit ag_due;
    bit rs_due;

    slot = int'(cycle % SCHEDULE);
    ag_due = ag_cycle[slot] == cycle;
    rs_due = rs_cycle[slot] == cycle;

    // scan_out is 0 in the RTL but comes from the last flop of each chain in the netlist, so it
    // is not checked.

    // feedthroughs
    if (wr_valid_out !== wr_valid[3:1] || wr_addr_out !== wr_addr || wr_data_out !== wr_data)
      fail($sformatf("write bus feedthrough: valid %b addr %h, driven %b %h", wr_valid_out, wr_addr_out,
                     wr_valid[3:1], wr_addr));
    if (rq_valid_out !== rq_valid[3:1] || rq_addr_out !== rq_addr[35:9] || rq_mask_out !== rq_mask[15:4])
      fail($sformatf("request feedthrough: valid %b addr %h mask %h, driven %b %h %h", rq_valid_out, rq_addr_out,
                     rq_mask_out, rq_valid[3:1], rq_addr[35:9], rq_mask[15:4]));
    if (ag_valid[3:1] !== ag_valid_in || ag_data[255:64] !== ag_data_in)
      fail($sformatf("aggregate feedthrough: valid %b, driven %b", ag_valid[3:1], ag_valid_in));
    if (rs_valid[3:1] !== rs_valid_in || rs_data[255:64] !== rs_data_in)
      fail($sformatf("response feedthrough: valid %b, driven %b", rs_valid[3:1], rs_valid_in));

    // own aggregate lane
    if (ag_valid[0] !== ag_due) begin
      fail($sformatf("ag_valid[0] is %b, expected %b", ag_valid[0], ag_due));
    end else if (ag_due && ag_data[63:0] !== ag_value[slot]) begin
      fail($sformatf("aggregate %h, expected %h", ag_data[63:0], ag_value[slot]));
    end else if (!ag_due && settled >= 2 && ag_data[63:0] !== previous_ag) begin
      fail($sformatf("ag_data[63:0] moved from %h to %h without ag_valid", previous_ag, ag_data[63:0]));
    end else if (settled == 1 && ag_data[63:0] !== reduce(OP_SUM, wr_sampled[(released_in - 2) % 4], 4'hF)) begin
      fail($sformatf("ag_data[63:0] is %h after the reset, expected %h", ag_data[63:0],
                     reduce(OP_SUM, wr_sampled[(released_in - 2) % 4], 4'hF)));
    end

    // own response lane
    if (rs_valid[0] !== rs_due) begin
      fail($sformatf("rs_valid[0] is %b, expected %b", rs_valid[0], rs_due));
    end else if (rs_due && rs_known[slot]) begin
      reads_checked++;
      if (rs_data[63:0] !== rs_value[slot])
        fail($sformatf("response %h, expected %h", rs_data[63:0], rs_value[slot]));
    end else if (!rs_due && settled >= 2 && rs_data[63:0] !== previous_rs) begin
      fail($sformatf("rs_data[63:0] moved from %h to %h without rs_valid", previous_rs, rs_data[63:0]));
    end else if (settled == 1 && rs_data[63:0] !== IDENTITY_SUM) begin
      fail($sformatf("rs_data[63:0] is %h after the reset, expected the SUM identity", rs_data[63:0]));
    end

    previous_ag = ag_data[63:0];
    previous_rs = rs_data[63:0];
  endtask

  // stimulus

  // Steps the reference by one cycle of the own lane: the write takes the SRAM port first,
  // and otherwise the oldest waiting read is issued.
  task automatic reference(input bit write, input int write_address, input logic [255:0] write_word,
                           input bit read, input int read_address, input logic [3:0] read_mask);
    int slot;
    logic [8:0] address;
    logic [3:0] mask;

    if (write && read && waiting_addr.size() == READ_QUEUE_DEPTH) begin
      $display("ERROR [%0t ps, cycle %0d] stimulus would overflow the read queue", $time, cycle);
      $display("BENCH FAIL: stimulus, seed %0d", seed);
      $finish;
    end

    if (read) begin
      waiting_addr.push_back(9'(read_address));
      waiting_mask.push_back(read_mask);
      mask_seen[read_mask]++;
      reads++;
    end

    if (write) begin
      memory[write_address] = write_word;
      known[write_address] = 1'b1;
      slot = int'((cycle + AGGREGATE_CYCLES) % SCHEDULE);
      ag_cycle[slot] = cycle + AGGREGATE_CYCLES;
      ag_value[slot] = reduce(op_now, write_word, 4'hF);
      writes++;
    end else if (waiting_addr.size() > 0) begin
      address = waiting_addr.pop_front();
      mask = waiting_mask.pop_front();
      slot = int'((cycle + RESPONSE_CYCLES) % SCHEDULE);
      rs_cycle[slot] = cycle + RESPONSE_CYCLES;
      rs_value[slot] = reduce(op_now, memory[address], mask);
      rs_known[slot] = known[address];
    end

    if (waiting_addr.size() == READ_QUEUE_DEPTH) queue_full_cycles++;
    last_write_addr[1] = last_write_addr[0];
    last_write_addr[0] = write ? write_address : -1;
  endtask

  // Drives the pins for the current cycle, with random values on every idle input and random
  // traffic on the east lanes.
  task automatic drive_pins(input bit write, input int write_address, input logic [255:0] write_word,
                            input bit read, input int read_address, input logic [3:0] read_mask);
    wr_valid[0] = write;
    wr_addr = write ? 9'(write_address) : 9'(random_range(0, WORDS - 1));
    wr_data = write ? write_word : random_word();
    rq_valid[0] = read;
    rq_addr[8:0] = read ? 9'(read_address) : 9'(random_range(0, WORDS - 1));
    rq_mask[3:0] = read ? read_mask : 4'(random_range(0, 15));

    wr_valid[3:1] = 3'(random_range(0, 7));
    rq_valid[3:1] = 3'(random_range(0, 7));
    rq_addr[35:9] = 27'({random32(), random32()});
    rq_mask[15:4] = 12'(random32());
    ag_valid_in = 3'(random_range(0, 7));
    ag_data_in = {random32(), random32(), random32(), random32(), random32(), random32()};
    rs_valid_in = 3'(random_range(0, 7));
    rs_data_in = {random32(), random32(), random32(), random32(), random32(), random32()};
    scan_in = 4'(random32());
  endtask

  task automatic drive(input bit write, input int write_address, input logic [255:0] write_word,
                       input bit read, input int read_address, input logic [3:0] read_mask);
    drive_pins(write, write_address, write_word, read, read_address, read_mask);
    reference(write, write_address, write_word, read, read_address, read_mask);
  endtask

  // Requests sampled while the local reset is low must be dropped.
  task automatic dropped();
    drive_pins(chance(50), random_range(0, WORDS - 1), random_word(), chance(50), random_range(0, WORDS - 1),
               4'(random_range(0, 15)));
    reference(1'b0, 0, '0, 1'b0, 0, 4'd0);
  endtask

  task automatic idle();
    if (quiet) begin
      wr_valid = '0;
      rq_valid = '0;
      ag_valid_in = '0;
      rs_valid_in = '0;
      reference(1'b0, 0, '0, 1'b0, 0, 4'd0);
    end else begin
      drive(1'b0, 0, '0, 1'b0, 0, 4'd0);
    end
  endtask

  // one cycle: check the outputs, then drive the next inputs
  task automatic step();
    @(negedge clk);
    check_outputs();
  endtask

  // idle until nothing is in flight
  task automatic settle();
    bit busy;
    do begin
      step();
      idle();
      busy = waiting_addr.size() > 0;
      for (int slot = 0; slot < SCHEDULE; slot++)
        if (ag_cycle[slot] > cycle || rs_cycle[slot] > cycle) busy = 1'b1;
    end while (busy);
    step();
    idle();
  endtask

  // The operation is static while the bank holds traffic, as in a partition.
  task automatic set_op(input logic [1:0] op);
    settle();
    step();
    cfg_op = op;
    op_now = op;
    idle();
  endtask

  // Random traffic; a read may join a write only while the read queue has room.
  task automatic traffic(input int cycles, input int write_pct, input int read_pct);
    bit write;
    bit read;
    int write_address;
    int read_address;
    repeat (cycles) begin
      step();
      write = chance(write_pct);
      read = chance(read_pct);
      if (write && read && waiting_addr.size() == READ_QUEUE_DEPTH) read = 1'b0;
      write_address = write ? pick_write_address() : 0;

      // now and then the read fetches the word just written, or the one being written
      read_address = pick_read_address();
      if (read && chance(15) && last_write_addr[0] >= 0) read_address = last_write_addr[0];
      if (read && write && chance(15)) read_address = write_address;
      drive(write, write_address, random_word(), read, read_address, 4'(random_range(0, 15)));
    end
  endtask

  // Every word once, in a random order, with reads beside the writes so that the queue fills.
  task automatic fill();
    int order [WORDS];
    int swap;
    int position;
    int other;
    bit read;

    foreach (order[i]) order[i] = i;
    for (int i = WORDS - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end

    position = 0;
    while (position < WORDS) begin
      step();
      read = chance(70);
      if (chance(88) && !is_waiting(order[position])) begin
        if (waiting_addr.size() == READ_QUEUE_DEPTH) read = 1'b0;
        drive(1'b1, order[position], random_word(), read, pick_read_address(), 4'(random_range(0, 15)));
        position++;
      end else begin
        drive(1'b0, 0, '0, read, pick_read_address(), 4'(random_range(0, 15)));
      end
    end
  endtask

  // Back-to-back writes with a read each cycle fill the queue, which then drains in order.
  task automatic queue_bursts(input int count);
    int length;
    int mask;
    mask = 0;
    repeat (count) begin
      length = random_range(1, 6);
      for (int i = 0; i < length; i++) begin
        step();
        drive(1'b1, pick_write_address(), random_word(), waiting_addr.size() < READ_QUEUE_DEPTH,
              pick_read_address(), 4'(mask));
        mask = (mask + 1) % 16;
      end
      repeat (random_range(0, 5)) begin
        step();
        drive(1'b0, 0, '0, chance(60), pick_read_address(), 4'(mask));
        mask = (mask + 1) % 16;
      end
    end
  endtask

  // A read of a word in the same cycle as its write, and in the cycle after it.
  task automatic read_after_write(input int count);
    int address;
    repeat (count) begin
      step();
      address = pick_write_address();
      drive(1'b1, address, random_word(), waiting_addr.size() < READ_QUEUE_DEPTH && chance(50), address,
            4'(random_range(1, 15)));
      step();
      drive(waiting_addr.size() < READ_QUEUE_DEPTH && chance(30), pick_write_address(), random_word(), 1'b1,
            address, 4'(random_range(1, 15)));
    end
  endtask

  // Every mask on one word.
  task automatic every_mask();
    int address;
    address = pick_read_address();
    for (int mask = 0; mask < 16; mask++) begin
      step();
      drive(1'b0, 0, '0, 1'b1, address, 4'(mask));
    end
  endtask

  // rst_n falls inside the current cycle, after its inputs were driven, and holds for `length`
  // cycles. Requests keep coming up to the cycle in which it rises, and the bank must drop
  // them all, since its valid registers are reset up to the release edge. The cycle after that
  // is idle, as in the unit, whose sources of the pins leave reset with the bank.
  task automatic core_reset(input int length);
    #(period_ns * random_range(5, 40) / 100.0);
    rst_n = 1'b0;

    // what is in flight is lost, and a word written in the last two cycles may or may not be
    waiting_addr.delete();
    waiting_mask.delete();
    for (int slot = 0; slot < SCHEDULE; slot++) begin
      if (ag_cycle[slot] > cycle) ag_cycle[slot] = -1;
      if (rs_cycle[slot] > cycle) rs_cycle[slot] = -1;
    end
    foreach (last_write_addr[i])
      if (last_write_addr[i] >= 0) known[last_write_addr[i]] = 1'b0;

    repeat (length) begin
      step();
      dropped();
    end
    #(period_ns * random_range(5, 40) / 100.0);
    rst_n = 1'b1;
    step();
    idle();
  endtask

  // Traffic until the queue holds reads and responses are on their way, then a reset.
  task automatic reset_in_traffic(input int length);
    int waited;
    waited = 0;
    do begin
      traffic(1, 70, 90);
      waited++;
    end while (waiting_addr.size() < 3 && waited < 200);
    if (waiting_addr.size() < 3) fail("the read queue never filled before the reset");
    core_reset(length);
  endtask

  // workload

  // Rows are drawn as in the unit's cases: a tenth at the extremes, three tenths small and
  // the rest over the whole range.
  function automatic logic [63:0] workload_value();
    int pick;
    pick = random_range(0, 9);
    if (pick == 0) begin
      case (random_range(0, 4))
        0: return 64'h0;
        1: return 64'h1;
        2: return 64'hFFFF_FFFF_FFFF_FFFF;
        3: return IDENTITY_MIN;
        default: return IDENTITY_MAX;
      endcase
    end
    if (pick < 4) return 64'(longint'(random_range(-1000, 1000)));
    return {random32(), random32()};
  endfunction

  function automatic logic [3:0] lane_mask(input int low, input int high);
    logic [3:0] mask;
    for (int lane = 0; lane < 4; lane++) mask[lane] = lane >= low && lane <= high;
    return mask;
  endfunction

  // the calendar entry of a cycle, emptied on its first use
  function automatic int calendar_slot(input longint when);
    int slot;
    slot = int'(when % CALENDAR);
    if (calendar[slot].cycle != when) begin
      calendar[slot].cycle = when;
      calendar[slot].wr_lanes = '0;
      calendar[slot].rq_lanes = '0;
      calendar[slot].ag_lanes = '0;
      calendar[slot].rs_lanes = '0;
    end
    if (when > last_posted) last_posted = when;
    return slot;
  endfunction

  // A write on the bus at bank 0's pins, and the aggregate that passes back if it is for a bank
  // further east.
  task automatic post_write(input longint when, input int lane, input int address, input logic [255:0] word);
    int slot;
    slot = calendar_slot(when);
    calendar[slot].wr_lanes[lane] = 1'b1;
    calendar[slot].wr_addr = 9'(address);
    calendar[slot].wr_word = word;
    if (lane > 0) begin
      slot = calendar_slot(when + AGGREGATE_CYCLES + (lane >= 2 ? FAR_CYCLES : 0));
      calendar[slot].ag_lanes[lane - 1] = 1'b1;
      calendar[slot].ag_data[64 * (lane - 1) +: 64] = reduce(op_now, word, 4'hF);
    end
  endtask

  // A read at bank 0's pins, and the response that passes back if it is for a bank further east.
  task automatic post_read(input longint when, input int lane, input read_t read);
    int slot;
    slot = calendar_slot(when);
    calendar[slot].rq_lanes[lane] = 1'b1;
    calendar[slot].rq_addr[9 * lane +: 9] = read.addr;
    calendar[slot].rq_mask[4 * lane +: 4] = read.mask;
    if (lane > 0) begin
      slot = calendar_slot(when + RESPONSE_CYCLES + (lane >= 2 ? FAR_CYCLES : 0));
      calendar[slot].rs_lanes[lane - 1] = 1'b1;
      calendar[slot].rs_data[64 * (lane - 1) +: 64] = reduce(op_now, tree_word[lane][read.addr], read.mask);
    end
  endtask

  // The gather takes a word in this cycle. It is on bank 0's pins in the next one, and its
  // aggregate reaches the gather 7 cycles later. A parent holds the aggregates of its four
  // children, child j from bank j.
  task automatic take_word(input int level, input int group);
    logic [255:0] word;
    int lane;
    int address;
    int slot;

    lane = group % 4;
    address = LEVEL_BASE[level] + group / 4;
    for (int child = 0; child < 4; child++) begin
      if (level == 0) word[64 * child +: 64] = workload_row[4 * group + child];
      else word[64 * child +: 64] = reduce(op_now, tree_word[child][LEVEL_BASE[level - 1] + group], 4'hF);
    end
    tree_word[lane][address] = word;
    post_write(cycle + 1, lane, address, word);

    slot = int'((cycle + 1 + GATHER_RETURN_CYCLES) % CALENDAR);
    arrival_cycle[slot] = cycle + 1 + GATHER_RETURN_CYCLES;
    arrival_level[slot] = level;
    arrival_group[slot] = group;

    if (level == LEVELS - 1) begin
      root_cycle = cycle;
      frames_from = cycle + FRAMES_AFTER_ROOT + SPLIT_CYCLES;
    end
  endtask

  // One cycle of the build. The aggregate of a lane-3 child completes its parent, which takes
  // the bus ahead of the next leaf. A leaf is ready 2 cycles after its last row was taken.
  task automatic build_cycle();
    int slot;
    int level;
    int last_row;

    slot = int'(cycle % CALENDAR);
    level = arrival_level[slot];
    if (arrival_cycle[slot] == cycle && level < LEVELS - 1 && arrival_group[slot] % 4 == 3) begin
      take_word(level + 1, parent_next[level + 1]);
      parent_next[level + 1]++;
    end else if (leaf_next < WORKLOAD_ROWS / 4) begin
      last_row = 4 * leaf_next + 3;
      if (cycle >= rows_from + last_row + LEAF_READY_CYCLES) begin
        take_word(0, leaf_next);
        leaf_next++;
      end
    end
  endtask

  task automatic queue_read(input int level, input int group, input logic [3:0] mask, input int frame);
    read_t read;
    read.addr = 9'(LEVEL_BASE[level] + group / 4);
    read.mask = mask;
    read.frame = frame;
    pending[group % 4].push_back(read);
  endtask

  // The masked group reads of a frame, level by level and the left group first. A group that
  // the frame covers whole is taken as a lane of its parent, except the root.
  task automatic split_frame(input int frame);
    int first;
    int left;
    int right;
    int count;

    first = frame >= WORKLOAD_WIDTH - 1 ? frame - WORKLOAD_WIDTH + 1 : 0;
    count = 0;
    for (int level = 0; level < LEVELS; level++) begin
      left = (first + (1 << (2 * level)) - 1) >> (2 * level);
      right = ((frame + 1) >> (2 * level)) - 1;
      if (left <= right) begin
        if (left / 4 == right / 4) begin
          if (left % 4 != 0 || right % 4 != 3 || level == LEVELS - 1) begin
            queue_read(level, left / 4, lane_mask(left % 4, right % 4), frame);
            count++;
          end
        end else begin
          if (left % 4 != 0) begin
            queue_read(level, left / 4, lane_mask(left % 4, 3), frame);
            count++;
          end
          if (right % 4 != 3) begin
            queue_read(level, right / 4, lane_mask(0, right % 4), frame);
            count++;
          end
        end
      end
    end
    reads_left[frame] = count;
    last_response[frame] = 0;
  endtask

  // One cycle of the query partition's split and issue, as far as it shapes the reads at the
  // banks. A frame enters the pending stage in the cycle in which the frame before it hands
  // on its last reads, if a context is free. Each bank's issue queue takes up to two pending
  // reads a cycle and sends one, and a context is freed 5 cycles after its last response
  // passes bank 0. The room flags follow the issue queue's own rule, which counts a read
  // about to leave as gone.
  task automatic query_cycle();
    bit handed_on;
    bit dispatch;
    bit issue;
    bit returned;
    int take;
    read_t read;
    longint pin;
    longint response;

    handed_on = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (!(pending[bank].size() == 0 || (pending[bank].size() == 1 && room_one[bank])
            || (pending[bank].size() <= 2 && room_two[bank])))
        handed_on = 1'b0;
    end
    dispatch = frame_next < WORKLOAD_ROWS && cycle >= frames_from + frame_next && cycle > last_dispatch
               && handed_on && context_free;

    for (int bank = 0; bank < 4; bank++) begin
      take = int'(pending[bank].size() >= 1 && room_one[bank]) + int'(pending[bank].size() >= 2 && room_two[bank]);
      repeat (take) issue_queue[bank].push_back(pending[bank].pop_front());
    end

    for (int i = release_due.size() - 1; i >= 0; i--) begin
      if (release_due[i] == cycle) begin
        release_due.delete(i);
        contexts_busy--;
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      returned = record_due[bank].size() > 0 && record_due[bank][0] == cycle;
      if (returned) void'(record_due[bank].pop_front());
      issue = issue_queue[bank].size() > 0 && record_room[bank];
      if (issue) begin
        read = issue_queue[bank].pop_front();
        pin = cycle + ISSUE_CYCLES;
        response = pin + RESPONSE_CYCLES + (bank >= 2 ? FAR_CYCLES : 0);
        post_read(pin, bank, read);
        record_due[bank].push_back(response + RECORD_CYCLES);
        reads_left[read.frame]--;
        if (response > last_response[read.frame]) last_response[read.frame] = response;
        if (reads_left[read.frame] == 0) release_due.push_back(last_response[read.frame] + RELEASE_CYCLES);
      end
      record_count[bank] = record_count[bank] + int'(issue) - int'(returned);
      record_room[bank] = record_count[bank] <= RECORD_DEPTH - 1;
      room_one[bank] = issue_queue[bank].size() <= ISSUE_DEPTH - 1 || record_room[bank];
      room_two[bank] = issue_queue[bank].size() <= ISSUE_DEPTH - 2
                       || (issue_queue[bank].size() <= ISSUE_DEPTH - 1 && issue_queue[bank].size() != 0
                           && record_room[bank]);
    end

    if (dispatch) begin
      split_frame(frame_next);
      contexts_busy++;
      last_dispatch = cycle;
      frame_next++;
    end
    context_free = contexts_busy < CONTEXTS;
  endtask

  function automatic bit query_busy();
    if (frame_next < WORKLOAD_ROWS) return 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (pending[bank].size() > 0 || issue_queue[bank].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  // Drives the pins of this cycle from the calendar. The data of a lane changes only with its
  // valid, because every source of these pins in the unit is a register loaded with its valid.
  task automatic present();
    pins_t pins;

    pins = calendar[int'(cycle % CALENDAR)];
    if (pins.cycle != cycle) begin
      pins.wr_lanes = '0;
      pins.rq_lanes = '0;
      pins.ag_lanes = '0;
      pins.rs_lanes = '0;
    end

    wr_valid = pins.wr_lanes;
    if (pins.wr_lanes != '0) begin
      wr_addr = pins.wr_addr;
      wr_data = pins.wr_word;
      if (first_write < 0) first_write = cycle;
      last_write = cycle;
    end
    rq_valid = pins.rq_lanes;
    for (int lane = 0; lane < 4; lane++) begin
      lane_writes[lane] += int'(pins.wr_lanes[lane]);
      lane_reads[lane] += int'(pins.rq_lanes[lane]);
      if (pins.rq_lanes[lane]) begin
        rq_addr[9 * lane +: 9] = pins.rq_addr[9 * lane +: 9];
        rq_mask[4 * lane +: 4] = pins.rq_mask[4 * lane +: 4];
      end
    end
    if (pins.rq_lanes != '0) begin
      if (first_read < 0) first_read = cycle;
      last_read = cycle;
    end
    ag_valid_in = pins.ag_lanes;
    rs_valid_in = pins.rs_lanes;
    for (int lane = 0; lane < 3; lane++) begin
      if (pins.ag_lanes[lane]) ag_data_in[64 * lane +: 64] = pins.ag_data[64 * lane +: 64];
      if (pins.rs_lanes[lane]) rs_data_in[64 * lane +: 64] = pins.rs_data[64 * lane +: 64];
    end
    scan_in = '0;

    reference(pins.wr_lanes[0], int'(wr_addr), wr_data, pins.rq_lanes[0], int'(rq_addr[8:0]), rq_mask[3:0]);
  endtask

  // Bank 0 in the unit's workload: the build's writes at the unit's rate, then every read of
  // the 4,096 frames, with the other banks' traffic on the feedthrough lanes.
  task automatic workload();
    foreach (workload_row[i]) workload_row[i] = workload_value();
    for (int slot = 0; slot < CALENDAR; slot++) begin
      calendar[slot].cycle = -1;
      arrival_cycle[slot] = -1;
    end
    for (int level = 0; level < LEVELS; level++) parent_next[level] = 0;
    for (int bank = 0; bank < 4; bank++) begin
      pending[bank].delete();
      issue_queue[bank].delete();
      record_due[bank].delete();
      record_count[bank] = 0;
      record_room[bank] = 1'b1;
      room_one[bank] = 1'b1;
      room_two[bank] = 1'b1;
      lane_writes[bank] = 0;
      lane_reads[bank] = 0;
    end
    release_due.delete();
    last_posted = -1;
    leaf_next = 0;
    root_cycle = -1;
    frames_from = 0;
    contexts_busy = 0;
    context_free = 1'b1;
    frame_next = 0;
    last_dispatch = -1;
    first_write = -1;
    last_write = -1;
    first_read = -1;
    last_read = -1;

    step();
    rows_from = cycle;
    do begin
      if (root_cycle < 0) build_cycle();
      else query_cycle();
      present();
      step();
    end while (root_cycle < 0 || query_busy() || cycle <= last_posted);
    idle();
    settle();

    if (reads_checked != lane_reads[0])
      fail($sformatf("%0d of %0d own reads answered", reads_checked, lane_reads[0]));
    $display("workload: writes %0d %0d %0d %0d in cycles %0d to %0d, reads %0d %0d %0d %0d in cycles %0d to %0d",
             lane_writes[0], lane_writes[1], lane_writes[2], lane_writes[3], first_write, last_write,
             lane_reads[0], lane_reads[1], lane_reads[2], lane_reads[3], first_read, last_read);
  endtask

  // Random traffic with each operation in turn, in an order that the seed picks.
  task automatic random_run();
    logic [1:0] ops [3];

    fill();
    traffic(300, 50, 60);

    ops = '{OP_SUM, OP_MIN, OP_MAX};
    for (int i = 0; i < seed % 3; i++) ops = '{ops[1], ops[2], ops[0]};
    foreach (ops[k]) begin
      set_op(ops[k]);
      traffic(400, 40, 50);
      queue_bursts(60);
      read_after_write(40);
      every_mask();
      reset_in_traffic(random_range(3, 10));

      // the words outlive the reset
      traffic(200, 20, 80);
    end

    // a reset with aggregates and responses both in flight, then a last stretch
    traffic(20, 100, 100);
    core_reset(3);
    traffic(300, 50, 60);
    settle();

    if (queue_full_cycles == 0) fail("the read queue never filled");
    foreach (mask_seen[m])
      if (mask_seen[m] == 0) fail($sformatf("mask %b was never read", 4'(m)));
  endtask

  // run

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    for (int i = 0; i < 4; i++) void'(random32());
    $display("bank bench, test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    foreach (known[i]) known[i] = 1'b0;
    for (int slot = 0; slot < SCHEDULE; slot++) begin
      ag_cycle[slot] = -1;
      rs_cycle[slot] = -1;
    end
    quiet = test_name == "workload";

    // power-up reset
    #0.05;
    rst_n = 1'b0;
    repeat (POWER_UP_CYCLES) begin
      step();
      idle();
    end
    rst_n = 1'b1;
    step();
    idle();

    case (test_name)
      "workload": workload();
      "random": random_run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bank bench: %0d writes, %0d reads (%0d with data checked), queue full in %0d cycles, %0d cycles",
             writes, reads, reads_checked, queue_full_cycles, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, seed %0d", errors, seed);
    end
    $finish;
  end

endmodule
