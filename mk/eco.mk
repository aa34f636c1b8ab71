# ECO 1 on the released layout. The frozen RTL, bench and scripts stay as
# they are, so make still rebuilds release 1.0's database. The patches of eco/
# are applied in order to a copy of the sources, which is synthesized and
# signed off under its own configuration.
ECO := eco1
ECO_NAME := $(DESIGN)-$(ECO)
ECO_BUILD := build/$(ECO_NAME)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_TREE := $(ECO_BUILD)/tree
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json rtl tb model tests/cases
ECO_COPIED_FILES := $(DESIGN_JSON) $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort)
ECO_RTL_FILES := $(addprefix $(ECO_TREE)/,$(RTL_FILES))

# The ECO layout's own checks run in a second make with BUILD set to the ECO's
# folder, where none of the rules below are needed.
ifneq ($(BUILD),$(ECO_BUILD))

# patched copy of the sources
$(ECO_STAMPS)/tree.sha256: $(ECO_COPIED_FILES) $(ECO_PATCHES) scripts/eco_tree.py FORCE
	@scripts/stage_hash.py $@ $(ECO_COPIED_FILES) $(ECO_PATCHES) scripts/eco_tree.py

$(ECO_DESIGN_JSON): $(ECO_STAMPS)/tree.sha256
	python3 scripts/eco_tree.py $(ECO_TREE) $@ $(ECO_PATCHES) $(addprefix --copy ,$(ECO_COPIED))

eco-tree: $(ECO_DESIGN_JSON)

# synthesis of the patched RTL, the netlist that equivalence holds the ECO to
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_SYNTH_SETTINGS = $(subst SYNTH_DIR=$(SYNTH_DIR),SYNTH_DIR=$(ECO_SYNTH_DIR),$(subst \
    RTL_FILES="$(RTL_FILES)",RTL_FILES="$(ECO_RTL_FILES)",$(SYNTH_SETTINGS)))

$(ECO_STAMPS)/synth.sha256: $(ECO_DESIGN_JSON) tools/synth.tcl $(FUNC_SDC) FORCE
	@scripts/stage_hash.py $@ $(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC) \
	    --text "$(SYNTH_VERSION)" --text '$(ECO_SYNTH_SETTINGS)'

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_LOGS)
	$(ECO_SYNTH_SETTINGS) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(ECO_LOGS)/synth.log
	cp $(FUNC_SDC) $(ECO_SYNTH_DIR)/$(DESIGN).sdc

eco-synth: $(ECO_NETLIST)


# The changed logic alone, as its own small design: its cells are the ones
# that the ECO adds to the released layout.
ECO_DELTA_TOP := perf_skips_eco
ECO_DELTA_DIR := $(ECO_BUILD)/delta
ECO_DELTA := $(ECO_DELTA_DIR)/$(ECO_DELTA_TOP).v
ECO_DELTA_SETTINGS = DESIGN=$(ECO_DELTA_TOP) SYNTH_DIR=$(ECO_DELTA_DIR) SDC=eco/$(ECO_DELTA_TOP).sdc \
    RTL_FILES=eco/$(ECO_DELTA_TOP).sv RTL_INCLUDES= RESETS= LIB_FILES="$(SLOW_LIBS)" \
    LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

$(ECO_STAMPS)/delta.sha256: eco/$(ECO_DELTA_TOP).sv eco/$(ECO_DELTA_TOP).sdc tools/synth.tcl FORCE
	@scripts/stage_hash.py $@ eco/$(ECO_DELTA_TOP).sv eco/$(ECO_DELTA_TOP).sdc tools/synth.tcl \
	    --text "$(SYNTH_VERSION)" --text '$(ECO_DELTA_SETTINGS)'

$(ECO_DELTA): $(ECO_STAMPS)/delta.sha256
	@mkdir -p $(ECO_DELTA_DIR) $(ECO_LOGS)
	$(ECO_DELTA_SETTINGS) THREADS=$(THREADS) $(SYNTH) 2>&1 | tee $(ECO_LOGS)/delta.log

eco-delta: $(ECO_DELTA)

# The ECO on release 1.0's final database: the new cells placed beside the
# logic that they join, their nets routed and repaired, then the final stage
# of the released flow (fill, extraction, GDS) on the result.
ECO_PNR_ENV = $(subst BUILD=$(BUILD) NETLIST=$(NETLIST),BUILD=$(ECO_BUILD) NETLIST=$(ECO_NETLIST),$(PNR_ENV))
ECO_START := $(BUILD)/7_final.odb
ECO_INPUTS := $(ECO_START) $(ECO_DELTA) $(ECO_DELTA_DIR)/results.txt $(SYNTH_DIR)/registers.tsv \
    $(ECO_SYNTH_DIR)/registers.tsv $(BUILD)/scan_chains.csv $(FLOW_COMMON) flow/closing.tcl flow/eco.tcl \
    $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/floorplan.json $(BUILD)/lane_registers.csv
ECO_SETTINGS = ECO_PREFIX=$(ECO)_ ECO_NETLIST=$(ECO_DELTA) ECO_RESULTS=$(ECO_DELTA_DIR)/results.txt \
    REGISTERS=$(SYNTH_DIR)/registers.tsv PATCHED_REGISTERS=$(ECO_SYNTH_DIR)/registers.tsv \
    SCAN_CHAINS=$(BUILD)/scan_chains.csv SCAN_CHAINS_OUT=$(ECO_BUILD)/scan_chains.csv

$(ECO_DELTA_DIR)/results.txt $(SYNTH_DIR)/registers.tsv $(ECO_SYNTH_DIR)/registers.tsv: ;
$(ECO_DELTA_DIR)/results.txt: $(ECO_DELTA)
$(ECO_SYNTH_DIR)/registers.tsv: $(ECO_NETLIST)
$(SYNTH_DIR)/registers.tsv: $(NETLIST)
$(BUILD)/scan_chains.csv: $(BUILD)/5_cts.odb ;

$(ECO_STAMPS)/eco.sha256: $(ECO_INPUTS) FORCE
	@scripts/stage_hash.py $@ $(ECO_INPUTS) --text "$(PNR_VERSION)" --text '$(ECO_PNR_ENV) $(ECO_SETTINGS)'

$(ECO_BUILD)/6_eco.odb: $(ECO_STAMPS)/eco.sha256
	@mkdir -p $(ECO_LOGS)
	$(ECO_PNR_ENV) $(ECO_SETTINGS) IN_DB=$(ECO_START) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(PNR) -log $(ECO_LOGS)/6_eco.log flow/eco.tcl
	cp $(BUILD)/floorplan.json $(BUILD)/lane_registers.csv $(ECO_BUILD)/

$(ECO_STAMPS)/eco_final.sha256: $(ECO_BUILD)/6_eco.odb $(FINAL_INPUTS) $(ECO_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@scripts/stage_hash.py $@ $(ECO_BUILD)/6_eco.odb $(FINAL_INPUTS) $(ECO_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) \
	    --text "$(PNR_VERSION)" --text '$(ECO_PNR_ENV)'

$(ECO_BUILD)/7_final.odb: $(ECO_STAMPS)/eco_final.sha256
	$(ECO_PNR_ENV) IN_DB=$(ECO_BUILD)/6_eco.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	    $(PNR) -log $(ECO_LOGS)/7_final.log flow/final.tcl

eco-route: $(ECO_BUILD)/6_eco.odb
eco: $(ECO_BUILD)/7_final.odb

# Hand-off views, sign-off and the own checks of the ECO layout, by the
# released flow's targets in the ECO's folder. The design rule deck also runs
# over every window of the ECO layout, since sign-off's draws leave some out.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_BUILD)/7_final.odb BUILD=$(ECO_BUILD) NETLIST=$(ECO_NETLIST) \
    RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml \
    SIGNOFF_RECORD="runs/signoff.csv build/signoff/$(ECO_NAME)/report.json" \
    CONTRACTS="cd $(ECO_TREE) && python3 tb/run_contracts.py --jobs $(THREADS)"
ECO_CHECK_FILES = CHECK_DEF=$(ECO_BUILD)/7_final.def CLOCK_DEF=$(ECO_BUILD)/7_final.def \
    CLOCK_SPEF=$(ECO_BUILD)/7_final.spef

eco-handoff: eco
	$(ECO_MAKE) handoff

eco-checks: eco-handoff
	$(ECO_MAKE) checks $(ECO_CHECK_FILES)

eco-signoff: eco-handoff
	status=0; \
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_OPTIONS) || status=1; \
	$(ECO_MAKE) checks $(ECO_CHECK_FILES) || status=1; \
	$(ECO_MAKE) interfaces || status=1; \
	$(ECO_MAKE) interfaces INTERFACES_SPEF=$(ECO_BUILD)/coupling/switching.spef \
	    INTERFACES_CSV=$(ECO_BUILD)/reports/interfaces_bus.csv || status=1; \
	$(ECO_MAKE) ir IR_POWER=build/signoff/$(ECO_NAME)/power/instances.tsv || status=1; \
	$(ECO_MAKE) drc-full || status=1; \
	$(ECO_MAKE) -o handoff manifest || status=1; \
	exit $$status

endif

.PHONY: eco-tree eco-synth eco-delta eco-route eco eco-handoff eco-checks eco-signoff
