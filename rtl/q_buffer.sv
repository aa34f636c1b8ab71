module q_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,

  input  logic         header_allow,
  output logic         header_take,
  output logic [3:0]   header_rows,
  output logic [4:0]   header_kexp,
  output logic [15:0]  header_tag,

  input  logic [15:0]  row_free,
  output logic         rows_done,
  output logic [24:0]  rows_norm,

  input  logic         q_read_request,
  input  logic [3:0]   q_read_row,
  output logic         q_read_done,

  output logic         q_load_valid,
  output logic [1:0]   q_load_word,
  output logic [255:0] q_load_data,

  output logic         nan_seen
);

  // group stream state
  typedef enum logic [1:0] {
    WAIT_HEADER,
    TAKE_ROWS,
    WAIT_NORM
  } stream_state_t;

  stream_state_t state;
  logic [3:0]    rows_last;
  logic [3:0]    row;
  logic [1:0]    word;
  logic          row_take;

  // query row reads
  logic          read_active;
  logic [3:0]    read_row;
  logic [1:0]    read_word;

  // reads win over row writes, so a row beat waits while a read is requested or runs
  assign q_ready = !rst && !q_read_request && !read_active
                   && ((state == WAIT_HEADER && header_allow) || (state == TAKE_ROWS && row_free[row]));
  assign header_take = q_valid && q_ready && state == WAIT_HEADER;
  assign row_take = q_valid && q_ready && state == TAKE_ROWS;
  assign header_rows = q_data[3:0];
  assign header_kexp = q_data[8:4];
  assign header_tag = q_data[31:16];

  logic norm_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_HEADER;
      rows_last <= '0;
      row <= '0;
      word <= '0;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (header_take) begin
            state <= TAKE_ROWS;
            rows_last <= header_rows;
            row <= '0;
            word <= '0;
          end
        end
        TAKE_ROWS: begin
          if (row_take) begin
            word <= word + 2'd1;
            if (word == 2'd3) begin
              row <= row + 4'd1;
              if (row == rows_last) begin
                state <= WAIT_NORM;
              end
            end
          end
        end
        default: begin
          if (rows_done) begin
            state <= WAIT_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_row <= '0;
      read_word <= '0;
    end else if (q_read_request) begin
      read_active <= 1'b1;
      read_row <= q_read_row;
      read_word <= 2'd1;
    end else if (read_active) begin
      read_word <= read_word + 2'd1;
      if (read_word == 2'd3) begin
        read_active <= 1'b0;
      end
    end
  end

  // macro controls
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic [255:0] macro_read_data;
  logic         written;
  logic [1:0]   written_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      written <= 1'b0;
    end else begin
      macro_enable <= q_read_request || read_active || row_take;
      macro_write <= row_take;
      written <= row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (q_read_request) begin
      macro_address <= {q_read_row, 2'd0};
    end else if (read_active) begin
      macro_address <= {read_row, read_word};
    end else begin
      macro_address <= {row, word};
    end
  end

  always_ff @(posedge clk) begin
    if (row_take) begin
      macro_write_data <= q_data;
      written_word <= word;
    end
  end

  sram_q u_sram (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // broadcast of the words read
  logic       read_pending;
  logic [1:0] read_pending_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_pending_word <= '0;
      q_load_valid <= 1'b0;
      q_load_word <= '0;
      q_read_done <= 1'b0;
    end else begin
      read_pending <= macro_enable && !macro_write;
      read_pending_word <= macro_address[1:0];
      q_load_valid <= read_pending;
      q_load_word <= read_pending_word;
      q_read_done <= read_pending && read_pending_word == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      q_load_data <= macro_read_data;
    end
  end

  // nan codes in row beats
  logic [31:0] nan_byte;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      nan_byte[b] = &macro_write_data[8*b +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nan_seen <= 1'b0;
    end else begin
      nan_seen <= written && (|nan_byte);
    end
  end

  // row norm, magnitudes in units of 2^-9 summed over five stages
  function automatic logic [17:0] magnitude(logic [7:0] code);
    logic [3:0] significand;
    logic [3:0] exponent;
    exponent = code[6:3];
    significand = {exponent != 4'd0, code[2:0]};
    if (code[6:0] == 7'h7f) begin
      return '0;
    end
    return 18'(significand) << (exponent == 4'd0 ? 4'd0 : exponent - 4'd1);
  endfunction

  logic [18:0] pair_sum [16];
  logic [20:0] quad_sum [4];
  logic [21:0] half_sum [2];
  logic [22:0] beat_sum;
  logic [24:0] row_sum;
  logic [24:0] group_norm;
  logic        stage_valid [5];
  logic [1:0]  stage_word [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= written;
      for (int i = 1; i < 5; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= written_word;
    for (int i = 1; i < 5; i++) begin
      stage_word[i] <= stage_word[i-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      pair_sum[i] <= 19'(magnitude(macro_write_data[16*i +: 8])) + 19'(magnitude(macro_write_data[16*i+8 +: 8]));
    end
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] <= 21'(pair_sum[4*i]) + 21'(pair_sum[4*i+1]) + 21'(pair_sum[4*i+2]) + 21'(pair_sum[4*i+3]);
    end
    half_sum[0] <= 22'(quad_sum[0]) + 22'(quad_sum[1]);
    half_sum[1] <= 22'(quad_sum[2]) + 22'(quad_sum[3]);
    beat_sum <= 23'(half_sum[0]) + 23'(half_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (stage_word[3] == 2'd0) begin
        row_sum <= 25'(beat_sum);
      end else begin
        row_sum <= row_sum + 25'(beat_sum);
      end
    end
  end

  assign norm_idle = !written && !stage_valid[0] && !stage_valid[1] && !stage_valid[2] && !stage_valid[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_norm <= '0;
      rows_done <= 1'b0;
    end else begin
      rows_done <= 1'b0;
      if (header_take) begin
        group_norm <= '0;
      end else if (stage_valid[4] && stage_word[4] == 2'd3 && row_sum > group_norm) begin
        group_norm <= row_sum;
      end
      if (state == WAIT_NORM && !rows_done && norm_idle && !stage_valid[4]) begin
        rows_done <= 1'b1;
      end
    end
  end

  assign rows_norm = group_norm;

endmodule
