module part_checker (
  input  logic         clk,
  input  logic         strobe,
  input  logic         partner_reset,
  input  logic         part_valid,
  output logic         part_ready,
  input  logic [255:0] part_data,
  input  logic         part_last,
  input  int           stall,
  input  int unsigned  seed,
  input  logic         hold,
  input  int           total,
  output int           received,
  output int           partials,
  output logic         loaded
);
  import bench_pkg::*;

  logic [256:0] expected [0:MAX_PART_BEATS-1];

  int unsigned state = 0;
  logic        seeded = 1'b0;
  logic        after_reset = 1'b1;
  int          beat_in_partial = 0;
  logic [255:0] header = '0;

  initial begin
    part_ready = 1'b0;
    received = 0;
    partials = 0;
    loaded = 1'b0;
    $readmemh(case_file("part.hex"), expected);
    loaded = 1'b1;
  end

  // ready with random drops
  always @(negedge clk) begin
    if (!seeded) begin
      state = seed_state(seed, 5);
      seeded = 1'b1;
    end
    if (partner_reset) begin
      part_ready = 1'b0;
      received = 0;
      partials = 0;
      beat_in_partial = 0;
      after_reset = 1'b1;
    end else begin
      state = next_state(state);
      if (hold) part_ready = 1'b0;
      else if (after_reset) part_ready = 1'b1;
      else part_ready = (state % 100) >= stall;
      after_reset = 1'b0;
    end
  end

  // compare each beat in order
  always @(posedge strobe) begin
    if (part_valid === 1'b1 && part_ready === 1'b1) begin
      if (received >= total) begin
        fail($sformatf("part_: beat %0d arrived after all %0d expected beats (last=%b data=%h)",
                       received, total, part_last, part_data));
      end else begin
        if (beat_in_partial == 0) header = expected[received][255:0];
        if ({part_last, part_data} !== expected[received])
          report_mismatch(expected[received]);
      end
      received++;
      if (part_last === 1'b1) begin
        partials++;
        beat_in_partial = 0;
      end else begin
        beat_in_partial++;
      end
    end
  end

  task automatic report_mismatch(input logic [256:0] want);
    string where;
    string words;
    string kind;
    kind = "";
    if (header[52]) kind = " empty";
    if (beat_in_partial == 0)
      where = "header beat";
    else
      where = $sformatf("output beat %0d (outputs %0d to %0d)", beat_in_partial - 1,
                        8 * (beat_in_partial - 1), 8 * (beat_in_partial - 1) + 7);
    words = "";
    for (int i = 0; i < 8; i++)
      if (part_data[32 * i +: 32] !== want[32 * i +: 32])
        words = {words, $sformatf(" word%0d %h/%h", i, part_data[32 * i +: 32], want[32 * i +: 32])};
    fail({$sformatf("part_: beat %0d, partial %0d (tag %h block %h row %0d%s), %s: ",
                    received, partials, header[15:0], header[47:16], header[51:48],
                    kind, where),
          $sformatf("got last=%b, expected last=%b; 32-bit words got/expected:%s",
                    part_last, want[256], words)});
  endtask

endmodule
