module perf_skips_check (
  input logic        clk,
  input logic        rst,
  input logic        clear,
  input logic        skip,
  input logic [31:0] perf_skips
);

  logic past_valid = 1'b0;
  logic reset_seen = 1'b0;
  logic counted;

  assign counted = !rst && !clear && skip;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The design may start in any state, reset or not, so each step below is
  // proven for every counter value, 2^32 - 1 included.
  always_ff @(posedge clk) begin
    if (past_valid) begin
      if ($past(rst)) begin
        reset_to_zero: assert (perf_skips == '0);
      end
      if (!$past(rst) && $past(clear)) begin
        clear_to_zero: assert (perf_skips == '0);
      end
      if ($past(counted)) begin
        count: assert (perf_skips == $past(perf_skips) + 32'd1);
      end
      if ($past(counted) && $past(perf_skips) == 32'hffff_ffff) begin
        wrap: assert (perf_skips == '0);
      end
      if (!$past(rst) && !$past(clear) && !$past(skip)) begin
        hold: assert (perf_skips == $past(perf_skips));
      end
    end
  end

  // reachability
  always_ff @(posedge clk) begin
    if (past_valid) begin
      wrapped: cover ($past(counted) && $past(perf_skips) == 32'hffff_ffff && perf_skips == '0);
      first_count: cover ($past(reset_seen) && $past(counted) && perf_skips == 32'd1);
    end
  end

endmodule

bind tile_sched perf_skips_check u_perf_skips_check (
  .clk(clk),
  .rst(rst),
  .clear(perf_clear_pulse),
  .skip(test_valid[6] && stage6_skip),
  .perf_skips(perf_skips)
);
