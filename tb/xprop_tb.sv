`timescale 1ns/1ps

module xprop_tb;

  localparam realtime PERIOD = 0.834ns;
  localparam int START_CYCLES = 9;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CTL_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 120;
  localparam int TAIL_CYCLES = 100;
  localparam int CYCLE_LIMIT = 4000;
  localparam int FETCH_LATENCY = 16;
  localparam int FILL_BEATS = 512;
  localparam int PART_BEATS = 18;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic ctl_rst_n = 1'bx;
  logic ctl_phase = 1'b0;
  int   cycle = 0;

  // tile ports; data inputs are unknown while not valid, and every input but
  // the clock and its phase is unknown until its domain's reset has ended
  logic         q_valid = 1'bx;
  logic         q_ready;
  logic [255:0] q_data = 'x;
  logic         kv_valid = 1'bx;
  logic         kv_ready;
  logic [511:0] kv_data = 'x;
  logic         desc_valid = 1'bx;
  logic         desc_ready;
  logic [63:0]  desc_data = 'x;
  logic         fetch_valid;
  logic         fetch_ready = 1'bx;
  logic [63:0]  fetch_data;
  logic         part_valid;
  logic         part_ready = 1'bx;
  logic [255:0] part_data;
  logic         part_last;
  logic [31:0]  scan_out;
  logic         s_axi_awvalid = 1'bx;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_wvalid = 1'bx;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'bx;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'bx;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'bx;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .scan_en(1'b0),
    .scan_in(32'bx),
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

  always #(PERIOD / 2) clk = !clk;

  // stimulus: a group of one row, one fully masked descriptor and one
  // computed, and register accesses before and during the traffic
  logic [255:0] query_beats [5];
  logic [63:0]  descriptors [2];
  logic [44:0]  axi_ops [$];

  initial begin
    query_beats[0] = 256'h0001_0000;
    for (int beat = 1; beat < 5; beat++) begin
      query_beats[beat] = {32{8'h38}};
    end
    descriptors[0] = {2'b00, 1'b0, 5'd0, 24'hffffff, 32'd7};
    descriptors[1] = {2'b00, 1'b1, 5'd0, 24'd0, 32'd9};

    // write flag, address, data
    axi_ops.push_back({1'b1, 12'h008, 32'h2});
    axi_ops.push_back({1'b1, 12'h00c, 32'h0});
    axi_ops.push_back({1'b1, 12'h004, 32'h1});
    axi_ops.push_back({1'b0, 12'h000, 32'h0});
    axi_ops.push_back({1'b0, 12'h010, 32'h0});
    axi_ops.push_back({1'b1, 12'h040, 32'h5});
    axi_ops.push_back({1'b0, 12'h014, 32'h0});
    axi_ops.push_back({1'b0, 12'h018, 32'h0});
    axi_ops.push_back({1'b0, 12'h010, 32'h0});
  end

  // Both resets start together. Six clk cycles of control reset hold
  // exactly three clk_ctl edges.
  localparam int RESET_START = START_CYCLES;
  localparam int CORE_CHECK_FROM = RESET_START + CORE_RESET_CYCLES;
  localparam int CTL_CHECK_FROM = RESET_START + CTL_RESET_CYCLES;
  localparam int TRAFFIC_FROM = CTL_CHECK_FROM + IDLE_CYCLES;

  // sampled outputs, a quarter period before each rising edge
  logic seen_q_ready, seen_kv_ready, seen_desc_ready, seen_fetch_valid, seen_part_valid;
  logic seen_part_last, seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid;
  logic phase_registered = 1'b0;
  logic ctl_edge = 1'b0;

  int query_sent = 0;
  int desc_sent = 0;
  int fetches = 0;
  int fill_sent = 0;
  int fill_wait = 0;
  int part_beats = 0;
  int part_lasts = 0;
  int responses = 0;
  int unknowns = 0;
  int checked = 0;
  int done_at = 0;
  logic aw_done = 1'b0;
  logic w_done = 1'b0;
  logic axi_busy = 1'b0;
  logic axi_write = 1'b0;

  int unknown_cycles [string];
  int unknown_first [string];
  int unknown_last [string];

  task automatic flag(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        unknown_first[name] = cycle;
      end
      unknown_cycles[name]++;
      unknown_last[name] = cycle;
    end
  endtask

  always @(negedge clk) begin
    // transfers at the rising edge just passed
    if (cycle >= CORE_CHECK_FROM) begin
      if (q_valid && seen_q_ready) begin
        query_sent++;
      end
      if (desc_valid && seen_desc_ready) begin
        desc_sent++;
      end
      if (seen_fetch_valid && fetch_ready) begin
        fetches++;
        fill_wait = FETCH_LATENCY;
      end
      if (kv_valid && seen_kv_ready) begin
        fill_sent++;
      end
      if (seen_part_valid && part_ready) begin
        part_beats++;
        part_lasts += seen_part_last;
      end
    end
    if (ctl_edge && cycle >= CTL_CHECK_FROM) begin
      if (s_axi_awvalid && seen_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && seen_wready) begin
        w_done = 1'b1;
      end
      if (axi_busy && axi_write && aw_done && w_done && seen_bvalid) begin
        axi_busy = 1'b0;
        responses++;
      end
      if (axi_busy && !axi_write && !s_axi_arvalid && seen_rvalid) begin
        axi_busy = 1'b0;
        responses++;
      end
      if (s_axi_arvalid && seen_arready) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
      end
    end
    cycle++;

    // resets, and the phase in every other cycle
    ctl_phase = cycle[0];
    rst_n = !(cycle >= RESET_START && cycle < RESET_START + CORE_RESET_CYCLES);
    ctl_rst_n = !(cycle >= RESET_START && cycle < RESET_START + CTL_RESET_CYCLES);

    // query and descriptor sources
    q_valid = cycle >= TRAFFIC_FROM && query_sent < 5;
    q_data = q_valid ? query_beats[query_sent] : 'x;
    desc_valid = cycle >= TRAFFIC_FROM && desc_sent < 2;
    desc_data = desc_valid ? descriptors[desc_sent] : 'x;

    // fill after each fetch request, with a gap every fifth beat
    if (fill_wait > 0) begin
      fill_wait--;
    end
    kv_valid = fetches > 0 && fill_wait == 0 && fill_sent < fetches * FILL_BEATS && cycle % 5 != 0;
    kv_data = kv_valid ? {64{8'h38}} : 'x;

    // partials taken in three cycles of four
    part_ready = cycle % 4 != 3;

    if (cycle < RESET_START) begin
      {rst_n, ctl_rst_n} = 'x;
    end
    if (cycle < CORE_CHECK_FROM) begin
      {q_valid, desc_valid, kv_valid, fetch_ready, part_ready} = 'x;
    end else begin
      fetch_ready = 1'b1;
    end
    if (cycle < CTL_CHECK_FROM) begin
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = 'x;
    end else if (cycle == CTL_CHECK_FROM) begin
      {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_bready, s_axi_rready} = 5'b00011;
    end

    // register accesses, changed only after clk_ctl edges
    if (ctl_edge) begin
      if (aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 'x;
      end
      if (w_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
      end
      if (!axi_busy && axi_ops.size() > 0 && cycle >= CTL_CHECK_FROM + 8
          && (axi_ops.size() > 4 || query_sent > 0)) begin
        {axi_write, s_axi_awaddr, s_axi_wdata} = axi_ops.pop_front();
        axi_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        if (axi_write) begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_wstrb = 4'hf;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = s_axi_awaddr;
          s_axi_awaddr = 'x;
          s_axi_wdata = 'x;
        end
      end
    end

    // samples and checks
    #(PERIOD / 4);
    seen_q_ready = q_ready;
    seen_kv_ready = kv_ready;
    seen_desc_ready = desc_ready;
    seen_fetch_valid = fetch_valid;
    seen_part_valid = part_valid;
    seen_part_last = part_last;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    if (cycle >= CORE_CHECK_FROM) begin
      checked++;
      flag("q_ready", q_ready);
      flag("kv_ready", kv_ready);
      flag("desc_ready", desc_ready);
      flag("fetch_valid", fetch_valid);
      flag("part_valid", part_valid);
      flag("part_last", part_last);
      flag("scan_out", scan_out);
    end
    if (cycle >= CTL_CHECK_FROM) begin
      flag("s_axi_awready", s_axi_awready);
      flag("s_axi_wready", s_axi_wready);
      flag("s_axi_arready", s_axi_arready);
      flag("s_axi_bvalid", s_axi_bvalid);
      flag("s_axi_rvalid", s_axi_rvalid);
      flag("s_axi_bresp", s_axi_bresp);
      flag("s_axi_rresp", s_axi_rresp);
      if (s_axi_rvalid === 1'b1) begin
        flag("s_axi_rdata", s_axi_rdata);
      end
    end
  end

  // the clk_ctl edge ends the cycle after the one in which ctl_phase was high
  always @(posedge clk) begin
    ctl_edge <= phase_registered;
    phase_registered <= ctl_phase;
  end

  // end of run
  always @(negedge clk) begin
    if (done_at == 0 && part_beats >= PART_BEATS && axi_ops.size() == 0 && !axi_busy) begin
      done_at = cycle;
    end
    if (done_at > 0 && cycle == done_at + TAIL_CYCLES || cycle == CYCLE_LIMIT) begin
      $display("xprop: %0d cycles checked, %0d query beats, %0d descriptors, %0d fetches, %0d fill beats,",
               checked, query_sent, desc_sent, fetches, fill_sent);
      $display("xprop: %0d partial beats with %0d last, %0d register responses", part_beats, part_lasts,
               responses);
      foreach (unknown_cycles[name]) begin
        $display("xprop: %s unknown in %0d cycles, from cycle %0d to %0d", name, unknown_cycles[name],
                 unknown_first[name], unknown_last[name]);
      end
      if (unknowns > 0) begin
        $display("XPROP FAIL: %0d unknown control outputs after reset", unknowns);
        $error("unknown control outputs");
      end else if (done_at == 0 || part_lasts != 2 || fetches != 1 || fill_sent != FILL_BEATS) begin
        $display("XPROP FAIL: the traffic did not complete by cycle %0d", cycle);
        $error("traffic incomplete");
      end else begin
        $display("XPROP PASS");
      end
      $finish;
    end
  end

endmodule
