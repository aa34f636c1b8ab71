include = "signoff/attn_tile.limits.toml"
design = "build/attn_tile-eco1/design.json"

[files]
synth = "build/attn_tile-eco1/synth/attn_tile.v"
def = "build/attn_tile-eco1/7_final.def"
gds = "build/attn_tile-eco1/7_final.gds"

# The ECO starts from release 1.0's final layout. Fill is taken out around
# the new cells and put back where they leave room.
[frozen]
start = "build/attn_tile/7_final.def"
keep = ["placement", "pins", "pin_order", "outline"]

# The ECO's own targets. The changed logic synthesizes to 216 cells, the 43
# released nets that it reads get one buffer each, and the repair may add a
# tenth of the changed logic again: 281 cells. Each new cell drives one new
# net, each of the 77 released nets that the ECO joins is rerouted, and the
# router may move as many neighbours again: 435 nets. Placement above holds
# every lane register and macro where release 1.0 put it.
[[goal]]
figure = "cells_added"
max = 281

[[goal]]
figure = "nets_rerouted"
max = 435

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's SRAM models OR writes or are empty, so the project's own are used
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["desc_data[62]", "desc_data[63]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "descriptor bits 63:62 are ignored, and register addresses are word aligned, as the interface specification states"

# The tile's share of the 2.5% of drop per rail, fed over its M9 pins. The
# chip's bumps and grid down to those pins take the rest.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Runs of the axil and gated_hold scenarios outside the listed plusargs, with
# stalls, fill pauses or both, at the listed fetch latency and at 300.
[[extra_bench]]
top = "attn_tile_tb"
files = [
  "build/attn_tile-eco1/tree/tb/bench_pkg.sv",
  "build/attn_tile-eco1/tree/tb/stream_monitor.sv",
  "build/attn_tile-eco1/tree/tb/part_checker.sv",
  "build/attn_tile-eco1/tree/tb/fetch_engine.sv",
  "build/attn_tile-eco1/tree/tb/attn_tile_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=axil +seed=1 +stall=20 +pause=0 +pause_last=0 +latency=64",
  "+test=axil +seed=1 +stall=20 +pause=0 +pause_last=0 +latency=300",
  "+test=axil +seed=2 +stall=20 +pause=3 +pause_last=700 +latency=64",
  "+test=axil +seed=2 +stall=20 +pause=3 +pause_last=700 +latency=300",
  "+test=axil +seed=3 +stall=20 +pause=0 +pause_last=0 +latency=64",
  "+test=axil +seed=3 +stall=20 +pause=0 +pause_last=0 +latency=300",
  "+test=axil +seed=3 +stall=20 +pause=3 +pause_last=700 +latency=64",
  "+test=axil +seed=3 +stall=20 +pause=3 +pause_last=700 +latency=300",
  "+test=axil +seed=4 +stall=0 +pause=3 +pause_last=700 +latency=64",
  "+test=axil +seed=4 +stall=0 +pause=3 +pause_last=700 +latency=300",
  "+test=axil +seed=4 +stall=20 +pause=0 +pause_last=0 +latency=64",
  "+test=axil +seed=4 +stall=20 +pause=3 +pause_last=700 +latency=64",
  "+test=axil +seed=4 +stall=20 +pause=3 +pause_last=700 +latency=300",
  "+test=axil +seed=5 +stall=20 +pause=0 +pause_last=0 +latency=64",
  "+test=axil +seed=5 +stall=20 +pause=0 +pause_last=0 +latency=300",
  "+test=axil +seed=5 +stall=20 +pause=3 +pause_last=700 +latency=64",
  "+test=axil +seed=5 +stall=20 +pause=3 +pause_last=700 +latency=300",
  "+test=gated_hold +seed=3 +stall=20 +pause=3 +pause_last=700 +latency=300",
]
