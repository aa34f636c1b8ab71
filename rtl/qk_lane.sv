module qk_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [1:0]  issue_rank,
  input  logic        issue_first,
  input  logic [7:0]  k_data,
  input  logic        q_load_valid,
  input  logic [1:0]  q_load_word,
  input  logic [7:0]  q_load_data,
  output logic [38:0] lane_sum
);

  // issue fields by cycle, 0 to 4 for rank 0
  logic [4:0]  stage_valid;
  logic [1:0]  stage_rank [5];
  logic [1:0]  stage_first;

  // query double buffer
  logic        load_valid;
  logic [1:0]  load_word;
  logic [7:0]  load_byte;
  logic        q_active;
  logic        bank0_clock;
  logic        bank1_clock;
  logic [31:0] q_bank0;
  logic [31:0] q_bank1;

  // product pipeline
  logic        pipeline_clock;
  logic [7:0]  k_operand;
  logic [7:0]  q_operand;
  logic [3:0]  q_significand;
  logic [3:0]  k_significand;
  logic [3:0]  q_scale;
  logic [3:0]  k_scale;
  logic [13:0] product;
  logic [35:0] magnitude;
  logic [37:0] aligned;

  function automatic logic [3:0] significand_of(logic [7:0] code);
    if (code[6:0] == 7'h7F) begin
      return 4'd0;
    end
    return {code[6:3] != 4'd0, code[2:0]};
  endfunction

  function automatic logic [3:0] scale_of(logic [7:0] code);
    return (code[6:3] == 4'd0) ? 4'd0 : code[6:3] - 4'd1;
  endfunction

  // registered copy of the issue fields
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_rank[0] <= issue_rank;
    for (int stage = 1; stage < 5; stage++) begin
      stage_rank[stage] <= stage_rank[stage-1];
    end
    stage_first <= {stage_first[0], issue_first};
  end

  // The bank switches as key 0, rank 0 of a row enters the product stage in
  // cycle 2. Loads go to the other bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      q_active <= 1'b0;
    end else if (stage_valid[1] && stage_first[1] && stage_rank[1] == 2'd0) begin
      q_active <= ~q_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= q_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_word <= q_load_word;
    load_byte <= q_load_data;
  end

  clock_gate u_bank0_gate (
    .clk(clk),
    .enable((load_valid & q_active) | rst),
    .test_enable(scan_en),
    .gated_clk(bank0_clock)
  );

  clock_gate u_bank1_gate (
    .clk(clk),
    .enable((load_valid & ~q_active) | rst),
    .test_enable(scan_en),
    .gated_clk(bank1_clock)
  );

  always_ff @(posedge bank0_clock) begin
    for (int word = 0; word < 4; word++) begin
      if (load_word == 2'(word)) begin
        q_bank0[8*word +: 8] <= load_byte;
      end
    end
  end

  always_ff @(posedge bank1_clock) begin
    for (int word = 0; word < 4; word++) begin
      if (load_word == 2'(word)) begin
        q_bank1[8*word +: 8] <= load_byte;
      end
    end
  end

  // The pipeline registers are clocked only while a key is in them.
  clock_gate u_pipeline_gate (
    .clk(clk),
    .enable((|stage_valid[4:1]) | rst),
    .test_enable(scan_en),
    .gated_clk(pipeline_clock)
  );

  // cycle 1: k register
  always_ff @(posedge pipeline_clock) begin
    k_operand <= k_data;
  end

  // cycle 2: sign, exponent sum and 4x4 significand product
  assign q_operand = q_active ? q_bank1[8*stage_rank[2] +: 8] : q_bank0[8*stage_rank[2] +: 8];
  assign q_significand = significand_of(q_operand);
  assign k_significand = significand_of(k_operand);
  assign q_scale = scale_of(q_operand);
  assign k_scale = scale_of(k_operand);

  always_ff @(posedge pipeline_clock) begin
    product <= {q_operand[7] ^ k_operand[7], 5'(q_scale) + 5'(k_scale), 8'(q_significand) * 8'(k_significand)};
  end

  // cycle 3: exact product in units of 2^-18, a negative one as the
  // complement of its magnitude with a carry kept beside it
  assign magnitude = 36'(product[7:0]) << product[12:8];

  always_ff @(posedge pipeline_clock) begin
    aligned <= {product[13], {37{product[13]}} ^ {1'b0, magnitude}};
  end

  // cycles 4 to 7: sum of the key's four ranks
  always_ff @(posedge pipeline_clock) begin
    lane_sum <= ((stage_rank[4] == 2'd0) ? 39'd0 : lane_sum) + {{2{aligned[36]}}, aligned[36:0]} + {38'd0, aligned[37]};
  end

endmodule
