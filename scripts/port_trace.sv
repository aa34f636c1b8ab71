// Bound into the bench's top by scripts/port_trace.py, so that the bench
// itself neither writes files nor reaches into the tile.
module port_trace;
  int    trace_file = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0)
        $fatal(1, "port_trace: trace file %s cannot be written", trace_name);
      $fdisplay(trace_file, "%s", {"cycle rst_n ctl_rst_n ctl_phase scan_en scan_in scan_out q_valid q_ready ",
                                  "q_data kv_valid kv_ready kv_data desc_valid desc_ready desc_data ",
                                  "fetch_valid fetch_ready fetch_data part_valid part_ready part_data ",
                                  "part_last s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid ",
                                  "s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready ",
                                  "s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid ",
                                  "s_axi_rready s_axi_rdata s_axi_rresp"});
    end
  end

  // sampled where the bench samples the outputs
  always @(posedge attn_tile_tb.strobe) begin
    if (trace_file != 0)
      $fdisplay(trace_file,
                "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                attn_tile_tb.cycle, attn_tile_tb.dut.rst_n, attn_tile_tb.dut.ctl_rst_n, attn_tile_tb.dut.ctl_phase,
                attn_tile_tb.dut.scan_en, attn_tile_tb.dut.scan_in, attn_tile_tb.dut.scan_out,
                attn_tile_tb.dut.q_valid, attn_tile_tb.dut.q_ready, attn_tile_tb.dut.q_data,
                attn_tile_tb.dut.kv_valid, attn_tile_tb.dut.kv_ready, attn_tile_tb.dut.kv_data,
                attn_tile_tb.dut.desc_valid, attn_tile_tb.dut.desc_ready, attn_tile_tb.dut.desc_data,
                attn_tile_tb.dut.fetch_valid, attn_tile_tb.dut.fetch_ready, attn_tile_tb.dut.fetch_data,
                attn_tile_tb.dut.part_valid, attn_tile_tb.dut.part_ready, attn_tile_tb.dut.part_data,
                attn_tile_tb.dut.part_last, attn_tile_tb.dut.s_axi_awvalid, attn_tile_tb.dut.s_axi_awready,
                attn_tile_tb.dut.s_axi_awaddr, attn_tile_tb.dut.s_axi_wvalid, attn_tile_tb.dut.s_axi_wready,
                attn_tile_tb.dut.s_axi_wdata, attn_tile_tb.dut.s_axi_wstrb, attn_tile_tb.dut.s_axi_bvalid,
                attn_tile_tb.dut.s_axi_bready, attn_tile_tb.dut.s_axi_bresp, attn_tile_tb.dut.s_axi_arvalid,
                attn_tile_tb.dut.s_axi_arready, attn_tile_tb.dut.s_axi_araddr, attn_tile_tb.dut.s_axi_rvalid,
                attn_tile_tb.dut.s_axi_rready, attn_tile_tb.dut.s_axi_rdata, attn_tile_tb.dut.s_axi_rresp);
  end

  // A trace without its end line comes from a run that did not finish.
  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", attn_tile_tb.cycle);
      $fclose(trace_file);
    end
  end
endmodule

bind attn_tile_tb port_trace u_port_trace ();
