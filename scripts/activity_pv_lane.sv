`default_nettype none

// PV lane of releases 1.0 and 1.1, four accumulators rotating behind one gate
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("accumulator"), .WIDTH(160)) u_activity_accumulator (
  .clk(clk), .clocked(u_accumulator_gate.enable | u_accumulator_gate.test_enable), .value(accumulator));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("drain_data"), .WIDTH(40)) u_activity_drain_data (
  .clk(clk), .clocked(1'b1), .value(drain_data));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("update_rank"), .WIDTH(2)) u_activity_update_rank (
  .clk(clk), .clocked(1'b1), .value(update_rank));

`default_nettype wire
