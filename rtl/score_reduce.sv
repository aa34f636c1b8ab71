module score_reduce #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                issue_valid,
  input  logic [1:0]          issue_rank,
  input  logic                issue_first,
  input  logic                issue_last,
  input  logic [24:0]         issue_distance,
  input  logic [3:0]          issue_shift,
  input  logic [39*LANES-1:0] lane_sum,
  output logic [31:0]         score,
  output logic                score_valid,
  output logic                score_first,
  output logic                score_last,
  output logic [24:0]         score_distance,
  output logic [3:0]          score_shift
);

  localparam int GROUPS = 4;
  localparam int KEY_DELAY = 15;

  logic [43:0]          offset_sum [LANES];
  logic [43:0]          group_sum [GROUPS];
  logic [43:0]          group_carry [GROUPS];
  logic [43:0]          half_sum [2];
  logic [43:0]          half_carry [2];
  logic [43:0]          total_sum;
  logic [43:0]          total_carry;
  logic [43:0]          flipped_carry;
  logic [43:0]          positive;
  logic [43:0]          negated;
  logic [42:0]          magnitude;
  logic                 negative;
  logic [31:0]          rounded;
  logic                 key_start;
  logic [KEY_DELAY-1:0] key_valid;
  logic [KEY_DELAY-1:0] key_first;
  logic [KEY_DELAY-1:0] key_last;

  if (LANES != 32) begin : g_lanes_check
    $fatal(1, "score_reduce is built for LANES = 32 only");
  end

  function automatic logic [43:0] carry_save_sum(logic [43:0] x, logic [43:0] y, logic [43:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [43:0] carry_save_carry(logic [43:0] x, logic [43:0] y, logic [43:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Inverting the sign bit adds 2^38 to each lane sum, so no sign extension
  // enters the tree. The 32 offsets add up to 2^43, removed at the root.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
    assign offset_sum[lane] = 44'({~lane_sum[39*lane+38], lane_sum[39*lane +: 38]});
  end

  // cycle 8: eight lanes to two rows in each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [43:0] sum_1a;
    logic [43:0] carry_1a;
    logic [43:0] sum_1b;
    logic [43:0] carry_1b;
    logic [43:0] sum_2a;
    logic [43:0] carry_2a;
    logic [43:0] sum_2b;
    logic [43:0] carry_2b;
    logic [43:0] sum_3;
    logic [43:0] carry_3;

    assign sum_1a = carry_save_sum(offset_sum[8*group], offset_sum[8*group+1], offset_sum[8*group+2]);
    assign carry_1a = carry_save_carry(offset_sum[8*group], offset_sum[8*group+1], offset_sum[8*group+2]);
    assign sum_1b = carry_save_sum(offset_sum[8*group+3], offset_sum[8*group+4], offset_sum[8*group+5]);
    assign carry_1b = carry_save_carry(offset_sum[8*group+3], offset_sum[8*group+4], offset_sum[8*group+5]);
    assign sum_2a = carry_save_sum(sum_1a, carry_1a, sum_1b);
    assign carry_2a = carry_save_carry(sum_1a, carry_1a, sum_1b);
    assign sum_2b = carry_save_sum(carry_1b, offset_sum[8*group+6], offset_sum[8*group+7]);
    assign carry_2b = carry_save_carry(carry_1b, offset_sum[8*group+6], offset_sum[8*group+7]);
    assign sum_3 = carry_save_sum(sum_2a, carry_2a, sum_2b);
    assign carry_3 = carry_save_carry(sum_2a, carry_2a, sum_2b);

    always_ff @(posedge clk) begin
      group_sum[group] <= carry_save_sum(sum_3, carry_3, carry_2b);
      group_carry[group] <= carry_save_carry(sum_3, carry_3, carry_2b);
    end
  end

  // cycle 9: two groups to two rows in each half of the array
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [43:0] sum_1;
    logic [43:0] carry_1;

    assign sum_1 = carry_save_sum(group_sum[2*half], group_carry[2*half], group_sum[2*half+1]);
    assign carry_1 = carry_save_carry(group_sum[2*half], group_carry[2*half], group_sum[2*half+1]);

    always_ff @(posedge clk) begin
      half_sum[half] <= carry_save_sum(sum_1, carry_1, group_carry[2*half+1]);
      half_carry[half] <= carry_save_carry(sum_1, carry_1, group_carry[2*half+1]);
    end
  end

  // cycle 10: the halves join at the centre
  logic [43:0] join_sum;
  logic [43:0] join_carry;

  assign join_sum = carry_save_sum(half_sum[0], half_carry[0], half_sum[1]);
  assign join_carry = carry_save_carry(half_sum[0], half_carry[0], half_sum[1]);

  always_ff @(posedge clk) begin
    total_sum <= carry_save_sum(join_sum, join_carry, half_carry[1]);
    total_carry <= carry_save_carry(join_sum, join_carry, half_carry[1]);
  end

  // cycle 11: exact score and its magnitude, both signs added at once
  assign flipped_carry = total_carry ^ (44'd1 << 43);
  assign positive = total_sum + flipped_carry;
  assign negated = ~total_sum + ~flipped_carry + 44'd2;

  always_ff @(posedge clk) begin
    negative <= positive[43];
    magnitude <= positive[43] ? negated[42:0] : positive[42:0];
  end

  // cycles 12 and 13: conversion to FP32, units of 2^-18
  int_to_fp32 #(
    .WIDTH(43),
    .LEVELS(6),
    .UNIT_EXPONENT(109)
  ) u_convert (
    .clk(clk),
    .magnitude(magnitude),
    .negative(negative),
    .result(rounded)
  );

  always_ff @(posedge clk) begin
    score <= rounded;
  end

  // key flags, from the issue of rank 0 to the score
  assign key_start = issue_valid & (issue_rank == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= '0;
    end else begin
      key_valid <= {key_valid[KEY_DELAY-2:0], key_start};
    end
  end

  always_ff @(posedge clk) begin
    key_first <= {key_first[KEY_DELAY-2:0], issue_first};
    key_last <= {key_last[KEY_DELAY-2:0], issue_last};
  end

  assign score_valid = key_valid[KEY_DELAY-1];
  assign score_first = key_first[KEY_DELAY-1];
  assign score_last = key_last[KEY_DELAY-1];

  // row fields, held from the first issue of a row until the next row's
  always_ff @(posedge clk) begin
    if (key_start && issue_first) begin
      score_distance <= issue_distance;
      score_shift <= issue_shift;
    end
  end

  // ranks of a key are issued in order in consecutive cycles
  property rank_order;
    @(posedge clk) disable iff (rst) issue_valid && issue_rank != 2'd0 |-> $past(issue_valid) && issue_rank == $past(issue_rank) + 2'd1;
  endproperty

  assert property (rank_order);

endmodule
