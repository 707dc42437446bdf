// Bank partition: four SRAMs holding 512 tree words, with their request queue and reducers.
// Lane 0 of the west side belongs to this bank and is registered at the pins.
// Lanes 1 to 3 pass straight through to the east side, shifted down by one, so
// that the same partition serves every position in the row of banks.
module wau_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_op,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // west side
  input  logic [3:0]   wr_valid,
  input  logic [8:0]   wr_addr,
  input  logic [255:0] wr_data,
  output logic [3:0]   ag_valid,
  output logic [255:0] ag_data,
  input  logic [3:0]   rq_valid,
  input  logic [35:0]  rq_addr,
  input  logic [15:0]  rq_mask,
  output logic [3:0]   rs_valid,
  output logic [255:0] rs_data,

  // east side
  output logic [2:0]   wr_valid_out,
  output logic [8:0]   wr_addr_out,
  output logic [255:0] wr_data_out,
  input  logic [2:0]   ag_valid_in,
  input  logic [191:0] ag_data_in,
  output logic [2:0]   rq_valid_out,
  output logic [26:0]  rq_addr_out,
  output logic [11:0]  rq_mask_out,
  input  logic [2:0]   rs_valid_in,
  input  logic [191:0] rs_data_in
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // feedthroughs
  assign wr_valid_out  = wr_valid[3:1];
  assign wr_addr_out   = wr_addr;
  assign wr_data_out   = wr_data;
  assign rq_valid_out  = rq_valid[3:1];
  assign rq_addr_out   = rq_addr[35:9];
  assign rq_mask_out   = rq_mask[15:4];
  assign ag_valid[3:1] = ag_valid_in;
  assign ag_data[255:64] = ag_data_in;
  assign rs_valid[3:1] = rs_valid_in;
  assign rs_data[255:64] = rs_data_in;

  // Local reset, asserted at once so that no check or output acts on a register that has not been reset
  logic rst_local_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
  end

  // input registers
  logic [1:0]   op_q;
  logic         write_valid_q;
  logic [8:0]   write_addr_q;
  logic [255:0] write_data_q;
  logic         read_valid_q;
  logic [8:0]   read_addr_q;
  logic [3:0]   read_mask_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      op_q          <= '0;
      write_valid_q <= 1'b0;
      read_valid_q  <= 1'b0;
    end else begin
      op_q          <= cfg_op;
      write_valid_q <= wr_valid[0];
      read_valid_q  <= rq_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
    read_addr_q  <= rq_addr[8:0];
    read_mask_q  <= rq_mask[3:0];
  end

  // request queue
  logic [1:0] sram_enable;
  logic       sram_write;
  logic [7:0] sram_addr;
  logic       data_valid;
  logic       data_pair;
  logic [3:0] data_mask;

  wau_bank_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_local_n),
    .write_valid (write_valid_q),
    .write_addr  (write_addr_q),
    .read_valid  (read_valid_q),
    .read_addr   (read_addr_q),
    .read_mask   (read_mask_q),
    .sram_enable (sram_enable),
    .sram_write  (sram_write),
    .sram_addr   (sram_addr),
    .data_valid  (data_valid),
    .data_pair   (data_pair),
    .data_mask   (data_mask)
  );

  // SRAM pairs, low halves in the west column and high halves in the east
  logic [255:0] lower_word;
  logic [255:0] upper_word;

  wau_sram_sp u_sram_lo0 (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .enable       (sram_enable[0]),
    .write_enable (sram_write),
    .addr         (sram_addr),
    .write_data   (write_data_q[127:0]),
    .read_data    (lower_word[127:0])
  );

  wau_sram_sp u_sram_hi0 (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .enable       (sram_enable[0]),
    .write_enable (sram_write),
    .addr         (sram_addr),
    .write_data   (write_data_q[255:128]),
    .read_data    (lower_word[255:128])
  );

  wau_sram_sp u_sram_lo1 (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .enable       (sram_enable[1]),
    .write_enable (sram_write),
    .addr         (sram_addr),
    .write_data   (write_data_q[127:0]),
    .read_data    (upper_word[127:0])
  );

  wau_sram_sp u_sram_hi1 (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .scan_en      (scan_en),
    .enable       (sram_enable[1]),
    .write_enable (sram_write),
    .addr         (sram_addr),
    .write_data   (write_data_q[255:128]),
    .read_data    (upper_word[255:128])
  );

  // reducers
  wau_read_reduce u_read_reduce (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .op         (op_q),
    .data_valid (data_valid),
    .data_pair  (data_pair),
    .data_mask  (data_mask),
    .lower_word (lower_word),
    .upper_word (upper_word),
    .rs_valid   (rs_valid[0]),
    .rs_data    (rs_data[63:0])
  );

  wau_build_reduce u_build_reduce (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .op         (op_q),
    .word_valid (write_valid_q),
    .word       (write_data_q),
    .ag_valid   (ag_valid[0]),
    .ag_data    (ag_data[63:0])
  );

endmodule
