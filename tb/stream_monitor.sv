module stream_monitor #(
  parameter int WIDTH = 1,
  parameter bit DUT_DRIVES_VALID = 1'b1,
  parameter string NAME = "port"
) (
  input logic             sample,
  input logic             reset_active,
  input logic             checks_on,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data
);
  import bench_pkg::*;

  logic             pending = 1'b0;
  logic [WIDTH-1:0] held = '0;
  int               transfers = 0;

  always @(posedge sample) begin
    if (checks_on) begin

      // handshake outputs of the tile
      if (DUT_DRIVES_VALID) begin
        if ($isunknown(valid))
          fail($sformatf("%s: valid is unknown", NAME));
        else if (reset_active && valid)
          fail($sformatf("%s: valid is high while the registered reset is active", NAME));
        else if (valid && $isunknown(data))
          fail($sformatf("%s: data has unknown bits while valid", NAME));
        if (pending && !reset_active) begin
          if (valid !== 1'b1)
            fail($sformatf("%s: valid fell before the beat was accepted", NAME));
          else if (data !== held)
            fail($sformatf("%s: data changed while waiting for ready (held %h, now %h)", NAME, held, data));
        end
      end else begin
        if ($isunknown(ready))
          fail($sformatf("%s: ready is unknown", NAME));
        else if (reset_active && ready)
          fail($sformatf("%s: ready is high while the registered reset is active", NAME));
      end
    end

    if (valid === 1'b1 && ready === 1'b1) transfers++;
    pending = checks_on && !reset_active && valid === 1'b1 && ready !== 1'b1;
    held = data;
  end

endmodule
