package bench_pkg;

  // case size limits
  localparam int MAX_GROUPS = 1024;
  localparam int MAX_Q_BEATS = 16384;
  localparam int MAX_DESCRIPTORS = 4096;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_PART_BEATS = 131072;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SHIFT = 12'h008;
  localparam logic [11:0] REG_MARGIN = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PERF_READS = 12'h014;
  localparam logic [11:0] REG_PERF_WINDOW = 12'h018;
  localparam logic [11:0] REG_PERF_CLEAR = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4154_0020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // error record
  int unsigned errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors < 25) $display("ERROR at %0t: %s", $realtime, message);
    if (errors == 0) first_error = message;
    errors++;
  endfunction

  // random streams
  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0) state = 32'h1234_5678;
    return state;
  endfunction

  function automatic int unsigned next_state(int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // case folder
  function automatic string case_file(string name);
    string folder;
    if (!$value$plusargs("case=%s", folder))
      if (!$value$plusargs("test=%s", folder)) folder = "formats";
    return {"tests/cases/", folder, "/", name};
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

endpackage
