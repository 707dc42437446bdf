// Banks and stations around the issue unit, with one reset at the start
module issue_env #(
  parameter int NEAR_TRIP = 7,
  parameter int FAR_TRIP  = 9
) (
  input logic             clk,
  input logic [3:0]       push_first,
  input logic [3:0]       push_second,
  input logic [3:0][8:0]  first_addr,
  input logic [3:0][3:0]  first_mask,
  input logic [3:0][8:0]  second_addr,
  input logic [3:0][3:0]  second_mask,
  input logic [3:0]       push_context,
  input logic [255:0]     rs_data,
  input logic             clear_round_trip
);

  localparam int DEPTH = ((NEAR_TRIP > FAR_TRIP) ? NEAR_TRIP : FAR_TRIP) - 1;

  logic rst_local_n = 1'b0;

  always @(posedge clk) rst_local_n <= 1'b1;

  logic [3:0]       room_one;
  logic [3:0]       room_two;
  logic [3:0]       rq_valid;
  logic [35:0]      rq_addr;
  logic [15:0]      rq_mask;
  logic [3:0]       rs_valid;
  logic [3:0]       response_valid;
  logic [3:0][3:0]  response_context;
  logic [3:0][63:0] response_data;
  logic [7:0]       round_trip;
  logic             idle;

  // split traffic
  // The split pushes a second read only beside a first, and only into the room that the issue
  // unit shows.
  always @* begin
    for (int bank = 0; bank < 4; bank++) begin
      assume (!push_second[bank] || push_first[bank]);
      assume (!push_first[bank] || room_one[bank]);
      assume (!push_second[bank] || room_two[bank]);
      if (!rst_local_n) assume (!push_first[bank]);
    end
  end

  // banks
  // Every read comes back exactly once, a fixed round trip after the request register shows it,
  // counted to the load of the response register (NEAR_TRIP for banks 0 and 1, FAR_TRIP for banks
  // 2 and 3).
  logic [3:0] in_flight [DEPTH];

  always @(posedge clk) begin
    if (!rst_local_n) begin
      for (int i = 0; i < DEPTH; i++) in_flight[i] <= 4'd0;
    end else begin
      in_flight[0] <= rq_valid;
      for (int i = 1; i < DEPTH; i++) in_flight[i] <= in_flight[i-1];
    end
  end

  assign rs_valid = {in_flight[FAR_TRIP-2][3:2], in_flight[NEAR_TRIP-2][1:0]};

  wau_issue #(.CONTEXT_BITS(4)) dut (
    .clk, .rst_local_n, .push_first, .push_second, .first_addr, .first_mask, .second_addr,
    .second_mask, .push_context, .room_one, .room_two, .rq_valid, .rq_addr, .rq_mask, .rs_valid,
    .rs_data, .response_valid, .response_context, .response_data, .clear_round_trip, .round_trip,
    .idle
  );

endmodule
