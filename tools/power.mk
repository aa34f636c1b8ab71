# gate-level bench for switching activity, in SAIF
# The kit's cell models set a precision of 10 ps, which would round the bench's
# 0.833 ns clock to 0.84 ns, so the bench's own time scale is forced on all files.
# power_sim_build(top, folder, time scale, sources)
power_sim_build = poppy verilate --binary --timing --timescale-override $(3) --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j $(ESTIMATE_THREADS) \
    --top-module $(1) -Mdir $(2) $(4)

# power_sim_run(folder, top, plusargs)
power_sim_run = $(1)/V$(2) +verilator+seed+1 $(3)

POWER_SIM_VERSION = $(shell poppy verilate --version)
