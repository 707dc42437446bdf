// Row ingest, leaf packing and the partition phase sequence.
// Rows are registered at the port and packed four to a word, in place, into one of two
// leaf entries while the other waits for the write bus. At TLAST, or at the 4,096th row,
// the last word is padded with identities and the ingest waits for the gather to issue the
// root; it then starts the query phase and takes no new rows until the query partition
// reports the phase end. A partition cut at 4,096 rows is followed by a discard up to TLAST.
module wau_ingest
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rst_async_n,

  input  logic [63:0]  s_row_tdata,
  input  logic         s_row_tvalid,
  input  logic         s_row_tlast,
  output logic         s_row_tready,

  input  logic [1:0]   ctrl_op,
  output logic [1:0]   op,

  output logic         leaf_valid,
  output logic [255:0] leaf_data,
  output logic [9:0]   leaf_group,
  output logic         leaf_last,
  input  logic         leaf_take,
  input  logic         build_complete,

  output logic         ctl_build_done,
  output logic [12:0]  ctl_rows,
  output logic [1:0]   ctl_op,
  output logic         ctl_overflow,
  input  logic         ctl_phase_end,

  output logic         overflow_event,
  output logic         build_active,
  output logic         query_active
);

  logic rst_local_n;

  // Asserted at once, so no check or output acts on a register that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
  end

  // port handshake
  typedef enum logic [1:0] {
    PHASE_ROWS,
    PHASE_FLUSH,
    PHASE_QUERY
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_d;
  logic        ready_q;
  logic        discard_q;
  logic        discard_d;
  logic        phase_end_q;
  logic [11:0] row_index_q;
  logic        at_limit;
  logic        accept;
  logic        keep;
  logic        last_row;
  logic        overflow_row;

  assign s_row_tready = rst_async_n & ready_q;
  assign accept       = s_row_tvalid & s_row_tready;
  assign keep         = accept & ~discard_q;
  assign at_limit     = (row_index_q == 12'(ROWS_MAX - 1));
  assign last_row     = keep & (s_row_tlast | at_limit);
  assign overflow_row = keep & at_limit & ~s_row_tlast;
  assign discard_d    = overflow_row | (discard_q & ~(accept & s_row_tlast));

  always_comb begin
    phase_d = phase_q;
    case (phase_q)
      PHASE_ROWS: begin
        if (last_row) begin
          phase_d = PHASE_FLUSH;
        end
      end
      PHASE_FLUSH: begin
        if (build_complete) begin
          phase_d = PHASE_QUERY;
        end
      end
      default: begin
        if (phase_end_q) begin
          phase_d = PHASE_ROWS;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      phase_q        <= PHASE_ROWS;
      ready_q        <= 1'b0;
      discard_q      <= 1'b0;
      phase_end_q    <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      phase_q        <= phase_d;
      ready_q        <= (phase_d == PHASE_ROWS) | discard_d;
      discard_q      <= discard_d;
      phase_end_q    <= ctl_phase_end;
      overflow_event <= overflow_row;
    end
  end

  assign build_active = (phase_q != PHASE_QUERY);
  assign query_active = (phase_q == PHASE_QUERY);

  // row count and partition settings
  logic [1:0]  op_q;
  logic [12:0] rows_q;
  logic        overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      row_index_q <= '0;
    end else if (keep) begin
      row_index_q <= last_row ? 12'd0 : row_index_q + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      op_q <= OP_SUM;
    end else if (keep && row_index_q == 12'd0) begin
      op_q <= ctrl_op;
    end
  end

  assign op = op_q;

  // control group to the query partition
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctl_build_done <= 1'b0;
    end else begin
      ctl_build_done <= build_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctl_rows     <= '0;
      ctl_op       <= OP_SUM;
      ctl_overflow <= 1'b0;
    end else if (build_complete) begin
      ctl_rows     <= rows_q;
      ctl_op       <= op_q;
      ctl_overflow <= overflow_q;
    end
  end

  // input register
  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic        in_last_q;
  logic [11:0] in_index_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= keep;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q  <= s_row_tdata;
    in_last_q  <= s_row_tlast;
    in_index_q <= row_index_q;
  end

  // leaf packing
  logic [1:0]   in_lane;
  logic         in_end;
  logic         word_done;
  logic [63:0]  fill;
  logic [3:0]   fill_lanes;
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   entry_full_q;
  logic [1:0]   entry_last_q;
  logic [9:0]   entry_group_q [2];
  logic [63:0]  entry_lane_q [2][4];

  assign in_lane    = in_index_q[1:0];
  assign in_end     = in_last_q | (&in_index_q);
  assign word_done  = in_valid_q & (in_end | (in_lane == 2'd3));
  assign fill       = identity(op_q);
  assign fill_lanes = in_end ? (4'b1110 << in_lane) : 4'b0000;

  // N and the overflow flag are taken from the input register, off the port paths.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rows_q     <= '0;
      overflow_q <= 1'b0;
    end else if (in_valid_q && in_end) begin
      rows_q     <= {1'b0, in_index_q} + 13'd1;
      overflow_q <= ~in_last_q;
    end
  end

  // The last word of a partition gets identities in the lanes above its last row. Each lane
  // and each entry's tag have their own clock gate; the write enables stay on the data, so a
  // register holds as before while its gate is forced open in reset or scan shift.
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    for (genvar k = 0; k < 4; k++) begin : gen_lane
      logic        lane_write;
      logic        lane_clk;
      logic [63:0] lane_q;

      assign lane_write = in_valid_q & (write_ptr_q == 1'(e)) & ((in_lane == 2'(k)) | fill_lanes[k]);

      wau_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_write),
        .rst_n     (rst_local_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (lane_write) begin
          lane_q <= (in_lane == 2'(k)) ? in_data_q : fill;
        end
      end

      assign entry_lane_q[e][k] = lane_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        entry_full_q[e] <= 1'b0;
      end else if (word_done && write_ptr_q == 1'(e)) begin
        entry_full_q[e] <= 1'b1;
      end else if (leaf_take && read_ptr_q == 1'(e)) begin
        entry_full_q[e] <= 1'b0;
      end
    end

    logic       tag_write;
    logic       tag_clk;
    logic [9:0] group_q;
    logic       last_q;

    assign tag_write = word_done & (write_ptr_q == 1'(e));

    wau_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (tag_write),
      .rst_n     (rst_local_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (tag_write) begin
        group_q <= in_index_q[11:2];
        last_q  <= in_end;
      end
    end

    assign entry_group_q[e] = group_q;
    assign entry_last_q[e]  = last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q  <= 1'b0;
    end else begin
      if (word_done) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (leaf_take) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  assign leaf_valid = entry_full_q[read_ptr_q];
  assign leaf_data  = {entry_lane_q[read_ptr_q][3], entry_lane_q[read_ptr_q][2],
                       entry_lane_q[read_ptr_q][1], entry_lane_q[read_ptr_q][0]};
  assign leaf_group = entry_group_q[read_ptr_q];
  assign leaf_last  = entry_last_q[read_ptr_q];

  // Parent words take the write bus first, so a leaf can wait a few cycles. Two entries
  // are enough because at most two parent words fall into any four-cycle window.
  // Each check waits two edges, so a random start state before the first reset is never judged.
  a_entry_free: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((in_valid_q) == 1'b0) || ((entry_full_q[write_ptr_q] == 1'b0))));

  a_take_valid: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((leaf_take) == 1'b0) || (leaf_valid)));

endmodule
