`default_nettype none

// registers of releases 1.0 to 2.0 that release 2.1 removed or resized
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("update_shift"), .WIDTH(6)) u_activity_update_shift (
  .clk(clk), .clocked(1'b1), .value(update_shift));

bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("part_data"), .WIDTH(256)) u_activity_part_data (
  .clk(clk), .clocked(1'b1), .value(part_data));

bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("quad_sum"), .WIDTH(84)) u_activity_quad_sum (
  .clk(clk), .clocked(1'b1), .value({quad_sum[0], quad_sum[1], quad_sum[2], quad_sum[3]}));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("half_sum"), .WIDTH(44)) u_activity_half_sum (
  .clk(clk), .clocked(1'b1), .value({half_sum[0], half_sum[1]}));

bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage4_sum"), .WIDTH(57)) u_activity_stage4_sum (
  .clk(clk), .clocked(1'b1), .value(stage4_sum));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage5_sum"), .WIDTH(58)) u_activity_stage5_sum (
  .clk(clk), .clocked(1'b1), .value(stage5_sum));

// order queue of 8 entries, resized in release 2.2
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("queue_entry"), .WIDTH(424)) u_activity_queue_entry (
  .clk(clk), .clocked(1'b1),
  .value({queue_entry[0], queue_entry[1], queue_entry[2], queue_entry[3], queue_entry[4], queue_entry[5],
          queue_entry[6], queue_entry[7]}));

`default_nettype wire
