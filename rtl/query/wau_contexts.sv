// Context table.
// Each context holds the accumulator, the count of reads still out and the output slot
// of one frame, behind its own clock gate that opens only when the context is written.
// A context stays busy until the output buffer has taken its result. The free list offers
// the lowest free context from a register, so an allocation never waits on the encoder.
module wau_contexts #(
  parameter int NUM_CONTEXTS = 16,
  parameter int CONTEXT_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_local_n,
  input  logic                         scan_en,
  input  logic [1:0]                   op,

  input  logic                         allocate,
  input  logic [3:0]                   allocate_reads,
  input  logic [6:0]                   allocate_slot,
  output logic                         context_free,
  output logic [CONTEXT_BITS-1:0]      context_id,

  input  logic [3:0][CONTEXT_BITS-1:0] read_context,
  output logic [3:0][63:0]             read_value,
  output logic [3:0][3:0]              read_count,

  input  logic [3:0]                   update_valid,
  input  logic [3:0][CONTEXT_BITS-1:0] update_context,
  input  logic [3:0][63:0]             update_value,
  input  logic [3:0][3:0]              update_count,
  input  logic                         retire,
  input  logic [CONTEXT_BITS-1:0]      retire_context,
  output logic [63:0]                  retire_value,
  output logic [6:0]                   retire_slot,

  output logic                         idle
);

  import wau_pkg::*;

  logic [63:0]             value [NUM_CONTEXTS];
  logic [3:0]              count [NUM_CONTEXTS];
  logic [6:0]              slot [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] allocated;
  logic [NUM_CONTEXTS-1:0] released;
  logic [63:0]             start_value;

  assign start_value = identity(op);

  for (genvar index = 0; index < NUM_CONTEXTS; index++) begin : g_context
    logic [3:0]  lane_hit;
    logic        write_enable;
    logic        context_clk;
    logic [63:0] value_next;
    logic [3:0]  count_next;
    logic [63:0] value_q;
    logic [3:0]  count_q;
    logic [6:0]  slot_q;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_hit[lane] = update_valid[lane] && update_context[lane] == CONTEXT_BITS'(index);
      end
    end

    assign allocated[index] = allocate && context_id == CONTEXT_BITS'(index);
    assign released[index]  = retire && retire_context == CONTEXT_BITS'(index);
    assign write_enable     = allocated[index] | (|lane_hit);

    // The combine never sends two lanes for one context in a cycle, so the lanes OR.
    always_comb begin
      value_next = allocated[index] ? start_value : '0;
      count_next = allocated[index] ? allocate_reads : '0;
      for (int lane = 0; lane < 4; lane++) begin
        value_next = value_next | ({64{lane_hit[lane]}} & update_value[lane]);
        count_next = count_next | ({4{lane_hit[lane]}} & update_count[lane]);
      end
    end

    wau_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .rst_n     (rst_local_n),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      value_q <= value_next;
    end

    always_ff @(posedge context_clk) begin
      if (!rst_local_n) begin
        count_q <= '0;
        slot_q  <= '0;
      end else begin
        count_q <= count_next;
        if (allocated[index]) begin
          slot_q <= allocate_slot;
        end
      end
    end

    assign value[index] = value_q;
    assign count[index] = count_q;
    assign slot[index]  = slot_q;

    // Each check waits two edges, so a random start state before the first reset is never judged.
    one_lane_per_context: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
      1'b1 ##2 ($onehot0(lane_hit) && ((allocated[index] && lane_hit != '0) == 1'b0)));
  end

  // read ports
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_value[lane] = '0;
      read_count[lane] = '0;
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        if (read_context[lane] == CONTEXT_BITS'(index)) begin
          read_value[lane] = read_value[lane] | value[index];
          read_count[lane] = read_count[lane] | count[index];
        end
      end
    end
  end

  // retire port
  always_comb begin
    retire_value = '0;
    retire_slot  = '0;
    for (int index = 0; index < NUM_CONTEXTS; index++) begin
      if (retire_context == CONTEXT_BITS'(index)) begin
        retire_value = retire_value | value[index];
        retire_slot  = retire_slot | slot[index];
      end
    end
  end

  // free list
  logic [NUM_CONTEXTS-1:0] busy_q;
  logic [NUM_CONTEXTS-1:0] busy_next;
  logic [CONTEXT_BITS-1:0] free_id;
  logic                    free_q;
  logic [CONTEXT_BITS-1:0] free_id_q;

  assign busy_next = (busy_q & ~released) | allocated;

  always_comb begin
    free_id = '0;
    for (int index = NUM_CONTEXTS - 1; index >= 0; index--) begin
      if (!busy_next[index]) begin
        free_id = CONTEXT_BITS'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      busy_q    <= '0;
      free_q    <= 1'b0;
      free_id_q <= '0;
    end else begin
      busy_q    <= busy_next;
      free_q    <= ~&busy_next;
      free_id_q <= free_id;
    end
  end

  assign context_free = free_q;
  assign context_id   = free_id_q;
  assign idle         = busy_q == '0;

  allocate_only_free: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((allocate) == 1'b0) || (free_q && (busy_q[free_id_q] == 1'b0))));
  release_only_busy: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 ((released & ~busy_q) == '0));

endmodule
