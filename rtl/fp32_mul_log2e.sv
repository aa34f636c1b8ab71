module fp32_mul_log2e (
  input  logic        clk,
  input  logic        operand_negative,
  input  logic        operand_zero,
  input  logic [7:0]  operand_exponent,
  input  logic [23:0] operand_significand,
  input  logic        operand_round_up,
  // The product is significand * 2^(exponent - 150), zero for a zero operand.
  // The significand reaches 2^24 when the rounding carries out, and is left so.
  output logic        product_negative,
  output logic [7:0]  product_exponent,
  output logic [24:0] product_significand
);

  localparam logic [23:0] LOG2E = 24'hB8AA3B;
  localparam logic [23:0] UPPER_THRESHOLD = 24'hB17219;

  // Each negative term -t*2^k enters as (~t)*2^k, whose error 2^k - 2^(k+24)
  // is added back here together with the half unit of rounding.
  localparam logic [63:0] CORRECTION = (64'd1 << 22) + (64'd1 << 19) + (64'd1 << 2) + 64'd1 - (64'd1 << 46) - (64'd1 << 43) - (64'd1 << 26) - (64'd1 << 24);
  localparam logic [48:0] CONSTANT_UPPER = 49'(CORRECTION + (64'd1 << 23));
  localparam logic [48:0] CONSTANT_LOWER = 49'(CORRECTION + (64'd1 << 22));

  logic [23:0] term;
  logic [23:0] inverse;
  logic        upper;
  logic [48:0] plus_24;
  logic [48:0] minus_22;
  logic [48:0] minus_19;
  logic [48:0] plus_15;
  logic [48:0] plus_13;
  logic [48:0] plus_11;
  logic [48:0] plus_9;
  logic [48:0] plus_6;
  logic [48:0] minus_2;
  logic [48:0] minus_0;
  logic [48:0] round_term;
  logic [48:0] constant_term;
  logic [48:0] sum_1a;
  logic [48:0] carry_1a;
  logic [48:0] sum_1b;
  logic [48:0] carry_1b;
  logic [48:0] sum_1c;
  logic [48:0] carry_1c;
  logic [48:0] sum_2a;
  logic [48:0] carry_2a;
  logic [48:0] sum_2b;
  logic [48:0] carry_2b;
  logic [48:0] sum_2c;
  logic [48:0] carry_2c;
  logic [48:0] sum_3a;
  logic [48:0] carry_3a;
  logic [48:0] sum_3b;
  logic [48:0] carry_3b;
  logic [48:0] sum_4;
  logic [48:0] carry_4;

  logic [48:0] partial_sum;
  logic [48:0] partial_carry;
  logic        stage_upper;
  logic        stage_negative;
  logic        stage_zero;
  logic [7:0]  stage_exponent;
  logic [48:0] total;
  logic [24:0] kept;

  function automatic logic [48:0] carry_save_sum(logic [48:0] x, logic [48:0] y, logic [48:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [48:0] carry_save_carry(logic [48:0] x, logic [48:0] y, logic [48:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // The product of (significand + round_up) and log2(e) has its leading one at
  // bit 47 exactly when that operand reaches UPPER_THRESHOLD, so the rounding
  // position is known before the product is summed.
  assign term = operand_significand;
  assign inverse = ~operand_significand;
  assign upper = (term >= UPPER_THRESHOLD) | (operand_round_up & (term == UPPER_THRESHOLD - 24'd1));

  // canonic signed digits of log2(e): 2^24 - 2^22 - 2^19 + 2^15 + 2^13 + 2^11 + 2^9 + 2^6 - 2^2 - 2^0
  assign plus_24 = 49'(term) << 24;
  assign minus_22 = 49'(inverse) << 22;
  assign minus_19 = 49'(inverse) << 19;
  assign plus_15 = 49'(term) << 15;
  assign plus_13 = 49'(term) << 13;
  assign plus_11 = 49'(term) << 11;
  assign plus_9 = 49'(term) << 9;
  assign plus_6 = 49'(term) << 6;
  assign minus_2 = 49'(inverse) << 2;
  assign minus_0 = 49'(inverse);
  assign round_term = operand_round_up ? 49'(LOG2E) : 49'd0;
  assign constant_term = upper ? CONSTANT_UPPER : CONSTANT_LOWER;

  // carry-save tree
  assign sum_1a = carry_save_sum(plus_24, minus_22, minus_19);
  assign carry_1a = carry_save_carry(plus_24, minus_22, minus_19);
  assign sum_1b = carry_save_sum(plus_15, plus_13, plus_11);
  assign carry_1b = carry_save_carry(plus_15, plus_13, plus_11);
  assign sum_1c = carry_save_sum(plus_9, plus_6, minus_2);
  assign carry_1c = carry_save_carry(plus_9, plus_6, minus_2);

  assign sum_2a = carry_save_sum(sum_1a, carry_1a, sum_1b);
  assign carry_2a = carry_save_carry(sum_1a, carry_1a, sum_1b);
  assign sum_2b = carry_save_sum(carry_1b, sum_1c, carry_1c);
  assign carry_2b = carry_save_carry(carry_1b, sum_1c, carry_1c);
  assign sum_2c = carry_save_sum(minus_0, round_term, constant_term);
  assign carry_2c = carry_save_carry(minus_0, round_term, constant_term);

  assign sum_3a = carry_save_sum(sum_2a, carry_2a, sum_2b);
  assign carry_3a = carry_save_carry(sum_2a, carry_2a, sum_2b);
  assign sum_3b = carry_save_sum(carry_2b, sum_2c, carry_2c);
  assign carry_3b = carry_save_carry(carry_2b, sum_2c, carry_2c);

  assign sum_4 = carry_save_sum(sum_3a, carry_3a, sum_3b);
  assign carry_4 = carry_save_carry(sum_3a, carry_3a, sum_3b);

  always_ff @(posedge clk) begin
    partial_sum <= carry_save_sum(sum_4, carry_4, carry_3b);
    partial_carry <= carry_save_carry(sum_4, carry_4, carry_3b);
    stage_upper <= upper;
    stage_negative <= operand_negative;
    stage_zero <= operand_zero;
    stage_exponent <= operand_exponent;
  end

  // Half a unit was added, so the kept bits are rounded to nearest. No
  // significand from 2^23 to 2^24 times log2(e) ends in exactly half a unit
  // (checked over all of them), so no tie arises and round half up is RNE.
  assign total = partial_sum + partial_carry;
  assign kept = stage_upper ? total[48:24] : total[47:23];

  assign product_negative = stage_negative & ~stage_zero;
  assign product_exponent = stage_exponent + {7'd0, stage_upper};
  assign product_significand = stage_zero ? 25'd0 : kept;

endmodule
