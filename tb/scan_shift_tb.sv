`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;
  localparam int CHAINS = 32;
  localparam int LONGEST = 4096;
  localparam int CHECKED_BITS = 256;

  // chain table: bits 15:0 length, bit 16 set where the chain inverts
  logic [31:0] table_words [CHAINS];
  int          lengths [CHAINS];
  logic        inverts [CHAINS];
  string       table_file;

  logic        clk = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic [31:0] pattern [LONGEST + CHECKED_BITS];
  logic [31:0] state = 32'h1;
  int          cycles = 0;
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];

  attn_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .ctl_rst_n(1'b1),
    .ctl_phase(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .q_valid(1'b0),
    .q_ready(),
    .q_data(256'd0),
    .kv_valid(1'b0),
    .kv_ready(),
    .kv_data(512'd0),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data(64'd0),
    .fetch_valid(),
    .fetch_ready(1'b0),
    .fetch_data(),
    .part_valid(),
    .part_ready(1'b0),
    .part_data(),
    .part_last(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

  always #(PERIOD / 2) clk = !clk;

  int          longest = 0;
  int          failed = 0;
  int          total = 0;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1, "no chain table");
    end
    table_words = '{default: 'x};
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0
          || table_words[chain][15:0] > LONGEST) begin
        $display("SCAN FAIL: chain %0d has no usable entry in %s", chain, table_file);
        $fatal(1, "bad chain table");
      end
      lengths[chain] = table_words[chain][15:0];
      inverts[chain] = table_words[chain][16];
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // A random word goes into the chains in each cycle. Bit c leaves chain c
    // as many cycles later as the chain has flops.
    repeat (longest + CHECKED_BITS) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[cycles] = state;
      scan_in = state;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycles >= lengths[chain] && cycles < lengths[chain] + CHECKED_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[cycles - lengths[chain]][chain] ^ inverts[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycles;
            end
          end
        end
      end
      cycles++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      total += checked[chain];
      if (wrong[chain] > 0 || checked[chain] != CHECKED_BITS) begin
        failed++;
        $display("scan: chain %0d (%0d flops, %s): %0d of %0d bits wrong, first in cycle %0d", chain,
                 lengths[chain], inverts[chain] ? "inverting" : "true", wrong[chain], checked[chain],
                 first_wrong[chain]);
      end
    end
    $display("scan: %0d chains, %0d shift cycles, %0d bits checked at scan_out", CHAINS, cycles, total);
    if (failed > 0) begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan chains broken");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
