// Combine.
// Up to four responses a cycle are first merged so that no two lanes name the same
// context: lanes 0 and 1 and lanes 2 and 3 in the pair stage, then across the pairs in
// the read stage, which also reads the contexts. The write stage adds each lane into
// its context and marks the context done when its last read is in. A context written
// by the write stage is forwarded to a read stage lane that names it in the same cycle.
module wau_combine #(
  parameter int CONTEXT_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_local_n,
  input  logic [1:0]                   op,

  input  logic [3:0]                   response_valid,
  input  logic [3:0][CONTEXT_BITS-1:0] response_context,
  input  logic [3:0][63:0]             response_data,

  output logic [3:0][CONTEXT_BITS-1:0] read_context,
  input  logic [3:0][63:0]             read_value,
  input  logic [3:0][3:0]              read_count,

  output logic [3:0]                   update_valid,
  output logic [3:0][CONTEXT_BITS-1:0] update_context,
  output logic [3:0][63:0]             update_value,
  output logic [3:0][3:0]              update_count,
  output logic [3:0]                   update_done,

  output logic                         idle
);

  import wau_pkg::*;

  // One adder serves every operation. MIN and MAX take the sign of a - b, worked out on
  // 65 bits so that it cannot overflow.
  function automatic logic [63:0] merge(input logic [1:0] operation, input logic subtract, input logic [63:0] a,
                                         input logic [63:0] b);
    logic [64:0] sum;
    sum = {a[63], a} + ({b[63], b} ^ {65{subtract}}) + 65'(subtract);
    case (operation)
      OP_MIN:  return sum[64] ? a : b;
      OP_MAX:  return sum[64] ? b : a;
      default: return sum[63:0];
    endcase
  endfunction

  // The operation is static through a phase, so its decode is registered here to take it
  // off the front of every adder.
  logic subtract_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      subtract_q <= 1'b0;
    end else begin
      subtract_q <= op != OP_SUM;
    end
  end

  // pair stage
  logic                         same_low;
  logic                         same_high;
  logic [63:0]                  merged_low;
  logic [63:0]                  merged_high;
  logic [3:0]                   pair_valid_q;
  logic [3:0][CONTEXT_BITS-1:0] pair_context_q;
  logic [3:0][63:0]             pair_data_q;
  logic [3:0][2:0]              pair_reads_q;

  assign same_low    = response_valid[0] & response_valid[1] & (response_context[0] == response_context[1]);
  assign same_high   = response_valid[2] & response_valid[3] & (response_context[2] == response_context[3]);
  assign merged_low  = merge(op, subtract_q, response_data[0], response_data[1]);
  assign merged_high = merge(op, subtract_q, response_data[2], response_data[3]);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      pair_valid_q <= '0;
    end else begin
      pair_valid_q <= {response_valid[3] & ~same_high, response_valid[2],
                       response_valid[1] & ~same_low, response_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    pair_context_q <= response_context;
    pair_data_q[0] <= same_low ? merged_low : response_data[0];
    pair_data_q[1] <= response_data[1];
    pair_data_q[2] <= same_high ? merged_high : response_data[2];
    pair_data_q[3] <= response_data[3];
    pair_reads_q[0] <= same_low ? 3'd2 : 3'd1;
    pair_reads_q[1] <= 3'd1;
    pair_reads_q[2] <= same_high ? 3'd2 : 3'd1;
    pair_reads_q[3] <= 3'd1;
  end

  // read stage: cross merge
  // Lanes 0 and 1 differ, and so do lanes 2 and 3, so each low lane takes at most
  // one high lane.
  logic [1:0][1:0]  match;
  logic [3:0]       lane_valid;
  logic [3:0][63:0] lane_data;
  logic [3:0][2:0]  lane_reads;

  always_comb begin
    for (int low = 0; low < 2; low++) begin
      for (int high = 0; high < 2; high++) begin
        match[low][high] = pair_valid_q[low] & pair_valid_q[2 + high]
                         & (pair_context_q[low] == pair_context_q[2 + high]);
      end
    end

    for (int low = 0; low < 2; low++) begin
      logic [63:0] other_data;
      logic [2:0]  other_reads;
      other_data  = match[low][0] ? pair_data_q[2] : pair_data_q[3];
      other_reads = match[low][0] ? pair_reads_q[2] : pair_reads_q[3];
      lane_valid[low] = pair_valid_q[low];
      if (|match[low]) begin
        lane_data[low]  = merge(op, subtract_q, pair_data_q[low], other_data);
        lane_reads[low] = pair_reads_q[low] + other_reads;
      end else begin
        lane_data[low]  = pair_data_q[low];
        lane_reads[low] = pair_reads_q[low];
      end
    end

    for (int high = 0; high < 2; high++) begin
      lane_valid[2 + high] = pair_valid_q[2 + high] & ~match[0][high] & ~match[1][high];
      lane_data[2 + high]  = pair_data_q[2 + high];
      lane_reads[2 + high] = pair_reads_q[2 + high];
    end
  end

  // read stage: context read with forwarding from the write stage
  logic [3:0]                   write_valid_q;
  logic [3:0][CONTEXT_BITS-1:0] write_context_q;
  logic [3:0][63:0]             write_data_q;
  logic [3:0][63:0]             write_value_q;
  logic [3:0][3:0]              write_count_q;
  logic [3:0]                   write_done_q;
  logic [3:0][63:0]             result;
  logic [3:0][63:0]             current_value;
  logic [3:0][3:0]              current_count;

  assign read_context = pair_context_q;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      current_value[lane] = read_value[lane];
      current_count[lane] = read_count[lane];
      for (int other = 0; other < 4; other++) begin
        if (write_valid_q[other] && write_context_q[other] == pair_context_q[lane]) begin
          current_value[lane] = result[other];
          current_count[lane] = write_count_q[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_context_q <= pair_context_q;
    write_data_q    <= lane_data;
    write_value_q   <= current_value;
    for (int lane = 0; lane < 4; lane++) begin
      write_count_q[lane] <= current_count[lane] - 4'(lane_reads[lane]);
      write_done_q[lane]  <= current_count[lane] == 4'(lane_reads[lane]);
    end
  end

  // write stage
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result[lane] = merge(op, subtract_q, write_value_q[lane], write_data_q[lane]);
    end
  end

  assign update_valid   = write_valid_q;
  assign update_context = write_context_q;
  assign update_value   = result;
  assign update_count   = write_count_q;
  assign update_done    = write_done_q;

  assign idle = (pair_valid_q == '0) & (write_valid_q == '0);

  // Each check waits two edges, so a random start state before the first reset is never judged.
  count_never_wraps: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 ((write_valid_q[0] -> write_count_q[0] <= 4'd11) && (write_valid_q[1] -> write_count_q[1] <= 4'd11)
    && (write_valid_q[2] -> write_count_q[2] <= 4'd11) && (write_valid_q[3] -> write_count_q[3] <= 4'd11)));

endmodule
