// The sign-off testbench with checkers on the contracts between the units,
// which read the tile's signals by their hierarchical names. It is kept apart
// from attn_tile_tb because that bench must also run on netlists, where these
// names do not exist.

module attn_tile_contract_tb;
  import bench_pkg::*;

  localparam int LANES = 32;

  attn_tile_tb bench ();

  logic sample;
  logic rst_core;

  assign sample = bench.strobe;
  assign rst_core = bench.dut.rst_core;

  // macro pins, index 0 for K and 1 for V
  logic [1:0][3:0][1:0]        macro_enable;
  logic [1:0][3:0][1:0]        macro_write;
  logic [1:0][3:0][1:0][7:0]   macro_address;
  logic [1:0][3:0][1:0][127:0] macro_write_data;

  for (genvar c = 0; c < 4; c++) begin : g_rank
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign macro_enable[0][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_k.enable;
      assign macro_write[0][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_k.write;
      assign macro_address[0][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_k.address;
      assign macro_write_data[0][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_k.write_data;
      assign macro_enable[1][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_v.enable;
      assign macro_write[1][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_v.write;
      assign macro_address[1][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_v.address;
      assign macro_write_data[1][c][h] = bench.dut.u_kv_buffer.g_rank[c].g_half[h].u_v.write_data;
    end
  end

  // PV lane registers and query banks
  logic [LANES-1:0]       key_valid;
  logic [LANES-1:0]       key_first;
  logic [LANES-1:0]       key_last;
  logic [LANES-1:0][1:0]  rank;
  logic [LANES-1:0][15:0] p;
  logic [LANES-1:0][5:0]  shift;
  int                     query_writes [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign key_valid[l] = bench.dut.g_slice[l].u_pv.key_valid;
    assign key_first[l] = bench.dut.g_slice[l].u_pv.key_first;
    assign key_last[l] = bench.dut.g_slice[l].u_pv.key_last;
    assign rank[l] = bench.dut.g_slice[l].u_pv.rank;
    assign p[l] = bench.dut.g_slice[l].u_pv.p_operand;
    assign shift[l] = bench.dut.g_slice[l].u_pv.shift_operand;

    query_bank_checker #(.LANE(l)) u_query (
      .sample(sample),
      .rst_core(rst_core),
      .load_valid(bench.dut.q_load_valid),
      .load_word(bench.dut.q_load_word),
      .load_byte(bench.dut.q_load_data[8*l +: 8]),
      .active(bench.dut.g_slice[l].u_qk.q_active),
      .bank0(bench.dut.g_slice[l].u_qk.q_bank0),
      .bank1(bench.dut.g_slice[l].u_qk.q_bank1),
      .writes_checked(query_writes[l])
    );
  end

  // checkers
  int keys_checked;
  int fill_writes;
  int fill_words_pending;

  key_timing_checker #(.LANES(LANES)) u_key_timing (
    .sample(sample),
    .rst_core(rst_core),
    .issue_valid(bench.dut.issue_valid),
    .issue_buffer(bench.dut.issue_buffer),
    .issue_key(bench.dut.issue_key),
    .issue_rank(bench.dut.issue_rank),
    .issue_first(bench.dut.issue_first),
    .issue_last(bench.dut.issue_last),
    .k_enable(macro_enable[0]),
    .k_write(macro_write[0]),
    .k_address(macro_address[0]),
    .v_enable(macro_enable[1]),
    .v_write(macro_write[1]),
    .v_address(macro_address[1]),
    .key_valid(key_valid),
    .key_first(key_first),
    .key_last(key_last),
    .rank(rank),
    .p(p),
    .shift(shift),
    .keys_checked(keys_checked)
  );

  fill_write_checker u_fill (
    .sample(sample),
    .rst_core(rst_core),
    .fetch_valid(bench.fetch_valid),
    .fetch_ready(bench.fetch_ready),
    .fetch_buffer(bench.fetch_data[32]),
    .kv_valid(bench.kv_valid),
    .kv_ready(bench.kv_ready),
    .kv_data(bench.kv_data),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data),
    .writes_checked(fill_writes),
    .words_pending(fill_words_pending)
  );

  // The bench prints its own verdict first. A run passes only with a last
  // line of CONTRACTS PASS, which needs every checker to have seen traffic.
  final begin
    int query_total;
    query_total = 0;
    for (int l = 0; l < LANES; l++) query_total += query_writes[l];
    $display("contracts: %0d keys timed in every lane, %0d query bank writes, %0d fill macro writes, %0d fill words unwritten",
             keys_checked, query_total, fill_writes, fill_words_pending);
    if (errors != 0)
      $display("CONTRACTS FAIL %s", first_error);
    else if (keys_checked == 0 || query_total == 0 || fill_writes == 0)
      $display("CONTRACTS FAIL a checker saw no traffic");
    else if (fill_words_pending != 0)
      $display("CONTRACTS FAIL %0d words of accepted fill beats were never written", fill_words_pending);
    else
      $display("CONTRACTS PASS");
  end

endmodule
