// Four-state reset check of the unit top: no control signal unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  // clocks and minimum reset lengths (specification, Minimum reset lengths)
  localparam real CLK_PERIOD = 0.889;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.1;
  localparam real RST_N_LOW = 5 * PCLK_PERIOD + 4 * CLK_PERIOD;
  localparam real PRESETN_LOW = 3 * PCLK_PERIOD;

  // run
  localparam real ASSERT_AT = 0.1;
  localparam int  APB_START_PCLK = 10;
  localparam int  APB_TIMEOUT_PCLK = 20;
  localparam int  TAIL_PCLK = 20;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ROWS = 12'h008;
  localparam logic [11:0] ADDR_ROUND_TRIP = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5741_5503;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [36:0] scan_out;
  logic        s_row_tready;
  logic        s_frame_tready;
  logic [63:0] m_result_tdata;
  logic        m_result_tvalid;
  logic        m_result_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  telesto_wau dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (37'd0),
    .scan_out        (scan_out),
    .s_row_tdata     (64'd0),
    .s_row_tvalid    (1'b0),
    .s_row_tlast     (1'b0),
    .s_row_tready    (s_row_tready),
    .s_frame_tdata   (32'd0),
    .s_frame_tvalid  (1'b0),
    .s_frame_tlast   (1'b0),
    .s_frame_tready  (s_frame_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tlast  (m_result_tlast),
    .m_result_tready (1'b0),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (1'b0),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // misses
  int checks = 0;
  int errors = 0;
  int tlast_unknown_idle = 0;
  string reported [string];

  // Reports each signal once, at its first miss, so that one unreset register does not flood the log.
  function automatic void miss(string name, string what);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = what;
      $display("FAIL %s: %s at %0t ps", name, what, $time);
    end
  endfunction

  function automatic void expect_known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      miss(name, "unknown");
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    checks++;
    if (value !== 1'b0) begin
      miss(name, $sformatf("%b where 0 is required", value));
    end
  endfunction

  // windows
  bit in_core_reset = 0;
  bit core_checks = 0;
  bit in_apb_reset = 0;
  bit apb_checks = 0;

  // Streams must be low within one clk period of rst_n falling, so checking starts one period later.
  always @(negedge clk) begin
    if (in_core_reset) begin
      expect_low("s_row_tready", s_row_tready);
      expect_low("s_frame_tready", s_frame_tready);
      expect_low("m_result_tvalid", m_result_tvalid);
    end
  end

  // clk domain after reset, ports first, then the partitions' outputs and the top's own control
  always @(negedge clk) begin
    if (core_checks) begin
      expect_known("s_row_tready", s_row_tready);
      expect_known("s_frame_tready", s_frame_tready);
      expect_known("m_result_tvalid", m_result_tvalid);
      expect_known("scan_out", scan_out);
      if (m_result_tvalid === 1'b1) begin
        expect_known("m_result_tlast", m_result_tlast);
      end else if ($isunknown(m_result_tlast)) begin
        tlast_unknown_idle++;
      end

      expect_known("u_query.rq_valid", dut.u_query.rq_valid);
      expect_known("u_query.ctl_phase_end", dut.u_query.ctl_phase_end);
      expect_known("u_query.ctl_range_error", dut.u_query.ctl_range_error);
      expect_known("u_query.ctl_tlast_error", dut.u_query.ctl_tlast_error);
      expect_known("u_query.ctl_round_trip", dut.u_query.ctl_round_trip);
      expect_known("u_bank0.ag_valid", dut.u_bank0.ag_valid);
      expect_known("u_bank0.rs_valid", dut.u_bank0.rs_valid);
      expect_known("u_bank1.ag_valid", dut.u_bank1.ag_valid);
      expect_known("u_bank1.rs_valid", dut.u_bank1.rs_valid);
      expect_known("u_bank2.ag_valid", dut.u_bank2.ag_valid);
      expect_known("u_bank2.rs_valid", dut.u_bank2.rs_valid);
      expect_known("u_bank3.ag_valid", dut.u_bank3.ag_valid);
      expect_known("u_bank3.rs_valid", dut.u_bank3.rs_valid);

      expect_known("u_s0.valid_out", dut.u_s0.valid_out);
      expect_known("u_s2.valid_out", dut.u_s2.valid_out);
      expect_known("u_gather.wr_valid", dut.u_gather.wr_valid);
      expect_known("u_gather.build_complete", dut.u_gather.build_complete);
      expect_known("u_ingest.leaf_valid", dut.u_ingest.leaf_valid);
      expect_known("u_ingest.ctl_build_done", dut.u_ingest.ctl_build_done);
      expect_known("u_ingest.build_active", dut.u_ingest.build_active);
      expect_known("u_ingest.query_active", dut.u_ingest.query_active);
      expect_known("u_ingest.overflow_event", dut.u_ingest.overflow_event);
      expect_known("u_apb.ctl_clear_errors", dut.u_apb.ctl_clear_errors);
      expect_known("u_apb.ctl_clear_round_trip", dut.u_apb.ctl_clear_round_trip);
    end
  end

  // pclk domain, with read data and the error flag judged only while pready is high
  always @(negedge pclk) begin
    if (in_apb_reset) begin
      expect_low("apb_pready", apb_pready);
    end
    if (apb_checks) begin
      expect_known("apb_pready", apb_pready);
      if (apb_pready === 1'b1) begin
        expect_known("apb_pslverr", apb_pslverr);
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    data = apb_prdata;
    error = apb_pslverr;
    checks++;
    if (apb_pready !== 1'b1) begin
      miss($sformatf("APB read of 0x%03h", address), $sformatf("no pready in %0d pclk periods", waited));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    logic [11:0] addresses [5];

    addresses = '{ADDR_CTRL, ADDR_STATUS, ADDR_ROWS, ADDR_ROUND_TRIP, ADDR_ID};

    // Both resets fall together before the first clock edge, while every register is unknown.
    #(ASSERT_AT);
    rst_n = 1'b0;
    presetn = 1'b0;
    in_apb_reset = 1;
    apb_checks = 1;
    fork
      begin
        #(CLK_PERIOD);
        in_core_reset = 1;
      end
      begin
        #(PRESETN_LOW);
        in_apb_reset = 0;
        presetn = 1'b1;
      end
    join_none
    #(RST_N_LOW);
    in_core_reset = 0;
    rst_n = 1'b1;
    core_checks = 1;
    $display("rst_n low %.3f ns, presetn low %.3f ns", RST_N_LOW, PRESETN_LOW);

    // first accesses after reset
    repeat (APB_START_PCLK) @(posedge pclk);
    foreach (addresses[index]) begin
      apb_read(addresses[index], data, error);
      $display("APB read 0x%03h: data %h, pslverr %b", addresses[index], data, error);
      if (addresses[index] == ADDR_ID) begin
        checks++;
        if (data !== ID_VALUE || error !== 1'b0) begin
          miss("APB read of ID", $sformatf("data %h pslverr %b", data, error));
        end
      end
    end
    repeat (TAIL_PCLK) @(posedge pclk);

    if (tlast_unknown_idle > 0) begin
      $display("note: m_result_tlast unknown while m_result_tvalid is low in %0d samples", tlast_unknown_idle);
    end
    $display("xcheck: %0d passed, %0d failed", checks - errors, errors);
    if (errors > 0) begin
      $error("xcheck: %0d unknown or wrong control values, %0d signals", errors, reported.num());
    end
    $finish;
  end

endmodule
