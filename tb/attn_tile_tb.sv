module attn_tile_tb;
  import bench_pkg::*;

  // run settings
  string   test_name = "formats";
  int      seed = 1;
  int      stall = 0;
  int      latency = 64;
  int      pause = 0;
  int      pause_max = 100;
  int      pause_last = 0;
  int      q_gap = 0;
  real     period_ns = 0.833;
  realtime high_time = 0.417;
  realtime low_time = 0.416;

  // clocks and resets
  logic clk = 1'b0;
  logic ctl_phase = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic strobe = 1'b0;
  logic ctl_strobe = 1'b0;
  logic phase_q = 1'b0;
  logic edge_was_ctl = 1'b0;
  logic rst_core_model = 1'b0;
  logic rst_ctl_model = 1'b0;
  int   cycle = 0;
  int   ctl_edges = 0;
  logic checks_on = 1'b0;
  logic ctl_checks_on = 1'b0;
  int   core_resets = 0;
  int   ctl_resets = 0;
  int   core_reset_end_cycle = 0;

  // tile ports
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         kv_valid;
  logic         kv_ready;
  logic [511:0] kv_data;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [63:0]  fetch_data;
  logic         part_valid;
  logic         part_ready;
  logic [255:0] part_data;
  logic         part_last;
  logic [31:0]  scan_out;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .scan_en(1'b0),
    .scan_in(32'h0),
    .scan_out(scan_out),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .part_last(part_last),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // case data
  logic [31:0]  config_mem [0:9];
  logic [31:0]  groups_mem [0:2*MAX_GROUPS-1];
  logic [255:0] q_mem [0:MAX_Q_BEATS-1];
  logic [63:0]  desc_mem [0:MAX_DESCRIPTORS-1];
  logic         q_is_header [0:MAX_Q_BEATS-1];
  int           group_rows [0:MAX_GROUPS-1];
  logic [15:0]  group_tag [0:MAX_GROUPS-1];
  logic [31:0]  fetch_expected [0:MAX_DESCRIPTORS-1];
  int           group_first_beat [0:MAX_GROUPS-1];
  int           group_part_end [0:MAX_GROUPS-1];
  int           group_pairs [0:MAX_GROUPS-1];
  int           group_computed [0:MAX_GROUPS-1];
  int           group_rows_through [0:MAX_GROUPS-1];
  int           computed_first_beat [0:MAX_DESCRIPTORS-1];
  int n_groups = 0;
  int n_q = 0;
  int n_desc = 0;
  int n_blocks = 0;
  int n_part = 0;
  int n_pairs = 0;
  int n_computed = 0;
  int n_skipped = 0;
  int n_fetch_expected = 0;
  logic nan_expected = 1'b0;

  // shared bench state
  logic streams_on = 1'b0;
  logic q_hold = 1'b0;
  logic desc_hold = 1'b0;
  logic part_hold = 1'b0;
  logic fetch_throttle = 1'b0;
  logic sequencer_on = 1'b0;
  logic seq_busy = 1'b0;
  logic regs_hold = 1'b0;
  logic enable_wanted = 1'b0;
  logic bg_on = 1'b0;
  logic bg_busy = 1'b0;
  int   bg_gap = 200;
  int   regs_group = -1;
  int   lanes = 32;
  int   last_progress = 0;
  int   cycle_limit = 1000000;
  logic finishing = 1'b0;

  // directed stream timing
  int   q_limit = MAX_Q_BEATS;
  int   q_release = 0;
  int   kv_limit = MAX_BLOCKS * 512;
  int   kv_release = 0;
  int   q_fire_cycle = -1;
  int   kv_fire_cycle = -1;
  int   write_commit_cycle = -1;

  // performance counters since the last core reset or clear
  logic perf_since_reset = 1'b1;
  int   pairs_cleared = 0;
  int   computed_cleared = 0;
  logic part_hold_used = 1'b0;
  int   header_check_group = -1;
  logic check_busy = 1'b0;

  // register model
  logic [31:0] model_ctrl = '0;
  logic [31:0] model_shift = '0;
  logic [31:0] model_margin = '0;

  logic partner_reset;
  assign partner_reset = !rst_n || rst_core_model;

  // fetch engine and part checker
  int  part_received;
  int  part_partials;
  logic part_loaded;
  int  fetch_accepted;
  int  fetch_answered;
  int  fetch_outstanding;
  int  kv_beats_sent;
  logic fetch_loaded;

  fetch_engine u_fetch (
    .clk(clk),
    .strobe(strobe),
    .partner_reset(partner_reset),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .kv_valid(kv_valid),
    .kv_ready(kv_ready),
    .kv_data(kv_data),
    .blocks(n_blocks),
    .latency(latency),
    .stall(stall),
    .pause(pause),
    .pause_max(pause_max),
    .pause_last(pause_last),
    .beat_limit(kv_limit),
    .release_cycle(kv_release),
    .now(cycle),
    .seed(seed),
    .throttle(fetch_throttle),
    .accepted(fetch_accepted),
    .answered(fetch_answered),
    .outstanding(fetch_outstanding),
    .beats_sent(kv_beats_sent),
    .loaded(fetch_loaded)
  );

  part_checker u_part (
    .clk(clk),
    .strobe(strobe),
    .partner_reset(partner_reset),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .part_last(part_last),
    .stall(stall),
    .seed(seed),
    .hold(part_hold),
    .total(n_part),
    .received(part_received),
    .partials(part_partials),
    .loaded(part_loaded)
  );

  // protocol monitors
  stream_monitor #(.WIDTH(256), .DUT_DRIVES_VALID(1'b0), .NAME("q_")) u_q_monitor (
    .sample(strobe), .reset_active(rst_core_model), .checks_on(checks_on),
    .valid(q_valid), .ready(q_ready), .data(q_data));
  stream_monitor #(.WIDTH(512), .DUT_DRIVES_VALID(1'b0), .NAME("kv_")) u_kv_monitor (
    .sample(strobe), .reset_active(rst_core_model), .checks_on(checks_on),
    .valid(kv_valid), .ready(kv_ready), .data(kv_data));
  stream_monitor #(.WIDTH(64), .DUT_DRIVES_VALID(1'b0), .NAME("desc_")) u_desc_monitor (
    .sample(strobe), .reset_active(rst_core_model), .checks_on(checks_on),
    .valid(desc_valid), .ready(desc_ready), .data(desc_data));
  stream_monitor #(.WIDTH(64), .DUT_DRIVES_VALID(1'b1), .NAME("fetch_")) u_fetch_monitor (
    .sample(strobe), .reset_active(rst_core_model), .checks_on(checks_on),
    .valid(fetch_valid), .ready(fetch_ready), .data(fetch_data));
  stream_monitor #(.WIDTH(257), .DUT_DRIVES_VALID(1'b1), .NAME("part_")) u_part_monitor (
    .sample(strobe), .reset_active(rst_core_model), .checks_on(checks_on),
    .valid(part_valid), .ready(part_ready), .data({part_last, part_data}));
  stream_monitor #(.WIDTH(12), .DUT_DRIVES_VALID(1'b0), .NAME("s_axi_aw")) u_aw_monitor (
    .sample(ctl_strobe), .reset_active(rst_ctl_model), .checks_on(ctl_checks_on),
    .valid(s_axi_awvalid), .ready(s_axi_awready), .data(s_axi_awaddr));
  stream_monitor #(.WIDTH(36), .DUT_DRIVES_VALID(1'b0), .NAME("s_axi_w")) u_w_monitor (
    .sample(ctl_strobe), .reset_active(rst_ctl_model), .checks_on(ctl_checks_on),
    .valid(s_axi_wvalid), .ready(s_axi_wready), .data({s_axi_wstrb, s_axi_wdata}));
  stream_monitor #(.WIDTH(12), .DUT_DRIVES_VALID(1'b0), .NAME("s_axi_ar")) u_ar_monitor (
    .sample(ctl_strobe), .reset_active(rst_ctl_model), .checks_on(ctl_checks_on),
    .valid(s_axi_arvalid), .ready(s_axi_arready), .data(s_axi_araddr));
  stream_monitor #(.WIDTH(2), .DUT_DRIVES_VALID(1'b1), .NAME("s_axi_b")) u_b_monitor (
    .sample(ctl_strobe), .reset_active(rst_ctl_model), .checks_on(ctl_checks_on),
    .valid(s_axi_bvalid), .ready(s_axi_bready), .data(s_axi_bresp));
  stream_monitor #(.WIDTH(34), .DUT_DRIVES_VALID(1'b1), .NAME("s_axi_r")) u_r_monitor (
    .sample(ctl_strobe), .reset_active(rst_ctl_model), .checks_on(ctl_checks_on),
    .valid(s_axi_rvalid), .ready(s_axi_rready), .data({s_axi_rresp, s_axi_rdata}));

  // core clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_time = $rtoi(period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
      low_time = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_time;
    end
    #(low_time);
    forever begin
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
      #(low_time);
    end
  end

  // Every input changes at the falling clk edge and every output is sampled
  // a quarter period later, so that no sample races a clock edge, gated
  // ones included.
  always @(negedge clk) ctl_phase = !ctl_phase;

  // The bench follows the tile's clk_ctl from ctl_phase alone: a rising clk
  // edge is a clk_ctl edge when ctl_phase was high in the cycle before.
  always @(posedge clk) begin
    cycle = cycle + 1;
    rst_core_model = !rst_n;
    edge_was_ctl = phase_q;
    if (phase_q) begin
      ctl_edges = ctl_edges + 1;
      if (rst_ctl_model) begin
        model_ctrl = '0;
        model_shift = '0;
        model_margin = '0;
      end
      rst_ctl_model = !ctl_rst_n;
    end
    phase_q = ctl_phase;
  end

  // sample point
  always @(negedge clk) begin
    #(low_time / 4.0);
    strobe = 1'b1;
    ctl_strobe = phase_q;
    #(low_time / 4.0);
    strobe = 1'b0;
    ctl_strobe = 1'b0;
  end

  // query source
  int unsigned q_state = 0;
  int   q_next = 0;
  int   q_next_group = 0;
  logic q_fire = 1'b0;
  logic q_after_reset = 1'b1;
  logic q_first_seen = 1'b0;
  int   q_gap_beat = -1;
  int   q_gap_left = 0;

  function automatic logic q_group_end(int beat);
    return beat + 1 >= n_q || q_is_header[beat + 1];
  endfunction

  // With q_gap set, the last beat of each group follows a gap of that many
  // cycles.
  always @(negedge clk) begin
    if (partner_reset) begin
      q_valid = 1'b0;
      q_data = '1;
      q_fire = 1'b0;
      q_next = 0;
      q_next_group = 0;
      q_after_reset = 1'b1;
      q_gap_beat = -1;
      q_gap_left = 0;
      header_check_group = -1;
    end else begin
      if (q_fire) begin
        if (q_is_header[q_next]) q_next_group = q_next_group + 1;
        q_next = q_next + 1;
        q_valid = 1'b0;
        q_fire = 1'b0;
      end
      q_state = next_state(q_state);
      if (!q_valid && streams_on && !q_hold && q_next < n_q && q_next < q_limit && cycle >= q_release) begin
        if (q_gap > 0 && q_gap_beat != q_next && !q_is_header[q_next] && q_group_end(q_next)) begin
          q_gap_beat = q_next;
          q_gap_left = q_gap;
        end
        if (q_gap_left > 0)
          q_gap_left--;
        else if (q_after_reset || (q_state % 100) >= stall)
          if (!q_is_header[q_next] || regs_group == q_next_group || model_ctrl[0] == 1'b0)
            q_valid = 1'b1;
      end
      q_after_reset = 1'b0;
      q_data = q_valid ? q_mem[q_next] : {8{q_state[31:8], 8'hFF}};
    end
  end

  // descriptor source
  int unsigned desc_state = 0;
  int   desc_next = 0;
  logic desc_fire = 1'b0;
  logic desc_after_reset = 1'b1;

  always @(negedge clk) begin
    if (partner_reset) begin
      desc_valid = 1'b0;
      desc_fire = 1'b0;
      desc_next = 0;
      desc_after_reset = 1'b1;
    end else begin
      if (desc_fire) begin
        desc_next = desc_next + 1;
        desc_valid = 1'b0;
        desc_fire = 1'b0;
      end
      desc_state = next_state(desc_state);
      if (!desc_valid && streams_on && !desc_hold && desc_next < n_desc)
        if (desc_after_reset || (desc_state % 100) >= stall)
          desc_valid = 1'b1;
      desc_after_reset = 1'b0;
      desc_data = desc_valid ? desc_mem[desc_next] : {2{desc_state}};
    end
  end

  // transfers, fetch order and header gating
  int fetch_seen = 0;

  always @(negedge clk) if (partner_reset) fetch_seen = 0;

  // A computed block whose last fill beat comes after every earlier partial
  // has been sent, and three or more cycles after the beat before it, meets
  // idle lanes and an empty write staging. That beat is then written in the next cycle,
  // and the block starts in the first key slot after the fill is seen done.
  // Its first partial follows after a fixed time, up to the slot phase.
  localparam int FILL_TO_PART_MIN = 545;
  localparam int FILL_TO_PART_MAX = 548;

  int kv_taken = 0;
  int kv_taken_cycle = -1000;
  int fill_end_cycle = -1;
  int fill_end_block = -1;
  int fill_timed = 0;
  int fill_latency_low = 0;
  int fill_latency_high = 0;

  always @(negedge clk) begin
    if (partner_reset) begin
      kv_taken = 0;
      kv_taken_cycle = -1000;
      fill_end_cycle = -1;
    end
  end

  always @(posedge strobe) begin
    int latency;
    if (fill_end_cycle >= 0 && part_valid === 1'b1) begin
      latency = cycle - fill_end_cycle;
      if (fill_timed == 0 || latency < fill_latency_low) fill_latency_low = latency;
      if (fill_timed == 0 || latency > fill_latency_high) fill_latency_high = latency;
      fill_timed++;
      if (latency < FILL_TO_PART_MIN || latency > FILL_TO_PART_MAX)
        fail($sformatf("part_: first partial of computed block %0d after %0d cycles from its last fill beat, which met idle lanes (%0d to %0d expected)",
                       fill_end_block, latency, FILL_TO_PART_MIN, FILL_TO_PART_MAX));
      fill_end_cycle = -1;
    end
    if (kv_valid === 1'b1 && kv_ready === 1'b1) begin
      if (kv_taken % 512 == 511 && kv_taken / 512 < n_fetch_expected && cycle - kv_taken_cycle > 2
          && part_valid !== 1'b1 && part_received == computed_first_beat[kv_taken / 512]) begin
        fill_end_cycle = cycle;
        fill_end_block = kv_taken / 512;
      end
      kv_taken++;
      kv_taken_cycle = cycle;
    end
  end

  always @(posedge strobe) begin
    q_fire = q_valid === 1'b1 && q_ready === 1'b1;
    desc_fire = desc_valid === 1'b1 && desc_ready === 1'b1;
    if (q_fire || desc_fire || (kv_valid === 1'b1 && kv_ready === 1'b1)
        || (fetch_valid === 1'b1 && fetch_ready === 1'b1) || (part_valid === 1'b1 && part_ready === 1'b1))
      last_progress = cycle;

    if (q_fire) q_fire_cycle = cycle + 1;
    if (kv_valid === 1'b1 && kv_ready === 1'b1) kv_fire_cycle = cycle + 1;
    if (q_fire && q_is_header[q_next]) begin
      header_check_group = q_next_group;
      if (model_ctrl[0] !== 1'b1)
        fail($sformatf("q_: header of group %0d taken while CTRL.enable is 0", q_next_group));
      else if (regs_group != q_next_group)
        fail($sformatf("bench: header of group %0d offered before its SHIFT and MARGIN were written",
                       q_next_group));
    end

    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      if (fetch_data[63:33] !== '0)
        fail($sformatf("fetch_: bits 63:33 of request %0d are not zero (%h)", fetch_seen, fetch_data));
      if (fetch_seen >= n_fetch_expected)
        fail($sformatf("fetch_: request %0d for block %h, but only %0d blocks are computed (skipped block fetched?)",
                       fetch_seen, fetch_data[31:0], n_fetch_expected));
      else if (fetch_data[31:0] !== fetch_expected[fetch_seen])
        fail($sformatf("fetch_: request %0d for block %h, expected the next computed block %h",
                       fetch_seen, fetch_data[31:0], fetch_expected[fetch_seen]));
      fetch_seen++;
    end
  end

  function automatic logic mapped(logic [11:0] address);
    return address[11:5] == 7'd0;
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID: return ID_VALUE;
      REG_CTRL: return model_ctrl;
      REG_SHIFT: return model_shift;
      REG_MARGIN: return model_margin;
      default: return '0;
    endcase
  endfunction

  // Register bits that the table leaves out are not checked.
  function automatic logic [31:0] model_mask(logic [11:0] address);
    if (!mapped(address)) return '1;
    case ({address[11:2], 2'b00})
      REG_ID: return '1;
      REG_CTRL: return 32'h1;
      REG_SHIFT: return 32'hF;
      REG_MARGIN: return '1;
      default: return '0;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb);
    case ({address[11:2], 2'b00})
      REG_CTRL: if (strb[0]) model_ctrl[0] = data[0];
      REG_SHIFT: if (strb[0]) model_shift[3:0] = data[3:0];
      REG_MARGIN:
        for (int b = 0; b < 4; b++)
          if (strb[b]) model_margin[8 * b +: 8] = data[8 * b +: 8];
      REG_PERF_CLEAR: perf_since_reset = 1'b0;
      default: ;
    endcase
  endtask

  // AXI sample before each clk_ctl edge
  logic        s_aw_fire = 1'b0;
  logic        s_w_fire = 1'b0;
  logic        s_b_fire = 1'b0;
  logic        s_ar_fire = 1'b0;
  logic        s_r_fire = 1'b0;
  logic [1:0]  s_bresp = '0;
  logic [1:0]  s_rresp = '0;
  logic [31:0] s_rdata = '0;
  logic [31:0] s_rexpect = '0;
  logic        expect_b = 1'b0;
  logic        expect_r = 1'b0;
  logic [40:0] axi_outputs_mid = '0;
  logic [65:0] axi_inputs_mid = '0;

  always @(posedge ctl_strobe) begin
    s_aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    s_w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    s_ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    s_b_fire = s_axi_bvalid === 1'b1 && s_axi_bready;
    s_r_fire = s_axi_rvalid === 1'b1 && s_axi_rready;
    s_bresp = s_axi_bresp;
    s_rresp = s_axi_rresp;
    s_rdata = s_axi_rdata;
    s_rexpect = model_value(s_axi_araddr);
    if (ctl_checks_on && !rst_ctl_model && ctl_rst_n) begin
      if (s_axi_bvalid === 1'b1 && !expect_b)
        fail("s_axi: write response without an accepted write waiting for it");
      if (s_axi_rvalid === 1'b1 && !expect_r)
        fail("s_axi: read response without an accepted read waiting for it");
    end
  end

  // The AXI outputs may change only at clk_ctl edges. They are compared
  // at both sample points of each clk_ctl cycle, which also checks that
  // the bench's clk_ctl edges are the tile's.
  always @(posedge strobe) begin
    logic [40:0] outputs;
    logic [65:0] inputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
               s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    inputs = {ctl_rst_n, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
              s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready};
    if (!phase_q) begin
      axi_outputs_mid = outputs;
      axi_inputs_mid = inputs;
    end else if (ctl_checks_on && ctl_rst_n && !rst_ctl_model && inputs === axi_inputs_mid
                 && outputs !== axi_outputs_mid) begin
      fail($sformatf("s_axi: outputs changed at a clk edge that is not a clk_ctl edge (%h to %h)",
                     axi_outputs_mid, outputs));
    end
  end

  // AXI master
  logic        axi_lock = 1'b0;
  int          axi_resp_delay = 0;
  int unsigned axi_state = 0;
  logic        axi_write_waiting = 1'b0;
  int          same_edge_hits = 0;

  function automatic logic ctl_reset_seen();
    return !ctl_rst_n || rst_ctl_model;
  endfunction

  task automatic ctl_step();
    do @(negedge clk); while (!edge_was_ctl);
  endtask

  task automatic lock_axi();
    while (axi_lock) @(negedge clk);
    axi_lock = 1'b1;
  endtask

  task automatic unlock_axi();
    axi_lock = 1'b0;
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_b = 1'b0;
    expect_r = 1'b0;
    axi_write_waiting = 1'b0;
  endtask

  function automatic int response_delay();
    axi_state = next_state(axi_state);
    return axi_resp_delay + (stall > 0 ? axi_state % 3 : 0);
  endfunction

  // One write, one read, or both at once. worder 0 offers address and data
  // together, 1 the address first, 2 the data first, the other channel
  // following wgap clk_ctl cycles after the first was accepted. The read
  // address is offered rdelay cycles after the start. With now set, the
  // caller stands just after a clk_ctl edge and the first offer goes out
  // at once.
  task automatic axi_access(
    input  logic        now,
    input  logic        do_write,
    input  logic [11:0] waddr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  int          worder,
    input  int          wgap,
    input  logic        do_read,
    input  logic [11:0] raddr,
    input  int          rdelay,
    output logic [1:0]  bresp,
    output logic [1:0]  rresp,
    output logic [31:0] rdata,
    output logic [31:0] rexpect,
    output int          wedge,
    output int          redge,
    output logic        done
  );
    logic aw_done;
    logic w_done;
    logic b_done;
    logic ar_done;
    logic r_done;
    logic applied;
    int   step;
    int   first_step;
    int   b_step;
    int   r_step;

    done = 1'b0;
    bresp = 2'bxx;
    rresp = 2'bxx;
    rdata = 'x;
    rexpect = 'x;
    wedge = -1;
    redge = -1;
    if (!now) ctl_step();
    if (ctl_reset_seen()) return;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    applied = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    step = 0;
    first_step = 0;
    b_step = 1 << 30;
    r_step = 1 << 30;

    forever begin
      // offers for this clk_ctl cycle
      if (!aw_done && !s_axi_awvalid
          && (worder != 2 || (w_done && step >= first_step + wgap))) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = waddr;
      end
      if (!w_done && !s_axi_wvalid
          && (worder != 1 || (aw_done && step >= first_step + wgap))) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = wdata;
        s_axi_wstrb = wstrb;
      end
      if (!ar_done && !s_axi_arvalid && step >= rdelay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = raddr;
      end
      if (applied && !b_done && step >= b_step) s_axi_bready = 1'b1;
      if (ar_done && !r_done && step >= r_step) s_axi_rready = 1'b1;
      if (b_done && r_done) break;

      ctl_step();
      step++;
      if (ctl_reset_seen()) begin
        axi_drop();
        return;
      end
      if (step > 400) begin
        fail($sformatf("s_axi: access (write %0d at %h, read %0d at %h) not finished after 400 clk_ctl cycles",
                       do_write, waddr, do_read, raddr));
        axi_drop();
        return;
      end

      // transfers at the clk_ctl edge just passed
      if (s_aw_fire && s_axi_awvalid) begin
        aw_done = 1'b1;
        first_step = step;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = axi_state[11:0];
      end
      if (s_w_fire && s_axi_wvalid) begin
        w_done = 1'b1;
        first_step = step;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~axi_state;
        s_axi_wstrb = axi_state[7:4];
      end
      if (!applied && aw_done && w_done) begin
        applied = 1'b1;
        wedge = ctl_edges;
        write_commit_cycle = cycle;
        model_write(waddr, wdata, wstrb);
        expect_b = 1'b1;
        axi_write_waiting = 1'b1;
        b_step = step + response_delay();
      end
      if (s_ar_fire && s_axi_arvalid) begin
        ar_done = 1'b1;
        redge = ctl_edges;
        rexpect = s_rexpect;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~axi_state[11:0];
        expect_r = 1'b1;
        r_step = step + response_delay();
      end
      if (s_b_fire && s_axi_bready) begin
        b_done = 1'b1;
        bresp = s_bresp;
        s_axi_bready = 1'b0;
        expect_b = 1'b0;
        axi_write_waiting = 1'b0;
      end
      if (s_r_fire && s_axi_rready) begin
        r_done = 1'b1;
        rresp = s_rresp;
        rdata = s_rdata;
        s_axi_rready = 1'b0;
        expect_r = 1'b0;
      end
    end
    done = 1'b1;
  endtask

  function automatic logic [1:0] expected_resp(logic [11:0] address);
    return mapped(address) ? RESP_OKAY : RESP_SLVERR;
  endfunction

  task automatic check_read(input logic [11:0] address, input logic [1:0] resp,
                            input logic [31:0] data, input logic [31:0] expect_data);
    logic [31:0] mask;
    mask = model_mask(address);
    if (resp !== expected_resp(address))
      fail($sformatf("s_axi: read of %h answered %b, expected %b", address, resp, expected_resp(address)));
    if ((data & mask) !== (expect_data & mask))
      fail($sformatf("s_axi: read of %h returned %h, expected %h (mask %h)", address, data, expect_data, mask));
  endtask

  task automatic axi_read(input logic now, input logic [11:0] address,
                          output logic [31:0] data, output logic done);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    axi_access(now, 1'b0, '0, '0, '0, 0, 0, 1'b1, address, 0,
               bresp, rresp, data, rexpect, wedge, redge, done);
    if (done) check_read(address, rresp, data, rexpect);
  endtask

  task automatic axi_write(input logic now, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strb, input int worder, input int wgap, output logic done);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    axi_access(now, 1'b1, address, data, strb, worder, wgap, 1'b0, '0, 0,
               bresp, rresp, rdata, rexpect, wedge, redge, done);
    if (done && bresp !== expected_resp(address))
      fail($sformatf("s_axi: write of %h to %h answered %b, expected %b",
                     data, address, bresp, expected_resp(address)));
  endtask

  // locked forms
  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic done);
    lock_axi();
    axi_read(1'b0, address, data, done);
    unlock_axi();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                           output logic done);
    int order;
    int gap;
    axi_state = next_state(axi_state);
    order = axi_state % 3;
    gap = (axi_state >> 4) % 3;
    lock_axi();
    axi_write(1'b0, address, data, strb, order, gap, done);
    unlock_axi();
  endtask

  // unlocked read check
  task automatic expect_held(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        done;
    axi_read(1'b0, address, data, done);
    if (!done)
      fail($sformatf("s_axi: read of %h did not finish", address));
    else if (data !== value)
      fail($sformatf("s_axi: register %h reads %h, expected %h", address, data, value));
  endtask

  task automatic check_reg(input logic [11:0] address);
    logic [31:0] data;
    logic        done;
    read_reg(address, data, done);
    if (!done) fail($sformatf("s_axi: read of %h did not finish", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    logic        done;
    read_reg(address, data, done);
    if (!done)
      fail($sformatf("s_axi: read of %h did not finish", address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("s_axi: register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic set_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb);
    logic done;
    write_reg(address, data, strb, done);
    if (!done) fail($sformatf("s_axi: write to %h did not finish", address));
  endtask

  // register sequencer
  initial begin : register_sequencer
    int   group;
    int   resets_before;
    logic done;
    logic done_margin;
    forever begin
      @(negedge clk);
      if (!sequencer_on || regs_hold || ctl_reset_seen()) continue;
      if (q_next_group < n_groups && regs_group != q_next_group) begin
        seq_busy = 1'b1;
        group = q_next_group;
        resets_before = ctl_resets;
        write_reg(REG_SHIFT, groups_mem[2 * group], 4'hF, done);
        done_margin = 1'b0;
        if (done) write_reg(REG_MARGIN, groups_mem[2 * group + 1], 4'hF, done_margin);
        if (done && done_margin && resets_before == ctl_resets) regs_group = group;
        seq_busy = 1'b0;
      end else if (enable_wanted && model_ctrl[0] == 1'b0
                   && (regs_group == q_next_group || q_next_group >= n_groups)) begin
        seq_busy = 1'b1;
        write_reg(REG_CTRL, 32'h1, 4'hF, done);
        seq_busy = 1'b0;
      end
    end
  end

  // background register reads
  initial begin : background_reads
    int unsigned state;
    logic [11:0] address;
    state = 0;
    forever begin
      @(negedge clk);
      if (!bg_on) continue;
      if (state == 0) state = seed_state(seed, 7);
      state = next_state(state);
      repeat (bg_gap / 2 + state % bg_gap) @(negedge clk);
      if (!bg_on || ctl_reset_seen()) continue;
      bg_busy = 1'b1;
      state = next_state(state);
      case (state % 6)
        0: address = REG_ID;
        1: address = REG_CTRL;
        2: address = REG_SHIFT;
        3: address = REG_MARGIN;
        4: address = 12'h020 + {5'h0, state[12:8], 2'b00};
        default: address = {state[16:8], 3'b000} | 12'h800;
      endcase
      check_reg(address);
      bg_busy = 1'b0;
    end
  end

  // A header is taken only while at most one earlier group is held, and a
  // group with computed rows is held until its last computed row has been
  // issued. PERF_READS read after the header bounds the rows issued so far.
  initial begin : slot_check
    int          group;
    int          resets_before;
    int          issued;
    int          held;
    logic [31:0] reads;
    logic        done;
    forever begin
      @(negedge clk);
      if (header_check_group < 0) continue;
      group = header_check_group;
      header_check_group = -1;
      if (group < 2 || !sequencer_on || regs_hold || finishing || ctl_reset_seen() || !perf_since_reset)
        continue;
      check_busy = 1'b1;
      resets_before = core_resets;
      read_reg(REG_PERF_READS, reads, done);
      check_busy = 1'b0;
      if (!done || core_resets != resets_before || !perf_since_reset) continue;
      issued = (int'(reads) + 128 * 128 / lanes - 1) / (128 * 128 / lanes);
      held = 0;
      for (int g = 0; g < group; g++)
        if (group_computed[g] > 0 && group_rows_through[g] > issued) held++;
      if (held > 1)
        fail($sformatf("q_: header of group %0d taken while %0d earlier groups still had computed rows to issue (PERF_READS %0d, at most %0d rows issued)",
                       group, held, reads, issued));
    end
  end

  // watchdog and early stop
  always @(negedge clk) begin
    if (streams_on && !finishing && cycle - last_progress > 30000 + 4 * latency) begin
      fail($sformatf("watchdog: no transfer on any stream port for %0d cycles", cycle - last_progress));
      report_state();
    end
    if (!finishing && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      report_state();
    end
    if (errors != 0 && !finishing) begin
      finishing = 1'b1;
      repeat (40) @(negedge clk);
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  end

  task automatic report_state();
    $display("state: cycle %0d, q beat %0d of %0d (next group %0d, registers for %0d, enable %0d), desc %0d of %0d,",
             cycle, q_next, n_q, q_next_group, regs_group, model_ctrl[0], desc_next, n_desc);
    $display("       fetches %0d of %0d (answered %0d, kv beats %0d), part beats %0d of %0d, partials %0d",
             fetch_seen, n_fetch_expected, fetch_answered, kv_beats_sent, part_received, n_part, part_partials);
    $display("       q_valid %b q_ready %b desc_valid %b desc_ready %b kv_valid %b kv_ready %b fetch_valid %b part_valid %b",
             q_valid, q_ready, desc_valid, desc_ready, kv_valid, kv_ready, fetch_valid, part_valid);
  endtask

  // case files and their consistency
  task automatic load_case();
    int beat;
    int group;
    int part;
    int rows;
    logic empty;
    logic block_empty;
    int desc_group [0:MAX_DESCRIPTORS-1];

    $readmemh(case_file("config.hex"), config_mem);
    n_groups = config_mem[0];
    n_q = config_mem[1];
    n_desc = config_mem[2];
    n_blocks = config_mem[3];
    n_part = config_mem[4];
    nan_expected = config_mem[6][0];
    if (n_groups < 1 || n_groups > MAX_GROUPS || n_q > MAX_Q_BEATS || n_desc > MAX_DESCRIPTORS
        || n_blocks > MAX_BLOCKS || n_part > MAX_PART_BEATS) begin
      fail($sformatf("case: sizes out of the bench's range (groups %0d, q %0d, descriptors %0d, blocks %0d, part %0d)",
                     n_groups, n_q, n_desc, n_blocks, n_part));
      return;
    end
    $readmemh(case_file("groups.hex"), groups_mem);
    $readmemh(case_file("q.hex"), q_mem);
    $readmemh(case_file("desc.hex"), desc_mem);
    wait (part_loaded && fetch_loaded);

    // groups from the query beats
    beat = 0;
    group = 0;
    while (beat < n_q && group < MAX_GROUPS) begin
      rows = int'(q_mem[beat][3:0]) + 1;
      group_rows[group] = rows;
      group_tag[group] = q_mem[beat][31:16];
      q_is_header[beat] = 1'b1;
      group_first_beat[group] = beat;
      for (int k = 1; k <= 4 * rows && beat + k < MAX_Q_BEATS; k++) q_is_header[beat + k] = 1'b0;
      beat += 1 + 4 * rows;
      group++;
    end
    if (beat != n_q || group != n_groups)
      fail($sformatf("case: q.hex holds %0d groups in %0d beats, config gives %0d groups in %0d beats",
                     group, beat, n_groups, n_q));

    // descriptors to groups
    group = 0;
    for (int d = 0; d < n_desc; d++) begin
      desc_group[d] = group;
      if (desc_mem[d][61]) group++;
    end
    if (group != n_groups)
      fail($sformatf("case: desc.hex closes %0d groups, config gives %0d", group, n_groups));

    // partials against descriptors
    part = 0;
    n_computed = 0;
    n_skipped = 0;
    n_pairs = 0;
    n_fetch_expected = 0;
    for (int g = 0; g < n_groups; g++) begin
      group_part_end[g] = 0;
      group_pairs[g] = 0;
      group_computed[g] = 0;
    end
    for (int d = 0; d < n_desc && errors == 0; d++) begin
      group = desc_group[d];
      if (group >= n_groups) break;
      block_empty = 1'b0;
      computed_first_beat[n_fetch_expected] = part;
      for (int r = 0; r < group_rows[group] && errors == 0; r++) begin
        logic [256:0] header;
        if (part >= n_part) begin
          fail($sformatf("case: part.hex ends inside descriptor %0d", d));
          break;
        end
        header = u_part.expected[part];
        empty = header[52];
        if (r == 0) block_empty = empty;
        if (header[15:0] !== group_tag[group] || header[47:16] !== desc_mem[d][31:0]
            || header[51:48] !== r[3:0] || empty !== block_empty)
          fail($sformatf("case: partial header at beat %0d (%h) does not match descriptor %0d row %0d",
                         part, header[63:0], d, r));
        if (empty) begin
          if (header[256] !== 1'b1) fail($sformatf("case: empty partial at beat %0d lacks part_last", part));
          part += 1;
        end else begin
          for (int b = 0; b <= 16; b++)
            if (u_part.expected[part + b][256] !== (b == 16))
              fail($sformatf("case: part_last out of place at beat %0d", part + b));
          part += 17;
        end
      end
      if (block_empty) begin
        n_skipped++;
      end else begin
        n_computed++;
        n_pairs += group_rows[group] * 128;
        group_pairs[group] += group_rows[group] * 128;
        group_computed[group]++;
        fetch_expected[n_fetch_expected] = desc_mem[d][31:0];
        n_fetch_expected++;
      end
      group_part_end[group] = part;
    end
    rows = 0;
    for (int g = 0; g < n_groups; g++) begin
      rows += group_pairs[g] / 128;
      group_rows_through[g] = rows;
    end
    if (part != n_part || n_computed != config_mem[7] || n_skipped != config_mem[8] || n_pairs != config_mem[5])
      fail($sformatf("case: walk gives %0d part beats, %0d computed, %0d skipped, %0d pairs; config gives %0d, %0d, %0d, %0d",
                     part, n_computed, n_skipped, n_pairs, n_part, config_mem[7], config_mem[8], config_mem[5]));
    $display("case %s: %0d groups, %0d descriptors (%0d computed, %0d skipped), %0d pairs, %0d part beats, nan %0d",
             case_file(""), n_groups, n_desc, n_computed, n_skipped, n_pairs, n_part, nan_expected);
  endtask

  // resets
  task automatic wait_phase(input logic after_ctl_edge);
    do @(negedge clk); while (edge_was_ctl != after_ctl_edge);
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
  endtask

  task automatic assert_ctl_reset();
    ctl_rst_n = 1'b0;
    ctl_resets++;
    regs_group = -1;
  endtask

  // Called just after rst_n rises: waits for the registered reset to end and
  // checks that every stream port of the bench is offered in the first cycle.
  task automatic finish_core_reset();
    logic q_allowed;
    do @(negedge clk); while (rst_core_model);
    core_reset_end_cycle = cycle;
    perf_since_reset = 1'b1;
    @(posedge strobe);
    q_allowed = streams_on && !q_hold && n_q > 0
                && (regs_group == 0 || model_ctrl[0] == 1'b0);
    $display("core reset %0d ended at cycle %0d: first cycle q_valid %b desc_valid %b fetch_ready %b part_ready %b",
             core_resets, cycle, q_valid, desc_valid, fetch_ready, part_ready);
    if (fetch_ready !== 1'b1 || part_ready !== 1'b1 || (streams_on && !desc_hold && desc_valid !== 1'b1)
        || (q_allowed && q_valid !== 1'b1))
      fail("bench: a stream port was not offered in the first cycle after the core reset");
  endtask

  // Called just after ctl_rst_n rises with the master locked: waits for the
  // registered reset to end and writes CTRL and reads SHIFT in the first
  // clk_ctl cycle.
  task automatic finish_ctl_reset();
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    do @(negedge clk); while (rst_ctl_model || !edge_was_ctl);
    $display("control reset %0d ended at cycle %0d: write CTRL and read SHIFT in the first clk_ctl cycle",
             ctl_resets, cycle);
    axi_access(1'b1, 1'b1, REG_CTRL, 32'h0, 4'hF, 0, 0, 1'b1, REG_SHIFT, 0,
               bresp, rresp, rdata, rexpect, wedge, redge, done);
    if (!done) begin
      fail("s_axi: access in the first cycle after the control reset did not finish");
    end else begin
      if (bresp !== RESP_OKAY) fail($sformatf("s_axi: first write after the control reset answered %b", bresp));
      check_read(REG_SHIFT, rresp, rdata, 32'h0);
    end
    expect_held(REG_CTRL, 32'h0);
    expect_held(REG_MARGIN, 32'h0);
  endtask

  // reset across an AXI crossing
  task automatic reset_on_crossing(input int offset, input logic core, input logic control,
                                   input int core_cycles, input int ctl_cycles);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    string       which;
    if (core && control) which = "core and control resets";
    else if (core) which = "core reset";
    else which = "control reset";
    lock_axi();
    wait_phase(1'b1);
    $display("cycle %0d: PERF_CLEAR write and STATUS read, %s %0d cycles later", cycle, which, offset);
    fork
      begin
        axi_access(1'b1, 1'b1, REG_PERF_CLEAR, 32'h1, 4'hF, 0, 0, 1'b1, REG_STATUS, 0,
                   bresp, rresp, rdata, rexpect, wedge, redge, done);
        if (!control && !done) fail("s_axi: access across a core reset did not finish");
        if (done && (bresp !== RESP_OKAY || rresp !== RESP_OKAY))
          fail($sformatf("s_axi: access across a reset answered %b and %b", bresp, rresp));
      end
      begin
        repeat (offset) @(negedge clk);
        if (core) assert_core_reset();
        if (control) assert_ctl_reset();
        fork
          begin
            if (core) begin
              repeat (core_cycles) @(negedge clk);
              rst_n = 1'b1;
              finish_core_reset();
            end
          end
          begin
            if (control) begin
              repeat (ctl_cycles) @(negedge clk);
              ctl_rst_n = 1'b1;
            end
          end
        join
      end
    join
    if (control) finish_ctl_reset();
    unlock_axi();
  endtask

  task automatic pause_registers();
    regs_hold = 1'b1;
    bg_on = 1'b0;
    wait (!seq_busy && !bg_busy && !check_busy);
  endtask

  task automatic resume_registers();
    regs_hold = 1'b0;
    bg_on = 1'b1;
  endtask

  // Writes group 0's SHIFT and MARGIN ahead of a core reset, once no header
  // is on offer, so that the replay can offer its first header at once.
  task automatic prepare_replay();
    pause_registers();
    regs_group = -1;
    while (q_valid && q_is_header[q_next]) @(negedge clk);
    set_reg(REG_SHIFT, groups_mem[0], 4'hF);
    set_reg(REG_MARGIN, groups_mem[1], 4'hF);
    regs_group = 0;
  endtask

  task automatic wait_traffic(input int beats, input int cycles);
    int start;
    start = cycle;
    while (part_received < beats && cycle - start < cycles) @(negedge clk);
  endtask

  task automatic wait_fill(input int beats, input int cycles);
    int start;
    start = cycle;
    while (kv_beats_sent < beats && cycle - start < cycles) @(negedge clk);
  endtask

  // gated_hold run
  task automatic run_gated_hold();
    int start;

    // the third fetch comes once block 0 is done, so block 1 is computing
    // and a fill is in flight when part_ready falls
    start = cycle;
    while (fetch_accepted < (n_fetch_expected < 3 ? n_fetch_expected : 3) && cycle - start < 40000)
      @(negedge clk);
    repeat (latency + 40) @(negedge clk);
    fetch_throttle = 1'b1;
    part_hold = 1'b1;
    part_hold_used = 1'b1;
    repeat (700) @(negedge clk);
    $display("cycle %0d: part_ready held low 700 cycles with the fill slowed; desc_ready %b with %0d of %0d descriptors taken, kv beats %0d, fetches %0d, part beats %0d",
             cycle, desc_ready, desc_next, n_desc, kv_beats_sent, fetch_seen, part_received);
    if (!(desc_valid && desc_ready === 1'b0))
      fail("bench: the descriptor queue was not full when part_ready had been held low for 700 cycles");
    pause_registers();
    wait_phase(1'b1);
    $display("cycle %0d: core reset of 80 cycles with AXI traffic inside it", cycle);
    assert_core_reset();
    fork
      begin
        repeat (80) @(negedge clk);
        part_hold = 1'b0;
        fetch_throttle = 1'b0;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge clk);
        expect_reg(REG_ID, ID_VALUE, '1);
        expect_reg(REG_CTRL, 32'h1, 32'h1);
        check_reg(REG_SHIFT);
        check_reg(REG_MARGIN);
        set_reg(REG_SHIFT, groups_mem[0], 4'hF);
        set_reg(REG_MARGIN, groups_mem[1], 4'hF);
        regs_group = 0;
        check_reg(REG_SHIFT);
        check_reg(REG_MARGIN);
        if (rst_n !== 1'b0) fail("s_axi: accesses inside the core reset did not finish within its 80 cycles");
      end
    join
    finish_core_reset();
    resume_registers();
  endtask

  // reset_core run
  task automatic run_reset_core();
    int start;
    for (int event_index = 0; event_index < 2; event_index++) begin
      if (event_index == 0) wait_fill(256, 6000);
      else wait_traffic(18, 6000);
      start = cycle;
      while (q_next_group < 1 && cycle - start < 20000) @(negedge clk);
      prepare_replay();
      reset_on_crossing(event_index, 1'b1, 1'b0, 4, 0);
      expect_reg(REG_CTRL, 32'h1, 32'h1);
      check_reg(REG_SHIFT);
      check_reg(REG_MARGIN);
      resume_registers();
    end
  endtask

  // reset_ctl run
  task automatic run_reset_ctl();
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    int          offered;

    // The query source pauses after group 0's header, so that the next
    // header meets the clear enable bit.
    while (q_next_group < 1) @(negedge clk);
    q_hold = 1'b1;
    pause_registers();
    lock_axi();
    wait_phase(1'b1);
    $display("cycle %0d: control reset with a write half accepted", cycle);
    fork
      axi_access(1'b1, 1'b1, REG_MARGIN, model_margin, 4'hF, 1, 6, 1'b0, '0, 0,
                 bresp, rresp, rdata, rexpect, wedge, redge, done);
      begin
        while (!s_axi_awvalid) @(negedge clk);
        while (s_axi_awvalid && !ctl_reset_seen()) @(negedge clk);
        wait_phase(1'b0);
        assert_ctl_reset();
        repeat (6) @(negedge clk);
        ctl_rst_n = 1'b1;
      end
    join
    if (done) fail("bench: the write meant to be cut by the control reset finished");
    finish_ctl_reset();
    unlock_axi();
    expect_reg(REG_ID, ID_VALUE, '1);

    // no header while the enable is clear
    q_hold = 1'b0;
    enable_wanted = 1'b0;
    resume_registers();
    offered = 0;
    repeat (1500) begin
      @(negedge clk);
      if (q_valid && q_is_header[q_next]) offered++;
    end
    $display("cycle %0d: CTRL.enable clear for 1500 cycles, a header on offer in %0d of them", cycle, offered);
    if (n_groups > 1 && offered == 0) fail("bench: no header was on offer while CTRL.enable was clear");
    enable_wanted = 1'b1;

    // write response waiting
    wait_traffic(n_part / 2, 40000);
    pause_registers();
    lock_axi();
    wait_phase(1'b1);
    $display("cycle %0d: control reset with a write response waiting", cycle);
    axi_resp_delay = 30;
    fork
      axi_access(1'b1, 1'b1, REG_MARGIN, model_margin, 4'hF, 0, 0, 1'b0, '0, 0,
                 bresp, rresp, rdata, rexpect, wedge, redge, done);
      begin
        while (!axi_write_waiting) @(negedge clk);
        wait_phase(1'b1);
        assert_ctl_reset();
        repeat (6) @(negedge clk);
        ctl_rst_n = 1'b1;
      end
    join
    axi_resp_delay = 0;
    if (done) fail("bench: the write meant to be cut by the control reset finished");
    finish_ctl_reset();
    unlock_axi();
    resume_registers();
  endtask

  // reset_both run
  task automatic run_reset_both();
    wait_fill(100, 6000);
    pause_registers();
    reset_on_crossing(0, 1'b1, 1'b1, 4, 6);
    resume_registers();

    wait_traffic(18, 6000);
    pause_registers();
    reset_on_crossing(3, 1'b1, 1'b1, 4, 6);
    resume_registers();

    wait_fill(300, 6000);
    pause_registers();
    wait_phase(1'b1);
    $display("cycle %0d: core reset of 60 cycles with a control reset inside it", cycle);
    assert_core_reset();
    fork
      begin
        repeat (60) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (7) @(negedge clk);
        lock_axi();
        assert_ctl_reset();
        repeat (6) @(negedge clk);
        ctl_rst_n = 1'b1;
        finish_ctl_reset();
        unlock_axi();
        expect_reg(REG_ID, ID_VALUE, '1);
        if (rst_n !== 1'b0) fail("s_axi: accesses after the control reset did not finish inside the core reset");
      end
    join
    finish_core_reset();
    resume_registers();
  endtask

  // axil run: group 0 alone, a counter clear with the tile idle, then the
  // row and fill beats of group 1 one at a time against STATUS.nan clears
  int nan_race_met [2][4];

  task automatic run_axil_phases();
    int          start;
    logic [31:0] window;

    for (int step = 0; step < 8; step++) nan_race_met[step / 4][step % 4] = 0;
    start = cycle;
    while (part_received < group_part_end[0] && cycle - start < 20000) @(negedge clk);
    repeat (100) @(negedge clk);
    clear_counters(group_pairs[0] * 128 / lanes, stall == 0 && group_computed[0] == 1, window);
    pairs_cleared = group_pairs[0];
    computed_cleared = group_computed[0];

    q_limit = group_first_beat[1] + 1;
    start = cycle;
    while (q_next <= group_first_beat[1] && cycle - start < 20000) @(negedge clk);
    for (int step = 0; step < 8; step++) begin
      if (step == 4) begin
        q_limit = MAX_Q_BEATS;
        start = cycle;
        while (fetch_accepted < group_computed[0] + 1 && cycle - start < 20000) @(negedge clk);
        repeat (latency + 8) @(negedge clk);
      end
      nan_race(step >= 4, step % 4 - 2);
    end
    kv_limit = MAX_BLOCKS * 512;

    for (int step = 0; step < 8; step++)
      if (nan_race_met[step / 4][step % 4] == 0)
        fail($sformatf("bench: no NaN beat on %s was accepted %0d cycles from the clk_ctl edge of a STATUS.nan clear",
                       step >= 4 ? "kv" : "q", step % 4 - 2));
  endtask

  // One NaN beat is released so that it is accepted offset cycles from the
  // clk_ctl edge at which a write of 1 to STATUS.nan commits. The bit ends
  // clear only for a beat accepted two or more cycles before that edge.
  task automatic nan_race(input logic on_kv, input int offset);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    int          base;
    int          accepted;
    int          met;
    logic [31:0] status;
    string       port;

    port = on_kv ? "kv_" : "q_";
    lock_axi();
    wait_phase(1'b1);
    base = cycle + 2;
    q_fire_cycle = -1;
    kv_fire_cycle = -1;
    if (on_kv) begin
      kv_limit = kv_beats_sent + 1;
      kv_release = base + 1 + offset;
    end else begin
      q_limit = q_next + 1;
      q_release = base + 1 + offset;
    end
    repeat (2) @(negedge clk);
    axi_access(1'b1, 1'b1, REG_STATUS, 32'h1, 4'h1, 0, 0, 1'b0, '0, 0,
               bresp, rresp, rdata, rexpect, wedge, redge, done);
    repeat (8) @(negedge clk);
    accepted = on_kv ? kv_fire_cycle : q_fire_cycle;
    if (!done || accepted < 0) begin
      fail($sformatf("bench: NaN race on %s at offset %0d did not complete", port, offset));
    end else begin
      met = accepted - write_commit_cycle;
      if (met >= -2 && met <= 1) nan_race_met[on_kv][met + 2]++;
      axi_read(1'b0, REG_STATUS, status, done);
      $display("cycle %0d: %s NaN beat accepted %0d cycles from the STATUS.nan clear, STATUS %h",
               cycle, port, met, status);
      if (!done)
        fail("s_axi: read of STATUS did not finish");
      else if (status[0] !== (met >= -1))
        fail($sformatf("STATUS.nan is %b after a %s NaN beat accepted %0d cycles from the clk_ctl edge of its clear",
                       status[0], port, met));
    end
    unlock_axi();
  endtask

  // Both counters are read against the K read cycles expected, then
  // PERF_CLEAR is written with no strobes, and a read of PERF_READS at the
  // next clk_ctl edge must see the clear. With one computed block and
  // part_ready never low, the rows run back to back and PERF_WINDOW equals
  // PERF_READS.
  task automatic clear_counters(input int reads, input logic exact, output logic [31:0] window);
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    logic        clear;
    logic [31:0] seen;
    string       kind;

    window = '0;
    seen = '0;
    kind = exact ? "exact" : "bounded";
    lock_axi();
    for (int index = 0; index < 4; index++) begin
      clear = index == 2;
      axi_access(1'b0, clear, REG_PERF_CLEAR, 32'h0, 4'h0, 0, 0, 1'b1,
                 index % 2 ? REG_PERF_WINDOW : REG_PERF_READS, clear ? 1 : 0,
                 bresp, rresp, rdata, rexpect, wedge, redge, done);
      if (!done || rresp !== RESP_OKAY || (clear && bresp !== RESP_OKAY)) begin
        fail($sformatf("s_axi: performance counter access %0d did not finish with OKAY", index));
      end else if (index == 0) begin
        seen = rdata;
        if (rdata !== reads) fail($sformatf("PERF_READS %0d, expected %0d K read cycles", rdata, reads));
      end else if (index == 1) begin
        window = rdata;
        $display("PERF_READS %0d of %0d expected, PERF_WINDOW %0d (%s), cycles since the last core reset %0d",
                 seen, reads, window, kind, cycle - core_reset_end_cycle);
        if (exact && window !== reads)
          fail($sformatf("PERF_WINDOW %0d, expected %0d for one block with its rows back to back", window, reads));
        if (reads > 0 && (window < reads || window > cycle - core_reset_end_cycle))
          fail($sformatf("PERF_WINDOW %0d is outside %0d to %0d", window, reads, cycle - core_reset_end_cycle));
      end else if (clear && redge != wedge + 1) begin
        fail($sformatf("bench: PERF_READS read at clk_ctl edge %0d, not the edge after the PERF_CLEAR write (%0d)",
                       redge, wedge));
      end else if (rdata !== '0) begin
        fail($sformatf("%s reads %0d after PERF_CLEAR%s", index == 2 ? "PERF_READS" : "PERF_WINDOW", rdata,
                       clear ? ", at the next clk_ctl edge" : ""));
      end
    end
    unlock_axi();
  endtask

  // register checks
  task automatic check_reset_values();
    expect_reg(REG_ID, ID_VALUE, '1);
    expect_reg(REG_CTRL, 32'h0, '1);
    expect_reg(REG_SHIFT, 32'h0, '1);
    expect_reg(REG_MARGIN, 32'h0, '1);
    expect_reg(REG_STATUS, 32'h4, 32'h7);
    expect_reg(REG_PERF_READS, 32'h0, '1);
    expect_reg(REG_PERF_WINDOW, 32'h0, '1);
    check_reg(12'h020);
  endtask

  task automatic register_tests();
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    logic [31:0] rexpect;
    int          wedge;
    int          redge;
    logic        done;
    logic [31:0] value;
    logic [11:0] unmapped [0:9];

    // address and data in every order
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 3; gap++) begin
        axi_state = next_state(axi_state);
        lock_axi();
        axi_write(1'b0, REG_MARGIN, axi_state, 4'hF, order, gap, done);
        unlock_axi();
        if (!done) fail("s_axi: write did not finish");
        check_reg(REG_MARGIN);
      end

    // byte strobes
    set_reg(REG_MARGIN, 32'hFFFF_FFFF, 4'hF);
    for (int strb = 0; strb < 16; strb++) begin
      axi_state = next_state(axi_state);
      set_reg(REG_MARGIN, axi_state, strb[3:0]);
      check_reg(REG_MARGIN);
    end
    set_reg(REG_SHIFT, 32'h5, 4'hF);
    set_reg(REG_SHIFT, 32'hA, 4'h0);
    check_reg(REG_SHIFT);
    set_reg(REG_SHIFT, 32'hA, 4'hE);
    check_reg(REG_SHIFT);
    set_reg(REG_SHIFT, 32'hFFFF_FFFA, 4'h1);
    check_reg(REG_SHIFT);
    set_reg(REG_CTRL, 32'h1, 4'h0);
    check_reg(REG_CTRL);
    set_reg(REG_CTRL, 32'h1, 4'h1);
    check_reg(REG_CTRL);
    set_reg(REG_CTRL, 32'h0, 4'hF);
    check_reg(REG_CTRL);

    // address bits 1:0 are ignored
    check_reg(12'h001);
    check_reg(12'h002);
    check_reg(12'h003);
    set_reg(12'h00B, 32'h0102_0304, 4'hF);
    check_reg(REG_MARGIN);
    set_reg(12'h009, 32'h0000_0003, 4'hF);
    check_reg(REG_SHIFT);

    // read-only registers
    set_reg(REG_ID, 32'hFFFF_FFFF, 4'hF);
    expect_reg(REG_ID, ID_VALUE, '1);
    set_reg(REG_PERF_READS, 32'hFFFF_FFFF, 4'hF);
    set_reg(REG_PERF_WINDOW, 32'hFFFF_FFFF, 4'hF);
    expect_reg(REG_PERF_READS, 32'h0, '1);
    expect_reg(REG_PERF_WINDOW, 32'h0, '1);
    set_reg(REG_STATUS, 32'hFFFF_FFFE, 4'hF);
    expect_reg(REG_STATUS, 32'h4, 32'h7);
    set_reg(REG_PERF_CLEAR, 32'h0, 4'hF);
    check_reg(REG_PERF_CLEAR);

    // unmapped addresses answer SLVERR and change nothing
    unmapped[0] = 12'h020;
    unmapped[1] = 12'h024;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h040;
    unmapped[4] = 12'h080;
    unmapped[5] = 12'h100;
    unmapped[6] = 12'h200;
    unmapped[7] = 12'h400;
    unmapped[8] = 12'h808;
    unmapped[9] = 12'hFFC;
    for (int i = 0; i < 10; i++) begin
      check_reg(unmapped[i]);
      set_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF);
    end
    check_reg(REG_CTRL);
    check_reg(REG_SHIFT);
    check_reg(REG_MARGIN);

    // same-edge read and write
    for (int delay = 0; delay < 4; delay++) begin
      value = {28'h0, 4'(delay + 6)};
      lock_axi();
      axi_access(1'b0, 1'b1, REG_SHIFT, value, 4'hF, delay % 3, delay / 3, 1'b1, REG_SHIFT, delay,
                 bresp, rresp, rdata, rexpect, wedge, redge, done);
      unlock_axi();
      if (!done) begin
        fail("s_axi: write and read of SHIFT did not finish");
      end else begin
        if (bresp !== RESP_OKAY) fail($sformatf("s_axi: write of SHIFT answered %b", bresp));
        check_read(REG_SHIFT, rresp, rdata, rexpect);
        if (wedge == redge) same_edge_hits++;
      end
    end
    $display("read and write of SHIFT met at one clk_ctl edge in %0d of 4 tries", same_edge_hits);

    // write and read of different registers together
    lock_axi();
    axi_access(1'b0, 1'b1, REG_MARGIN, 32'hCAFE_0001, 4'hF, 0, 0, 1'b1, REG_ID, 0,
               bresp, rresp, rdata, rexpect, wedge, redge, done);
    unlock_axi();
    if (done) check_read(REG_ID, rresp, rdata, rexpect);
    else fail("s_axi: write and read together did not finish");

    // responses held until accepted
    axi_resp_delay = 7;
    set_reg(REG_MARGIN, 32'h0000_0100, 4'hF);
    check_reg(REG_MARGIN);
    check_reg(12'h7F0);
    axi_resp_delay = 0;

    set_reg(REG_SHIFT, 32'h0, 4'hF);
    set_reg(REG_MARGIN, 32'h0, 4'hF);
  endtask

  // end of run
  task automatic end_checks();
    logic [31:0] status;
    logic [31:0] window;
    logic        done;
    real         rate;
    int          expected_reads;
    logic        exact_window;

    repeat (300) @(negedge clk);
    bg_on = 1'b0;
    wait (!bg_busy && !check_busy);
    if (fetch_seen != n_fetch_expected)
      fail($sformatf("fetch_: %0d requests since the last core reset, expected %0d computed blocks",
                     fetch_seen, n_fetch_expected));
    if (fetch_outstanding != 0)
      fail($sformatf("fetch_: %0d requests still outstanding at the end", fetch_outstanding));
    if (fill_timed > 0)
      $display("fill to partial: %0d blocks whose last fill beat met idle lanes, %0d to %0d cycles",
               fill_timed, fill_latency_low, fill_latency_high);
    else if (pause_last > 0)
      fail("bench: no block had its last fill beat meet idle lanes, despite the pause before every last beat");
    else
      $display("fill to partial: no block whose last fill beat met idle lanes");

    read_reg(REG_STATUS, status, done);
    if (!done || status[2:0] !== {1'b1, 1'b0, nan_expected})
      fail($sformatf("STATUS reads %h at the end, expected idle 1, busy 0, nan %0d", status, nan_expected));
    expected_reads = (n_pairs - pairs_cleared) * 128 / lanes;
    exact_window = stall == 0 && !part_hold_used && n_computed - computed_cleared == 1;
    clear_counters(expected_reads, exact_window, window);
    if (test_name == "workload") begin
      rate = window > 0 ? 100.0 * n_pairs * 128.0 / (lanes * window) : 0.0;
      $display("FIGURE pair_rate_pct %0.1f", rate);
    end

    // sticky NaN flag, write 1 to clear
    if (nan_expected) begin
      set_reg(REG_STATUS, 32'h0, 4'hF);
      expect_reg(REG_STATUS, 32'h1, 32'h1);
      set_reg(REG_STATUS, 32'h1, 4'hF);
      expect_reg(REG_STATUS, 32'h0, 32'h1);
    end

    check_reg(REG_ID);
    check_reg(REG_CTRL);
    check_reg(REG_SHIFT);
    check_reg(REG_MARGIN);
  endtask

  initial begin : main
    logic [31:0] id;
    logic        done;
    int          offered;

    void'($value$plusargs("test=%s", test_name));
    seed = plusarg_int("seed", 1);
    stall = plusarg_int("stall", 0);
    latency = plusarg_int("latency", test_name == "workload" ? 256 : 64);
    pause = plusarg_int("pause", test_name == "fill_gaps" ? 3 : 0);
    pause_max = plusarg_int("pause_max", 100);
    if (pause_max < 1) pause_max = 1;
    pause_last = plusarg_int("pause_last", 0);
    q_gap = plusarg_int("q_gap", 0);
    q_state = seed_state(seed, 1);
    desc_state = seed_state(seed, 2);
    axi_state = seed_state(seed, 6);
    $display("test %s, seed %0d, stall %0d%%, fetch latency %0d, fill pauses %0d%% up to %0d cycles, %0d before a block's last beat, query gap %0d",
             test_name, seed, stall, latency, pause, pause_max, pause_last, q_gap);

    load_case();
    cycle_limit = 200000 + 16 * (4 * n_pairs + 2 * (n_part + n_q + n_desc) + (latency + 600) * (n_computed + n_groups))
                  * (1 + stall / 20);

    // Both resets are held for 16 cycles. Outputs are judged from cycle 8,
    // after the registered resets have acted.
    repeat (8) @(negedge clk);
    checks_on = 1'b1;
    ctl_checks_on = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    do @(negedge clk); while (rst_core_model || rst_ctl_model || !edge_was_ctl);
    core_reset_end_cycle = cycle;

    check_reset_values();
    read_reg(REG_ID, id, done);
    if (done && id[7:0] != 0) lanes = int'(id[7:0]);
    if (test_name == "axil") begin
      register_tests();
      bg_gap = 24;
      if (n_groups > 1) begin
        q_limit = group_first_beat[1];
        kv_limit = 512 * group_computed[0];
      end
    end

    // traffic
    streams_on = 1'b1;
    sequencer_on = 1'b1;
    enable_wanted = 1'b0;
    offered = 0;
    repeat (test_name == "axil" ? 400 : 40) begin
      @(negedge clk);
      if (q_valid && q_is_header[q_next]) offered++;
    end
    if (offered == 0) fail("bench: the first header was not offered while CTRL.enable was clear");
    enable_wanted = 1'b1;
    bg_on = 1'b1;

    if (test_name == "axil" && n_groups > 1) run_axil_phases();
    else if (test_name == "gated_hold") run_gated_hold();
    else if (test_name == "reset_core") run_reset_core();
    else if (test_name == "reset_ctl") run_reset_ctl();
    else if (test_name == "reset_both") run_reset_both();

    while (part_received < n_part) @(negedge clk);
    end_checks();
    if (errors != 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("checked %0d part beats, %0d fetches, %0d core and %0d control resets after the first, in %0d cycles",
               n_part, fetch_seen, core_resets, ctl_resets, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
