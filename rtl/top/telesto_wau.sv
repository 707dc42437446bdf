// Telesto-WAU unit top
module telesto_wau
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out,
  input  logic [63:0]  s_row_tdata,
  input  logic         s_row_tvalid,
  input  logic         s_row_tlast,
  output logic         s_row_tready,
  input  logic [31:0]  s_frame_tdata,
  input  logic         s_frame_tvalid,
  input  logic         s_frame_tlast,
  output logic         s_frame_tready,
  output logic [63:0]  m_result_tdata,
  output logic         m_result_tvalid,
  output logic         m_result_tlast,
  input  logic         m_result_tready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  // rst_pipe_n copies: 0 the top's own units, 1 to 4 the banks, 5 the query partition, 6 station s2
  logic       rst_async_n;
  logic [6:0] rst_pipe_n;

  wau_reset #(
    .COPIES (7)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_async_n),
    .rst_pipe_n (rst_pipe_n)
  );

  // control group
  logic        ctl_build_done;
  logic [12:0] ctl_rows;
  logic [1:0]  ctl_op;
  logic        ctl_overflow;
  logic        ctl_clear_errors;
  logic        ctl_clear_round_trip;
  logic        ctl_phase_end;
  logic        ctl_range_error;
  logic        ctl_tlast_error;
  logic [7:0]  ctl_round_trip;

  // ingest and registers
  logic [1:0]   ctrl_op;
  logic [1:0]   op;
  logic         leaf_valid;
  logic [255:0] leaf_data;
  logic [9:0]   leaf_group;
  logic         leaf_last;
  logic         leaf_take;
  logic         build_complete;
  logic         overflow_event;
  logic         build_active;
  logic         query_active;

  wau_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_pipe_n[0]),
    .scan_en        (scan_en),
    .rst_async_n    (rst_async_n),
    .s_row_tdata    (s_row_tdata),
    .s_row_tvalid   (s_row_tvalid),
    .s_row_tlast    (s_row_tlast),
    .s_row_tready   (s_row_tready),
    .ctrl_op        (ctrl_op),
    .op             (op),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_group     (leaf_group),
    .leaf_last      (leaf_last),
    .leaf_take      (leaf_take),
    .build_complete (build_complete),
    .ctl_build_done (ctl_build_done),
    .ctl_rows       (ctl_rows),
    .ctl_op         (ctl_op),
    .ctl_overflow   (ctl_overflow),
    .ctl_phase_end  (ctl_phase_end),
    .overflow_event (overflow_event),
    .build_active   (build_active),
    .query_active   (query_active)
  );

  wau_apb u_apb (
    .pclk                 (pclk),
    .presetn              (presetn),
    .clk                  (clk),
    .rst_n                (rst_pipe_n[0]),
    .core_rst_n           (rst_n),
    .test_mode            (test_mode),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .ctrl_op              (ctrl_op),
    .overflow_event       (overflow_event),
    .build_active         (build_active),
    .query_active         (query_active),
    .rows                 (ctl_rows),
    .result_stall         (m_result_tvalid & ~m_result_tready),
    .frame_stall          (query_active & s_frame_tvalid & ~s_frame_tready),
    .ctl_clear_errors     (ctl_clear_errors),
    .ctl_clear_round_trip (ctl_clear_round_trip),
    .ctl_range_error      (ctl_range_error),
    .ctl_tlast_error      (ctl_tlast_error),
    .ctl_round_trip       (ctl_round_trip)
  );

  // build gather and write bus
  logic [3:0]   bank0_wr_valid;
  logic [8:0]   bank0_wr_addr;
  logic [255:0] bank0_wr_data;
  logic [3:0]   bank0_ag_valid;
  logic [255:0] bank0_ag_data;

  wau_gather u_gather (
    .clk            (clk),
    .rst_n          (rst_pipe_n[0]),
    .scan_en        (scan_en),
    .op             (op),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_group     (leaf_group),
    .leaf_last      (leaf_last),
    .leaf_take      (leaf_take),
    .wr_valid       (bank0_wr_valid),
    .wr_addr        (bank0_wr_addr),
    .wr_data        (bank0_wr_data),
    .ag_valid       (bank0_ag_valid),
    .ag_data        (bank0_ag_data),
    .build_complete (build_complete)
  );

  // query partition
  logic [3:0]   query_rq_valid;
  logic [35:0]  query_rq_addr;
  logic [15:0]  query_rq_mask;
  logic [3:0]   query_rs_valid;
  logic [255:0] query_rs_data;

  wau_query u_query (
    .clk                  (clk),
    .rst_n                (rst_pipe_n[5]),
    .rst_async_n          (rst_async_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:16]),
    .scan_out             (scan_out[27:16]),
    .s_frame_tdata        (s_frame_tdata),
    .s_frame_tvalid       (s_frame_tvalid),
    .s_frame_tlast        (s_frame_tlast),
    .s_frame_tready       (s_frame_tready),
    .m_result_tdata       (m_result_tdata),
    .m_result_tvalid      (m_result_tvalid),
    .m_result_tlast       (m_result_tlast),
    .m_result_tready      (m_result_tready),
    .rq_valid             (query_rq_valid),
    .rq_addr              (query_rq_addr),
    .rq_mask              (query_rq_mask),
    .rs_valid             (query_rs_valid),
    .rs_data              (query_rs_data),
    .ctl_build_done       (ctl_build_done),
    .ctl_rows             (ctl_rows),
    .ctl_op               (ctl_op),
    .ctl_overflow         (ctl_overflow),
    .ctl_clear_errors     (ctl_clear_errors),
    .ctl_clear_round_trip (ctl_clear_round_trip),
    .ctl_phase_end        (ctl_phase_end),
    .ctl_range_error      (ctl_range_error),
    .ctl_tlast_error      (ctl_tlast_error),
    .ctl_round_trip       (ctl_round_trip)
  );

  // station s0, between the query partition and bank 0
  logic [3:0]   bank0_rq_valid;
  logic [35:0]  bank0_rq_addr;
  logic [15:0]  bank0_rq_mask;
  logic [3:0]   bank0_rs_valid;
  logic [255:0] bank0_rs_data;

  wau_station #(
    .VALID_WIDTH (8),
    .DATA_WIDTH  (308)
  ) u_s0 (
    .clk       (clk),
    .rst_n     (rst_pipe_n[0]),
    .valid_in  ({bank0_rs_valid, query_rq_valid}),
    .data_in   ({bank0_rs_data, query_rq_mask, query_rq_addr}),
    .valid_out ({query_rs_valid, bank0_rq_valid}),
    .data_out  ({query_rs_data, bank0_rq_mask, bank0_rq_addr})
  );

  // bank 0
  logic [2:0]   bank0_wr_valid_out;
  logic [8:0]   bank0_wr_addr_out;
  logic [255:0] bank0_wr_data_out;
  logic [2:0]   bank0_rq_valid_out;
  logic [26:0]  bank0_rq_addr_out;
  logic [11:0]  bank0_rq_mask_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   bank1_ag_valid;
  logic [255:0] bank1_ag_data;
  logic [3:0]   bank1_rs_valid;
  logic [255:0] bank1_rs_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wau_bank u_bank0 (
    .clk          (clk),
    .rst_n        (rst_pipe_n[1]),
    .cfg_op       (op),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .wr_valid     (bank0_wr_valid),
    .wr_addr      (bank0_wr_addr),
    .wr_data      (bank0_wr_data),
    .ag_valid     (bank0_ag_valid),
    .ag_data      (bank0_ag_data),
    .rq_valid     (bank0_rq_valid),
    .rq_addr      (bank0_rq_addr),
    .rq_mask      (bank0_rq_mask),
    .rs_valid     (bank0_rs_valid),
    .rs_data      (bank0_rs_data),
    .wr_valid_out (bank0_wr_valid_out),
    .wr_addr_out  (bank0_wr_addr_out),
    .wr_data_out  (bank0_wr_data_out),
    .ag_valid_in  (bank1_ag_valid[2:0]),
    .ag_data_in   (bank1_ag_data[191:0]),
    .rq_valid_out (bank0_rq_valid_out),
    .rq_addr_out  (bank0_rq_addr_out),
    .rq_mask_out  (bank0_rq_mask_out),
    .rs_valid_in  (bank1_rs_valid[2:0]),
    .rs_data_in   (bank1_rs_data[191:0])
  );

  // bank 1, whose east lane 2 ends here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   bank1_wr_valid_out;
  logic [8:0]   bank1_wr_addr_out;
  logic [255:0] bank1_wr_data_out;
  logic [2:0]   bank1_rq_valid_out;
  logic [26:0]  bank1_rq_addr_out;
  logic [11:0]  bank1_rq_mask_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   bank1_ag_valid_in;
  logic [127:0] bank1_ag_data_in;
  logic [1:0]   bank1_rs_valid_in;
  logic [127:0] bank1_rs_data_in;

  wau_bank u_bank1 (
    .clk          (clk),
    .rst_n        (rst_pipe_n[2]),
    .cfg_op       (op),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .wr_valid     ({1'b0, bank0_wr_valid_out}),
    .wr_addr      (bank0_wr_addr_out),
    .wr_data      (bank0_wr_data_out),
    .ag_valid     (bank1_ag_valid),
    .ag_data      (bank1_ag_data),
    .rq_valid     ({1'b0, bank0_rq_valid_out}),
    .rq_addr      ({9'd0, bank0_rq_addr_out}),
    .rq_mask      ({4'd0, bank0_rq_mask_out}),
    .rs_valid     (bank1_rs_valid),
    .rs_data      (bank1_rs_data),
    .wr_valid_out (bank1_wr_valid_out),
    .wr_addr_out  (bank1_wr_addr_out),
    .wr_data_out  (bank1_wr_data_out),
    .ag_valid_in  ({1'b0, bank1_ag_valid_in}),
    .ag_data_in   ({64'd0, bank1_ag_data_in}),
    .rq_valid_out (bank1_rq_valid_out),
    .rq_addr_out  (bank1_rq_addr_out),
    .rq_mask_out  (bank1_rq_mask_out),
    .rs_valid_in  ({1'b0, bank1_rs_valid_in}),
    .rs_data_in   ({64'd0, bank1_rs_data_in})
  );

  // station s2, carrying lanes 0 and 1 between banks 1 and 2
  logic [1:0]   bank2_wr_valid;
  logic [8:0]   bank2_wr_addr;
  logic [255:0] bank2_wr_data;
  logic [1:0]   bank2_rq_valid;
  logic [17:0]  bank2_rq_addr;
  logic [7:0]   bank2_rq_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   bank2_ag_valid;
  logic [255:0] bank2_ag_data;
  logic [3:0]   bank2_rs_valid;
  logic [255:0] bank2_rs_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wau_station #(
    .VALID_WIDTH (8),
    .DATA_WIDTH  (547)
  ) u_s2 (
    .clk       (clk),
    .rst_n     (rst_pipe_n[6]),
    .valid_in  ({bank2_rs_valid[1:0], bank2_ag_valid[1:0],
                 bank1_rq_valid_out[1:0], bank1_wr_valid_out[1:0]}),
    .data_in   ({bank2_rs_data[127:0], bank2_ag_data[127:0], bank1_rq_mask_out[7:0],
                 bank1_rq_addr_out[17:0], bank1_wr_addr_out, bank1_wr_data_out}),
    .valid_out ({bank1_rs_valid_in, bank1_ag_valid_in, bank2_rq_valid, bank2_wr_valid}),
    .data_out  ({bank1_rs_data_in, bank1_ag_data_in, bank2_rq_mask,
                 bank2_rq_addr, bank2_wr_addr, bank2_wr_data})
  );

  // bank 2, fed with lanes 0 and 1 only
  logic [2:0]   bank2_wr_valid_out;
  logic [8:0]   bank2_wr_addr_out;
  logic [255:0] bank2_wr_data_out;
  logic [2:0]   bank2_rq_valid_out;
  logic [26:0]  bank2_rq_addr_out;
  logic [11:0]  bank2_rq_mask_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   bank3_ag_valid;
  logic [255:0] bank3_ag_data;
  logic [3:0]   bank3_rs_valid;
  logic [255:0] bank3_rs_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wau_bank u_bank2 (
    .clk          (clk),
    .rst_n        (rst_pipe_n[3]),
    .cfg_op       (op),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .wr_valid     ({2'd0, bank2_wr_valid}),
    .wr_addr      (bank2_wr_addr),
    .wr_data      (bank2_wr_data),
    .ag_valid     (bank2_ag_valid),
    .ag_data      (bank2_ag_data),
    .rq_valid     ({2'd0, bank2_rq_valid}),
    .rq_addr      ({18'd0, bank2_rq_addr}),
    .rq_mask      ({8'd0, bank2_rq_mask}),
    .rs_valid     (bank2_rs_valid),
    .rs_data      (bank2_rs_data),
    .wr_valid_out (bank2_wr_valid_out),
    .wr_addr_out  (bank2_wr_addr_out),
    .wr_data_out  (bank2_wr_data_out),
    .ag_valid_in  (bank3_ag_valid[2:0]),
    .ag_data_in   (bank3_ag_data[191:0]),
    .rq_valid_out (bank2_rq_valid_out),
    .rq_addr_out  (bank2_rq_addr_out),
    .rq_mask_out  (bank2_rq_mask_out),
    .rs_valid_in  (bank3_rs_valid[2:0]),
    .rs_data_in   (bank3_rs_data[191:0])
  );

  // bank 3, the last in the row, with its east side tied off
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   bank3_wr_valid_out;
  logic [8:0]   bank3_wr_addr_out;
  logic [255:0] bank3_wr_data_out;
  logic [2:0]   bank3_rq_valid_out;
  logic [26:0]  bank3_rq_addr_out;
  logic [11:0]  bank3_rq_mask_out;
  /* verilator lint_on UNUSEDSIGNAL */

  wau_bank u_bank3 (
    .clk          (clk),
    .rst_n        (rst_pipe_n[4]),
    .cfg_op       (op),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .wr_valid     ({1'b0, bank2_wr_valid_out}),
    .wr_addr      (bank2_wr_addr_out),
    .wr_data      (bank2_wr_data_out),
    .ag_valid     (bank3_ag_valid),
    .ag_data      (bank3_ag_data),
    .rq_valid     ({1'b0, bank2_rq_valid_out}),
    .rq_addr      ({9'd0, bank2_rq_addr_out}),
    .rq_mask      ({4'd0, bank2_rq_mask_out}),
    .rs_valid     (bank3_rs_valid),
    .rs_data      (bank3_rs_data),
    .wr_valid_out (bank3_wr_valid_out),
    .wr_addr_out  (bank3_wr_addr_out),
    .wr_data_out  (bank3_wr_data_out),
    .ag_valid_in  ('0),
    .ag_data_in   ('0),
    .rq_valid_out (bank3_rq_valid_out),
    .rq_addr_out  (bank3_rq_addr_out),
    .rq_mask_out  (bank3_rq_mask_out),
    .rs_valid_in  ('0),
    .rs_data_in   ('0)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out[36:28] = '0;

endmodule
