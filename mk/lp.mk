# Release 1.2, the power recovery. Its sources are release 1.1's, which are
# release 1.0's with the patches of eco/, and the patches of lp/ on top. The
# tile is implemented again from synthesis by the released flow, on the same
# outline, pins, SRAM places and lane bands, in a build folder of its own.
LP := lp
LP_NAME := $(DESIGN)-$(LP)
LP_BUILD := build/$(LP_NAME)
LP_STAMPS := $(LP_BUILD)/stamps
LP_TREE := $(LP_BUILD)/tree
LP_DESIGN_JSON := $(LP_BUILD)/design.json
LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL_FILES := $(addprefix $(LP_TREE)/,$(RTL_FILES))

ifneq ($(BUILD),$(LP_BUILD))

# patched copy of the sources
$(LP_STAMPS)/tree.sha256: $(ECO_COPIED_FILES) $(LP_PATCHES) scripts/eco_tree.py FORCE
	@scripts/stage_hash.py $@ $(ECO_COPIED_FILES) $(LP_PATCHES) scripts/eco_tree.py

$(LP_DESIGN_JSON): $(LP_STAMPS)/tree.sha256
	python3 scripts/eco_tree.py $(LP_TREE) $@ $(LP_PATCHES) $(addprefix --copy ,$(ECO_COPIED))

lp-tree: $(LP_DESIGN_JSON)

# Every stage of the released flow, from synthesis to the hand-off views, by
# the flow's own targets in the release's folder.
# The release's own layout settings. Its first layout missed setup by 48 ps
# from desc_valid to the descriptor queue's clock gate, through a held port
# buffer of the slowest flavour and a gate of the slowest flavour
# (runs/release_1_2.rst).
# Its layout without the AO211x2 then missed the coupling check's speedup
# case, so its routed repair times early arrivals with the bus switching with
# each net (REPAIR_BUS_SPEEDUP).
LP_PNR_SETTINGS := PORT_BUFFER_FAST=BUFx6f_ASAP7_75t_SL CLOCK_GATE_FAST=ICGx1_ASAP7_75t_SL \
    REPAIR_BUS_SPEEDUP=1

# The kit's AO211x2 layout breaks GATE.ACTIVE.S.4 inside the cell in every
# flavour, a rule that no stock block shows. Synthesis chose it for seven
# gates of this release's RTL (runs/release_1_2.rst), so it is kept out.
LP_DONT_USE := $(DONT_USE) AO211x2_ASAP7*

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
    PNR_SETTINGS="$(LP_PNR_SETTINGS)" DONT_USE="$(LP_DONT_USE)" \
    SIGNOFF_CONFIG=signoff/$(LP_NAME).toml \
    SIGNOFF_RECORD="runs/signoff.csv build/signoff/$(LP_NAME)/report.json" \
    CONTRACTS="cd $(LP_TREE) && python3 tb/run_contracts.py --jobs $(THREADS)"
LP_CHECK_FILES = CHECK_DEF=$(LP_BUILD)/7_final.def CLOCK_DEF=$(LP_BUILD)/7_final.def \
    CLOCK_SPEF=$(LP_BUILD)/7_final.spef

lp-synth: lp-tree
	$(LP_MAKE) synth

lp-place: lp-tree
	$(LP_MAKE) place

lp-cts: lp-tree
	$(LP_MAKE) cts

lp-route: lp-tree
	$(LP_MAKE) route

lp: lp-tree
	$(LP_MAKE) final

lp-handoff: lp
	$(LP_MAKE) handoff

lp-checks: lp-handoff
	$(LP_MAKE) checks $(LP_CHECK_FILES)

# The frozen check compares the outline and pins with release 1.1's final
# layout, which is rebuilt first.
lp-signoff: lp-handoff eco
	status=0; \
	signoff run signoff/$(LP_NAME).toml $(SIGNOFF_OPTIONS) || status=1; \
	$(LP_MAKE) checks $(LP_CHECK_FILES) || status=1; \
	$(LP_MAKE) interfaces || status=1; \
	$(LP_MAKE) interfaces INTERFACES_SPEF=$(LP_BUILD)/coupling/switching.spef \
	    INTERFACES_CSV=$(LP_BUILD)/reports/interfaces_bus.csv || status=1; \
	$(LP_MAKE) ir IR_POWER=build/signoff/$(LP_NAME)/power/instances.tsv || status=1; \
	$(LP_MAKE) drc-full || status=1; \
	$(LP_MAKE) -o handoff manifest || status=1; \
	exit $$status

endif

.PHONY: lp-tree lp-synth lp-place lp-cts lp-route lp lp-handoff lp-checks lp-signoff
