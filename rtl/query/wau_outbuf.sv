// Output buffer.
// Slots of the register file are allocated in sequence as frames are dispatched. A context
// whose result is complete enters the completion queue by number, up to five a cycle (four
// combine lanes and one range error), and the queue moves one result a cycle from its
// context into the write register and frees the context. A reader takes the slots in order
// once their valid bit is set and keeps up to four results in flight towards the skid
// register, which alone drives the result stream.
module wau_outbuf #(
  parameter int NUM_CONTEXTS = 16,
  parameter int CONTEXT_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_local_n,
  input  logic                         scan_en,

  input  logic                         allocate,
  input  logic                         allocate_error,
  input  logic                         allocate_closing,
  input  logic [CONTEXT_BITS-1:0]      allocate_context,
  output logic                         slot_free,
  output logic [6:0]                   slot,

  input  logic [3:0]                   complete_valid,
  input  logic [3:0][CONTEXT_BITS-1:0] complete_context,

  output logic                         retire,
  output logic [CONTEXT_BITS-1:0]      retire_context,
  input  logic [63:0]                  retire_value,
  input  logic [6:0]                   retire_slot,

  output logic [63:0]                  result_data,
  output logic                         result_valid,
  output logic                         result_last,
  input  logic                         result_ready,

  output logic                         idle
);

  // A context is in the queue at most once, so the queue never holds more than
  // NUM_CONTEXTS entries.
  localparam int DEPTH        = NUM_CONTEXTS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int SOURCES      = 5;

  // slot allocation
  logic [6:0] allocate_slot_q;
  logic [7:0] slots_used_q;
  logic [7:0] slots_used_next;
  logic       slot_free_q;
  logic       read_fire;

  assign slots_used_next = slots_used_q + 8'(allocate) - 8'(read_fire);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      allocate_slot_q <= '0;
      slots_used_q    <= '0;
      slot_free_q     <= 1'b0;
    end else begin
      allocate_slot_q <= allocate_slot_q + 7'(allocate);
      slots_used_q    <= slots_used_next;
      slot_free_q     <= slots_used_next < 8'd128;
    end
  end

  assign slot_free = slot_free_q;
  assign slot      = allocate_slot_q;

  // range error results
  // A range error gets a context with no reads, whose accumulator already holds the
  // identity, and enters the queue one cycle after its dispatch.
  logic                    error_valid_q;
  logic [CONTEXT_BITS-1:0] error_context_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      error_valid_q   <= 1'b0;
      error_context_q <= '0;
    end else begin
      error_valid_q   <= allocate & allocate_error;
      error_context_q <= allocate_context;
    end
  end

  // completion queue
  logic [CONTEXT_BITS-1:0] queue_context [DEPTH];
  logic [POINTER_BITS-1:0] queue_write_q;
  logic [POINTER_BITS-1:0] queue_read_q;
  logic [COUNT_BITS-1:0]   queue_count_q;
  logic [SOURCES-1:0]      source_valid;
  logic [CONTEXT_BITS-1:0] source_context [SOURCES];
  logic [POINTER_BITS-1:0] source_position [SOURCES];
  logic [2:0]              pushes;
  logic                    pop;

  function automatic logic [POINTER_BITS-1:0] wrap(input logic [POINTER_BITS:0] position);
    if (position >= (POINTER_BITS + 1)'(DEPTH)) begin
      return POINTER_BITS'(position - (POINTER_BITS + 1)'(DEPTH));
    end
    return POINTER_BITS'(position);
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_valid[lane]   = complete_valid[lane];
      source_context[lane] = complete_context[lane];
    end
    source_valid[4]   = error_valid_q;
    source_context[4] = error_context_q;

    pushes = '0;
    for (int source = 0; source < SOURCES; source++) begin
      source_position[source] = wrap({1'b0, queue_write_q} + (POINTER_BITS + 1)'(pushes));
      pushes = pushes + 3'(source_valid[source]);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SOURCES-1:0]      select;
    logic [CONTEXT_BITS-1:0] context_next;

    always_comb begin
      context_next = '0;
      for (int source = 0; source < SOURCES; source++) begin
        select[source] = source_valid[source] && source_position[source] == POINTER_BITS'(entry);
        context_next   = context_next | ({CONTEXT_BITS{select[source]}} & source_context[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (select != '0) begin
        queue_context[entry] <= context_next;
      end
    end
  end

  assign pop    = queue_count_q != '0;
  assign retire = pop;

  always_comb begin
    retire_context = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_read_q == POINTER_BITS'(entry)) begin
        retire_context = queue_context[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= wrap({1'b0, queue_write_q} + (POINTER_BITS + 1)'(pushes));
      queue_read_q  <= wrap({1'b0, queue_read_q} + (POINTER_BITS + 1)'(pop));
      queue_count_q <= queue_count_q + COUNT_BITS'(pushes) - COUNT_BITS'(pop);
    end
  end

  // write register
  logic        write_valid_q;
  logic [6:0]  write_slot_q;
  logic [63:0] write_value_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_valid_q <= 1'b0;
      write_slot_q  <= '0;
    end else begin
      write_valid_q <= pop;
      if (pop) begin
        write_slot_q <= retire_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_value_q <= retire_value;
    end
  end

  // slot flags and reader
  logic [127:0] slot_valid_q;
  logic [127:0] slot_last_q;
  logic [6:0]   read_slot_q;
  logic [2:0]   in_flight_q;
  logic         popped;
  logic [63:0]  read_data;
  logic         read_pending_q;
  logic         read_last_q;

  assign read_fire = slot_valid_q[read_slot_q] & (in_flight_q < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      slot_valid_q   <= '0;
      slot_last_q    <= '0;
      read_slot_q    <= '0;
      in_flight_q    <= '0;
      read_pending_q <= 1'b0;
      read_last_q    <= 1'b0;
    end else begin
      for (int index = 0; index < 128; index++) begin
        if (write_valid_q && write_slot_q == 7'(index)) begin
          slot_valid_q[index] <= 1'b1;
        end else if (read_fire && read_slot_q == 7'(index)) begin
          slot_valid_q[index] <= 1'b0;
        end
        if (allocate && allocate_slot_q == 7'(index)) begin
          slot_last_q[index] <= allocate_closing;
        end
      end
      read_slot_q    <= read_slot_q + 7'(read_fire);
      in_flight_q    <= in_flight_q + 3'(read_fire) - 3'(popped);
      read_pending_q <= read_fire;
      read_last_q    <= slot_last_q[read_slot_q];
    end
  end

  wau_sram_2p u_sram (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .read_enable  (read_fire),
    .read_addr    (read_slot_q),
    .read_data    (read_data),
    .write_enable (write_valid_q),
    .write_addr   (write_slot_q),
    .write_data   (write_value_q)
  );

  // result FIFO between the register file and the skid register
  logic [63:0] fifo_data [3];
  logic        fifo_last [3];
  logic [1:0]  fifo_write_q;
  logic [1:0]  fifo_read_q;
  logic [1:0]  fifo_count_q;
  logic        fifo_waiting;
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_load;

  function automatic logic [1:0] next_of_three(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  logic [63:0] fifo_head_data;
  logic        fifo_head_last;

  always_comb begin
    fifo_head_data = fifo_data[0];
    fifo_head_last = fifo_last[0];
    for (int entry = 1; entry < 3; entry++) begin
      if (fifo_read_q == 2'(entry)) begin
        fifo_head_data = fifo_data[entry];
        fifo_head_last = fifo_last[entry];
      end
    end
  end

  assign fifo_waiting = fifo_count_q != 2'd0;
  assign popped       = skid_valid_q & result_ready;
  assign skid_load    = ~skid_valid_q | result_ready;

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      fifo_data[fifo_write_q] <= read_data;
      fifo_last[fifo_write_q] <= read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
    end else begin
      if (read_pending_q) begin
        fifo_write_q <= next_of_three(fifo_write_q);
      end
      if (skid_load & fifo_waiting) begin
        fifo_read_q <= next_of_three(fifo_read_q);
      end
      fifo_count_q <= fifo_count_q + 2'(read_pending_q) - 2'(skid_load & fifo_waiting);
      if (skid_load) begin
        skid_valid_q <= fifo_waiting;
        skid_last_q  <= fifo_waiting & fifo_head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= fifo_head_data;
    end
  end

  assign result_data  = skid_data_q;
  assign result_valid = skid_valid_q;
  assign result_last  = skid_last_q;

  assign idle = (queue_count_q == '0) & ~write_valid_q & ~error_valid_q;

  // Each check waits two edges, so a random start state before the first reset is never judged.
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (32'(queue_count_q) + 32'(pushes) <= DEPTH + 32'(pop)));
  fifo_never_overflows: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((read_pending_q & (fifo_count_q == 2'd3) & ~(skid_load & fifo_waiting)) == 1'b0)));
  written_slot_is_empty: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((write_valid_q) == 1'b0) || ((slot_valid_q[write_slot_q] == 1'b0))));

endmodule
