module int_to_fp32 #(
  parameter int WIDTH = 40,
  parameter int LEVELS = 6,
  parameter int UNIT_EXPONENT = 104
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] magnitude,
  input  logic             negative,
  output logic [31:0]      result
);

  logic [LEVELS-1:0] zeros;
  logic              zero;
  logic [WIDTH-1:0]  normal;
  logic [7:0]        exponent;
  logic              normal_negative;
  logic              normal_zero;
  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [30:0]       rounded;

  if (WIDTH < 26) begin : g_width_check
    $fatal(1, "int_to_fp32 needs WIDTH of at least 26");
  end

  // normalize
  leading_zeros #(
    .WIDTH(WIDTH),
    .LEVELS(LEVELS)
  ) u_zeros (
    .value(magnitude),
    .count(zeros),
    .zero(zero)
  );

  always_ff @(posedge clk) begin
    normal <= magnitude << zeros;
    exponent <= 8'(UNIT_EXPONENT + WIDTH - 1) - 8'(zeros);
    normal_negative <= negative & ~zero;
    normal_zero <= zero;
  end

  // round to nearest even; a carry out of the fraction steps the exponent
  assign significand = normal[WIDTH-1 -: 24];
  assign guard = normal[WIDTH-25];
  assign sticky = |normal[WIDTH-26:0];
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {exponent, significand[22:0]} + 31'(round_up);
  assign result = normal_zero ? 32'd0 : {normal_negative, rounded};

endmodule
