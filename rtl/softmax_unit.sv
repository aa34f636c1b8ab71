module softmax_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] score,
  input  logic        score_valid,
  input  logic        score_first,
  input  logic        score_last,
  input  logic [24:0] score_distance,
  input  logic [3:0]  score_shift,
  output logic [15:0] p,
  output logic [5:0]  shift,
  output logic        p_valid,
  output logic        p_first,
  output logic        p_last,
  output logic        row_valid,
  output logic [31:0] row_max,
  output logic [39:0] row_sum
);

  localparam logic [31:0] INT32_MIN = 32'h8000_0000;

  // bias of the next key
  logic        expect_first;
  logic [24:0] distance;
  logic [3:0]  row_shift;
  logic [24:0] source_distance;
  logic [3:0]  source_shift;
  logic [4:0]  distance_zeros;
  logic        distance_zero;
  logic [23:0] distance_normal;
  logic        normal_masked;
  logic        normal_zero;
  logic [4:0]  normal_zeros;
  logic [3:0]  normal_shift;
  logic [22:0] normal_fraction;
  logic [31:0] bias;
  logic        bias_masked;

  // key flags by stage, cycles 15 to 21
  logic [6:0]  stage_valid;
  logic [6:0]  stage_first;
  logic [6:0]  stage_last;
  logic [4:0]  stage_masked;

  // cycles 14 to 17
  logic        sum_negative;
  logic        sum_zero;
  logic [7:0]  sum_exponent;
  logic [23:0] sum_significand;
  logic        sum_round_up;
  logic        x1_negative;
  logic        x1_zero;
  logic [7:0]  x1_exponent;
  logic [23:0] x1_significand;
  logic        x1_round_up;
  logic        product_negative;
  logic [7:0]  product_exponent;
  logic [24:0] product_significand;
  logic        x_negative;
  logic [24:0] x_significand;
  logic [5:0]  x_offset;

  // cycle 18
  logic [42:0] fixed_point;
  logic        fixed_lost;
  logic [26:0] integer_part;
  logic [15:0] fraction;
  logic        fraction_up;
  logic [27:0] ceiling;
  logic [15:0] below_ceiling;

  // cycle 19
  logic [32:0] ceiling_wide;
  logic [32:0] max_wide;
  logic [32:0] ceiling_minus_max;
  logic [32:0] max_minus_ceiling;
  logic        new_max;
  logic        counted;
  logic [5:0]  increase_raw;
  logic [4:0]  drop_raw;
  logic [31:0] running_max;
  logic [31:0] final_max;
  logic [5:0]  increase;
  logic [4:0]  drop;
  logic [15:0] table_upper;
  logic [8:0]  table_step;
  logic [9:0]  step_fraction;
  logic [25:0] term [12];
  logic [25:0] level_1 [8];
  logic [25:0] level_2 [6];
  logic [25:0] interpolation [4];

  // cycle 20
  logic [25:0] finish_sum_1;
  logic [25:0] finish_carry_1;
  logic [25:0] finish_sum_2;
  logic [25:0] finish_carry_2;
  logic [25:0] interpolated;
  logic [15:0] exponential;
  logic [15:0] probability;
  logic [5:0]  probability_shift;

  // cycles 21 and 22
  logic [1:0]  hold;
  logic        fresh;
  logic [39:0] running_sum;
  logic [39:0] next_sum;
  logic [6:0]  row_delay;

  function automatic logic [25:0] carry_save_sum(logic [25:0] x, logic [25:0] y, logic [25:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [25:0] carry_save_carry(logic [25:0] x, logic [25:0] y, logic [25:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Distance and bias are worked out over two cycles ahead of the next key,
  // which comes four cycles or more after the last. After a row's last key the
  // next key is the first of a row, whose fields score_reduce already holds
  // steady, so no mux is needed in front of the adder.
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_first <= 1'b1;
    end else if (score_valid) begin
      expect_first <= score_last;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      distance <= (score_first ? score_distance : distance) - 25'd1;
    end
    if (score_valid && score_first) begin
      row_shift <= score_shift;
    end
  end

  assign source_distance = expect_first ? score_distance : distance;
  assign source_shift = expect_first ? score_shift : row_shift;

  leading_zeros #(
    .WIDTH(24),
    .LEVELS(5)
  ) u_distance_zeros (
    .value(source_distance[23:0]),
    .count(distance_zeros),
    .zero(distance_zero)
  );

  assign distance_normal = source_distance[23:0] << distance_zeros;

  always_ff @(posedge clk) begin
    normal_masked <= source_distance[24];
    normal_zero <= distance_zero;
    normal_zeros <= distance_zeros;
    normal_shift <= source_shift;
    normal_fraction <= distance_normal[22:0];
  end

  always_ff @(posedge clk) begin
    bias_masked <= normal_masked;
    if (normal_zero) begin
      bias <= 32'd0;
    end else begin
      bias <= {1'b1, 8'd150 - {3'd0, normal_zeros} - {4'd0, normal_shift}, normal_fraction};
    end
  end

  // key flags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], score_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[5:0], score_first};
    stage_last <= {stage_last[5:0], score_last};
    stage_masked <= {stage_masked[3:0], bias_masked};
  end

  // cycles 14 and 15: x1 = score + bias
  fp32_add u_add (
    .clk(clk),
    .a(score),
    .b(bias),
    .sum_negative(sum_negative),
    .sum_zero(sum_zero),
    .sum_exponent(sum_exponent),
    .sum_significand(sum_significand),
    .sum_round_up(sum_round_up)
  );

  always_ff @(posedge clk) begin
    x1_negative <= sum_negative;
    x1_zero <= sum_zero;
    x1_exponent <= sum_exponent;
    x1_significand <= sum_significand;
    x1_round_up <= sum_round_up;
  end

  // cycles 16 and 17: x = x1 * log2(e)
  fp32_mul_log2e u_scale (
    .clk(clk),
    .operand_negative(x1_negative),
    .operand_zero(x1_zero),
    .operand_exponent(x1_exponent),
    .operand_significand(x1_significand),
    .operand_round_up(x1_round_up),
    .product_negative(product_negative),
    .product_exponent(product_exponent),
    .product_significand(product_significand)
  );

  // |x| * 2^16 = significand >> (152 - exponent); 63 stands for every offset that clears it
  always_ff @(posedge clk) begin
    x_negative <= product_negative;
    x_significand <= product_significand;
    if (product_exponent <= 8'd89) begin
      x_offset <= 6'd63;
    end else begin
      x_offset <= 6'(8'd152 - product_exponent);
    end
  end

  // cycle 18: c = ceil(x) and g = c * 2^16 - ceil(x * 2^16)
  assign fixed_point = {x_significand, 18'd0} >> x_offset;
  assign fixed_lost = |({x_significand, 18'd0} & ~({43{1'b1}} << x_offset));
  assign integer_part = fixed_point[42:16];
  assign fraction = fixed_point[15:0];
  assign fraction_up = (|fraction) | fixed_lost;

  always_ff @(posedge clk) begin
    if (x_negative) begin
      ceiling <= -{1'b0, integer_part};
      below_ceiling <= fraction;
    end else begin
      ceiling <= {1'b0, integer_part} + {27'd0, fraction_up};
      below_ceiling <= ~fraction + {15'd0, ~fixed_lost};
    end
  end

  // cycle 19: running max, shift amounts, table lookup
  assign ceiling_wide = {{5{ceiling[27]}}, ceiling};
  assign max_wide = {running_max[31], running_max};
  assign ceiling_minus_max = ceiling_wide - max_wide;
  assign max_minus_ceiling = max_wide - ceiling_wide;
  assign new_max = max_minus_ceiling[32];
  assign counted = stage_valid[4] & ~stage_masked[4];
  assign increase_raw = (|ceiling_minus_max[32:6]) ? 6'd63 : ceiling_minus_max[5:0];
  assign drop_raw = (|max_minus_ceiling[32:4]) ? 5'd16 : {1'b0, max_minus_ceiling[3:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      running_max <= INT32_MIN;
    end else if (stage_valid[4] && stage_last[4]) begin
      running_max <= INT32_MIN;
    end else if (counted && new_max) begin
      running_max <= {{4{ceiling[27]}}, ceiling};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_last[4]) begin
      final_max <= (counted && new_max) ? {{4{ceiling[27]}}, ceiling} : running_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!counted) begin
      increase <= 6'd0;
      drop <= 5'd16;
    end else if (new_max) begin
      increase <= increase_raw;
      drop <= 5'd0;
    end else begin
      increase <= 6'd0;
      drop <= drop_raw;
    end
  end

  exp2_table u_table (
    .index(below_ceiling[15:10]),
    .upper(table_upper),
    .step(table_step)
  );

  // e2 = T[i] - ((T[i] - T[i+1]) * t >> 10) is summed as
  // (T[i] * 2^10 + 1023 - product) >> 10, each partial product negated as ~pp + 1.
  assign step_fraction = below_ceiling[9:0];
  assign term[0] = {table_upper, 10'h3FF};
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_partial
    assign term[bit_index+1] = ~(step_fraction[bit_index] ? 26'(table_step) << bit_index : 26'd0);
  end
  assign term[11] = 26'd10;

  for (genvar triple = 0; triple < 4; triple++) begin : g_level_1
    assign level_1[2*triple] = carry_save_sum(term[3*triple], term[3*triple+1], term[3*triple+2]);
    assign level_1[2*triple+1] = carry_save_carry(term[3*triple], term[3*triple+1], term[3*triple+2]);
  end

  for (genvar triple = 0; triple < 2; triple++) begin : g_level_2
    assign level_2[2*triple] = carry_save_sum(level_1[3*triple], level_1[3*triple+1], level_1[3*triple+2]);
    assign level_2[2*triple+1] = carry_save_carry(level_1[3*triple], level_1[3*triple+1], level_1[3*triple+2]);
  end

  assign level_2[4] = level_1[6];
  assign level_2[5] = level_1[7];

  always_ff @(posedge clk) begin
    interpolation[0] <= carry_save_sum(level_2[0], level_2[1], level_2[2]);
    interpolation[1] <= carry_save_carry(level_2[0], level_2[1], level_2[2]);
    interpolation[2] <= carry_save_sum(level_2[3], level_2[4], level_2[5]);
    interpolation[3] <= carry_save_carry(level_2[3], level_2[4], level_2[5]);
  end

  // cycle 20: p = e2 >> n
  assign finish_sum_1 = carry_save_sum(interpolation[0], interpolation[1], interpolation[2]);
  assign finish_carry_1 = carry_save_carry(interpolation[0], interpolation[1], interpolation[2]);
  assign finish_sum_2 = carry_save_sum(finish_sum_1, finish_carry_1, interpolation[3]);
  assign finish_carry_2 = carry_save_carry(finish_sum_1, finish_carry_1, interpolation[3]);
  assign interpolated = finish_sum_2 + finish_carry_2;
  assign exponential = interpolated[25:10];

  always_ff @(posedge clk) begin
    probability <= drop[4] ? 16'd0 : exponential >> drop[3:0];
    probability_shift <= increase;
  end

  // cycle 21: output registers, held for the four cycles of the key
  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
      hold <= 2'd0;
      fresh <= 1'b0;
    end else begin
      fresh <= stage_valid[6];
      if (stage_valid[6]) begin
        p_valid <= 1'b1;
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end else begin
        p_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      p <= probability;
      shift <= probability_shift;
      p_first <= stage_first[6];
      p_last <= stage_last[6];
    end
  end

  // cycle 22: running sum, units of 2^-32
  assign next_sum = (p_first ? 40'd0 : running_sum >> shift) + {7'd0, p, 17'd0};

  always_ff @(posedge clk) begin
    if (fresh) begin
      running_sum <= next_sum;
    end
    if (fresh && p_last) begin
      row_sum <= next_sum;
      row_max <= final_max;
    end
  end

  // The drain banks of the PV lanes are complete in cycle 29 of the last key,
  // so the row is announced then and partial_out may read them at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_delay <= '0;
    end else begin
      row_delay <= {row_delay[5:0], fresh & p_last};
    end
  end

  assign row_valid = row_delay[6];

  // a key is the first of a row exactly when the previous one was the last
  property first_after_last;
    @(posedge clk) disable iff (rst) score_valid |-> score_first == expect_first;
  endproperty

  assert property (first_after_last);

endmodule
