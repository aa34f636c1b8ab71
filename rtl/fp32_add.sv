module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  // The rounded sum is (significand + round_up) * 2^(exponent - 150). The
  // increment is left to the consumer, which folds it into its own adder tree.
  output logic        sum_negative,
  output logic        sum_zero,
  output logic [7:0]  sum_exponent,
  output logic [23:0] sum_significand,
  output logic        sum_round_up
);

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        subtract;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic        a_larger;

  logic [7:0]  far_exponent;
  logic [23:0] far_large;
  logic        far_negative;
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic        a_sticky;
  logic        b_sticky;

  logic [24:0] near_a_b;
  logic [24:0] near_b_a;
  logic [24:0] near_2a_b;
  logic [24:0] near_2b_a;
  logic        exponents_equal;
  logic        a_above;
  logic        b_above;
  logic [24:0] near_difference;
  logic        near_sign;
  logic [7:0]  near_base;

  logic        use_near;
  logic        stage_subtract;
  logic        large_negative;
  logic [7:0]  large_exponent;
  logic [23:0] large_significand;
  logic [26:0] aligned;
  logic [24:0] difference;
  logic        difference_negative;
  logic [7:0]  difference_exponent;

  logic [27:0] far_total;
  logic [23:0] far_significand;
  logic        far_guard;
  logic        far_sticky;
  logic [7:0]  far_result_exponent;
  logic        far_round_up;
  logic        far_zero;

  logic [4:0]  near_zeros;
  logic        near_zero;
  logic [24:0] near_normal;
  logic [7:0]  near_result_exponent;

  // operands, normal or zero
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = {a_exponent != 8'd0, a[22:0]};
  assign b_significand = {b_exponent != 8'd0, b[22:0]};
  assign subtract = a[31] ^ b[31];
  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_larger = ~a_minus_b[8];

  // far path: both operands aligned at once, the smaller one taken after
  assign far_exponent = a_larger ? a_exponent : b_exponent;
  assign far_large = a_larger ? a_significand : b_significand;
  assign far_negative = a_larger ? a[31] : b[31];
  assign a_shifted = (|b_minus_a[7:5]) ? 27'd0 : {a_significand, 3'b000} >> b_minus_a[4:0];
  assign b_shifted = (|a_minus_b[7:5]) ? 27'd0 : {b_significand, 3'b000} >> a_minus_b[4:0];
  assign a_sticky = (|b_minus_a[7:5]) ? (|a_significand) : |({a_significand, 3'b000} & ~({27{1'b1}} << b_minus_a[4:0]));
  assign b_sticky = (|a_minus_b[7:5]) ? (|b_significand) : |({b_significand, 3'b000} & ~({27{1'b1}} << a_minus_b[4:0]));

  // near path: subtraction with exponents at most one apart, exact
  assign near_a_b = {1'b0, a_significand} - {1'b0, b_significand};
  assign near_b_a = {1'b0, b_significand} - {1'b0, a_significand};
  assign near_2a_b = {a_significand, 1'b0} - {1'b0, b_significand};
  assign near_2b_a = {b_significand, 1'b0} - {1'b0, a_significand};
  assign exponents_equal = a_minus_b == 9'd0;
  assign a_above = a_minus_b == 9'd1;
  assign b_above = b_minus_a == 9'd1;

  always_comb begin
    if (a_above) begin
      near_difference = near_2a_b;
      near_sign = a[31];
      near_base = b_exponent;
    end else if (b_above) begin
      near_difference = near_2b_a;
      near_sign = b[31];
      near_base = a_exponent;
    end else if (near_a_b[24]) begin
      near_difference = near_b_a;
      near_sign = b[31];
      near_base = a_exponent;
    end else begin
      near_difference = near_a_b;
      near_sign = a[31];
      near_base = a_exponent;
    end
  end

  always_ff @(posedge clk) begin
    use_near <= subtract & (exponents_equal | a_above | b_above);
    stage_subtract <= subtract;
    large_negative <= far_negative;
    large_exponent <= far_exponent;
    large_significand <= far_large;
    if (a_larger) begin
      aligned <= {b_shifted[26:1], b_shifted[0] | b_sticky};
    end else begin
      aligned <= {a_shifted[26:1], a_shifted[0] | a_sticky};
    end
    difference <= near_difference;
    difference_negative <= near_sign;
    difference_exponent <= near_base;
  end

  // far result needs a normalization of one place at most
  assign far_total = stage_subtract ? {1'b0, large_significand, 3'b000} - {1'b0, aligned} : {1'b0, large_significand, 3'b000} + {1'b0, aligned};

  always_comb begin
    if (far_total[27]) begin
      far_significand = far_total[27:4];
      far_guard = far_total[3];
      far_sticky = |far_total[2:0];
      far_result_exponent = large_exponent + 8'd1;
    end else if (far_total[26]) begin
      far_significand = far_total[26:3];
      far_guard = far_total[2];
      far_sticky = |far_total[1:0];
      far_result_exponent = large_exponent;
    end else begin
      far_significand = far_total[25:2];
      far_guard = far_total[1];
      far_sticky = far_total[0];
      far_result_exponent = large_exponent - 8'd1;
    end
  end

  assign far_round_up = far_guard & (far_sticky | far_significand[0]);
  assign far_zero = large_significand == 24'd0;

  // near result: any cancellation, a guard bit alone below the significand
  leading_zeros #(
    .WIDTH(25),
    .LEVELS(5)
  ) u_near_zeros (
    .value(difference),
    .count(near_zeros),
    .zero(near_zero)
  );

  assign near_normal = difference << near_zeros;
  assign near_result_exponent = difference_exponent + 8'd1 - {3'b000, near_zeros};

  always_comb begin
    if (use_near) begin
      sum_zero = near_zero;
      sum_negative = difference_negative & ~near_zero;
      sum_exponent = near_result_exponent;
      sum_significand = near_normal[24:1];
      sum_round_up = near_normal[0] & near_normal[1];
    end else begin
      sum_zero = far_zero;
      sum_negative = large_negative & ~far_zero;
      sum_exponent = far_result_exponent;
      sum_significand = far_significand;
      sum_round_up = far_round_up;
    end
  end

endmodule
