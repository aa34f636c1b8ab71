# synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# place and route, with the thread count pinned so that runs repeat
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION = $(shell laypnr -version)
# the router's own repair settings, read by the stages that repair timing
PNR_SETTINGS_SCRIPT := tools/pnr_settings.tcl

# equivalence of a netlist with the RTL
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))
EQUIV = eqcheck --config

# The checker refuses inputs in its working folder or behind a link, so the job
# runs in the real build folder and names its inputs one folder below.
# Under no_guess a cell that the libraries lack stops the job, instead of being
# dropped from the netlist with a note in the verdict.
define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst ' ','$(comma) ',$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['inputs/stages']
no_guess: true
threads: $(THREADS)
budget_wall_s: $(EQUIV_SECONDS)
report_json: 'report.json'
endef
comma := ,
EQUIV_SECONDS ?= 3600
export EQUIV_JOB
