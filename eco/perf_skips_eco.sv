// The logic that ECO 1 adds to release 1.0's netlist. Each input is a net of
// that netlist: a register's QN (suffix _n, the register's complement), an
// input port, or the old D net of a register whose next state changes. Each
// output drives that register's D pin in place of the old net.
module perf_skips_eco (
  input  logic        clk,

  // core domain, from tile_sched and the registered core reset
  input  logic        rst_core_n,
  input  logic        test_valid_n,
  input  logic        stage6_skip_n,
  input  logic        perf_clear_n,
  input  logic        perf_clear_seen_n,

  // control domain, from axil_regs and the registered control reset
  input  logic        rst_ctl_n,
  input  logic        read_response_n,
  input  logic        address_held_n,
  input  logic        data_held_n,
  input  logic        write_response_n,
  input  logic [9:0]  address_word_n,
  input  logic        s_axi_arvalid,
  input  logic [11:2] s_axi_araddr,
  input  logic        s_axi_awvalid,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,

  // old next state of the read data and both responses
  input  logic [31:0] rdata_next,
  input  logic        rresp_next,
  input  logic        bresp_next,
  output logic [31:0] rdata_eco,
  output logic        rresp_eco,
  output logic        bresp_eco
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PERF_SKIPS = 10'h008;

  logic [31:0] perf_skips;
  logic        perf_clear_pulse;
  logic        read_take;
  logic        read_skips;
  logic        read_id;
  logic        address_take;
  logic        data_take;
  logic        commit;
  logic [9:0]  write_word;

  // skip counter, cleared with the other counters
  assign perf_clear_pulse = !perf_clear_n && perf_clear_seen_n;

  always_ff @(posedge clk) begin
    if (!rst_core_n || perf_clear_pulse) begin
      perf_skips <= '0;
    end else if (!test_valid_n && !stage6_skip_n) begin
      perf_skips <= perf_skips + 32'd1;
    end
  end

  // read of PERF_SKIPS, and ID version 1
  assign read_take = s_axi_arvalid && rst_ctl_n && read_response_n;
  assign read_skips = read_take && s_axi_araddr == WORD_PERF_SKIPS;
  assign read_id = read_take && s_axi_araddr == WORD_ID;

  always_comb begin
    rdata_eco = read_skips ? perf_skips : rdata_next;
    rdata_eco[8] = read_skips ? perf_skips[8] : rdata_next[8] || read_id;
  end

  assign rresp_eco = rresp_next && !read_skips;

  // a write to PERF_SKIPS answers OKAY
  assign address_take = s_axi_awvalid && rst_ctl_n && address_held_n && write_response_n;
  assign data_take = s_axi_wvalid && rst_ctl_n && data_held_n && write_response_n;
  assign commit = (!address_held_n || address_take) && (!data_held_n || data_take);
  assign write_word = !address_held_n ? ~address_word_n : s_axi_awaddr;
  assign bresp_eco = bresp_next && !(commit && write_word == WORD_PERF_SKIPS);

endmodule
