module partial_out #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                order_valid,
  output logic                order_ready,
  input  logic                order_empty,
  input  logic [15:0]         order_tag,
  input  logic [31:0]         order_block,
  input  logic [3:0]          order_row,
  input  logic                row_valid,
  input  logic [31:0]         row_max,
  input  logic [39:0]         row_sum,
  output logic [1:0]          drain_select,
  input  logic [40*LANES-1:0] drain_data,
  output logic                drain_release,
  output logic                part_valid,
  input  logic                part_ready,
  output logic [255:0]        part_data,
  output logic                part_last
);

  localparam int ORDER_DEPTH = 8;
  localparam logic [31:0] INT32_MIN = 32'h8000_0000;

  typedef enum logic [1:0] {
    IDLE,
    SELECT,
    ISSUE,
    WAIT
  } state_t;

  // order queue
  logic [52:0] queue_entry [ORDER_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic        push;
  logic        pop;
  logic [52:0] head;
  logic        head_empty;

  // row result
  logic        result_valid;
  logic        result_ready;
  logic [31:0] result_max;
  logic [39:0] result_sum;
  logic [31:0] sum_fp32;
  logic        consume;

  // beat sequence
  state_t      state;
  logic [3:0]  beat;
  logic [1:0]  pair;
  logic        settled;
  logic        beat_valid;
  logic        output_held;
  logic        header_load;
  logic        issue;
  logic [4:0]  lane_base;

  // conversion pipeline, two outputs at a time
  logic [2:0]  pipe_valid;
  logic [1:0]  pipe_pair [3];
  logic [39:0] drain_pair [2];
  logic [38:0] magnitude [2];
  logic        negative [2];
  logic [31:0] converted [2];

  if (LANES != 32) begin : g_lanes_check
    $fatal(1, "partial_out is built for LANES = 32 only");
  end

  // order queue
  assign order_ready = (queue_count != 4'(ORDER_DEPTH)) & ~rst;
  assign push = order_valid & order_ready;
  assign head = queue_entry[read_pointer];
  assign head_empty = head[52];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[write_pointer] <= {order_empty, order_tag, order_block, order_row};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // Row results arrive in order. A row's result comes only after the previous
  // row's drain release, which follows its header, so one holding register is
  // enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_ready <= 1'b0;
    end else if (row_valid) begin
      result_valid <= 1'b1;
      result_ready <= 1'b0;
    end else if (consume) begin
      result_valid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      result_ready <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      result_max <= row_max;
      result_sum <= row_sum;
    end
  end

  // sum in units of 2^-32, ready one cycle after the result
  int_to_fp32 #(
    .WIDTH(40),
    .LEVELS(6),
    .UNIT_EXPONENT(95)
  ) u_sum_convert (
    .clk(clk),
    .magnitude(result_sum),
    .negative(1'b0),
    .result(sum_fp32)
  );

  // beat sequence
  assign output_held = beat_valid & ~part_ready;
  assign header_load = (state == IDLE) & (queue_count != 4'd0) & (head_empty | result_ready) & ~output_held;
  assign pop = header_load;
  assign consume = header_load & ~head_empty;
  assign issue = state == ISSUE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beat <= 4'd0;
      pair <= 2'd0;
      settled <= 1'b0;
      drain_select <= 2'd0;
      drain_release <= 1'b0;
    end else begin
      drain_release <= 1'b0;
      case (state)
        IDLE: begin
          if (consume) begin
            state <= SELECT;
            beat <= 4'd0;
            settled <= 1'b0;
            drain_select <= 2'd0;
          end
        end
        SELECT: begin
          // drain_data follows drain_select after two cycles
          settled <= 1'b1;
          if (settled && !beat_valid) begin
            state <= ISSUE;
            pair <= 2'd0;
          end
        end
        ISSUE: begin
          pair <= pair + 2'd1;
          if (pair == 2'd3) begin
            state <= WAIT;
            drain_release <= beat == 4'd15;
          end
        end
        WAIT: begin
          if (pipe_valid == 3'd0 && !beat_valid) begin
            if (beat == 4'd15) begin
              state <= IDLE;
            end else if (beat[1:0] == 2'd3) begin
              state <= SELECT;
              beat <= beat + 4'd1;
              settled <= 1'b0;
              drain_select <= beat[3:2] + 2'd1;
            end else begin
              state <= ISSUE;
              beat <= beat + 4'd1;
              pair <= 2'd0;
            end
          end
        end
      endcase
    end
  end

  // Output 8b + i of beat b is lane 8 * (b mod 4) + i at drain index b / 4.
  assign lane_base = {beat[1:0], pair, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_pair[0] <= pair;
    pipe_pair[1] <= pipe_pair[0];
    pipe_pair[2] <= pipe_pair[1];
  end

  for (genvar value = 0; value < 2; value++) begin : g_value
    always_ff @(posedge clk) begin
      drain_pair[value] <= drain_data[40*(lane_base+value) +: 40];
    end

    always_ff @(posedge clk) begin
      negative[value] <= drain_pair[value][39];
      magnitude[value] <= drain_pair[value][39] ? 39'(-drain_pair[value]) : drain_pair[value][38:0];
    end

    // accumulators in units of 2^-23
    int_to_fp32 #(
      .WIDTH(39),
      .LEVELS(6),
      .UNIT_EXPONENT(104)
    ) u_convert (
      .clk(clk),
      .magnitude(magnitude[value]),
      .negative(negative[value]),
      .result(converted[value])
    );
  end

  // Data beats are built in the output register while it is empty, and a
  // header is loaded only while no data beat is under way.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (header_load || (pipe_valid[2] && pipe_pair[2] == 2'd3)) begin
      beat_valid <= 1'b1;
    end else if (part_ready) begin
      beat_valid <= 1'b0;
    end
  end

  assign part_valid = beat_valid & ~rst;

  // part_last is reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      part_last <= 1'b0;
    end else if (header_load) begin
      part_last <= head_empty;
    end else if (pipe_valid[2]) begin
      part_last <= beat == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      if (head_empty) begin
        part_data <= {128'd0, 32'd0, INT32_MIN, 11'd0, 1'b1, head[3:0], head[35:4], head[51:36]};
      end else begin
        part_data <= {128'd0, sum_fp32, result_max, 11'd0, 1'b0, head[3:0], head[35:4], head[51:36]};
      end
    end else if (pipe_valid[2]) begin
      case (pipe_pair[2])
        2'd0: part_data[63:0] <= {converted[1], converted[0]};
        2'd1: part_data[127:64] <= {converted[1], converted[0]};
        2'd2: part_data[191:128] <= {converted[1], converted[0]};
        default: part_data[255:192] <= {converted[1], converted[0]};
      endcase
    end
  end

  // one row result at a time
  property result_single;
    @(posedge clk) disable iff (rst) row_valid |-> !result_valid;
  endproperty

  assert property (result_single);

endmodule
