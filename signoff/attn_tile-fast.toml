include = "signoff/attn_tile-fast.limits.toml"
design = "build/attn_tile-fast/design.json"

# The constraint audit of the flat tile at 0.769 ns did not finish within the
# default 60 minutes in a run that shared the machine, so every tool gets
# twice the default time.
patience = 6

[files]
synth = "build/attn_tile-fast/synth/attn_tile.v"
def = "build/attn_tile-fast/7_final.def"
gds = "build/attn_tile-fast/7_final.gds"

# Release 2.3 takes the place of release 2.1 in the chip, whose outline, pins
# and pin order are those of release 1.2, so they are compared with release
# 2.1's final layout. The cells are placed again from synthesis.
[frozen]
start = "build/attn_tile-fast-2.1/7_final.def"
keep = ["pins", "pin_order", "outline"]

# Logic energy per cycle at most 10% above release 1.2's: its 64.975 mW of
# logic power times 0.833 / 0.769 for the faster clock, times 1.10.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 77.42

# Synthesized cells, at most release 1.2's 114,272 plus 10%. Synthesis maps
# for the shorter clock with faster and larger gates, so a count beyond this is
# growth that the clock doesn't explain, and it also keeps the sign-off run
# within the machine's memory.
[[goal]]
figure = "synth_cells"
max = 125699

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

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

# Synthesis recodes the query norm's carry-save registers, so 111 of them have
# no register of the RTL with the same next state in release 2.1's first
# release run. The project's equivalence run proves the routed netlist equal
# to the RTL with registers free (make fast-equiv, in CI), and what they feed
# rests on the random runs.
[[retimed]]
registers = ["u_q_buffer.quad_carry*", "u_q_buffer.beat_carry", "u_q_buffer.beat_partial"]
reason = "synthesis recodes the query norm's carry-save quad and beat sums; equal to the RTL with registers free"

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
