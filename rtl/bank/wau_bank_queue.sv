// Request queue: shares the bank's single SRAM port between writes and reads.
// A write always takes the port in the cycle it arrives, and a read that meets a
// write waits in a four-entry queue and leaves in order when the port is free.
// The valid, pair and mask of the read are registered beside the SRAM's own
// output register, so they reach the read reducer with the data.
module wau_bank_queue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_valid,
  input  logic [8:0] write_addr,
  input  logic       read_valid,
  input  logic [8:0] read_addr,
  input  logic [3:0] read_mask,

  output logic [1:0] sram_enable,
  output logic       sram_write,
  output logic [7:0] sram_addr,

  output logic       data_valid,
  output logic       data_pair,
  output logic [3:0] data_mask
);

  localparam int DEPTH = 4;

  logic [8:0] entry_addr [DEPTH];
  logic [3:0] entry_mask [DEPTH];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  logic       waiting;
  logic [8:0] candidate_addr;
  logic [3:0] candidate_mask;
  logic       issue;
  logic       push;
  logic       pop;
  logic [8:0] port_addr;

  // oldest read first
  assign waiting        = count != 3'd0;
  assign candidate_addr = waiting ? entry_addr[head] : read_addr;
  assign candidate_mask = waiting ? entry_mask[head] : read_mask;
  assign issue          = (waiting | read_valid) & ~write_valid;
  assign pop            = issue & waiting;
  assign push           = read_valid & (waiting | write_valid);

  // read storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[tail] <= read_addr;
      entry_mask[tail] <= read_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // SRAM port, writes first
  assign port_addr   = write_valid ? write_addr : candidate_addr;
  assign sram_write  = write_valid;
  assign sram_addr   = port_addr[7:0];
  assign sram_enable = (write_valid | issue) ? {port_addr[8], ~port_addr[8]} : 2'b00;

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_pair  <= 1'b0;
      data_mask  <= '0;
    end else begin
      data_valid <= issue;
      data_pair  <= candidate_addr[8];
      data_mask  <= candidate_mask;
    end
  end

  // The query partition keeps reads behind the build writes, so a full queue
  // means the traffic broke that rule.
  // Each check waits two edges, so a random start state before the first reset is never judged.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 1'b1 ##2 (((push && (pop == 1'b0) && count == DEPTH[2:0]) == 1'b0)));

endmodule
