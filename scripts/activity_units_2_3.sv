`default_nettype none

// PV lane, read and rescale of the accumulate split
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("update_rescaled"), .WIDTH(40)) u_activity_update_rescaled (
  .clk(clk), .clocked(1'b1), .value(update_rescaled));

// softmax, row fields and the distance before its normalizing shift
bind softmax_unit activity_counter #(.SCOPE("softmax_unit"), .GROUP("bias_start_distance"), .WIDTH(25)) u_activity_bias_start_distance (
  .clk(clk), .clocked(1'b1), .value(bias_start_distance));
bind softmax_unit activity_counter #(.SCOPE("softmax_unit"), .GROUP("bias_start_shift"), .WIDTH(4)) u_activity_bias_start_shift (
  .clk(clk), .clocked(1'b1), .value(bias_start_shift));
bind softmax_unit activity_counter #(.SCOPE("softmax_unit"), .GROUP("normal_distance"), .WIDTH(23)) u_activity_normal_distance (
  .clk(clk), .clocked(1'b1), .value(normal_distance));

// order queue of 16 entries and the rows of a skipped block's entry
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("queue_entry"), .WIDTH(848)) u_activity_queue_entry (
  .clk(clk), .clocked(1'b1),
  .value({queue_entry[0], queue_entry[1], queue_entry[2], queue_entry[3], queue_entry[4], queue_entry[5],
          queue_entry[6], queue_entry[7], queue_entry[8], queue_entry[9], queue_entry[10], queue_entry[11],
          queue_entry[12], queue_entry[13], queue_entry[14], queue_entry[15]}));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("empty_row"), .WIDTH(4)) u_activity_empty_row (
  .clk(clk), .clocked(1'b1), .value(empty_row));

// partials, counted at output_data and the header registers, because
// part_data is now a selector on them
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("output_data"), .WIDTH(256)) u_activity_output_data (
  .clk(clk), .clocked(1'b1), .value(output_data));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("output_last"), .WIDTH(1)) u_activity_output_last (
  .clk(clk), .clocked(1'b1), .value(output_last));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("header_result"), .WIDTH(64)) u_activity_header_result (
  .clk(clk), .clocked(u_header_gate.enable | u_header_gate.test_enable), .value(header_result));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("header_order"), .WIDTH(53)) u_activity_header_order (
  .clk(clk), .clocked(u_header_gate.enable | u_header_gate.test_enable), .value(header_order));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("header_shown"), .WIDTH(1)) u_activity_header_shown (
  .clk(clk), .clocked(1'b1), .value(header_shown));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("header_taken"), .WIDTH(1)) u_activity_header_taken (
  .clk(clk), .clocked(1'b1), .value(header_taken));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("header_final"), .WIDTH(1)) u_activity_header_final (
  .clk(clk), .clocked(u_header_gate.enable | u_header_gate.test_enable), .value(header_final));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("output_retire"), .WIDTH(1)) u_activity_output_retire (
  .clk(clk), .clocked(1'b1), .value(output_retire));

// query buffer, ready registers and carry-save norm
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("header_ready"), .WIDTH(1)) u_activity_header_ready (
  .clk(clk), .clocked(1'b1), .value(header_ready));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("row_ready"), .WIDTH(1)) u_activity_row_ready (
  .clk(clk), .clocked(1'b1), .value(row_ready));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("quad_sum"), .WIDTH(80)) u_activity_quad_sum (
  .clk(clk), .clocked(1'b1), .value({quad_sum[0], quad_sum[1], quad_sum[2], quad_sum[3]}));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("quad_carry"), .WIDTH(76)) u_activity_quad_carry (
  .clk(clk), .clocked(1'b1), .value({quad_carry[0], quad_carry[1], quad_carry[2], quad_carry[3]}));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("beat_partial"), .WIDTH(23)) u_activity_beat_partial (
  .clk(clk), .clocked(1'b1), .value(beat_partial));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("beat_carry"), .WIDTH(22)) u_activity_beat_carry (
  .clk(clk), .clocked(1'b1), .value(beat_carry));

// key and value buffer, fill flags, ready register and write slot copies
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("kv_ready"), .WIDTH(1)) u_activity_kv_ready (
  .clk(clk), .clocked(1'b1), .value(kv_ready));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("landed"), .WIDTH(1)) u_activity_landed (
  .clk(clk), .clocked(1'b1), .value(landed));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("landed_slot"), .WIDTH(1)) u_activity_landed_slot (
  .clk(clk), .clocked(1'b1), .value(landed_slot));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("older_landed"), .WIDTH(1)) u_activity_older_landed (
  .clk(clk), .clocked(1'b1), .value(older_landed));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("nan_slot"), .WIDTH(1)) u_activity_nan_slot (
  .clk(clk), .clocked(1'b1), .value(nan_slot));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("write_existing"), .WIDTH(1)) u_activity_write_existing (
  .clk(clk), .clocked(1'b1), .value(write_existing));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("write_arriving"), .WIDTH(1)) u_activity_write_arriving (
  .clk(clk), .clocked(1'b1), .value(write_arriving));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("quarter_slot"), .WIDTH(4)) u_activity_quarter_slot (
  .clk(clk), .clocked(1'b1), .value({quarter_slot[0], quarter_slot[1], quarter_slot[2], quarter_slot[3]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("macro_arrival"), .WIDTH(16)) u_activity_macro_arrival (
  .clk(clk), .clocked(1'b1),
  .value({macro_arrival[0][0][0], macro_arrival[0][0][1], macro_arrival[0][1][0], macro_arrival[0][1][1],
          macro_arrival[0][2][0], macro_arrival[0][2][1], macro_arrival[0][3][0], macro_arrival[0][3][1],
          macro_arrival[1][0][0], macro_arrival[1][0][1], macro_arrival[1][1][0], macro_arrival[1][1][1],
          macro_arrival[1][2][0], macro_arrival[1][2][1], macro_arrival[1][3][0], macro_arrival[1][3][1]}));

// scheduler, ready register, look-ahead registers and carry-save bound test
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("desc_ready"), .WIDTH(1)) u_activity_desc_ready (
  .clk(clk), .clocked(1'b1), .value(desc_ready));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("untested_count"), .WIDTH(5)) u_activity_untested_count (
  .clk(clk), .clocked(1'b1), .value(untested_count));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("load_more"), .WIDTH(1)) u_activity_load_more (
  .clk(clk), .clocked(1'b1), .value(load_more));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("slot_start"), .WIDTH(1)) u_activity_slot_start (
  .clk(clk), .clocked(1'b1), .value(slot_start));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage4_sum"), .WIDTH(59)) u_activity_stage4_sum (
  .clk(clk), .clocked(1'b1), .value(stage4_sum));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage4_carry"), .WIDTH(58)) u_activity_stage4_carry (
  .clk(clk), .clocked(1'b1), .value(stage4_carry));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage5_negative"), .WIDTH(1)) u_activity_stage5_negative (
  .clk(clk), .clocked(1'b1), .value(stage5_negative));

// scheduler, order entry count and the entry being sent
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("entries_pending"), .WIDTH(5)) u_activity_entries_pending (
  .clk(clk), .clocked(1'b1), .value(entries_pending));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("entry_sending"), .WIDTH(1)) u_activity_entry_sending (
  .clk(clk), .clocked(1'b1), .value(entry_sending));

`default_nettype wire
