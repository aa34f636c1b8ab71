module leading_zeros #(
  parameter int WIDTH = 24,
  parameter int LEVELS = 5
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count,
  output logic              zero
);

  localparam int SPAN = 1 << LEVELS;

  // A one below the value bounds the count at WIDTH for a zero value.
  logic [SPAN-1:0]   padded;
  logic              node_found [LEVELS+1][SPAN];
  logic [LEVELS-1:0] node_count [LEVELS+1][SPAN];

  if (SPAN <= WIDTH) begin : g_span_check
    $fatal(1, "leading_zeros needs 2**LEVELS > WIDTH");
  end

  assign padded = SPAN'({value, 1'b1}) << (SPAN - WIDTH - 1);

  // binary tree, upper half first
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int node = 0; node < SPAN; node++) begin
        node_found[level][node] = 1'b0;
        node_count[level][node] = '0;
      end
    end
    for (int node = 0; node < SPAN; node++) begin
      node_found[0][node] = padded[node];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (SPAN >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node+1] | node_found[level-1][2*node];
        if (node_found[level-1][2*node+1]) begin
          node_count[level][node] = node_count[level-1][2*node+1];
        end else begin
          node_count[level][node] = node_count[level-1][2*node] | LEVELS'(1 << (level - 1));
        end
      end
    end
  end

  assign count = node_count[LEVELS][0];
  assign zero = ~|value;

endmodule
