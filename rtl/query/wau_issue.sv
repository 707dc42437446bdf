// Per-bank issue.
// Each bank has an eight-entry read queue that takes up to two reads a cycle from the
// pending stage and sends one a cycle through the request register, straight from the
// incoming read when the queue is empty. Every read sent pushes its context and a time
// stamp into the bank's in-order record, which names the context of each response and
// gives the round trip, of which the longest is kept.
module wau_issue #(
  parameter int CONTEXT_BITS = 4
) (
  input  logic                         clk,
  input  logic                         rst_local_n,
  input  logic                         scan_en,

  input  logic [3:0]                   push_first,
  input  logic [3:0]                   push_second,
  input  logic [3:0][8:0]              first_addr,
  input  logic [3:0][3:0]              first_mask,
  input  logic [3:0][8:0]              second_addr,
  input  logic [3:0][3:0]              second_mask,
  input  logic [CONTEXT_BITS-1:0]      push_context,
  output logic [3:0]                   room_one,
  output logic [3:0]                   room_two,

  output logic [3:0]                   rq_valid,
  output logic [35:0]                  rq_addr,
  output logic [15:0]                  rq_mask,
  input  logic [3:0]                   rs_valid,
  input  logic [255:0]                 rs_data,

  output logic [3:0]                   response_valid,
  output logic [3:0][CONTEXT_BITS-1:0] response_context,
  output logic [3:0][63:0]             response_data,

  input  logic                         clear_round_trip,
  output logic [7:0]                   round_trip,
  output logic                         idle
);

  localparam int QUEUE_DEPTH  = 8;
  localparam int RECORD_DEPTH = 16;

  // cycle counter for the stamps
  logic [7:0] now_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 8'd1;
    end
  end

  logic [3:0]      bank_idle;
  logic [3:0]      trip_valid_q;
  logic [3:0][7:0] trip_q;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // read queue
    logic [8:0]              queue_addr [QUEUE_DEPTH];
    logic [3:0]              queue_mask [QUEUE_DEPTH];
    logic [CONTEXT_BITS-1:0] queue_context [QUEUE_DEPTH];
    logic [2:0]              queue_write_q;
    logic [2:0]              queue_read_q;
    logic [3:0]              queue_count_q;
    logic [3:0]              queue_count_next;
    logic                    queue_waiting;
    logic                    issue;
    logic [8:0]              head_addr;
    logic [3:0]              head_mask;
    logic [CONTEXT_BITS-1:0] head_context;
    logic                    record_room_q;

    assign queue_waiting = queue_count_q != 4'd0;
    assign issue         = (queue_waiting | push_first[bank]) & record_room_q;
    assign head_addr     = queue_waiting ? queue_addr[queue_read_q] : first_addr[bank];
    assign head_mask     = queue_waiting ? queue_mask[queue_read_q] : first_mask[bank];
    assign head_context  = queue_waiting ? queue_context[queue_read_q] : push_context;

    // An incoming read is always written, even when it leaves at once through the
    // request register; the read pointer then simply steps over it.
    assign queue_count_next = queue_count_q + 4'(push_first[bank]) + 4'(push_second[bank]) - 4'(issue);

    // Each entry has its own clock gate. The write enables stay on the data as well, so the
    // entry holds exactly as before while the gate is forced open in reset or scan shift.
    logic [QUEUE_DEPTH-1:0] queue_clk;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
      logic                    first_here;
      logic                    second_here;
      logic [8:0]              addr_q;
      logic [3:0]              mask_q;
      logic [CONTEXT_BITS-1:0] context_q;

      assign first_here  = push_first[bank] & (queue_write_q == 3'(entry));
      assign second_here = push_second[bank] & (queue_write_q + 3'd1 == 3'(entry));

      wau_clock_gate u_gate (
        .clk       (clk),
        .enable    (first_here | second_here),
        .rst_n     (rst_local_n),
        .scan_en   (scan_en),
        .gated_clk (queue_clk[entry])
      );

      always_ff @(posedge queue_clk[entry]) begin
        if (first_here) begin
          addr_q    <= first_addr[bank];
          mask_q    <= first_mask[bank];
          context_q <= push_context;
        end
        if (second_here) begin
          addr_q    <= second_addr[bank];
          mask_q    <= second_mask[bank];
          context_q <= push_context;
        end
      end

      assign queue_addr[entry]    = addr_q;
      assign queue_mask[entry]    = mask_q;
      assign queue_context[entry] = context_q;
    end

    // A queue that holds a read will send one next cycle, so the room counts that read
    // as gone. A read written into the entry that is leaving replaces it at the same edge.
    logic room_one_q;
    logic room_two_q;
    logic record_room_next;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        queue_write_q <= '0;
        queue_read_q  <= '0;
        queue_count_q <= '0;
        room_one_q    <= 1'b0;
        room_two_q    <= 1'b0;
      end else begin
        queue_write_q <= queue_write_q + 3'(push_first[bank]) + 3'(push_second[bank]);
        queue_read_q  <= queue_read_q + 3'(issue);
        queue_count_q <= queue_count_next;
        room_one_q    <= (queue_count_next <= 4'(QUEUE_DEPTH - 1)) | record_room_next;
        room_two_q    <= (queue_count_next <= 4'(QUEUE_DEPTH - 2))
                       | ((queue_count_next <= 4'(QUEUE_DEPTH - 1)) & (queue_count_next != 4'd0) & record_room_next);
      end
    end

    assign room_one[bank] = room_one_q;
    assign room_two[bank] = room_two_q;

    // request register
    logic       request_valid_q;
    logic [8:0] request_addr_q;
    logic [3:0] request_mask_q;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        request_valid_q <= 1'b0;
        request_addr_q  <= '0;
        request_mask_q  <= '0;
      end else begin
        request_valid_q <= issue;
        if (issue) begin
          request_addr_q <= head_addr;
          request_mask_q <= head_mask;
        end
      end
    end

    assign rq_valid[bank]              = request_valid_q;
    assign rq_addr[9 * bank +: 9]      = request_addr_q;
    assign rq_mask[4 * bank +: 4]      = request_mask_q;

    // response register
    logic        response_valid_q;
    logic [63:0] response_data_q;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        response_valid_q <= 1'b0;
      end else begin
        response_valid_q <= rs_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      response_data_q <= rs_data[64 * bank +: 64];
    end

    // in-order record
    logic [CONTEXT_BITS-1:0] record_context [RECORD_DEPTH];
    logic [7:0]              record_stamp [RECORD_DEPTH];
    logic [3:0]              record_write_q;
    logic [3:0]              record_read_q;
    logic [4:0]              record_count_q;
    logic [3:0]              record_read_next;
    logic [4:0]              record_count_next;
    logic [CONTEXT_BITS-1:0] record_head_context_q;
    logic [7:0]              record_head_stamp_q;

    assign record_read_next  = record_read_q + 4'(response_valid_q);
    assign record_count_next = record_count_q + 5'(issue) - 5'(response_valid_q);
    assign record_room_next  = record_count_next <= 5'(RECORD_DEPTH - 1);

    // The stamp is the cycle in which the request register shows the read.
    // The record entries share a clock gate by pairs, which keeps most of the saving with half
    // the gates. The write enable of each entry stays on its data.
    for (genvar pair = 0; pair < RECORD_DEPTH / 2; pair++) begin : g_record_pair
      logic record_clk;

      wau_clock_gate u_gate (
        .clk       (clk),
        .enable    (issue & (record_write_q[3:1] == 3'(pair))),
        .rst_n     (rst_local_n),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
      );

      for (genvar half = 0; half < 2; half++) begin : g_record
        localparam int ENTRY = 2 * pair + half;

        logic                    record_here;
        logic [CONTEXT_BITS-1:0] context_q;
        logic [7:0]              stamp_q;

        assign record_here = issue & (record_write_q == 4'(ENTRY));

        always_ff @(posedge record_clk) begin
          if (record_here) begin
            context_q <= head_context;
            stamp_q   <= now_q + 8'd1;
          end
        end

        assign record_context[ENTRY] = context_q;
        assign record_stamp[ENTRY]   = stamp_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        record_write_q <= '0;
        record_read_q  <= '0;
        record_count_q <= '0;
        record_room_q  <= 1'b0;
      end else begin
        record_write_q <= record_write_q + 4'(issue);
        record_read_q  <= record_read_next;
        record_count_q <= record_count_next;
        record_room_q  <= record_room_next;
      end
    end

    // The head is registered from the next read pointer every cycle. A response comes
    // at least seven cycles after its record entry is written, so the one cycle that
    // this copy may lag behind a new entry is never seen.
    always_ff @(posedge clk) begin
      record_head_context_q <= record_context[record_read_next];
      record_head_stamp_q   <= record_stamp[record_read_next];
    end

    assign response_valid[bank]   = response_valid_q;
    assign response_context[bank] = record_head_context_q;
    assign response_data[bank]     = response_data_q;

    // round trip of this response
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        trip_valid_q[bank] <= 1'b0;
        trip_q[bank]       <= '0;
      end else begin
        trip_valid_q[bank] <= response_valid_q;
        trip_q[bank]       <= now_q - record_head_stamp_q;
      end
    end

    assign bank_idle[bank] = (queue_count_q == 4'd0) & (record_count_q == 5'd0);

    // Each check waits two edges, so a random start state before the first reset is never judged.
    queue_never_overflows: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
      1'b1 ##2 (queue_count_q <= 4'(QUEUE_DEPTH)));
    response_has_record: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
      1'b1 ##2 (((response_valid_q) == 1'b0) || (record_count_q != 5'd0)));

  end

  // longest round trip
  // Stamps are 8 bits wide. A bank never holds a read back, so a round trip stays far
  // below 256 cycles and the difference of two stamps is exact.
  logic [7:0] round_trip_q;
  logic [7:0] longest;

  always_comb begin
    longest = clear_round_trip ? 8'd0 : round_trip_q;
    for (int bank = 0; bank < 4; bank++) begin
      if (trip_valid_q[bank] && trip_q[bank] > longest) begin
        longest = trip_q[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      round_trip_q <= '0;
    end else begin
      round_trip_q <= longest;
    end
  end

  assign round_trip = round_trip_q;
  assign idle       = &bank_idle;

endmodule
