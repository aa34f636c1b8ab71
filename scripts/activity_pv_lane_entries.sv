`default_nettype none

// PV lane of release 1.2, whose four accumulators stand still behind a gate
// each. An entry is counted as a range of the accumulator's bits, because the
// netlist names its registers by their bit in the whole accumulator.
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("accumulator[39:0]"), .WIDTH(40)) u_activity_accumulator0 (
  .clk(clk), .clocked(g_entry[0].u_gate.enable | g_entry[0].u_gate.test_enable), .value(accumulator[39:0]));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("accumulator[79:40]"), .WIDTH(40)) u_activity_accumulator1 (
  .clk(clk), .clocked(g_entry[1].u_gate.enable | g_entry[1].u_gate.test_enable), .value(accumulator[79:40]));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("accumulator[119:80]"), .WIDTH(40)) u_activity_accumulator2 (
  .clk(clk), .clocked(g_entry[2].u_gate.enable | g_entry[2].u_gate.test_enable), .value(accumulator[119:80]));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("accumulator[159:120]"), .WIDTH(40)) u_activity_accumulator3 (
  .clk(clk), .clocked(g_entry[3].u_gate.enable | g_entry[3].u_gate.test_enable), .value(accumulator[159:120]));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("drain_data"), .WIDTH(40)) u_activity_drain_data (
  .clk(clk), .clocked(u_output_gate.enable | u_output_gate.test_enable), .value(drain_data));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("update_select"), .WIDTH(4)) u_activity_update_select (
  .clk(clk), .clocked(1'b1), .value(update_select));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("output_load"), .WIDTH(1)) u_activity_output_load (
  .clk(clk), .clocked(1'b1), .value(output_load));

`default_nettype wire
