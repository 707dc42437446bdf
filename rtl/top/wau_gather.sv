// Build gather: collects child aggregates into parent words and drives the write bus.
// Banks 0 and 1 return a word's aggregate two cycles sooner than banks 2 and 3, so their lanes
// are delayed two cycles and every aggregate arrives in write order, matched with the tag of
// its write. Lanes 0 to 2 of each level's parent wait in gated registers and child 3 sends the
// parent straight to the write bus. After the last leaf, the levels are closed from level 1 up.
module wau_gather
  import wau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   op,

  input  logic         leaf_valid,
  input  logic [255:0] leaf_data,
  input  logic [9:0]   leaf_group,
  input  logic         leaf_last,
  output logic         leaf_take,

  output logic [3:0]   wr_valid,
  output logic [8:0]   wr_addr,
  output logic [255:0] wr_data,
  input  logic [3:0]   ag_valid,
  input  logic [255:0] ag_data,

  output logic         build_complete
);

  localparam int TAG_DELAY = 6;

  logic rst_local_n;

  // Asserted at once, so no check or output acts on a register that has not been reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_local_n <= 1'b0;
    end else begin
      rst_local_n <= 1'b1;
    end
  end

  // aggregate input and alignment
  logic [3:0]   ag_valid_q;
  logic [255:0] ag_data_q;
  logic [1:0]   near_valid_q [2];
  logic [127:0] near_data_q [2];
  logic [3:0]   aligned_valid;
  logic [63:0]  aligned_data [4];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ag_valid_q      <= '0;
      near_valid_q[0] <= '0;
      near_valid_q[1] <= '0;
    end else begin
      ag_valid_q      <= ag_valid;
      near_valid_q[0] <= ag_valid_q[1:0];
      near_valid_q[1] <= near_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    ag_data_q      <= ag_data;
    near_data_q[0] <= ag_data_q[127:0];
    near_data_q[1] <= near_data_q[0];
  end

  assign aligned_valid   = {ag_valid_q[3:2], near_valid_q[1]};
  assign aligned_data[0] = near_data_q[1][63:0];
  assign aligned_data[1] = near_data_q[1][127:64];
  assign aligned_data[2] = ag_data_q[191:128];
  assign aligned_data[3] = ag_data_q[255:192];

  // write tags
  // Packed, so that a register check pairing flops with RTL bits by name reads element i as bit i
  // (Telesto-WAU design review, DR-27); the elements are the same registers as before
  logic [TAG_DELAY:0] tag_valid_q;
  logic [2:0]         tag_level_q [TAG_DELAY+1];
  logic [1:0]         tag_lane_q [TAG_DELAY+1];

  for (genvar i = 1; i <= TAG_DELAY; i++) begin : gen_tag
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        tag_valid_q[i] <= 1'b0;
      end else begin
        tag_valid_q[i] <= tag_valid_q[i-1];
      end
    end

    always_ff @(posedge clk) begin
      tag_level_q[i] <= tag_level_q[i-1];
      tag_lane_q[i]  <= tag_lane_q[i-1];
    end
  end

  // arrival register
  logic        arr_valid_q;
  logic [2:0]  arr_level_q;
  logic [1:0]  arr_lane_q;
  logic [63:0] arr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      arr_valid_q <= 1'b0;
    end else begin
      arr_valid_q <= tag_valid_q[TAG_DELAY] & aligned_valid[tag_lane_q[TAG_DELAY]];
    end
  end

  always_ff @(posedge clk) begin
    arr_level_q <= tag_level_q[TAG_DELAY];
    arr_lane_q  <= tag_lane_q[TAG_DELAY];
    arr_data_q  <= aligned_data[tag_lane_q[TAG_DELAY]];
  end

  // Level 5 aggregates come back from the root write and are dropped.
  logic arr_used;
  logic completion;
  logic lane_store;

  assign arr_used   = arr_valid_q & (arr_level_q != 3'd5);
  assign completion = arr_used & (arr_lane_q == 2'd3);
  assign lane_store = arr_used & (arr_lane_q != 2'd3);

  // partial parent words, index p holds level p+1
  logic [63:0] partial_data [5][3];
  logic        partial_valid_q [5][3];
  logic [2:0]  level_valid [5];
  logic [4:0]  level_issue;

  for (genvar p = 0; p < 5; p++) begin : gen_level
    for (genvar j = 0; j < 3; j++) begin : gen_lane
      logic        store;
      logic        lane_clk;
      logic [63:0] lane_q;

      assign store = lane_store & (arr_level_q == 3'(p)) & (arr_lane_q == 2'(j));

      wau_clock_gate u_gate (
        .clk       (clk),
        .enable    (store),
        .rst_n     (rst_local_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= arr_data_q;
      end

      assign partial_data[p][j] = lane_q;

      always_ff @(posedge clk) begin
        if (!rst_local_n) begin
          partial_valid_q[p][j] <= 1'b0;
        end else if (store) begin
          partial_valid_q[p][j] <= 1'b1;
        end else if (level_issue[p]) begin
          partial_valid_q[p][j] <= 1'b0;
        end
      end
    end

    assign level_valid[p] = {partial_valid_q[p][2], partial_valid_q[p][1], partial_valid_q[p][0]};
  end

  // outstanding aggregates per level
  logic [3:0] outstanding_q [5];
  logic       wr_load;
  logic [2:0] issue_level;
  logic       root_issue;

  assign root_issue = wr_load & (issue_level == 3'd5);

  for (genvar l = 0; l < 5; l++) begin : gen_count
    logic count_up;
    logic count_down;

    assign count_up   = wr_load & (issue_level == 3'(l));
    assign count_down = arr_valid_q & (arr_level_q == 3'(l));

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        outstanding_q[l] <= '0;
      end else if (count_up != count_down) begin
        outstanding_q[l] <= count_up ? outstanding_q[l] + 4'd1 : outstanding_q[l] - 4'd1;
      end
    end

    // Each check waits two edges, so a random start state before the first reset is never judged.
    a_no_underflow: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
      1'b1 ##2 ((((count_down && (count_up == 1'b0))) == 1'b0) || (outstanding_q[l] != 4'd0)));
  end

  // closing at the end of the partition
  // A level is closed only once no aggregate of the level below is on its way, or a late child
  // (the last leaf of N = 16k+1 rows, say) would miss its parent. Level selects are one-hot,
  // bit p for level p+1, so that every select below is a plain AND-OR.
  logic       closing_q;
  logic [4:0] close_select_q;
  logic [4:0] drained;
  logic [4:0] holding;
  logic       close_ready;
  logic       close_issue;

  for (genvar p = 0; p < 5; p++) begin : gen_level_state
    assign drained[p] = (outstanding_q[p] == 4'd0);
    assign holding[p] = |level_valid[p];
  end

  assign close_ready = closing_q & ~completion & (|(close_select_q & drained));
  assign close_issue = close_ready & (|(close_select_q & holding));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      closing_q      <= 1'b0;
      close_select_q <= 5'b00001;
    end else if (leaf_take && leaf_last) begin
      closing_q      <= 1'b1;
      close_select_q <= 5'b00001;
    end else if (root_issue) begin
      closing_q      <= 1'b0;
    end else if (close_ready) begin
      if (close_select_q[4]) begin
        closing_q <= 1'b0;
      end else begin
        close_select_q <= close_select_q << 1;
      end
    end
  end

  // parent group counters and addresses
  // Levels 1 to 4 have 256, 64, 16 and 4 groups; level 5 has only the root.
  logic [7:0] group1_q;
  logic [5:0] group2_q;
  logic [3:0] group3_q;
  logic [1:0] group4_q;
  logic [1:0] parent_bank [5];
  logic [8:0] parent_addr [5];

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      group1_q <= '0;
      group2_q <= '0;
      group3_q <= '0;
      group4_q <= '0;
    end else if (root_issue) begin
      group1_q <= '0;
      group2_q <= '0;
      group3_q <= '0;
      group4_q <= '0;
    end else begin
      group1_q <= group1_q + 8'(level_issue[0]);
      group2_q <= group2_q + 6'(level_issue[1]);
      group3_q <= group3_q + 4'(level_issue[2]);
      group4_q <= group4_q + 2'(level_issue[3]);
    end
  end

  assign parent_bank[0] = group1_q[1:0];
  assign parent_bank[1] = group2_q[1:0];
  assign parent_bank[2] = group3_q[1:0];
  assign parent_bank[3] = group4_q;
  assign parent_bank[4] = 2'd0;
  assign parent_addr[0] = LEVEL_BASE[1] + {3'd0, group1_q[7:2]};
  assign parent_addr[1] = LEVEL_BASE[2] + {5'd0, group2_q[5:2]};
  assign parent_addr[2] = LEVEL_BASE[3] + {7'd0, group3_q[3:2]};
  assign parent_addr[3] = LEVEL_BASE[4];
  assign parent_addr[4] = LEVEL_BASE[5];

  // write bus selection: completed parent, then closing word, then leaf
  logic         issue_parent;
  logic [4:0]   arrival_select;
  logic [4:0]   parent_select;
  logic [63:0]  fill;
  logic [255:0] parent_word;
  logic [1:0]   parent_bank_sel;
  logic [8:0]   parent_addr_sel;
  logic [2:0]   parent_level;

  for (genvar p = 0; p < 5; p++) begin : gen_arrival_select
    assign arrival_select[p] = (arr_level_q == 3'(p));
  end

  assign issue_parent  = completion | close_issue;
  assign parent_select = completion ? arrival_select : close_select_q;
  assign level_issue   = issue_parent ? parent_select : 5'b00000;
  assign leaf_take     = leaf_valid & ~issue_parent;
  assign wr_load       = issue_parent | leaf_take;
  assign issue_level   = issue_parent ? parent_level : 3'd0;
  assign fill          = identity(op);

  always_comb begin
    parent_word[255:0] = '0;
    parent_bank_sel    = '0;
    parent_addr_sel    = '0;
    parent_level       = '0;
    for (int p = 0; p < 5; p++) begin
      if (parent_select[p]) begin
        for (int j = 0; j < 3; j++) begin
          parent_word[64*j +: 64] = parent_word[64*j +: 64] | (partial_valid_q[p][j] ? partial_data[p][j] : fill);
        end
        parent_bank_sel = parent_bank_sel | parent_bank[p];
        parent_addr_sel = parent_addr_sel | parent_addr[p];
        parent_level    = parent_level | 3'(p + 1);
      end
    end
    parent_word[255:192] = completion ? arr_data_q : fill;
  end

  // write bus register
  logic [2:0] wr_level_q;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wr_valid       <= '0;
      build_complete <= 1'b0;
    end else begin
      wr_valid       <= wr_load ? (4'b0001 << (issue_parent ? parent_bank_sel : leaf_group[1:0])) : 4'b0000;
      build_complete <= root_issue;
    end
  end

  // The write bus data sits behind a clock gate on its load. The load stays on the data too,
  // so the bus holds as before while the gate is forced open in reset or scan shift.
  logic wr_clk;

  wau_clock_gate u_wr_gate (
    .clk       (clk),
    .enable    (wr_load),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_load) begin
      wr_addr    <= issue_parent ? parent_addr_sel : {1'b0, leaf_group[9:2]};
      wr_data    <= issue_parent ? parent_word : leaf_data;
      wr_level_q <= issue_level;
    end
  end

  assign tag_valid_q[0] = |wr_valid;
  assign tag_level_q[0] = wr_level_q;
  assign tag_lane_q[0]  = {wr_valid[3] | wr_valid[2], wr_valid[3] | wr_valid[1]};

  // checks
  a_tag_for_aggregate: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((|aligned_valid) == 1'b0) || (tag_valid_q[TAG_DELAY] && aligned_valid == (4'b0001 << tag_lane_q[TAG_DELAY]))));

  a_aggregate_for_tag: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((tag_valid_q[TAG_DELAY]) == 1'b0) || (aligned_valid[tag_lane_q[TAG_DELAY]])));

  a_parent_has_child: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((issue_parent) == 1'b0) || (completion || |(close_select_q & holding))));

  a_root_not_empty: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 ((((close_ready && close_select_q[4])) == 1'b0) || (holding[4])));

  a_completion_full: assert property (@(posedge clk) disable iff (rst_local_n !== 1'b1)
    1'b1 ##2 (((completion) == 1'b0) || (|(arrival_select & {&level_valid[4], &level_valid[3], &level_valid[2],
                                       &level_valid[1], &level_valid[0]}))));

endmodule
