// Frame decomposition.
// Frames enter an input register and a holding register, so that the registered
// ready can stay high while the pipeline moves. Stage 1 computes the left and right
// boundary of every level at once, stage 2 turns them into up to eleven masked group
// reads. A frame then waits in the pending stage, which hands up to two reads per bank
// per cycle to the issue queues, and moves on once every read is taken.
module wau_frame_split #(
  parameter int CONTEXT_BITS = 4
) (
  input  logic                    clk,
  input  logic                    rst_local_n,
  input  logic                    scan_en,

  input  logic                    phase_start,
  input  logic [12:0]             start_rows,
  input  logic [12:0]             rows,
  input  logic                    overflow,

  input  logic [31:0]             s_frame_tdata,
  input  logic                    s_frame_tvalid,
  input  logic                    s_frame_tlast,
  output logic                    frame_ready,

  output logic                    range_error,
  output logic                    tlast_error,
  output logic                    idle,

  input  logic                    context_free,
  input  logic [CONTEXT_BITS-1:0] context_id,
  input  logic                    slot_free,
  output logic                    dispatch,
  output logic                    dispatch_error,
  output logic                    dispatch_closing,
  output logic [3:0]              dispatch_reads,

  input  logic [3:0]              room_one,
  input  logic [3:0]              room_two,
  output logic [3:0]              push_first,
  output logic [3:0]              push_second,
  output logic [3:0][8:0]         first_addr,
  output logic [3:0][3:0]         first_mask,
  output logic [3:0][8:0]         second_addr,
  output logic [3:0][3:0]         second_mask,
  output logic [CONTEXT_BITS-1:0] push_context
);

  import wau_pkg::*;

  localparam int READS = 2 * LEVELS - 1;

  // A boundary group that the frame covers whole is not read at its own level but taken
  // as one lane of its parent, so level L spans ceil(first / 4^L) to floor((last + 1) / 4^L) - 1.
  // Every level is then one add and one shift away from the frame, not a chain of six.
  localparam logic signed [13:0] LEVEL_SPAN [LEVELS] = '{
    14'sd0, 14'sd3, 14'sd15, 14'sd63, 14'sd255, 14'sd1023
  };

  function automatic logic [3:0] lane_mask(input logic [1:0] low, input logic [1:0] high);
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[lane] = (2'(lane) >= low) && (2'(lane) <= high);
    end
  endfunction

  // frame acceptance
  logic        ready_q;
  logic        discard_q;
  logic [12:0] remaining_q;
  logic        tlast_error_q;
  logic        accept;
  logic        keep;
  logic        last_frame;
  logic        more_next;
  logic        discard_next;
  logic        ready_next;

  assign frame_ready = ready_q;
  assign accept      = s_frame_tvalid & ready_q;
  assign keep        = accept & ~discard_q;
  assign last_frame  = remaining_q == 13'd1;

  // input and holding registers
  logic        in_valid_q;
  logic [11:0] in_first_q;
  logic [11:0] in_last_q;
  logic        in_closing_q;
  logic        hold_valid_q;
  logic [11:0] hold_first_q;
  logic [11:0] hold_last_q;
  logic        hold_closing_q;
  logic        head_valid;
  logic [11:0] head_first;
  logic [11:0] head_last;
  logic        head_closing;
  logic        take;
  logic        hold_load;
  logic        in_valid_next;
  logic        hold_valid_next;
  logic        s1_enable;

  assign head_valid   = hold_valid_q | in_valid_q;
  assign head_first   = hold_valid_q ? hold_first_q : in_first_q;
  assign head_last    = hold_valid_q ? hold_last_q : in_last_q;
  assign head_closing = hold_valid_q ? hold_closing_q : in_closing_q;
  assign take         = head_valid & s1_enable;

  assign hold_load       = in_valid_q & (hold_valid_q ? take : ~take);
  assign hold_valid_next = hold_valid_q ? (~take | in_valid_q) : (in_valid_q & ~take);
  assign in_valid_next   = keep | (in_valid_q & hold_valid_q & ~take);

  // The ready is a register, so it looks one frame ahead: it stays high only while
  // the input and holding registers cannot both be full after this cycle.
  assign more_next    = phase_start | (keep ? ~last_frame : (remaining_q != 13'd0));
  assign discard_next = discard_q ? ~(accept & s_frame_tlast)
                                  : (keep & last_frame & ~s_frame_tlast & overflow);
  assign ready_next   = discard_next | (more_next & ~(in_valid_next & hold_valid_next));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ready_q       <= 1'b0;
      discard_q     <= 1'b0;
      remaining_q   <= '0;
      tlast_error_q <= 1'b0;
      in_valid_q    <= 1'b0;
      hold_valid_q  <= 1'b0;
    end else begin
      ready_q       <= ready_next;
      discard_q     <= discard_next;
      tlast_error_q <= keep & (s_frame_tlast ^ last_frame);
      in_valid_q    <= in_valid_next;
      hold_valid_q  <= hold_valid_next;
      if (phase_start) begin
        remaining_q <= start_rows;
      end else if (keep) begin
        remaining_q <= remaining_q - 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      in_first_q   <= s_frame_tdata[11:0];
      in_last_q    <= s_frame_tdata[27:16];
      in_closing_q <= last_frame;
    end
    if (hold_load) begin
      hold_first_q   <= in_first_q;
      hold_last_q    <= in_last_q;
      hold_closing_q <= in_closing_q;
    end
  end

  assign tlast_error = tlast_error_q;

  // bits 15:12 and 31:28 of a frame carry nothing
  logic unused_tdata;
  assign unused_tdata = ^{s_frame_tdata[31:28], s_frame_tdata[15:12]};

  // stage 1: boundaries of every level
  logic                    s1_valid_q;
  logic signed [13:0]      s1_left_q [LEVELS];
  logic signed [13:0]      s1_right_q [LEVELS];
  logic                    s1_error_q;
  logic                    s1_closing_q;
  logic signed [13:0]      left_sum [LEVELS];
  logic signed [13:0]      right_sum [LEVELS];
  logic                    head_error;
  logic                    s2_enable;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      left_sum[level]  = ($signed({2'b00, head_first}) + LEVEL_SPAN[level]) >>> (2 * level);
      right_sum[level] = (($signed({2'b00, head_last}) + 14'sd1) >>> (2 * level)) - 14'sd1;
    end
  end

  assign head_error = (head_first > head_last) | ({1'b0, head_last} >= rows);
  assign s1_enable  = ~s1_valid_q | s2_enable;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      s1_valid_q <= 1'b0;
    end else if (s1_enable) begin
      s1_valid_q <= head_valid;
    end
  end

  // Every data register of the pipeline from stage 1 on sits behind a clock gate on its own
  // load enable. The enables stay on the data too, so a register holds as before while its
  // gate is forced open in reset or scan shift.
  logic s1_clk;

  wau_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (take),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (take) begin
      s1_left_q    <= left_sum;
      s1_right_q   <= right_sum;
      s1_error_q   <= head_error;
      s1_closing_q <= head_closing;
    end
  end

  // stage 2: masked group reads
  // Read 2L is the left (or only) group of level L and read 2L+1 the right one.
  logic             read_valid [READS];
  logic [1:0]       read_bank [READS];
  logic [8:0]       read_addr [READS];
  logic [3:0]       read_mask [READS];
  logic [3:0][3:0]  bank_reads;
  logic [3:0]       frame_reads;

  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      logic              active;
      logic              single;
      logic              covered_left;
      logic              covered_right;
      logic [13:0]       left;
      logic [13:0]       right;
      left   = s1_left_q[level];
      right  = s1_right_q[level];
      active = ~s1_error_q & (s1_left_q[level] <= s1_right_q[level]);
      single = left[13:2] == right[13:2];
      covered_left  = left[1:0] == 2'd0;
      covered_right = right[1:0] == 2'd3;

      read_valid[2 * level] = active & (single ? ~(covered_left & covered_right & (level < LEVELS - 1))
                                               : ~covered_left);
      read_bank[2 * level]  = left[3:2];
      read_addr[2 * level]  = LEVEL_BASE[level] + left[12:4];
      read_mask[2 * level]  = lane_mask(left[1:0], single ? right[1:0] : 2'd3);

      if (level < LEVELS - 1) begin
        read_valid[2 * level + 1] = active & ~single & ~covered_right;
        read_bank[2 * level + 1]  = right[3:2];
        read_addr[2 * level + 1]  = LEVEL_BASE[level] + right[12:4];
        read_mask[2 * level + 1]  = lane_mask(2'd0, right[1:0]);
      end
    end
  end

  always_comb begin
    bank_reads  = '0;
    frame_reads = '0;
    for (int slot = 0; slot < READS; slot++) begin
      frame_reads = frame_reads + 4'(read_valid[slot]);
      for (int bank = 0; bank < 4; bank++) begin
        bank_reads[bank] = bank_reads[bank] + 4'(read_valid[slot] && read_bank[slot] == 2'(bank));
      end
    end
  end

  logic             s2_valid_q;
  logic [READS-1:0] s2_read_valid_q;
  logic [1:0]       s2_bank_q [READS];
  logic [8:0]       s2_addr_q [READS];
  logic [3:0]       s2_mask_q [READS];
  logic [3:0][3:0]  s2_bank_reads_q;
  logic [3:0]       s2_reads_q;
  logic             s2_error_q;
  logic             s2_closing_q;

  assign s2_enable = ~s2_valid_q | dispatch;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      s2_valid_q <= 1'b0;
    end else if (s2_enable) begin
      s2_valid_q <= s1_valid_q;
    end
  end

  logic s2_load;
  logic s2_clk;

  assign s2_load = s2_enable & s1_valid_q;

  wau_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s2_load),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (s2_load) begin
      for (int slot = 0; slot < READS; slot++) begin
        s2_read_valid_q[slot] <= read_valid[slot];
      end
      s2_bank_q       <= read_bank;
      s2_addr_q       <= read_addr;
      s2_mask_q       <= read_mask;
      s2_bank_reads_q <= bank_reads;
      s2_reads_q      <= frame_reads;
      s2_error_q      <= s1_error_q;
      s2_closing_q    <= s1_closing_q;
    end
  end

  // pending stage
  logic [READS-1:0]        pending_q;
  logic [3:0]              pending_bank_q [READS];
  logic [8:0]              pending_addr_q [READS];
  logic [3:0]              pending_mask_q [READS];
  logic [3:0][3:0]         pending_count_q;
  logic [CONTEXT_BITS-1:0] pending_context_q;
  logic [3:0]              bank_done;
  logic [READS-1:0]        taken;

  // A bank's reads all leave this cycle when they fit in what its queue can take.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_done[bank] = (pending_count_q[bank] == 4'd0)
                      | ((pending_count_q[bank] == 4'd1) & room_one[bank])
                      | ((pending_count_q[bank] <= 4'd2) & room_two[bank]);
    end
  end

  assign dispatch         = s2_valid_q & (&bank_done) & slot_free & context_free;
  assign dispatch_error   = s2_error_q;
  assign dispatch_closing = s2_closing_q;
  assign dispatch_reads   = s2_reads_q;
  assign range_error      = dispatch & s2_error_q;

  // two oldest pending reads per bank
  always_comb begin
    taken = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [READS-1:0] request;
      logic [READS-1:0] first_pick;
      logic [READS-1:0] rest;
      logic [READS-1:0] second_pick;
      for (int slot = 0; slot < READS; slot++) begin
        request[slot] = pending_q[slot] & pending_bank_q[slot][bank];
      end
      first_pick  = request & (~request + 1'b1);
      rest        = request & ~first_pick;
      second_pick = rest & (~rest + 1'b1);

      push_first[bank]  = (|request) & room_one[bank];
      push_second[bank] = (|rest) & room_two[bank];

      first_addr[bank]  = '0;
      first_mask[bank]  = '0;
      second_addr[bank] = '0;
      second_mask[bank] = '0;
      for (int slot = 0; slot < READS; slot++) begin
        first_addr[bank]  = first_addr[bank] | ({9{first_pick[slot]}} & pending_addr_q[slot]);
        first_mask[bank]  = first_mask[bank] | ({4{first_pick[slot]}} & pending_mask_q[slot]);
        second_addr[bank] = second_addr[bank] | ({9{second_pick[slot]}} & pending_addr_q[slot]);
        second_mask[bank] = second_mask[bank] | ({4{second_pick[slot]}} & pending_mask_q[slot]);
      end

      taken = taken | ({READS{push_first[bank]}} & first_pick) | ({READS{push_second[bank]}} & second_pick);
    end
  end

  assign push_context = pending_context_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pending_q       <= '0;
      pending_count_q <= '0;
    end else if (dispatch) begin
      pending_q       <= s2_read_valid_q;
      pending_count_q <= s2_bank_reads_q;
    end else begin
      pending_q <= pending_q & ~taken;
      for (int bank = 0; bank < 4; bank++) begin
        pending_count_q[bank] <= pending_count_q[bank] - 4'(push_first[bank]) - 4'(push_second[bank]);
      end
    end
  end

  logic pending_clk;

  wau_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (dispatch),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (dispatch) begin
      for (int slot = 0; slot < READS; slot++) begin
        pending_bank_q[slot] <= 4'b0001 << s2_bank_q[slot];
      end
      pending_addr_q    <= s2_addr_q;
      pending_mask_q    <= s2_mask_q;
      pending_context_q <= context_id;
    end
  end

  assign idle = (remaining_q == 13'd0) & ~discard_q & ~in_valid_q & ~hold_valid_q
              & ~s1_valid_q & ~s2_valid_q & (pending_q == '0);

  // checks
  // Each check waits two edges, so a random start state before the first reset is never judged.
  no_input_overrun: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((keep & in_valid_q & hold_valid_q & ~take) == 1'b0)));
  root_is_single: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((s1_valid_q & (s1_left_q[LEVELS-1] <= s1_right_q[LEVELS-1]) & ~s1_error_q
      & (s1_left_q[LEVELS-1][13:2] != s1_right_q[LEVELS-1][13:2])) == 1'b0)));

endmodule
