module pv_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  v_data,
  input  logic [15:0] p,
  input  logic [5:0]  shift,
  input  logic        p_valid,
  input  logic        p_first,
  input  logic        p_last,
  input  logic [1:0]  drain_select,
  output logic [39:0] drain_data
);

  // cycle 22: operand registers
  logic [7:0]   v_operand;
  logic [15:0]  p_operand;
  logic [5:0]   shift_operand;
  logic         key_valid;
  logic         key_first;
  logic         key_last;
  logic [1:0]   rank;

  // cycle 23 + rank: product
  logic         v_nan;
  logic [3:0]   v_exponent;
  logic [3:0]   v_significand;
  logic [3:0]   v_scale;
  logic [19:0]  scaled_p;
  logic [33:0]  product;
  logic         product_negative;
  logic         update_valid;
  logic         update_first;
  logic         update_last;
  logic [1:0]   update_rank;
  logic [5:0]   update_shift;

  // cycle 24 + rank: accumulator update
  logic signed [39:0] oldest;
  logic signed [39:0] oldest_shifted;
  logic [39:0]  rescaled;
  logic [39:0]  addend;
  logic         carry_in;
  logic [39:0]  updated;
  logic         accumulator_clock;
  logic [159:0] accumulator;

  // drain
  logic         drain_load;
  logic         drain_clock;
  logic [159:0] drain;
  logic [1:0]   drain_index;

  // p and the shift stay on the inputs for the four cycles of a key, one V rank
  // per cycle, so the rank is counted here from the start of the key.
  always_ff @(posedge clk) begin
    v_operand <= v_data;
    p_operand <= p;
    shift_operand <= shift;
    key_first <= p_first;
    key_last <= p_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      rank <= 2'd0;
    end else begin
      key_valid <= p_valid;
      rank <= key_valid ? rank + 2'd1 : 2'd0;
    end
  end

  // v in units of 2^-9, a NaN code as zero
  assign v_nan = v_operand[6:0] == 7'h7F;
  assign v_exponent = v_operand[6:3];
  assign v_significand = v_nan ? 4'd0 : {v_exponent != 4'd0, v_operand[2:0]};
  assign v_scale = (v_exponent == 4'd0) ? 4'd0 : v_exponent - 4'd1;
  assign scaled_p = p_operand * v_significand;

  always_ff @(posedge clk) begin
    product <= 34'(scaled_p) << v_scale;
    product_negative <= v_operand[7];
    update_first <= key_first;
    update_last <= key_last;
    update_rank <= rank;
    update_shift <= shift_operand;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= key_valid;
    end
  end

  // acc' = (acc >>> k) + floor(p * v / 2). A negative product enters as the
  // complement of its half, with a carry in when its last bit is zero.
  assign oldest = accumulator[159:120];
  assign oldest_shifted = oldest >>> update_shift;
  assign rescaled = update_first ? 40'd0 : oldest_shifted;
  assign addend = {40{product_negative}} ^ {7'd0, product[33:1]};
  assign carry_in = product_negative & ~product[0];
  assign updated = rescaled + addend + {39'd0, carry_in};

  // The four accumulators rotate once per rank, so the entry of the current
  // rank is always the oldest one, and they stand still between keys.
  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(update_valid | rst),
    .test_enable(scan_en),
    .gated_clk(accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= {accumulator[119:0], updated};
  end

  // After the last key's rank 3 the ranks stand in reverse order in the
  // rotation, and the bank takes them in rank order.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_load <= 1'b0;
    end else begin
      drain_load <= update_valid & update_last & (update_rank == 2'd3);
    end
  end

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_load | rst),
    .test_enable(scan_en),
    .gated_clk(drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain <= {accumulator[39:0], accumulator[79:40], accumulator[119:80], accumulator[159:120]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_index <= 2'd0;
    end else begin
      drain_index <= drain_select;
    end
  end

  always_ff @(posedge clk) begin
    drain_data <= drain[40*drain_index +: 40];
  end

endmodule
