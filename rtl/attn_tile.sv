module attn_tile #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         ctl_phase,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,

  input  logic         kv_valid,
  output logic         kv_ready,
  input  logic [511:0] kv_data,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [63:0]  fetch_data,

  output logic         part_valid,
  input  logic         part_ready,
  output logic [255:0] part_data,
  output logic         part_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  if (LANES != 32) begin : g_lanes_check
    $fatal(1, "attn_tile is built for LANES = 32 only");
  end

  localparam int ORDER_DEPTH = 8;

  // the scan chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic rst_core;

  always_ff @(posedge clk) begin
    rst_core <= !rst_n;
  end

  // control clock, with the phase register and the guard left out of both
  // resets, so that no reset stops clk_ctl or runs it at the core rate
  logic phase_registered;
  logic ctl_enable;
  logic ctl_enable_last;
  logic clk_ctl;

  always_ff @(posedge clk) begin
    phase_registered <= ctl_phase;
    ctl_enable_last <= ctl_enable;
  end

  assign ctl_enable = phase_registered && !ctl_enable_last;

  clock_gate u_ctl_gate (
    .clk(clk),
    .enable(ctl_enable),
    .test_enable(scan_en),
    .gated_clk(clk_ctl)
  );

  // control reset
  logic rst_ctl;

  always_ff @(posedge clk_ctl) begin
    rst_ctl <= !ctl_rst_n;
  end

  // registers
  logic        enable;
  logic [3:0]  shift;
  logic [31:0] margin;
  logic        nan_clear;
  logic        perf_clear;
  logic        status_nan;
  logic        status_busy;
  logic        status_idle;
  logic [31:0] perf_reads;
  logic [31:0] perf_window;

  axil_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk_ctl),
    .rst(rst_ctl),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .enable(enable),
    .shift(shift),
    .margin(margin),
    .nan_clear(nan_clear),
    .perf_clear(perf_clear),
    .status_nan(status_nan),
    .status_busy(status_busy),
    .status_idle(status_idle),
    .perf_reads(perf_reads),
    .perf_window(perf_window)
  );

  // query buffer
  logic         header_allow;
  logic         header_take;
  logic [3:0]   header_rows;
  logic [4:0]   header_kexp;
  logic [15:0]  header_tag;
  logic [15:0]  row_free;
  logic         rows_done;
  logic [24:0]  rows_norm;
  logic         q_read_request;
  logic [3:0]   q_read_row;
  logic         q_read_done;
  logic         q_load_valid;
  logic [1:0]   q_load_word;
  logic [255:0] q_load_data;
  logic         nan_seen_q;

  q_buffer u_q_buffer (
    .clk(clk),
    .rst(rst_core),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .header_allow(header_allow),
    .header_take(header_take),
    .header_rows(header_rows),
    .header_kexp(header_kexp),
    .header_tag(header_tag),
    .row_free(row_free),
    .rows_done(rows_done),
    .rows_norm(rows_norm),
    .q_read_request(q_read_request),
    .q_read_row(q_read_row),
    .q_read_done(q_read_done),
    .q_load_valid(q_load_valid),
    .q_load_word(q_load_word),
    .q_load_data(q_load_data),
    .nan_seen(nan_seen_q)
  );

  // key and value buffer
  logic                issue_valid;
  logic                issue_buffer;
  logic [6:0]          issue_key;
  logic [1:0]          issue_rank;
  logic                issue_first;
  logic                issue_last;
  logic [24:0]         issue_distance;
  logic [3:0]          issue_shift;
  logic                fill_push;
  logic                fill_buffer;
  logic                fill_done;
  logic                fill_done_buffer;
  logic                nan_seen_kv;
  logic [8*LANES-1:0]  k_data;
  logic [8*LANES-1:0]  v_data;

  kv_buffer #(
    .LANES(LANES)
  ) u_kv_buffer (
    .clk(clk),
    .rst(rst_core),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_buffer(issue_buffer),
    .issue_key(issue_key),
    .issue_rank(issue_rank),
    .fill_push(fill_push),
    .fill_buffer(fill_buffer),
    .fill_done(fill_done),
    .fill_done_buffer(fill_done_buffer),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .nan_seen(nan_seen_kv),
    .k_data(k_data),
    .v_data(v_data)
  );

  // scheduler
  logic        order_push;
  logic        order_empty;
  logic [15:0] order_tag;
  logic [31:0] order_block;
  logic [3:0]  order_row;
  logic        drain_release;
  logic        part_done;

  assign part_done = part_valid && part_ready && part_last;

  tile_sched #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_sched (
    .clk(clk),
    .rst(rst_core),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .enable(enable),
    .shift(shift),
    .margin(margin),
    .nan_clear(nan_clear),
    .perf_clear(perf_clear),
    .status_nan(status_nan),
    .status_busy(status_busy),
    .status_idle(status_idle),
    .perf_reads(perf_reads),
    .perf_window(perf_window),
    .header_allow(header_allow),
    .header_take(header_take),
    .header_rows(header_rows),
    .header_kexp(header_kexp),
    .header_tag(header_tag),
    .row_free(row_free),
    .rows_done(rows_done),
    .rows_norm(rows_norm),
    .q_read_request(q_read_request),
    .q_read_row(q_read_row),
    .q_read_done(q_read_done),
    .fill_push(fill_push),
    .fill_buffer(fill_buffer),
    .fill_done(fill_done),
    .fill_done_buffer(fill_done_buffer),
    .nan_seen_q(nan_seen_q),
    .nan_seen_kv(nan_seen_kv),
    .issue_valid(issue_valid),
    .issue_buffer(issue_buffer),
    .issue_key(issue_key),
    .issue_rank(issue_rank),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_distance(issue_distance),
    .issue_shift(issue_shift),
    .order_push(order_push),
    .order_empty(order_empty),
    .order_tag(order_tag),
    .order_block(order_block),
    .order_row(order_row),
    .drain_release(drain_release),
    .part_done(part_done)
  );

  // slices
  logic [39*LANES-1:0] lane_sum;
  logic [15:0]         p;
  logic [5:0]          p_shift;
  logic                p_valid;
  logic                p_first;
  logic                p_last;
  logic [1:0]          drain_select;
  logic [40*LANES-1:0] drain_data;

  for (genvar l = 0; l < LANES; l++) begin : g_slice
    qk_lane u_qk (
      .clk(clk),
      .rst(rst_core),
      .scan_en(scan_en),
      .issue_valid(issue_valid),
      .issue_rank(issue_rank),
      .issue_first(issue_first),
      .k_data(k_data[8*l +: 8]),
      .q_load_valid(q_load_valid),
      .q_load_word(q_load_word),
      .q_load_data(q_load_data[8*l +: 8]),
      .lane_sum(lane_sum[39*l +: 39])
    );

    pv_lane u_pv (
      .clk(clk),
      .rst(rst_core),
      .scan_en(scan_en),
      .v_data(v_data[8*l +: 8]),
      .p(p),
      .shift(p_shift),
      .p_valid(p_valid),
      .p_first(p_first),
      .p_last(p_last),
      .drain_select(drain_select),
      .drain_data(drain_data[40*l +: 40])
    );
  end

  // reduction and softmax
  logic [31:0] score;
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [24:0] score_distance;
  logic [3:0]  score_shift;
  logic        row_valid;
  logic [31:0] row_max;
  logic [39:0] row_sum;

  score_reduce #(
    .LANES(LANES)
  ) u_reduce (
    .clk(clk),
    .rst(rst_core),
    .issue_valid(issue_valid),
    .issue_rank(issue_rank),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_distance(issue_distance),
    .issue_shift(issue_shift),
    .lane_sum(lane_sum),
    .score(score),
    .score_valid(score_valid),
    .score_first(score_first),
    .score_last(score_last),
    .score_distance(score_distance),
    .score_shift(score_shift)
  );

  softmax_unit u_softmax (
    .clk(clk),
    .rst(rst_core),
    .score(score),
    .score_valid(score_valid),
    .score_first(score_first),
    .score_last(score_last),
    .score_distance(score_distance),
    .score_shift(score_shift),
    .p(p),
    .shift(p_shift),
    .p_valid(p_valid),
    .p_first(p_first),
    .p_last(p_last),
    .row_valid(row_valid),
    .row_max(row_max),
    .row_sum(row_sum)
  );

  // partials
  logic order_ready;

  partial_out #(
    .LANES(LANES)
  ) u_partial (
    .clk(clk),
    .rst(rst_core),
    .order_valid(order_push),
    .order_ready(order_ready),
    .row_valid(row_valid),
    .row_max(row_max),
    .row_sum(row_sum),
    .drain_select(drain_select),
    .drain_data(drain_data),
    .drain_release(drain_release),
    .order_empty(order_empty),
    .order_tag(order_tag),
    .order_block(order_block),
    .order_row(order_row),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .part_last(part_last)
  );

  // the scheduler counts the partials in flight against the depth of the order
  // queue, so a push always finds room
  assert property (@(posedge clk) disable iff (rst_core) order_push |-> order_ready);

endmodule
