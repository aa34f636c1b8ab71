module tile_sched #(
  parameter int ORDER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:0] fetch_data,

  input  logic        enable,
  input  logic [3:0]  shift,
  input  logic [31:0] margin,
  input  logic        nan_clear,
  input  logic        perf_clear,
  output logic        status_nan,
  output logic        status_busy,
  output logic        status_idle,
  output logic [31:0] perf_reads,
  output logic [31:0] perf_window,

  output logic        header_allow,
  input  logic        header_take,
  input  logic [3:0]  header_rows,
  input  logic [4:0]  header_kexp,
  input  logic [15:0] header_tag,
  output logic [15:0] row_free,
  input  logic        rows_done,
  input  logic [24:0] rows_norm,
  output logic        q_read_request,
  output logic [3:0]  q_read_row,
  input  logic        q_read_done,

  output logic        fill_push,
  output logic        fill_buffer,
  input  logic        fill_done,
  input  logic        fill_done_buffer,
  input  logic        nan_seen_q,
  input  logic        nan_seen_kv,

  output logic        issue_valid,
  output logic        issue_buffer,
  output logic [6:0]  issue_key,
  output logic [1:0]  issue_rank,
  output logic        issue_first,
  output logic        issue_last,
  output logic [24:0] issue_distance,
  output logic [3:0]  issue_shift,

  output logic        order_push,
  output logic        order_empty,
  output logic [15:0] order_tag,
  output logic [31:0] order_block,
  output logic [3:0]  order_row,
  input  logic        drain_release,
  input  logic        part_done
);

  localparam int PENDING_WIDTH = $clog2(ORDER_DEPTH + 1);

  // clear pulses from the control clock, which stay high for two core cycles
  logic nan_clear_seen;
  logic perf_clear_seen;
  logic nan_clear_pulse;
  logic perf_clear_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      nan_clear_seen <= 1'b0;
      perf_clear_seen <= 1'b0;
    end else begin
      nan_clear_seen <= nan_clear;
      perf_clear_seen <= perf_clear;
    end
  end

  assign nan_clear_pulse = nan_clear && !nan_clear_seen;
  assign perf_clear_pulse = perf_clear && !perf_clear_seen;

  // Group contexts. A group whose blocks are all skipped is released at once,
  // possibly ahead of the older group, so a header takes whichever slot is
  // free and a sequence number keeps the groups in order.
  logic        slot_valid [2];
  logic [15:0] slot_tag [2];
  logic [3:0]  slot_rows [2];
  logic [3:0]  slot_shift [2];
  logic [31:0] slot_margin [2];
  logic [4:0]  slot_kexp [2];
  logic [24:0] slot_norm [2];
  logic        slot_norm_valid [2];
  logic        slot_closed [2];
  logic        slot_tested [2];
  logic [4:0]  slot_blocks [2];
  logic [1:0]  slot_rows_out [2];
  logic [1:0]  slot_sequence [2];
  logic        alloc_slot;
  logic [1:0]  alloc_sequence;
  logic        newest_slot;
  logic        active_slot;
  logic        release_slot [2];

  logic        blocks_add [2];
  logic        blocks_take [2];
  logic        rows_out_add [2];
  logic        rows_out_take [2];
  logic        tested_set [2];
  logic        closed_set [2];

  assign header_allow = !rst && enable && (!slot_valid[0] || !slot_valid[1]);
  assign alloc_slot = slot_valid[0];

  // descriptor queue, pointers with a wrap bit
  logic [31:0] queue_block [16];
  logic [23:0] queue_distance [16];
  logic [4:0]  queue_kexp [16];
  logic        queue_last [16];
  logic        queue_skip [16];
  logic [15:0] queue_tag [16];
  logic [3:0]  queue_rows [16];
  logic [3:0]  queue_shift [16];
  logic        queue_slot [16];
  logic [4:0]  write_pointer;
  logic [4:0]  test_pointer;
  logic [4:0]  tested_pointer;
  logic [4:0]  fetch_pointer;
  logic [4:0]  head_pointer;
  logic        desc_take;

  assign desc_ready = !rst && !(write_pointer[4] != head_pointer[4] && write_pointer[3:0] == head_pointer[3:0]);
  assign desc_take = desc_valid && desc_ready;

  // bound test pipeline
  logic        test_slot;
  logic [1:0]  test_sequence;
  logic        test_start;
  logic [6:1]  test_valid;
  logic [3:0]  test_index [6:1];
  logic        test_group [6:1];
  logic        test_last [6:1];
  logic        test_masked [6:2];

  logic [23:0] stage1_distance;
  logic [4:0]  stage1_kexp;
  logic [4:0]  stage1_kexp_diag;
  logic [24:0] stage1_norm;
  logic [3:0]  stage1_shift;
  logic [31:0] stage1_margin;
  logic [3:0]  stage1_rows;

  logic [22:0] stage2_excess;
  logic [4:0]  stage2_norm_shift;
  logic [4:0]  stage2_diag_shift;
  logic [4:0]  stage2_excess_shift;
  logic [24:0] stage2_norm;
  logic [31:0] stage2_margin;

  logic [55:0] stage3_best;
  logic [55:0] stage3_diag;
  logic [47:0] stage3_excess;
  logic [31:0] stage3_margin;

  logic [56:0] stage4_sum;
  logic [48:0] stage4_margin;
  logic [47:0] stage4_excess;

  logic [57:0] stage5_sum;
  logic [47:0] stage5_excess;

  logic        stage6_skip;

  logic [24:0] masked_sum;
  logic [24:0] excess_sum;

  assign test_slot = !(slot_valid[0] && slot_sequence[0] == test_sequence && !slot_closed[0]);
  assign test_start = test_pointer != write_pointer && slot_valid[test_slot] && slot_sequence[test_slot] == test_sequence
                      && slot_norm_valid[test_slot] && !slot_closed[test_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= '0;
      test_sequence <= '0;
      test_pointer <= '0;
    end else begin
      test_valid <= {test_valid[5:1], test_start};
      if (test_start) begin
        test_pointer <= test_pointer + 5'd1;
        if (queue_last[test_pointer[3:0]]) begin
          test_sequence <= test_sequence + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    test_index[1] <= test_pointer[3:0];
    test_group[1] <= test_slot;
    test_last[1] <= queue_last[test_pointer[3:0]];
    for (int i = 2; i <= 6; i++) begin
      test_index[i] <= test_index[i-1];
      test_group[i] <= test_group[i-1];
      test_last[i] <= test_last[i-1];
    end
    test_masked[2] <= $signed(masked_sum) < 0;
    for (int i = 3; i <= 6; i++) begin
      test_masked[i] <= test_masked[i-1];
    end
  end

  // stage 1, operands
  always_ff @(posedge clk) begin
    stage1_distance <= queue_distance[test_pointer[3:0]];
    stage1_kexp <= queue_kexp[test_pointer[3:0]];
    stage1_kexp_diag <= slot_kexp[test_slot];
    stage1_norm <= slot_norm[test_slot];
    stage1_shift <= slot_shift[test_slot];
    stage1_margin <= slot_margin[test_slot];
    stage1_rows <= slot_rows[test_slot];
  end

  // stage 2, distance beyond the block and shift amounts
  assign masked_sum = 25'(signed'(stage1_distance)) + 25'(stage1_rows);
  assign excess_sum = 25'(signed'(stage1_distance)) - 25'd127;

  always_ff @(posedge clk) begin
    stage2_excess <= (excess_sum[24] || excess_sum == '0) ? '0 : excess_sum[22:0];
    stage2_norm_shift <= {!stage1_kexp[4], stage1_kexp[3:0]};
    stage2_diag_shift <= {!stage1_kexp_diag[4], stage1_kexp_diag[3:0]};
    stage2_excess_shift <= 5'd25 - 5'(stage1_shift);
    stage2_norm <= stage1_norm;
    stage2_margin <= stage1_margin;
  end

  // stage 3, bounds in units of 2^-25
  always_ff @(posedge clk) begin
    stage3_best <= 56'(stage2_norm) << stage2_norm_shift;
    stage3_diag <= 56'(stage2_norm) << stage2_diag_shift;
    stage3_excess <= 48'(stage2_excess) << stage2_excess_shift;
    stage3_margin <= stage2_margin;
  end

  // stages 4 to 6, skipped when best + diag + margin < excess
  always_ff @(posedge clk) begin
    stage4_sum <= 57'(stage3_best) + 57'(stage3_diag);
    stage4_margin <= {stage3_margin, 17'b0};
    stage4_excess <= stage3_excess;
    stage5_sum <= 58'(stage4_sum) + 58'(stage4_margin);
    stage5_excess <= stage4_excess;
    stage6_skip <= test_masked[5] || stage5_sum < 58'(stage5_excess);
  end

  // queue storage, clocked only when written
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(desc_take || test_valid[6] || rst),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (desc_take) begin
      queue_block[write_pointer[3:0]] <= desc_data[31:0];
      queue_distance[write_pointer[3:0]] <= desc_data[55:32];
      queue_kexp[write_pointer[3:0]] <= desc_data[60:56];
      queue_last[write_pointer[3:0]] <= desc_data[61];
    end
    if (test_valid[6]) begin
      queue_skip[test_index[6]] <= stage6_skip;
      queue_tag[test_index[6]] <= slot_tag[test_group[6]];
      queue_rows[test_index[6]] <= slot_rows[test_group[6]];
      queue_shift[test_index[6]] <= slot_shift[test_group[6]];
      queue_slot[test_index[6]] <= test_group[6];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      tested_pointer <= '0;
    end else begin
      if (desc_take) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (test_valid[6]) begin
        tested_pointer <= tested_pointer + 5'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      blocks_add[s] = test_valid[6] && !stage6_skip && test_group[6] == 1'(s);
      tested_set[s] = test_valid[6] && test_last[6] && test_group[6] == 1'(s);
      closed_set[s] = test_start && queue_last[test_pointer[3:0]] && test_slot == 1'(s);
    end
  end

  // buffer halves and the blocks fetched into them
  logic        half_free [2];
  logic        half_filled [2];
  logic        run_valid [2];
  logic        run_loaded [2];
  logic [31:0] run_block [2];
  logic [23:0] run_distance [2];
  logic [15:0] run_tag [2];
  logic [3:0]  run_rows [2];
  logic [3:0]  run_shift [2];
  logic        run_slot [2];
  logic        fetch_half;
  logic        fetch_tested;
  logic        fetch_request;
  logic        half_release;
  logic        half_release_index;

  assign fetch_tested = fetch_pointer != tested_pointer;
  logic fetch_pending;

  assign fetch_valid = fetch_pending && !rst;
  assign fetch_request = fetch_tested && !queue_skip[fetch_pointer[3:0]] && !fetch_pending && half_free[fetch_half];
  assign fill_push = fetch_valid && fetch_ready;
  assign fill_buffer = fetch_data[32];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      fetch_data <= '0;
      fetch_half <= 1'b0;
      fetch_pointer <= '0;
    end else begin
      if (fill_push) begin
        fetch_pending <= 1'b0;
      end
      if (fetch_request) begin
        fetch_pending <= 1'b1;
        fetch_data <= {31'b0, fetch_half, queue_block[fetch_pointer[3:0]]};
        fetch_half <= !fetch_half;
      end
      // skipped entries are passed even while a request waits, so the pointer
      // never falls behind the head
      if (fetch_request || (fetch_tested && queue_skip[fetch_pointer[3:0]])) begin
        fetch_pointer <= fetch_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_request) begin
      run_block[fetch_half] <= queue_block[fetch_pointer[3:0]];
      run_distance[fetch_half] <= queue_distance[fetch_pointer[3:0]];
      run_tag[fetch_half] <= queue_tag[fetch_pointer[3:0]];
      run_rows[fetch_half] <= queue_rows[fetch_pointer[3:0]];
      run_shift[fetch_half] <= queue_shift[fetch_pointer[3:0]];
      run_slot[fetch_half] <= queue_slot[fetch_pointer[3:0]];
    end
  end

  // row loads into the lane query banks
  logic        load_active;
  logic        load_half;
  logic        load_next_half;
  logic [3:0]  load_row;
  logic [3:0]  load_rows;
  logic        load_slot;
  logic [15:0] row_loaded;
  logic        load_allowed;
  logic        load_more;
  logic        load_block;
  logic        load_request;
  logic        load_source;
  logic [3:0]  load_target_row;

  logic        next_valid;
  logic        next_loaded;
  logic        next_half;
  logic [3:0]  next_row;
  logic        next_last;
  logic        next_slot;
  logic [24:0] next_distance;
  logic [3:0]  next_shift;
  logic [15:0] next_tag;
  logic [31:0] next_block;

  logic        row_active;
  logic [6:0]  row_key;
  logic        row_half;
  logic        row_last;
  logic        slot_start;
  logic        key_issue;
  logic        row_start;
  logic        row_finish;

  // a row's load waits until the row before it has reached cycle 8
  assign load_allowed = !next_valid && !q_read_request && (!row_active || row_key >= 7'd3);
  assign load_more = load_active && load_row != load_rows;
  assign load_block = !load_more && run_valid[load_next_half] && !run_loaded[load_next_half];
  assign load_request = load_allowed && (load_more || load_block);
  assign load_source = load_more ? load_half : load_next_half;
  assign load_target_row = load_more ? load_row + 4'd1 : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_half <= 1'b0;
      load_next_half <= 1'b0;
      load_row <= '0;
      load_rows <= '0;
      load_slot <= 1'b0;
      row_loaded <= '0;
      q_read_request <= 1'b0;
      q_read_row <= '0;
      next_valid <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      q_read_request <= load_request;
      if (load_request) begin
        q_read_row <= load_target_row;
        load_row <= load_target_row;
        next_valid <= 1'b1;
        next_loaded <= 1'b0;
      end
      if (load_request && load_block) begin
        load_active <= 1'b1;
        load_half <= load_next_half;
        load_next_half <= !load_next_half;
        load_rows <= run_rows[load_next_half];
        load_slot <= run_slot[load_next_half];
        row_loaded <= '0;
      end
      if (q_read_done) begin
        next_loaded <= 1'b1;
        row_loaded[next_row] <= 1'b1;
      end
      if (row_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      next_half <= load_source;
      next_row <= load_target_row;
      next_last <= load_target_row == run_rows[load_source];
      next_slot <= run_slot[load_source];
      next_distance <= 25'(signed'(run_distance[load_source])) + 25'(load_target_row);
      next_shift <= run_shift[load_source];
      next_tag <= run_tag[load_source];
      next_block <= run_block[load_source];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid[0] <= 1'b0;
      run_valid[1] <= 1'b0;
      run_loaded[0] <= 1'b0;
      run_loaded[1] <= 1'b0;
      half_free[0] <= 1'b1;
      half_free[1] <= 1'b1;
      half_filled[0] <= 1'b0;
      half_filled[1] <= 1'b0;
    end else begin
      if (fetch_request) begin
        run_valid[fetch_half] <= 1'b1;
        run_loaded[fetch_half] <= 1'b0;
        half_free[fetch_half] <= 1'b0;
      end
      if (load_request && load_block) begin
        run_loaded[load_next_half] <= 1'b1;
      end
      if (fill_done) begin
        half_filled[fill_done_buffer] <= 1'b1;
      end
      // the half is freed once its last key read is issued, because its value
      // reads follow within 22 cycles, long before the 256 key beats of a new fill
      if (half_release) begin
        run_valid[half_release_index] <= 1'b0;
        half_free[half_release_index] <= 1'b1;
        half_filled[half_release_index] <= 1'b0;
      end
    end
  end

  // order queue credit and drain credit
  logic [PENDING_WIDTH-1:0] partials_pending;
  logic [4:0]               rows_undrained;
  logic                     order_room;
  logic                     head_tested;
  logic                     head_computed;
  logic                     head_skipped;
  logic [3:0]               head_row;
  logic                     empty_push;

  assign order_room = partials_pending < PENDING_WIDTH'(ORDER_DEPTH);
  assign head_tested = head_pointer != tested_pointer;
  assign head_computed = head_tested && !queue_skip[head_pointer[3:0]];
  assign head_skipped = head_tested && queue_skip[head_pointer[3:0]];
  assign empty_push = head_skipped && order_room;

  // key issue in 4-cycle slots, ranks 0 to 3
  assign slot_start = issue_rank == 2'd3;
  assign key_issue = slot_start && row_active && (row_key != 7'd127 || rows_undrained == '0);
  assign row_start = slot_start && !row_active && next_valid && next_loaded && half_filled[next_half]
                     && head_computed && order_room;
  assign row_finish = key_issue && row_key == 7'd127;
  assign half_release = row_finish && row_last;
  assign half_release_index = row_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_buffer <= 1'b0;
      issue_key <= '0;
      issue_rank <= 2'd3;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_distance <= '0;
      issue_shift <= '0;
      row_active <= 1'b0;
      row_key <= '0;
      row_half <= 1'b0;
      row_last <= 1'b0;
    end else begin
      issue_rank <= issue_rank + 2'd1;
      if (slot_start) begin
        issue_valid <= key_issue || row_start;
        issue_first <= row_start;
        issue_last <= row_finish;
      end
      if (key_issue) begin
        issue_key <= row_key;
        row_key <= row_key + 7'd1;
        if (row_key == 7'd127) begin
          row_active <= 1'b0;
        end
      end
      if (row_start) begin
        issue_key <= '0;
        issue_buffer <= next_half;
        issue_distance <= next_distance;
        issue_shift <= next_shift;
        row_active <= 1'b1;
        row_key <= 7'd1;
        row_half <= next_half;
        row_last <= next_last;
      end
    end
  end

  // partial order, computed rows at their first key and skipped blocks in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      order_push <= 1'b0;
      order_empty <= 1'b0;
      order_tag <= '0;
      order_block <= '0;
      order_row <= '0;
      head_pointer <= '0;
      head_row <= '0;
    end else begin
      order_push <= row_start || empty_push;
      if (row_start) begin
        order_empty <= 1'b0;
        order_tag <= next_tag;
        order_block <= next_block;
        order_row <= next_row;
        if (next_last) begin
          head_pointer <= head_pointer + 5'd1;
        end
      end else if (empty_push) begin
        order_empty <= 1'b1;
        order_tag <= queue_tag[head_pointer[3:0]];
        order_block <= queue_block[head_pointer[3:0]];
        order_row <= head_row;
        if (head_row == queue_rows[head_pointer[3:0]]) begin
          head_row <= '0;
          head_pointer <= head_pointer + 5'd1;
        end else begin
          head_row <= head_row + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partials_pending <= '0;
      rows_undrained <= '0;
    end else begin
      partials_pending <= partials_pending + PENDING_WIDTH'(row_start || empty_push) - PENDING_WIDTH'(part_done);
      rows_undrained <= rows_undrained + 5'(row_finish) - 5'(drain_release);
    end
  end

  // group contexts
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      blocks_take[s] = load_request && load_block && run_slot[load_next_half] == 1'(s);
      rows_out_add[s] = load_request && run_slot[load_source] == 1'(s);
      rows_out_take[s] = row_start && next_slot == 1'(s);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      release_slot[s] = slot_valid[s] && slot_tested[s] && slot_blocks[s] == '0 && slot_rows_out[s] == '0
                        && !(load_more && load_slot == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_sequence <= '0;
      newest_slot <= 1'b0;
      active_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        slot_valid[s] <= 1'b0;
        slot_norm_valid[s] <= 1'b0;
        slot_closed[s] <= 1'b0;
        slot_tested[s] <= 1'b0;
        slot_blocks[s] <= '0;
        slot_rows_out[s] <= '0;
      end
    end else begin
      if (header_take) begin
        alloc_sequence <= alloc_sequence + 2'd1;
        newest_slot <= alloc_slot;
      end
      // the oldest group held
      if (!(slot_valid[active_slot] && !release_slot[active_slot])) begin
        if (slot_valid[!active_slot] && !release_slot[!active_slot]) begin
          active_slot <= !active_slot;
        end else if (header_take) begin
          active_slot <= alloc_slot;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (header_take && alloc_slot == 1'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_norm_valid[s] <= 1'b0;
          slot_closed[s] <= 1'b0;
          slot_tested[s] <= 1'b0;
        end else begin
          if (release_slot[s]) begin
            slot_valid[s] <= 1'b0;
          end
          if (rows_done && newest_slot == 1'(s)) begin
            slot_norm_valid[s] <= 1'b1;
          end
          if (closed_set[s]) begin
            slot_closed[s] <= 1'b1;
          end
          if (tested_set[s]) begin
            slot_tested[s] <= 1'b1;
          end
        end
        slot_blocks[s] <= slot_blocks[s] + 5'(blocks_add[s]) - 5'(blocks_take[s]);
        slot_rows_out[s] <= slot_rows_out[s] + 2'(rows_out_add[s]) - 2'(rows_out_take[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (header_take && alloc_slot == 1'(s)) begin
        slot_tag[s] <= header_tag;
        slot_rows[s] <= header_rows;
        slot_kexp[s] <= header_kexp;
        slot_shift[s] <= shift;
        slot_margin[s] <= margin;
        slot_sequence[s] <= alloc_sequence;
      end
      if (rows_done && newest_slot == 1'(s)) begin
        slot_norm[s] <= rows_norm;
      end
    end
  end

  // query rows held for the oldest group while the next one is written
  logic [15:0] row_hold;
  logic        owner_finished;

  assign owner_finished = slot_tested[active_slot] && slot_blocks[active_slot] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_hold <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        row_hold[r] <= (4'(r) <= slot_rows[active_slot])
                       && !(owner_finished && (!(load_active && load_slot == active_slot) || row_loaded[r]));
      end
    end
  end

  // with one group held, that group is the one being written
  assign row_free = (slot_valid[0] && slot_valid[1]) ? ~row_hold : '1;

  // status and performance counters
  logic perf_started;
  logic [31:0] perf_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_nan <= 1'b0;
    end else if (nan_seen_q || nan_seen_kv) begin
      status_nan <= 1'b1;
    end else if (nan_clear_pulse) begin
      status_nan <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || perf_clear_pulse) begin
      perf_reads <= '0;
      perf_window <= '0;
      perf_span <= '0;
      perf_started <= 1'b0;
    end else begin
      if (issue_valid) begin
        perf_reads <= perf_reads + 32'd1;
        perf_window <= perf_span + 32'd1;
        perf_started <= 1'b1;
      end
      if (issue_valid || perf_started) begin
        perf_span <= perf_span + 32'd1;
      end
    end
  end

  assign status_busy = slot_valid[0] || slot_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= !slot_valid[0] && !slot_valid[1] && write_pointer == head_pointer && !fetch_pending
                     && !run_valid[0] && !run_valid[1] && partials_pending == '0 && !row_active
                     && !next_valid && !issue_valid;
    end
  end

endmodule
