// Every counter reads its register at each rising edge of clk, before the
// edge's nonblocking updates, and charges the edge before it: clocked when the
// gate enable stood high then, loaded when the value has changed since.

module activity_counter #(
  parameter string SCOPE = "",
  parameter string GROUP = "",
  parameter string KIND = "registers",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             clocked,
  input logic [WIDTH-1:0] value
);

  longint unsigned cycles;
  longint unsigned clocked_cycles;
  longint unsigned loads;
  longint unsigned toggles;
  logic [WIDTH-1:0] held;
  logic             clocked_held;
  bit               started;

  initial begin
    cycles = 0;
    clocked_cycles = 0;
    loads = 0;
    toggles = 0;
  end

  always @(posedge clk) begin
    if (started) begin
      cycles += 1;
      clocked_cycles += (clocked_held === 1'b1);
      loads += (value !== held);
      toggles += $countones(value ^ held);
    end
    started = 1'b1;
    held = value;
    clocked_held = clocked;
  end

  final begin
    $display("activity: %m %s %s %s %0d %0d %0d %0d %0d", SCOPE, GROUP, KIND, WIDTH,
             cycles, clocked_cycles, loads, toggles);
  end

endmodule

// The macro's clock is never gated, so every cycle clocks it.
module sram_counter #(
  parameter string SCOPE = "",
  parameter string GROUP = "macro"
) (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned cycles;
  longint unsigned reads;
  longint unsigned writes;

  initial begin
    cycles = 0;
    reads = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    cycles += 1;
    reads += (enable === 1'b1 && write === 1'b0);
    writes += (enable === 1'b1 && write === 1'b1);
  end

  final begin
    $display("activity: %m %s %s sram 1 %0d %0d %0d", SCOPE, GROUP, cycles, reads, writes);
  end

endmodule

// A misspelt signal in a bind would otherwise become an undriven net of the
// target, counted as a register that never changes.
`default_nettype none

// clock gates
bind clock_gate activity_counter #(.SCOPE("clock_gate"), .GROUP("enable"), .KIND("gate")) u_activity (
  .clk(clk), .clocked(enable | test_enable), .value(enable));

// SRAMs
bind sram_kv sram_counter #(.SCOPE("sram_kv")) u_activity (.clk(clk), .enable(enable), .write(write));
bind sram_q sram_counter #(.SCOPE("sram_q")) u_activity (.clk(clk), .enable(enable), .write(write));

// PV lane registers that every release has. The accumulators and the output
// register differ between releases, and each release binds them in a file of
// its own.
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("drain"), .WIDTH(160)) u_activity_drain (
  .clk(clk), .clocked(u_drain_gate.enable | u_drain_gate.test_enable), .value(drain));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("product"), .WIDTH(34)) u_activity_product (
  .clk(clk), .clocked(1'b1), .value(product));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("p_operand"), .WIDTH(16)) u_activity_p_operand (
  .clk(clk), .clocked(1'b1), .value(p_operand));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("v_operand"), .WIDTH(8)) u_activity_v_operand (
  .clk(clk), .clocked(1'b1), .value(v_operand));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("shift_operand"), .WIDTH(6)) u_activity_shift_operand (
  .clk(clk), .clocked(1'b1), .value(shift_operand));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("rank"), .WIDTH(2)) u_activity_rank (
  .clk(clk), .clocked(1'b1), .value(rank));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("product_negative"), .WIDTH(1)) u_activity_product_negative (
  .clk(clk), .clocked(1'b1), .value(product_negative));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("drain_index"), .WIDTH(2)) u_activity_drain_index (
  .clk(clk), .clocked(1'b1), .value(drain_index));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("key_valid"), .WIDTH(1)) u_activity_key_valid (
  .clk(clk), .clocked(1'b1), .value(key_valid));
bind pv_lane activity_counter #(.SCOPE("pv_lane"), .GROUP("update_valid"), .WIDTH(1)) u_activity_update_valid (
  .clk(clk), .clocked(1'b1), .value(update_valid));

// QK lane
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("aligned"), .WIDTH(38)) u_activity_aligned (
  .clk(clk), .clocked(u_pipeline_gate.enable | u_pipeline_gate.test_enable), .value(aligned));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("lane_sum"), .WIDTH(39)) u_activity_lane_sum (
  .clk(clk), .clocked(u_pipeline_gate.enable | u_pipeline_gate.test_enable), .value(lane_sum));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("product"), .WIDTH(14)) u_activity_product (
  .clk(clk), .clocked(u_pipeline_gate.enable | u_pipeline_gate.test_enable), .value(product));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("k_operand"), .WIDTH(8)) u_activity_k_operand (
  .clk(clk), .clocked(u_pipeline_gate.enable | u_pipeline_gate.test_enable), .value(k_operand));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("q_bank0"), .WIDTH(32)) u_activity_q_bank0 (
  .clk(clk), .clocked(u_bank0_gate.enable | u_bank0_gate.test_enable), .value(q_bank0));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("q_bank1"), .WIDTH(32)) u_activity_q_bank1 (
  .clk(clk), .clocked(u_bank1_gate.enable | u_bank1_gate.test_enable), .value(q_bank1));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("stage_rank"), .WIDTH(10)) u_activity_stage_rank (
  .clk(clk), .clocked(1'b1), .value({stage_rank[0], stage_rank[1], stage_rank[2], stage_rank[3], stage_rank[4]}));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("stage_valid"), .WIDTH(5)) u_activity_stage_valid (
  .clk(clk), .clocked(1'b1), .value(stage_valid));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("stage_first"), .WIDTH(2)) u_activity_stage_first (
  .clk(clk), .clocked(1'b1), .value(stage_first));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("load_byte"), .WIDTH(8)) u_activity_load_byte (
  .clk(clk), .clocked(1'b1), .value(load_byte));
bind qk_lane activity_counter #(.SCOPE("qk_lane"), .GROUP("load_word"), .WIDTH(2)) u_activity_load_word (
  .clk(clk), .clocked(1'b1), .value(load_word));

// score reduction
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("group_sum"), .WIDTH(176)) u_activity_group_sum (
  .clk(clk), .clocked(1'b1), .value({group_sum[0], group_sum[1], group_sum[2], group_sum[3]}));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("group_carry"), .WIDTH(176)) u_activity_group_carry (
  .clk(clk), .clocked(1'b1), .value({group_carry[0], group_carry[1], group_carry[2], group_carry[3]}));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("half_sum"), .WIDTH(88)) u_activity_half_sum (
  .clk(clk), .clocked(1'b1), .value({half_sum[0], half_sum[1]}));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("half_carry"), .WIDTH(88)) u_activity_half_carry (
  .clk(clk), .clocked(1'b1), .value({half_carry[0], half_carry[1]}));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("total_sum"), .WIDTH(44)) u_activity_total_sum (
  .clk(clk), .clocked(1'b1), .value(total_sum));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("total_carry"), .WIDTH(44)) u_activity_total_carry (
  .clk(clk), .clocked(1'b1), .value(total_carry));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("magnitude"), .WIDTH(43)) u_activity_magnitude (
  .clk(clk), .clocked(1'b1), .value(magnitude));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("score"), .WIDTH(32)) u_activity_score (
  .clk(clk), .clocked(1'b1), .value(score));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("key_valid"), .WIDTH(15)) u_activity_key_valid (
  .clk(clk), .clocked(1'b1), .value(key_valid));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("key_first"), .WIDTH(15)) u_activity_key_first (
  .clk(clk), .clocked(1'b1), .value(key_first));
bind score_reduce activity_counter #(.SCOPE("score_reduce"), .GROUP("key_last"), .WIDTH(15)) u_activity_key_last (
  .clk(clk), .clocked(1'b1), .value(key_last));

// conversions to FP32, in the reduction and the partials
bind int_to_fp32 activity_counter #(.SCOPE("int_to_fp32"), .GROUP("normal"), .WIDTH(WIDTH)) u_activity_normal (
  .clk(clk), .clocked(1'b1), .value(normal));
bind int_to_fp32 activity_counter #(.SCOPE("int_to_fp32"), .GROUP("exponent"), .WIDTH(8)) u_activity_exponent (
  .clk(clk), .clocked(1'b1), .value(exponent));

// softmax
bind softmax_unit activity_counter #(.SCOPE("softmax_unit"), .GROUP("interpolation"), .WIDTH(104)) u_activity_interpolation (
  .clk(clk), .clocked(1'b1), .value({interpolation[0], interpolation[1], interpolation[2], interpolation[3]}));
bind softmax_unit activity_counter #(.SCOPE("softmax_unit"), .GROUP("p"), .WIDTH(16)) u_activity_p (
  .clk(clk), .clocked(1'b1), .value(p));

// partials, except the order queue
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("drain_pair"), .WIDTH(80)) u_activity_drain_pair (
  .clk(clk), .clocked(1'b1), .value({drain_pair[0], drain_pair[1]}));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("magnitude"), .WIDTH(78)) u_activity_magnitude (
  .clk(clk), .clocked(1'b1), .value({magnitude[0], magnitude[1]}));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("result_max"), .WIDTH(32)) u_activity_result_max (
  .clk(clk), .clocked(1'b1), .value(result_max));
bind partial_out activity_counter #(.SCOPE("partial_out"), .GROUP("result_sum"), .WIDTH(40)) u_activity_result_sum (
  .clk(clk), .clocked(1'b1), .value(result_sum));

// query buffer
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("pair_sum"), .WIDTH(304)) u_activity_pair_sum (
  .clk(clk), .clocked(1'b1),
  .value({pair_sum[0], pair_sum[1], pair_sum[2], pair_sum[3], pair_sum[4], pair_sum[5], pair_sum[6], pair_sum[7],
          pair_sum[8], pair_sum[9], pair_sum[10], pair_sum[11], pair_sum[12], pair_sum[13], pair_sum[14],
          pair_sum[15]}));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("beat_sum"), .WIDTH(23)) u_activity_beat_sum (
  .clk(clk), .clocked(1'b1), .value(beat_sum));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("row_sum"), .WIDTH(25)) u_activity_row_sum (
  .clk(clk), .clocked(1'b1), .value(row_sum));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("macro_write_data"), .WIDTH(256)) u_activity_macro_write_data (
  .clk(clk), .clocked(1'b1), .value(macro_write_data));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("q_load_data"), .WIDTH(256)) u_activity_q_load_data (
  .clk(clk), .clocked(1'b1), .value(q_load_data));
bind q_buffer activity_counter #(.SCOPE("q_buffer"), .GROUP("macro_address"), .WIDTH(6)) u_activity_macro_address (
  .clk(clk), .clocked(1'b1), .value(macro_address));

// key and value buffer
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("delay_key"), .WIDTH(147)) u_activity_delay_key (
  .clk(clk), .clocked(1'b1),
  .value({delay_key[0], delay_key[1], delay_key[2], delay_key[3], delay_key[4], delay_key[5], delay_key[6],
          delay_key[7], delay_key[8], delay_key[9], delay_key[10], delay_key[11], delay_key[12], delay_key[13],
          delay_key[14], delay_key[15], delay_key[16], delay_key[17], delay_key[18], delay_key[19], delay_key[20]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("delay_rank"), .WIDTH(42)) u_activity_delay_rank (
  .clk(clk), .clocked(1'b1),
  .value({delay_rank[0], delay_rank[1], delay_rank[2], delay_rank[3], delay_rank[4], delay_rank[5], delay_rank[6],
          delay_rank[7], delay_rank[8], delay_rank[9], delay_rank[10], delay_rank[11], delay_rank[12],
          delay_rank[13], delay_rank[14], delay_rank[15], delay_rank[16], delay_rank[17], delay_rank[18],
          delay_rank[19], delay_rank[20]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("delay_buffer"), .WIDTH(21)) u_activity_delay_buffer (
  .clk(clk), .clocked(1'b1),
  .value({delay_buffer[0], delay_buffer[1], delay_buffer[2], delay_buffer[3], delay_buffer[4], delay_buffer[5],
          delay_buffer[6], delay_buffer[7], delay_buffer[8], delay_buffer[9], delay_buffer[10], delay_buffer[11],
          delay_buffer[12], delay_buffer[13], delay_buffer[14], delay_buffer[15], delay_buffer[16],
          delay_buffer[17], delay_buffer[18], delay_buffer[19], delay_buffer[20]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("macro_address"), .WIDTH(128)) u_activity_macro_address (
  .clk(clk), .clocked(1'b1),
  .value({macro_address[0][0][0], macro_address[0][0][1], macro_address[0][1][0], macro_address[0][1][1],
          macro_address[0][2][0], macro_address[0][2][1], macro_address[0][3][0], macro_address[0][3][1],
          macro_address[1][0][0], macro_address[1][0][1], macro_address[1][1][0], macro_address[1][1][1],
          macro_address[1][2][0], macro_address[1][2][1], macro_address[1][3][0], macro_address[1][3][1]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("slot_key"), .WIDTH(14)) u_activity_slot_key (
  .clk(clk), .clocked(1'b1), .value({slot_key[0], slot_key[1]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("slot_target"), .WIDTH(8)) u_activity_slot_target (
  .clk(clk), .clocked(1'b1), .value({slot_target[0], slot_target[1]}));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("g_stage[0].stage_data"), .WIDTH(512)) u_activity_stage_data0 (
  .clk(clk), .clocked(g_stage[0].u_gate.enable | g_stage[0].u_gate.test_enable),
  .value(g_stage[0].stage_data));
bind kv_buffer activity_counter #(.SCOPE("kv_buffer"), .GROUP("g_stage[1].stage_data"), .WIDTH(512)) u_activity_stage_data1 (
  .clk(clk), .clocked(g_stage[1].u_gate.enable | g_stage[1].u_gate.test_enable),
  .value(g_stage[1].stage_data));

// scheduler
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("fetch_data"), .WIDTH(64)) u_activity_fetch_data (
  .clk(clk), .clocked(1'b1), .value(fetch_data));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("slot_margin"), .WIDTH(64)) u_activity_slot_margin (
  .clk(clk), .clocked(1'b1), .value({slot_margin[0], slot_margin[1]}));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("run_block"), .WIDTH(64)) u_activity_run_block (
  .clk(clk), .clocked(1'b1), .value({run_block[0], run_block[1]}));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage3_best"), .WIDTH(56)) u_activity_stage3_best (
  .clk(clk), .clocked(1'b1), .value(stage3_best));
bind tile_sched activity_counter #(.SCOPE("tile_sched"), .GROUP("stage3_diag"), .WIDTH(56)) u_activity_stage3_diag (
  .clk(clk), .clocked(1'b1), .value(stage3_diag));

`default_nettype wire
