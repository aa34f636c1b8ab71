module kv_buffer #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic                 issue_buffer,
  input  logic [6:0]           issue_key,
  input  logic [1:0]           issue_rank,

  input  logic                 fill_push,
  input  logic                 fill_buffer,
  output logic                 fill_done,
  output logic                 fill_done_buffer,

  input  logic                 kv_valid,
  output logic                 kv_ready,
  input  logic [511:0]         kv_data,

  output logic                 nan_seen,
  output logic [8*LANES-1:0]   k_data,
  output logic [8*LANES-1:0]   v_data
);

  localparam int V_DELAY = 21;

  // value read schedule, the key read command delayed
  logic                 delay_valid [V_DELAY];
  logic                 delay_buffer [V_DELAY];
  logic [6:0]           delay_key [V_DELAY];
  logic [1:0]           delay_rank [V_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < V_DELAY; i++) begin
        delay_valid[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= issue_valid;
      for (int i = 1; i < V_DELAY; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_buffer[0] <= issue_buffer;
    delay_key[0] <= issue_key;
    delay_rank[0] <= issue_rank;
    for (int i = 1; i < V_DELAY; i++) begin
      delay_buffer[i] <= delay_buffer[i-1];
      delay_key[i] <= delay_key[i-1];
      delay_rank[i] <= delay_rank[i-1];
    end
  end

  // rank pairs read in the next cycle, bit 2 * s + p for keys (s = 0) or values (s = 1)
  logic [3:0] read_pairs;
  logic [3:0] read_next [2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_next[0][c] = issue_valid && issue_rank == 2'(c);
      read_next[1][c] = delay_valid[V_DELAY-1] && delay_rank[V_DELAY-1] == 2'(c);
    end
    for (int v = 0; v < 2; v++) begin
      for (int p = 0; p < 2; p++) begin
        read_pairs[2*v+p] = read_next[v][2*p] || read_next[v][2*p+1];
      end
    end
  end

  // fill targets, up to two requests outstanding
  logic       target_buffer [2];
  logic       target_head;
  logic [1:0] target_count;
  logic [8:0] beat_count;
  logic       accept;

  assign accept = kv_valid && kv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_head <= 1'b0;
      target_count <= '0;
      beat_count <= '0;
    end else begin
      if (fill_push) begin
        target_buffer[target_head ^ target_count[0]] <= fill_buffer;
      end
      if (accept) begin
        beat_count <= beat_count + 9'd1;
      end
      if (accept && beat_count == 9'd511) begin
        target_head <= !target_head;
      end
      target_count <= target_count + 2'(fill_push) - 2'(accept && beat_count == 9'd511);
    end
  end

  // staging slots, each with a one-hot target over the rank pairs of keys and
  // values, so that the write choice stays a few gates deep
  logic         slot_valid [2];
  logic [3:0]   slot_target [2];
  logic [6:0]   slot_key [2];
  logic         slot_buffer [2];
  logic [511:0] slot_data [2];
  logic         older;

  logic         write_active;
  logic         write_slot;
  logic         write_buffer_active;

  logic         waiting [2];
  logic         candidate [2];
  logic         select [2];
  logic         existing;
  logic         land;
  logic [3:0]   arrive_target;
  logic [6:0]   arrive_key;
  logic         arrive_buffer;
  logic         arrive_free;
  logic         write_next;
  logic [6:0]   next_key;
  logic         next_buffer;

  assign kv_ready = !rst && target_count != 2'd0 && (!slot_valid[0] || !slot_valid[1] || write_active);

  assign arrive_target = 4'b0001 << {beat_count[8], beat_count[0]};
  assign arrive_key = beat_count[7:1];
  assign arrive_buffer = target_buffer[target_head];
  assign arrive_free = !(|(arrive_target & read_pairs));
  assign land = write_active ? write_slot : slot_valid[0];

  // a staged beat goes first, the older one of two, and the arriving beat only
  // when none can be written
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      waiting[i] = slot_valid[i] && !(write_active && write_slot == 1'(i));
      candidate[i] = waiting[i] && !(|(slot_target[i] & read_pairs));
    end
    select[0] = candidate[0] && (!candidate[1] || !older);
    select[1] = candidate[1] && (!candidate[0] || older);
  end

  assign existing = candidate[0] || candidate[1];
  assign write_next = existing || (accept && arrive_free);
  assign next_key = existing ? slot_key[select[1]] : arrive_key;
  assign next_buffer = existing ? slot_buffer[select[1]] : arrive_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_slot <= 1'b0;
      write_buffer_active <= 1'b0;
    end else begin
      write_active <= write_next;
      write_slot <= existing ? select[1] : land;
      write_buffer_active <= next_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
      older <= 1'b0;
    end else begin
      if (write_active) begin
        slot_valid[write_slot] <= 1'b0;
      end
      if (accept) begin
        slot_valid[land] <= 1'b1;
        older <= waiting[!land] ? !land : land;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_target[land] <= arrive_target;
      slot_key[land] <= arrive_key;
      slot_buffer[land] <= arrive_buffer;
    end
  end

  // staged beat data, clocked only when a beat lands
  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic         stage_clk;
    logic [511:0] stage_data;

    clock_gate u_gate (
      .clk(clk),
      .enable((accept && land == 1'(i)) || rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= kv_data;
    end
  end

  assign slot_data[0] = g_stage[0].stage_data;
  assign slot_data[1] = g_stage[1].stage_data;

  // nan codes in the beat that landed
  logic landed;
  logic landed_slot;
  logic [511:0] landed_data;
  logic [63:0] nan_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= 1'b0;
      landed_slot <= 1'b0;
      nan_seen <= 1'b0;
    end else begin
      landed <= accept;
      landed_slot <= land;
      nan_seen <= landed && (|nan_byte);
    end
  end

  assign landed_data = slot_data[landed_slot];

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      nan_byte[b] = &landed_data[8*b +: 7];
    end
  end

  // written beats per buffer half
  logic [8:0] written [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      written[0] <= '0;
      written[1] <= '0;
      fill_done <= 1'b0;
      fill_done_buffer <= 1'b0;
    end else begin
      fill_done <= write_active && written[write_buffer_active] == 9'd511;
      fill_done_buffer <= write_buffer_active;
      if (write_active) begin
        written[write_buffer_active] <= written[write_buffer_active] + 9'd1;
      end
    end
  end

  // macro controls, index 0 for keys and 1 for values
  logic         macro_enable [2][4][2];
  logic         macro_write [2][4][2];
  logic [7:0]   macro_address [2][4][2];
  logic [127:0] macro_read_data [2][4][2];
  logic [7:0]   read_address [2];

  assign read_address[0] = {issue_buffer, issue_key};
  assign read_address[1] = {delay_buffer[V_DELAY-1], delay_key[V_DELAY-1]};

  // a write is placed on the macros before the arriving beat is known, and its
  // enable alone waits for kv_valid, which reaches the port late in the cycle
  logic here_existing [2][4];
  logic here_arriving [2][4];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        here_existing[s][c] = (select[0] && slot_target[0][2*s+c/2]) || (select[1] && slot_target[1][2*s+c/2]);
        here_arriving[s][c] = !existing && arrive_free && arrive_target[2*s+c/2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        for (int h = 0; h < 2; h++) begin
          if (rst) begin
            macro_enable[s][c][h] <= 1'b0;
            macro_write[s][c][h] <= 1'b0;
          end else begin
            macro_enable[s][c][h] <= here_existing[s][c] || (accept && here_arriving[s][c]) || read_next[s][c];
            macro_write[s][c][h] <= here_existing[s][c] || (accept && here_arriving[s][c]);
          end
          if (here_existing[s][c] || here_arriving[s][c]) begin
            macro_address[s][c][h] <= {next_buffer, next_key};
          end else begin
            macro_address[s][c][h] <= read_address[s];
          end
        end
      end
    end
  end

  // macros
  for (genvar c = 0; c < 4; c++) begin : g_rank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [127:0] write_data;

      assign write_data = slot_data[write_slot][128*(2*(c%2)+h) +: 128];

      sram_kv u_k (
        .clk(clk),
        .enable(macro_enable[0][c][h]),
        .write(macro_write[0][c][h]),
        .address(macro_address[0][c][h]),
        .write_data(write_data),
        .read_data(macro_read_data[0][c][h])
      );

      sram_kv u_v (
        .clk(clk),
        .enable(macro_enable[1][c][h]),
        .write(macro_write[1][c][h]),
        .address(macro_address[1][c][h]),
        .write_data(write_data),
        .read_data(macro_read_data[1][c][h])
      );
    end
  end

  // rank mux selects, registered one cycle after the read
  logic [3:0] rank_select [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (rst) begin
          rank_select[s][c] <= 1'b0;
        end else begin
          rank_select[s][c] <= macro_enable[s][c][0] && !macro_write[s][c][0];
        end
      end
    end
  end

  always_comb begin
    k_data = '0;
    v_data = '0;
    for (int c = 0; c < 4; c++) begin
      for (int h = 0; h < 2; h++) begin
        k_data[128*h +: 128] = k_data[128*h +: 128] | ({128{rank_select[0][c]}} & macro_read_data[0][c][h]);
        v_data[128*h +: 128] = v_data[128*h +: 128] | ({128{rank_select[1][c]}} & macro_read_data[1][c][h]);
      end
    end
  end

endmodule
