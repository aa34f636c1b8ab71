// Each checker arms at the end of the first core reset it sees, and starts
// again after every later one, because the state it compares is undefined
// before a reset and the pipeline is flushed by one.

module key_timing_checker #(
  parameter int LANES = 32,
  parameter int READ_TO_P = 23,
  parameter int READ_TO_V_READ = 21
) (
  input logic                   sample,
  input logic                   rst_core,
  input logic                   issue_valid,
  input logic                   issue_buffer,
  input logic [6:0]             issue_key,
  input logic [1:0]             issue_rank,
  input logic                   issue_first,
  input logic                   issue_last,
  input logic [3:0][1:0]        k_enable,
  input logic [3:0][1:0]        k_write,
  input logic [3:0][1:0][7:0]   k_address,
  input logic [3:0][1:0]        v_enable,
  input logic [3:0][1:0]        v_write,
  input logic [3:0][1:0][7:0]   v_address,
  input logic [LANES-1:0]       key_valid,
  input logic [LANES-1:0]       key_first,
  input logic [LANES-1:0]       key_last,
  input logic [LANES-1:0][1:0]  rank,
  input logic [LANES-1:0][15:0] p,
  input logic [LANES-1:0][5:0]  shift,
  output int                    keys_checked
);
  import bench_pkg::*;

  localparam int DEPTH = 32;

  typedef struct packed {
    logic       valid;
    logic [1:0] rank;
    logic [7:0] address;
    logic       first;
    logic       last;
  } read_t;

  read_t k_reads [DEPTH];
  read_t v_reads [DEPTH];
  read_t command = '0;
  logic  reset_seen = 1'b0;
  int    now = 0;
  int    armed_at = 0;
  logic [LANES-1:0][15:0] key_p;
  logic [LANES-1:0][5:0]  key_shift;

  initial keys_checked = 0;

  // the read of one cycle from the macro pins, one rank in both halves
  function automatic read_t decode(string kind, logic [3:0][1:0] enable, logic [3:0][1:0] write,
                                   logic [3:0][1:0][7:0] address);
    read_t read;
    int    count;
    read = '0;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      if (enable[c][0] === 1'b1 && write[c][0] !== 1'b1) begin
        read.valid = 1'b1;
        read.rank = 2'(c);
        read.address = address[c][0];
        count++;
      end
      if ((enable[c][0] === 1'b1 && write[c][0] !== 1'b1) !== (enable[c][1] === 1'b1 && write[c][1] !== 1'b1)
          || (enable[c][0] === 1'b1 && write[c][0] !== 1'b1 && address[c][1] !== address[c][0]))
        fail($sformatf("contract: %s rank %0d halves A and B do not read together in cycle %0d", kind, c, now));
    end
    if (count > 1) fail($sformatf("contract: %s macros of %0d ranks read in cycle %0d", kind, count, now));
    return read;
  endfunction

  always @(posedge sample) begin
    read_t k_read;
    read_t v_read;
    read_t expected;
    read_t v_expected;

    now++;
    if (rst_core !== 1'b0) begin
      if (rst_core === 1'b1) reset_seen = 1'b1;
      armed_at = now + 1;
      for (int i = 0; i < DEPTH; i++) begin
        k_reads[i] = '0;
        v_reads[i] = '0;
      end
    end else if (reset_seen) begin

      // K read against the command of the cycle before
      k_read = decode("K", k_enable, k_write, k_address);
      if (k_read.valid !== command.valid
          || (command.valid && (k_read.rank !== command.rank || k_read.address !== command.address)))
        fail($sformatf("contract: K read in cycle %0d is %0b rank %0d address %h, the command before it %0b rank %0d address %h",
                       now, k_read.valid, k_read.rank, k_read.address, command.valid, command.rank, command.address));
      k_read.first = command.first;
      k_read.last = command.last;
      k_reads[now % DEPTH] = k_read;

      // V read, the K read schedule delayed
      v_read = decode("V", v_enable, v_write, v_address);
      v_reads[now % DEPTH] = v_read;
      if (now - READ_TO_V_READ >= armed_at) begin
        expected = k_reads[(now - READ_TO_V_READ) % DEPTH];
        if (v_read.valid !== expected.valid
            || (expected.valid && (v_read.rank !== expected.rank || v_read.address !== expected.address)))
          fail($sformatf("contract: V read in cycle %0d is %0b rank %0d address %h, the K read %0d cycles before %0b rank %0d address %h",
                         now, v_read.valid, v_read.rank, v_read.address, READ_TO_V_READ,
                         expected.valid, expected.rank, expected.address));
      end

      // p, its shift and the key's flags in the PV lane registers
      expected = (now - READ_TO_P >= armed_at) ? k_reads[(now - READ_TO_P) % DEPTH] : '0;
      v_expected = (now - 2 >= armed_at) ? v_reads[(now - 2) % DEPTH] : '0;
      for (int l = 0; l < LANES; l++) begin
        if (key_valid[l] !== expected.valid) begin
          fail($sformatf("contract: lane %0d holds %0s p in cycle %0d, and the K read %0d cycles before is %0s",
                         l, key_valid[l] === 1'b1 ? "a" : "no", now, READ_TO_P,
                         expected.valid ? $sformatf("rank %0d of address %h", expected.rank, expected.address) : "none"));
        end else if (expected.valid) begin
          if (rank[l] !== expected.rank)
            fail($sformatf("contract: lane %0d counts rank %0d in cycle %0d, %0d cycles after the K read of rank %0d",
                           l, rank[l], now, READ_TO_P, expected.rank));
          if (key_first[l] !== expected.first || key_last[l] !== expected.last)
            fail($sformatf("contract: lane %0d key flags first %b last %b in cycle %0d, expected %b %b",
                           l, key_first[l], key_last[l], now, expected.first, expected.last));
          if (!v_expected.valid || v_expected.rank !== expected.rank)
            fail($sformatf("contract: lane %0d uses rank %0d in cycle %0d, and the V read 2 cycles before is %0s",
                           l, expected.rank, now, v_expected.valid ? $sformatf("rank %0d", v_expected.rank) : "none"));
          if (expected.rank == 2'd0) begin
            key_p[l] = p[l];
            key_shift[l] = shift[l];
            if (l == 0) keys_checked++;
          end else if (p[l] !== key_p[l] || shift[l] !== key_shift[l]) begin
            fail($sformatf("contract: lane %0d p or shift changed within a key in cycle %0d (rank %0d)",
                           l, now, expected.rank));
          end
        end
      end
    end

    command.valid = issue_valid === 1'b1 && rst_core === 1'b0;
    command.rank = issue_rank;
    command.address = {issue_buffer, issue_key};
    command.first = issue_first;
    command.last = issue_last;
  end

endmodule

module query_bank_checker #(
  parameter int LANE = 0
) (
  input logic        sample,
  input logic        rst_core,
  input logic        load_valid,
  input logic [1:0]  load_word,
  input logic [7:0]  load_byte,
  input logic        active,
  input logic [31:0] bank0,
  input logic [31:0] bank1,
  output int         writes_checked
);
  import bench_pkg::*;

  logic        reset_seen = 1'b0;
  logic        settled = 1'b0;
  logic [1:0]  valid_history = '0;
  logic [1:0]  word_history [2];
  logic [7:0]  byte_history [2];
  logic        active_before;
  logic [31:0] banks_before [2];
  int          now = 0;

  initial writes_checked = 0;

  // A word broadcast in cycle t is in the bank that is not in use from
  // cycle t + 2, and no other entry of either bank changes.
  always @(posedge sample) begin
    logic [31:0] expected [2];

    now++;
    if (rst_core !== 1'b0) begin
      if (rst_core === 1'b1) reset_seen = 1'b1;
      settled = 1'b0;
      valid_history = '0;
    end else if (reset_seen) begin
      if (settled) begin
        expected = banks_before;
        if (valid_history[1]) begin
          expected[!active_before][8*word_history[1] +: 8] = byte_history[1];
          writes_checked++;
        end
        for (int bank = 0; bank < 2; bank++) begin
          for (int entry = 0; entry < 4; entry++) begin
            if ((bank == 0 ? bank0[8*entry +: 8] : bank1[8*entry +: 8]) !== expected[bank][8*entry +: 8])
              fail($sformatf("contract: lane %0d query bank %0d entry %0d is %h in cycle %0d, expected %h (%0s)",
                             LANE, bank, entry, bank == 0 ? bank0[8*entry +: 8] : bank1[8*entry +: 8], now,
                             expected[bank][8*entry +: 8],
                             valid_history[1] ? $sformatf("word %0d loaded into bank %0d", word_history[1], !active_before)
                                              : "no word loaded"));
          end
        end
      end
      settled = 1'b1;
    end

    valid_history = {valid_history[0], load_valid === 1'b1 && rst_core === 1'b0};
    word_history[1] = word_history[0];
    byte_history[1] = byte_history[0];
    word_history[0] = load_word;
    byte_history[0] = load_byte;
    active_before = active;
    banks_before[0] = bank0;
    banks_before[1] = bank1;
  end

endmodule

module fill_write_checker (
  input logic                          sample,
  input logic                          rst_core,
  input logic                          fetch_valid,
  input logic                          fetch_ready,
  input logic                          fetch_buffer,
  input logic                          kv_valid,
  input logic                          kv_ready,
  input logic [511:0]                  kv_data,
  input logic [1:0][3:0][1:0]          macro_enable,
  input logic [1:0][3:0][1:0]          macro_write,
  input logic [1:0][3:0][1:0][7:0]     macro_address,
  input logic [1:0][3:0][1:0][127:0]   macro_write_data,
  output int                           writes_checked,
  output int                           words_pending
);
  import bench_pkg::*;

  // accepted beats by buffer half, K or V, rank pair and key, with the four
  // macro words that each must be written once
  logic [511:0] beats [2][2][2][128];
  logic [3:0]   written [2][2][2][128];
  logic         present [2][2][2][128];

  logic reset_seen = 1'b0;
  logic requests [$];
  int   beat = 0;
  int   now = 0;

  initial begin
    writes_checked = 0;
    words_pending = 0;
  end

  function automatic string macro_name(int s, int c, int h);
    return $sformatf("%0s rank %0d half %0s", s == 0 ? "K" : "V", c, h == 0 ? "A" : "B");
  endfunction

  always @(posedge sample) begin
    logic       b;
    logic [6:0] key;
    int         pair;
    int         part;
    int         kind;

    now++;
    if (rst_core !== 1'b0) begin
      if (rst_core === 1'b1) reset_seen = 1'b1;
      requests.delete();
      beat = 0;
      words_pending = 0;
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          for (int k = 0; k < 2; k++)
            for (int m = 0; m < 128; m++)
              present[i][j][k][m] = 1'b0;
    end else if (reset_seen) begin

      // macro writes of this cycle, of beats accepted before it
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 4; c++) begin
          for (int h = 0; h < 2; h++) begin
            if (macro_enable[s][c][h] === 1'b1 && macro_write[s][c][h] === 1'b1) begin
              b = macro_address[s][c][h][7];
              key = macro_address[s][c][h][6:0];
              pair = c / 2;
              part = 2 * (c % 2) + h;
              if (!present[b][s][pair][key])
                fail($sformatf("contract: %0s written at address %h in cycle %0d, with no fill beat for it",
                               macro_name(s, c, h), macro_address[s][c][h], now));
              else if (written[b][s][pair][key][part])
                fail($sformatf("contract: %0s written twice at address %h from one fill beat, in cycle %0d",
                               macro_name(s, c, h), macro_address[s][c][h], now));
              else if (macro_write_data[s][c][h] !== beats[b][s][pair][key][128*part +: 128])
                fail($sformatf("contract: %0s written at address %h in cycle %0d with words that are not its fill beat's",
                               macro_name(s, c, h), macro_address[s][c][h], now));
              else begin
                written[b][s][pair][key][part] = 1'b1;
                writes_checked++;
                words_pending--;
              end
            end
          end
        end
      end

      // requests and beats of this cycle
      if (fetch_valid === 1'b1 && fetch_ready === 1'b1) requests.push_back(fetch_buffer);
      if (kv_valid === 1'b1 && kv_ready === 1'b1) begin
        if (requests.size() == 0) begin
          fail($sformatf("contract: fill beat accepted in cycle %0d with no fetch request", now));
        end else begin
          b = requests[0];
          kind = beat / 256;
          pair = beat % 2;
          key = 7'((beat % 256) / 2);
          if (present[b][kind][pair][key] && written[b][kind][pair][key] != 4'hF)
            fail($sformatf("contract: fill beat %0d of buffer half %0d accepted in cycle %0d before the last beat for its words was written",
                           beat, b, now));
          beats[b][kind][pair][key] = kv_data;
          written[b][kind][pair][key] = 4'h0;
          present[b][kind][pair][key] = 1'b1;
          words_pending += 4;
          beat++;
          if (beat == 512) begin
            beat = 0;
            void'(requests.pop_front());
          end
        end
      end
    end
  end

endmodule
