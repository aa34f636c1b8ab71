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

.PHONY: eco-tree eco-synth
