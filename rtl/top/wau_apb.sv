// APB slave and the unit's control and status registers.
// The pclk side holds each access in registers and passes it to the core side with a
// four-phase request and acknowledge through two-flop synchronizers. A pclk-side flag, set at
// once by the core reset and released through a synchronizer, ends any waiting access with an
// error, so an access never hangs or returns stale data across a core reset while clk runs.
module wau_apb
  import wau_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [1:0]  ctrl_op,
  input  logic        overflow_event,
  input  logic        build_active,
  input  logic        query_active,
  input  logic [12:0] rows,
  input  logic        result_stall,
  input  logic        frame_stall,

  output logic        ctl_clear_errors,
  output logic        ctl_clear_round_trip,
  input  logic        ctl_range_error,
  input  logic        ctl_tlast_error,
  input  logic [7:0]  ctl_round_trip
);

  localparam logic [31:0] UNIT_ID = 32'h5741_5503;

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_ROWS       = 10'h002;
  localparam logic [9:0] WORD_ROUND_TRIP = 10'h003;
  localparam logic [9:0] WORD_ID         = 10'h004;

  // APB reset synchronizer
  logic [1:0] preset_sync_q;
  logic       apb_rst_n;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      preset_sync_q <= '0;
    end else begin
      preset_sync_q <= {preset_sync_q[0], 1'b1};
    end
  end

  // Scan shift drives the reset straight from the pin.
  assign apb_rst_n = test_mode ? presetn : preset_sync_q[1];

  // core-in-reset flag
  logic       flag_clear_n;
  logic       core_up_capture;
  logic       core_up_sync;
  logic [1:0] core_up_delay_q;
  logic       core_down;

  // Test mode holds the flag released, as it bypasses the core reset synchronizer.
  assign flag_clear_n = core_rst_n | test_mode;

  always_ff @(posedge pclk or negedge flag_clear_n) begin
    if (!flag_clear_n) begin
      core_up_capture <= 1'b0;
    end else begin
      core_up_capture <= 1'b1;
    end
  end

  wau_sync #(
    .WIDTH (1)
  ) u_core_up_sync (
    .clk     (pclk),
    .clear_n (flag_clear_n),
    .d       (core_up_capture),
    .q       (core_up_sync)
  );

  // No reset here: an APB reset must not report the core as down, and the two stages
  // refill while the APB reset synchronizer holds the slave idle.
  always_ff @(posedge pclk) begin
    core_up_delay_q <= {core_up_delay_q[0], core_up_sync};
  end

  assign core_down = ~core_up_delay_q[1];

  // pclk side
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        req_q;
  logic        ack_q;
  logic        ack_sync;
  logic        start;
  logic [11:0] hold_addr_q;
  logic [4:0]  hold_wdata_q;
  logic        hold_write_q;
  logic [31:0] core_rdata_q;
  logic        core_error_q;

  // No clear: the slave stays in reset until both stages hold the present acknowledge.
  wau_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (ack_q),
    .q       (ack_sync)
  );

  // A new request waits until the acknowledge of the previous one has fallen.
  assign start = (apb_state_q == APB_IDLE) & apb_psel & apb_penable & ~ack_sync;

  // The slave's registers take a synchronous reset, so they all have scan twins. The
  // reset still closes apb_pready at once, so no transfer completes while presetn is low.
  logic pready_q;

  assign apb_pready = pready_q & apb_rst_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state_q <= APB_IDLE;
      req_q       <= 1'b0;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      case (apb_state_q)
        APB_IDLE: begin
          if (start && core_down) begin
            apb_state_q <= APB_DONE;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (start) begin
            apb_state_q <= APB_WAIT;
            req_q       <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (core_down) begin
            apb_state_q <= APB_DONE;
            req_q       <= 1'b0;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (ack_sync) begin
            apb_state_q <= APB_DONE;
            req_q       <= 1'b0;
            pready_q    <= 1'b1;
            apb_pslverr <= core_error_q;
            apb_prdata  <= core_rdata_q;
          end
        end
        default: begin
          apb_state_q <= APB_IDLE;
          pready_q    <= 1'b0;
        end
      endcase
    end
  end

  // Holding registers have no reset, so a reset on either side never changes what the
  // other side samples during a handshake. Only the write data bits that some register
  // uses are held.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_addr_q  <= apb_paddr;
      hold_wdata_q <= apb_pwdata[4:0];
      hold_write_q <= apb_pwrite;
    end
  end

  // core side
  logic rst_local_n;

  // Asserted at once, so no check or output acts on a register that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
  end

  logic req_sync;
  logic armed_q;
  logic access;

  wau_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (req_q),
    .q       (req_sync)
  );

  // After a core reset a request still held from before it is ignored until req falls.
  assign access = armed_q & req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // register decode
  logic [9:0]  word;
  logic        aligned;
  logic        mapped;
  logic        write;
  logic        read;
  logic        op_refused;
  logic        error;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        overflow_q;
  logic        range_error_q;
  logic        tlast_error_q;
  logic        stall_q;
  logic        frame_stall_q;
  logic [7:0]  round_trip_q;

  assign word       = hold_addr_q[11:2];
  assign aligned    = (hold_addr_q[1:0] == 2'b00);
  assign mapped     = aligned & (word <= WORD_ID);
  assign write      = access & hold_write_q & mapped;
  assign read       = access & ~hold_write_q & aligned;
  assign op_refused = hold_write_q & (word == WORD_CTRL) & (hold_wdata_q[1:0] == 2'd3);
  assign error      = ~mapped | op_refused;

  // access strobes
  // Every register's read select and write strobe is a kept net, so that a change in the metal
  // layers can tap a decoded access instead of building one again from the address and control
  // bits. ROWS and ID take no write, so they have no write strobe: the layout flow removes a
  // net that drives nothing.
  (* keep *) logic read_ctrl;
  (* keep *) logic read_status;
  (* keep *) logic read_rows;
  (* keep *) logic read_round_trip;
  (* keep *) logic read_id;
  (* keep *) logic write_ctrl;
  (* keep *) logic write_status;
  (* keep *) logic write_round_trip;

  assign read_ctrl        = read & (word == WORD_CTRL);
  assign read_status      = read & (word == WORD_STATUS);
  assign read_rows        = read & (word == WORD_ROWS);
  assign read_round_trip  = read & (word == WORD_ROUND_TRIP);
  assign read_id          = read & (word == WORD_ID);
  assign write_ctrl       = write & (word == WORD_CTRL);
  assign write_status     = write & (word == WORD_STATUS);
  assign write_round_trip = write & (word == WORD_ROUND_TRIP);

  assign status = {22'd0, build_active, query_active,
                   3'd0, frame_stall_q, stall_q, tlast_error_q, range_error_q, overflow_q};

  // A write or an error selects no register, so it returns zero.
  always_comb begin
    read_value = '0;
    if (read_ctrl)       read_value = {30'd0, ctrl_op};
    if (read_status)     read_value = status;
    if (read_rows)       read_value = {19'd0, rows};
    if (read_round_trip) read_value = {24'd0, round_trip_q};
    if (read_id)         read_value = UNIT_ID;
  end

  // The read data and error flag have no reset, as the pclk side may sample them while
  // the core is being reset.
  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata_q <= read_value;
      core_error_q <= error;
    end
  end

  // control and status registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctrl_op <= OP_SUM;
    end else if (write_ctrl && !op_refused) begin
      ctrl_op <= hold_wdata_q[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      overflow_q <= 1'b0;
    end else if (overflow_event) begin
      overflow_q <= 1'b1;
    end else if (write_status && hold_wdata_q[0]) begin
      overflow_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stall_q <= 1'b0;
    end else if (result_stall) begin
      stall_q <= 1'b1;
    end else if (write_status && hold_wdata_q[3]) begin
      stall_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      frame_stall_q <= 1'b0;
    end else if (frame_stall) begin
      frame_stall_q <= 1'b1;
    end else if (write_status && hold_wdata_q[4]) begin
      frame_stall_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ctl_clear_errors     <= 1'b0;
      ctl_clear_round_trip <= 1'b0;
      range_error_q        <= 1'b0;
      tlast_error_q        <= 1'b0;
      round_trip_q         <= '0;
    end else begin
      ctl_clear_errors     <= write_status & (hold_wdata_q[1] | hold_wdata_q[2]);
      ctl_clear_round_trip <= write_round_trip;
      range_error_q        <= ctl_range_error;
      tlast_error_q        <= ctl_tlast_error;
      round_trip_q         <= ctl_round_trip;
    end
  end

endmodule
