--- a/rtl/attn_tile.sv
+++ b/rtl/attn_tile.sv
@@ -104,6 +104,7 @@
   logic        status_idle;
   logic [31:0] perf_reads;
   logic [31:0] perf_window;
+  logic [31:0] perf_skips;
 
   axil_regs #(
     .LANES(LANES)
@@ -136,7 +137,8 @@
     .status_busy(status_busy),
     .status_idle(status_idle),
     .perf_reads(perf_reads),
-    .perf_window(perf_window)
+    .perf_window(perf_window),
+    .perf_skips(perf_skips)
   );
 
   // query buffer
@@ -251,6 +253,7 @@
     .status_idle(status_idle),
     .perf_reads(perf_reads),
     .perf_window(perf_window),
+    .perf_skips(perf_skips),
     .header_allow(header_allow),
     .header_take(header_take),
     .header_rows(header_rows),
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -31,7 +31,8 @@
   input  logic        status_busy,
   input  logic        status_idle,
   input  logic [31:0] perf_reads,
-  input  logic [31:0] perf_window
+  input  logic [31:0] perf_window,
+  input  logic [31:0] perf_skips
 );
 
   localparam logic [9:0] WORD_ID = 10'h000;
@@ -42,7 +43,8 @@
   localparam logic [9:0] WORD_PERF_READS = 10'h005;
   localparam logic [9:0] WORD_PERF_WINDOW = 10'h006;
   localparam logic [9:0] WORD_PERF_CLEAR = 10'h007;
-  localparam logic [31:0] ID_VALUE = {16'h4154, 8'h00, 8'(LANES)};
+  localparam logic [9:0] WORD_PERF_SKIPS = 10'h008;
+  localparam logic [31:0] ID_VALUE = {16'h4154, 8'h01, 8'(LANES)};
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -81,7 +83,7 @@
   assign write_word = address_held ? address_word : s_axi_awaddr[11:2];
   assign write_data = data_held ? data_word : s_axi_wdata;
   assign write_strobe = data_held ? data_strobe : s_axi_wstrb;
-  assign write_mapped = write_word <= WORD_PERF_CLEAR;
+  assign write_mapped = write_word <= WORD_PERF_SKIPS;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -162,7 +164,7 @@
   end
 
   // read channel
-  assign read_mapped = s_axi_araddr[11:2] <= WORD_PERF_CLEAR;
+  assign read_mapped = s_axi_araddr[11:2] <= WORD_PERF_SKIPS;
 
   always_comb begin
     case (s_axi_araddr[11:2])
@@ -173,6 +175,7 @@
       WORD_STATUS: read_value = {29'b0, status_idle, status_busy, status_nan};
       WORD_PERF_READS: read_value = perf_reads;
       WORD_PERF_WINDOW: read_value = perf_window;
+      WORD_PERF_SKIPS: read_value = perf_skips;
       default: read_value = '0;
     endcase
   end
--- a/rtl/tile_sched.sv
+++ b/rtl/tile_sched.sv
@@ -23,6 +23,7 @@
   output logic        status_idle,
   output logic [31:0] perf_reads,
   output logic [31:0] perf_window,
+  output logic [31:0] perf_skips,
 
   output logic        header_allow,
   input  logic        header_take,
@@ -734,6 +735,15 @@
     end
   end
 
+  // a skip decided at the edge of a clear is not counted
+  always_ff @(posedge clk) begin
+    if (rst || perf_clear_pulse) begin
+      perf_skips <= '0;
+    end else if (test_valid[6] && stage6_skip) begin
+      perf_skips <= perf_skips + 32'd1;
+    end
+  end
+
   assign status_busy = slot_valid[0] || slot_valid[1];
 
   always_ff @(posedge clk) begin
