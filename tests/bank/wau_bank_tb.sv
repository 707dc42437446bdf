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
  longint unsigned random_state;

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
  // the release edge, so they are held to their values only from the second edge on.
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

  // checks, in the middle of every cycle

  task automatic check_outputs();
    int slot;
    bit ag_due;
    bit rs_due;

    slot = int'(cycle % SCHEDULE);
    ag_due = ag_cycle[slot] == cycle;
    rs_due = rs_cycle[slot] == cycle;

    if (scan_out !== 4'd0) fail($sformatf("scan_out is %b", scan_out));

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
    end

    previous_ag = ag_data[63:0];
    previous_rs = rs_data[63:0];
  endtask

  // stimulus

  // Drives the pins for the current cycle and steps the reference: the write takes the
  // SRAM port first, and otherwise the oldest waiting read is issued.
  task automatic drive(input bit write, input int write_address, input logic [255:0] write_word,
                       input bit read, input int read_address, input logic [3:0] read_mask);
    int slot;
    logic [8:0] address;
    logic [3:0] mask;

    if (write && read && waiting_addr.size() == READ_QUEUE_DEPTH) begin
      $display("ERROR [%0t ps, cycle %0d] stimulus would overflow the read queue", $time, cycle);
      $display("BENCH FAIL: stimulus, seed %0d", seed);
      $finish;
    end

    wr_valid[0] = write;
    wr_addr = write ? 9'(write_address) : 9'(random_range(0, WORDS - 1));
    wr_data = write ? write_word : random_word();
    rq_valid[0] = read;
    rq_addr[8:0] = read ? 9'(read_address) : 9'(random_range(0, WORDS - 1));
    rq_mask[3:0] = read ? read_mask : 4'(random_range(0, 15));

    // the east lanes carry traffic of their own in every cycle
    wr_valid[3:1] = 3'(random_range(0, 7));
    rq_valid[3:1] = 3'(random_range(0, 7));
    rq_addr[35:9] = 27'({random32(), random32()});
    rq_mask[15:4] = 12'(random32());
    ag_valid_in = 3'(random_range(0, 7));
    ag_data_in = {random32(), random32(), random32(), random32(), random32(), random32()};
    rs_valid_in = 3'(random_range(0, 7));
    rs_data_in = {random32(), random32(), random32(), random32(), random32(), random32()};
    scan_in = 4'(random32());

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

  task automatic idle();
    drive(1'b0, 0, '0, 1'b0, 0, 4'd0);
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
  // cycles. Every source of a bank's pins is reset with it, so the pins carry no valid from the
  // next cycle on and until the second edge after the release.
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
      idle();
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

  // run

  initial begin
    logic [1:0] ops [3];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    for (int i = 0; i < 4; i++) void'(random32());
    $display("bank bench, seed %0d, clk %0.3f ns", seed, period_ns);

    foreach (known[i]) known[i] = 1'b0;
    for (int slot = 0; slot < SCHEDULE; slot++) begin
      ag_cycle[slot] = -1;
      rs_cycle[slot] = -1;
    end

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

    fill();
    traffic(300, 50, 60);

    // each operation in turn, in an order that the seed picks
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
