// Query partition.
// The build-done pulse opens a query phase of N frames. Each frame is split into masked
// group reads, which go to the banks through the per-bank issue queues, and the
// responses are combined into the frame's context and written to the output buffer,
// from which results leave in row order. The phase ends once every result is in the
// buffer and no read is out.
module wau_query #(
  parameter int NUM_CONTEXTS = wau_pkg::NUM_CONTEXTS_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic [31:0]  s_frame_tdata,
  input  logic         s_frame_tvalid,
  input  logic         s_frame_tlast,
  output logic         s_frame_tready,
  output logic [63:0]  m_result_tdata,
  output logic         m_result_tvalid,
  output logic         m_result_tlast,
  input  logic         m_result_tready,

  output logic [3:0]   rq_valid,
  output logic [35:0]  rq_addr,
  output logic [15:0]  rq_mask,
  input  logic [3:0]   rs_valid,
  input  logic [255:0] rs_data,

  input  logic         ctl_build_done,
  input  logic [12:0]  ctl_rows,
  input  logic [1:0]   ctl_op,
  input  logic         ctl_overflow,
  input  logic         ctl_clear_errors,
  input  logic         ctl_clear_round_trip,
  output logic         ctl_phase_end,
  output logic         ctl_range_error,
  output logic         ctl_tlast_error,
  output logic [7:0]   ctl_round_trip
);

  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS);

  // local reset
  logic rst_local_n;

  // Asserted at once, so no check or output acts on a register that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
  end

  // scan chains are stitched after synthesis
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // control inputs
  logic        build_done_q;
  logic [12:0] rows_in_q;
  logic [1:0]  op_in_q;
  logic        overflow_in_q;
  logic        clear_errors_q;
  logic        clear_round_trip_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      build_done_q       <= 1'b0;
      rows_in_q          <= '0;
      op_in_q            <= '0;
      overflow_in_q      <= 1'b0;
      clear_errors_q     <= 1'b0;
      clear_round_trip_q <= 1'b0;
    end else begin
      build_done_q       <= ctl_build_done;
      rows_in_q          <= ctl_rows;
      op_in_q            <= ctl_op;
      overflow_in_q      <= ctl_overflow;
      clear_errors_q     <= ctl_clear_errors;
      clear_round_trip_q <= ctl_clear_round_trip;
    end
  end

  // phase
  logic        phase_active_q;
  logic [12:0] rows_q;
  logic [1:0]  op_q;
  logic        overflow_q;
  logic        phase_end_q;
  logic        all_idle;
  logic        phase_done;

  assign phase_done = phase_active_q & all_idle;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      phase_active_q <= 1'b0;
      rows_q         <= '0;
      op_q           <= '0;
      overflow_q     <= 1'b0;
      phase_end_q    <= 1'b0;
    end else begin
      phase_end_q <= phase_done;
      if (build_done_q) begin
        phase_active_q <= 1'b1;
        rows_q         <= rows_in_q;
        op_q           <= op_in_q;
        overflow_q     <= overflow_in_q;
      end else if (phase_done) begin
        phase_active_q <= 1'b0;
      end
    end
  end

  // frame decomposition
  logic                         frame_ready;
  logic                         frame_range_error;
  logic                         frame_tlast_error;
  logic                         split_idle;
  logic                         context_free;
  logic [CONTEXT_BITS-1:0]      context_id;
  logic                         slot_free;
  logic [6:0]                   slot;
  logic                         dispatch;
  logic                         dispatch_error;
  logic                         dispatch_closing;
  logic [3:0]                   dispatch_reads;
  logic [3:0]                   room_one;
  logic [3:0]                   room_two;
  logic [3:0]                   push_first;
  logic [3:0]                   push_second;
  logic [3:0][8:0]              first_addr;
  logic [3:0][3:0]              first_mask;
  logic [3:0][8:0]              second_addr;
  logic [3:0][3:0]              second_mask;
  logic [CONTEXT_BITS-1:0]      push_context;

  wau_frame_split #(
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_split (
    .clk              (clk),
    .rst_local_n      (rst_local_n),
    .scan_en          (scan_en),
    .phase_start      (build_done_q),
    .start_rows       (rows_in_q),
    .rows             (rows_q),
    .overflow         (overflow_q),
    .s_frame_tdata    (s_frame_tdata),
    .s_frame_tvalid   (s_frame_tvalid),
    .s_frame_tlast    (s_frame_tlast),
    .frame_ready      (frame_ready),
    .range_error      (frame_range_error),
    .tlast_error      (frame_tlast_error),
    .idle             (split_idle),
    .context_free     (context_free),
    .context_id       (context_id),
    .slot_free        (slot_free),
    .dispatch         (dispatch),
    .dispatch_error   (dispatch_error),
    .dispatch_closing (dispatch_closing),
    .dispatch_reads   (dispatch_reads),
    .room_one         (room_one),
    .room_two         (room_two),
    .push_first       (push_first),
    .push_second      (push_second),
    .first_addr       (first_addr),
    .first_mask       (first_mask),
    .second_addr      (second_addr),
    .second_mask      (second_mask),
    .push_context     (push_context)
  );

  // The ready and valid of the streams fall with the asynchronous reset, before the
  // local reset reaches their registers.
  assign s_frame_tready = rst_async_n & frame_ready;

  // per-bank issue
  logic [3:0]                   response_valid;
  logic [3:0][CONTEXT_BITS-1:0] response_context;
  logic [3:0][63:0]             response_data;
  logic                         issue_idle;

  wau_issue #(
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_issue (
    .clk              (clk),
    .rst_local_n      (rst_local_n),
    .scan_en          (scan_en),
    .push_first       (push_first),
    .push_second      (push_second),
    .first_addr       (first_addr),
    .first_mask       (first_mask),
    .second_addr      (second_addr),
    .second_mask      (second_mask),
    .push_context     (push_context),
    .room_one         (room_one),
    .room_two         (room_two),
    .rq_valid         (rq_valid),
    .rq_addr          (rq_addr),
    .rq_mask          (rq_mask),
    .rs_valid         (rs_valid),
    .rs_data          (rs_data),
    .response_valid   (response_valid),
    .response_context (response_context),
    .response_data    (response_data),
    .clear_round_trip (clear_round_trip_q),
    .round_trip       (ctl_round_trip),
    .idle             (issue_idle)
  );

  // contexts and combine
  logic [3:0][CONTEXT_BITS-1:0] read_context;
  logic [3:0][63:0]             read_value;
  logic [3:0][3:0]              read_count;
  logic [3:0]                   update_valid;
  logic [3:0][CONTEXT_BITS-1:0] update_context;
  logic [3:0][63:0]             update_value;
  logic [3:0][3:0]              update_count;
  logic [3:0]                   update_done;
  logic                         retire;
  logic [CONTEXT_BITS-1:0]      retire_context;
  logic [63:0]                  retire_value;
  logic [6:0]                   retire_slot;
  logic                         contexts_idle;
  logic                         combine_idle;

  wau_contexts #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_contexts (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .op             (op_q),
    .allocate       (dispatch),
    .allocate_reads (dispatch_reads),
    .allocate_slot  (slot),
    .context_free   (context_free),
    .context_id     (context_id),
    .read_context   (read_context),
    .read_value     (read_value),
    .read_count     (read_count),
    .update_valid   (update_valid),
    .update_context (update_context),
    .update_value   (update_value),
    .update_count   (update_count),
    .retire         (retire),
    .retire_context (retire_context),
    .retire_value   (retire_value),
    .retire_slot    (retire_slot),
    .idle           (contexts_idle)
  );

  wau_combine #(
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_combine (
    .clk              (clk),
    .rst_local_n      (rst_local_n),
    .op               (op_q),
    .response_valid   (response_valid),
    .response_context (response_context),
    .response_data    (response_data),
    .read_context     (read_context),
    .read_value       (read_value),
    .read_count       (read_count),
    .update_valid     (update_valid),
    .update_context   (update_context),
    .update_value     (update_value),
    .update_count     (update_count),
    .update_done      (update_done),
    .idle             (combine_idle)
  );

  // output buffer
  logic        result_valid;
  logic        outbuf_idle;

  wau_outbuf #(
    .NUM_CONTEXTS (NUM_CONTEXTS),
    .CONTEXT_BITS (CONTEXT_BITS)
  ) u_outbuf (
    .clk              (clk),
    .rst_local_n      (rst_local_n),
    .scan_en          (scan_en),
    .allocate         (dispatch),
    .allocate_error   (dispatch_error),
    .allocate_closing (dispatch_closing),
    .allocate_context (context_id),
    .slot_free        (slot_free),
    .slot             (slot),
    .complete_valid   (update_valid & update_done),
    .complete_context (update_context),
    .retire           (retire),
    .retire_context   (retire_context),
    .retire_value     (retire_value),
    .retire_slot      (retire_slot),
    .result_data      (m_result_tdata),
    .result_valid     (result_valid),
    .result_last      (m_result_tlast),
    .result_ready     (m_result_tready),
    .idle             (outbuf_idle)
  );

  assign m_result_tvalid = rst_async_n & result_valid;

  // phase end and status
  logic range_error_q;
  logic tlast_error_q;

  assign all_idle = split_idle & issue_idle & contexts_idle & combine_idle & outbuf_idle;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      range_error_q <= 1'b0;
      tlast_error_q <= 1'b0;
    end else begin
      range_error_q <= (range_error_q & ~clear_errors_q) | frame_range_error;
      tlast_error_q <= (tlast_error_q & ~clear_errors_q) | frame_tlast_error;
    end
  end

  assign ctl_phase_end   = phase_end_q;
  assign ctl_range_error = range_error_q;
  assign ctl_tlast_error = tlast_error_q;

endmodule
