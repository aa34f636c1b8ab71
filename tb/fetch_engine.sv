module fetch_engine (
  input  logic         clk,
  input  logic         strobe,
  input  logic         partner_reset,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [63:0]  fetch_data,
  output logic         kv_valid,
  input  logic         kv_ready,
  output logic [511:0] kv_data,
  input  int           blocks,
  input  int           latency,
  input  int           stall,
  input  int           pause,
  input  int           pause_max,
  input  int           pause_last,
  input  int           beat_limit,
  input  int           release_cycle,
  input  int           now,
  input  int unsigned  seed,
  input  logic         throttle,
  output int           accepted,
  output int           answered,
  output int           outstanding,
  output int           beats_sent,
  output logic         loaded
);
  import bench_pkg::*;

  logic [31:0]  block_ids [0:MAX_BLOCKS-1];
  logic [511:0] kv [0:MAX_BLOCKS*512-1];

  // request queue
  int   entry_block [0:3];
  logic entry_half [0:3];
  int   entry_start [0:3];
  int   head = 0;
  int   beat = 0;
  int   cycle = 0;
  int   pause_left = 0;
  logic last_paused = 1'b0;

  int unsigned ready_state = 0;
  int unsigned valid_state = 0;
  logic        seeded = 1'b0;
  logic        after_reset = 1'b1;
  logic        kv_fire = 1'b0;

  initial begin
    fetch_ready = 1'b0;
    kv_valid = 1'b0;
    kv_data = '0;
    accepted = 0;
    answered = 0;
    outstanding = 0;
    beats_sent = 0;
    loaded = 1'b0;
    $readmemh(case_file("blocks.hex"), block_ids);
    $readmemh(case_file("kv.hex"), kv);
    loaded = 1'b1;
  end

  function automatic int find_block(logic [31:0] id);
    for (int b = 0; b < blocks; b++)
      if (block_ids[b] === id) return b;
    return -1;
  endfunction

  // request side
  always @(posedge strobe) begin
    kv_fire = kv_valid === 1'b1 && kv_ready === 1'b1;
    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      int slot;
      int block;
      block = find_block(fetch_data[31:0]);
      if (block < 0) begin
        fail($sformatf("fetch_: block id %h is not in the block table", fetch_data[31:0]));
        block = 0;
      end
      if (outstanding >= 2)
        fail($sformatf("fetch_: request for block %h while two requests are outstanding",
                       fetch_data[31:0]));
      for (int i = 0; i < outstanding; i++)
        if (entry_half[(head + i) % 4] == fetch_data[32])
          fail($sformatf("fetch_: request for block %h names buffer half %0d, which an outstanding request fills",
                         fetch_data[31:0], fetch_data[32]));
      if (outstanding < 4) begin
        slot = (head + outstanding) % 4;
        entry_block[slot] = block;
        entry_half[slot] = fetch_data[32];
        entry_start[slot] = cycle + latency;
        outstanding++;
      end
      accepted++;
    end
  end

  // ready and fill beats
  always @(negedge clk) begin
    if (!seeded) begin
      ready_state = seed_state(seed, 3);
      valid_state = seed_state(seed, 4);
      seeded = 1'b1;
    end
    cycle++;
    // Data beside a low valid carries NaN codes, which the tile must ignore.
    if (partner_reset) begin
      fetch_ready = 1'b0;
      kv_valid = 1'b0;
      kv_data = '1;
      kv_fire = 1'b0;
      accepted = 0;
      answered = 0;
      outstanding = 0;
      beats_sent = 0;
      head = 0;
      beat = 0;
      pause_left = 0;
      last_paused = 1'b0;
      after_reset = 1'b1;
    end else begin
      ready_state = next_state(ready_state);
      fetch_ready = after_reset || (ready_state % 100) >= stall;
      after_reset = 1'b0;

      if (kv_fire) begin
        kv_valid = 1'b0;
        kv_fire = 1'b0;
        beats_sent++;
        beat++;
        if (beat == 512) begin
          beat = 0;
          last_paused = 1'b0;
          head = (head + 1) % 4;
          outstanding--;
          answered++;
        end
      end

      // beats from beat_limit on wait, and none goes before release_cycle
      if (!kv_valid && outstanding > 0 && cycle >= entry_start[head] && beats_sent < beat_limit
          && now >= release_cycle) begin
        valid_state = next_state(valid_state);
        if (beat == 511 && pause_last > 0 && !last_paused) begin
          last_paused = 1'b1;
          pause_left = pause_last;
        end
        if (pause_left > 0) begin
          pause_left--;
        end else if (pause > 0 && (valid_state % 1000) < 10 * pause) begin
          valid_state = next_state(valid_state);
          pause_left = 1 + valid_state % pause_max;
        end else if ((!throttle || cycle % 4 == 0) && ((valid_state >> 12) % 100) >= stall) begin
          kv_valid = 1'b1;
        end
      end
      if (kv_valid)
        kv_data = kv[512 * entry_block[head] + beat];
      else
        kv_data = {16{valid_state[31:8], 8'h7F}};
    end
  end

endmodule
