module axil_regs #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        enable,
  output logic [3:0]  shift,
  output logic [31:0] margin,
  output logic        nan_clear,
  output logic        perf_clear,
  input  logic        status_nan,
  input  logic        status_busy,
  input  logic        status_idle,
  input  logic [31:0] perf_reads,
  input  logic [31:0] perf_window
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_SHIFT = 10'h002;
  localparam logic [9:0] WORD_MARGIN = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_PERF_READS = 10'h005;
  localparam logic [9:0] WORD_PERF_WINDOW = 10'h006;
  localparam logic [9:0] WORD_PERF_CLEAR = 10'h007;
  localparam logic [31:0] ID_VALUE = {16'h4154, 8'h00, 8'(LANES)};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_held;
  logic [9:0]  address_word;
  logic        data_held;
  logic [31:0] data_word;
  logic [3:0]  data_strobe;

  logic        address_take;
  logic        data_take;
  logic        commit;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic        read_take;
  logic        write_response;
  logic        read_response;
  logic        read_mapped;
  logic [31:0] read_value;

  // handshakes, all low while the registered reset is active
  assign s_axi_awready = !rst && !address_held && !write_response;
  assign s_axi_wready = !rst && !data_held && !write_response;
  assign s_axi_arready = !rst && !read_response;
  assign s_axi_bvalid = !rst && write_response;
  assign s_axi_rvalid = !rst && read_response;

  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign commit = (address_held || address_take) && (data_held || data_take);
  assign read_take = s_axi_arvalid && s_axi_arready;

  // write channel
  assign write_word = address_held ? address_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? data_word : s_axi_wdata;
  assign write_strobe = data_held ? data_strobe : s_axi_wstrb;
  assign write_mapped = write_word <= WORD_PERF_CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      address_word <= '0;
    end else if (commit) begin
      address_held <= 1'b0;
    end else if (address_take) begin
      address_held <= 1'b1;
      address_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_held <= 1'b0;
      data_word <= '0;
      data_strobe <= '0;
    end else if (commit) begin
      data_held <= 1'b0;
    end else if (data_take) begin
      data_held <= 1'b1;
      data_word <= s_axi_wdata;
      data_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_response <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (commit) begin
      write_response <= 1'b1;
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (commit && write_word == WORD_CTRL && write_strobe[0]) begin
      enable <= write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
    end else if (commit && write_word == WORD_SHIFT && write_strobe[0]) begin
      shift <= write_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      margin <= '0;
    end else if (commit && write_word == WORD_MARGIN) begin
      for (int b = 0; b < 4; b++) begin
        if (write_strobe[b]) begin
          margin[8*b +: 8] <= write_data[8*b +: 8];
        end
      end
    end
  end

  // clear pulses to the core, one control cycle long
  always_ff @(posedge clk) begin
    if (rst) begin
      nan_clear <= 1'b0;
      perf_clear <= 1'b0;
    end else begin
      nan_clear <= commit && write_word == WORD_STATUS && write_strobe[0] && write_data[0];
      perf_clear <= commit && write_word == WORD_PERF_CLEAR;
    end
  end

  // read channel
  assign read_mapped = s_axi_araddr[11:2] <= WORD_PERF_CLEAR;

  always_comb begin
    case (s_axi_araddr[11:2])
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'b0, enable};
      WORD_SHIFT: read_value = {28'b0, shift};
      WORD_MARGIN: read_value = margin;
      WORD_STATUS: read_value = {29'b0, status_idle, status_busy, status_nan};
      WORD_PERF_READS: read_value = perf_reads;
      WORD_PERF_WINDOW: read_value = perf_window;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_response <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_take) begin
      read_response <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

endmodule
