# The 1.3 GHz speed grade. Its sources are release 1.2's with the patches of
# fast/ (release 2.0), fast-rtl/ (release 2.1) and skip-runs/ (releases 2.2
# and 2.3) on top, and its constraints are the grade's. The tile is
# implemented again from synthesis by the released flow, on release 1.2's
# outline, pins, SRAM places and lane bands, in a build folder of its own.
FAST := fast
FAST_NAME := $(DESIGN)-$(FAST)
FAST_BUILD := build/$(FAST_NAME)
FAST_STAMPS := $(FAST_BUILD)/stamps
FAST_TREE := $(FAST_BUILD)/tree
FAST_DESIGN_JSON := $(FAST_BUILD)/design.json
FAST_2_0_PATCHES := $(LP_PATCHES) $(sort $(wildcard fast/*.patch))
FAST_2_1_PATCHES := $(FAST_2_0_PATCHES) $(sort $(wildcard fast-rtl/*.patch))
FAST_PATCHES := $(FAST_2_1_PATCHES) $(sort $(wildcard skip-runs/*.patch))
FAST_RTL_FILES := $(addprefix $(FAST_TREE)/,$(RTL_FILES))
FAST_SDC := constraints/fast/func.sdc

ifneq ($(BUILD),$(FAST_BUILD))

# patched copy of the sources
$(FAST_STAMPS)/tree.sha256: $(ECO_COPIED_FILES) $(FAST_PATCHES) scripts/eco_tree.py FORCE
	@scripts/stage_hash.py $@ $(ECO_COPIED_FILES) $(FAST_PATCHES) scripts/eco_tree.py

$(FAST_DESIGN_JSON): $(FAST_STAMPS)/tree.sha256
	python3 scripts/eco_tree.py $(FAST_TREE) $@ $(FAST_PATCHES) $(addprefix --copy ,$(ECO_COPIED))

fast-tree: $(FAST_DESIGN_JSON)

# release 1.2's layout settings, and from release 2.3 the move of clock gates
# whose enable misses setup with the bus after the last repair
FAST_PNR_SETTINGS := $(LP_PNR_SETTINGS) MOVE_LATE_GATES=1

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) RTL_FILES="$(FAST_RTL_FILES)" \
    FUNC_SDC=$(FAST_SDC) PNR_SETTINGS="$(FAST_PNR_SETTINGS)" DONT_USE="$(LP_DONT_USE)" \
    SIGNOFF_CONFIG=signoff/$(FAST_NAME).toml \
    SIGNOFF_RECORD="runs/signoff.csv build/signoff/$(FAST_NAME)/report.json" \
    POWER_LIMITS=signoff/$(FAST_NAME).limits.toml ESTIMATE_LIMITS=signoff/$(FAST_NAME).limits.toml \
    CONTRACTS="cd $(FAST_TREE) && python3 tb/run_contracts.py --jobs $(THREADS)"
FAST_CHECK_FILES = CHECK_DEF=$(FAST_BUILD)/7_final.def CLOCK_DEF=$(FAST_BUILD)/7_final.def \
    CLOCK_SPEF=$(FAST_BUILD)/7_final.spef

fast-synth: fast-tree
	$(FAST_MAKE) synth

fast-place: fast-tree
	$(FAST_MAKE) place

fast-cts: fast-tree
	$(FAST_MAKE) cts

fast-route: fast-tree
	$(FAST_MAKE) route

fast: fast-tree
	$(FAST_MAKE) final

fast-handoff: fast
	$(FAST_MAKE) handoff

fast-checks: fast-handoff
	$(FAST_MAKE) checks $(FAST_CHECK_FILES)

# The frozen check compares the outline and pins with release 2.1's final
# layout, which is rebuilt first. The own checks run with -k, so that a
# listed miss in one doesn't keep the others from running. The port trace
# against release 2.1 and the damaged copies of the grade's RTL come last.
fast-signoff: fast-handoff release-2.1-final
	status=0; \
	signoff run signoff/$(FAST_NAME).toml $(SIGNOFF_OPTIONS) || status=1; \
	$(FAST_MAKE) -k checks $(FAST_CHECK_FILES) || status=1; \
	$(FAST_MAKE) interfaces || status=1; \
	$(FAST_MAKE) interfaces INTERFACES_SPEF=$(FAST_BUILD)/coupling/switching.spef \
	    INTERFACES_CSV=$(FAST_BUILD)/reports/interfaces_bus.csv || status=1; \
	$(FAST_MAKE) ir IR_POWER=build/signoff/$(FAST_NAME)/power/instances.tsv || status=1; \
	$(FAST_MAKE) drc-full || status=1; \
	$(FAST_MAKE) -o handoff manifest || status=1; \
	$(MAKE) port-trace check-port-trace-faults check-grade-contracts-faults || status=1; \
	exit $$status

# Setup endpoints of a layout at the grade's clock, grouped by stage, unit and
# port interface, on sign-off's extraction at the slow corner, and the shortest
# period that the layout meets. speed-grade-1.2 times release 1.2's layout on
# the extraction of a sign-off slack run of its own, speed-grade the grade's
# on that of the grade's sign-off run.
SPEED_GRADE_DIR := build/speed_grade
# speed_grade(name, build, SPEF, options of the table, settings)
define speed_grade
	@test -s $(3) || { echo "speed_grade: no parasitics in $(3), run sign-off's timing on the layout first"; exit 1; }
	@mkdir -p $(SPEED_GRADE_DIR)
	$(PNR_ENV) BUILD=$(2) IN_DB=$(2)/7_final.odb SPEF=$(3) $(5) SDC=$(FAST_SDC) SPEED_GRADE_PERIODS=1 \
	    SPEED_GRADE_TSV=$(SPEED_GRADE_DIR)/$(1).tsv $(PNR) -log $(SPEED_GRADE_DIR)/$(1).log flow/speed_grade.tcl
	python3 scripts/speed_grade.py $(SPEED_GRADE_DIR)/$(1).tsv $(4) | tee $(SPEED_GRADE_DIR)/$(1).rst
	@grep '^speed_grade: setup' $(SPEED_GRADE_DIR)/$(1).log
endef

SPEED_GRADE_1_2_TIMING := build/signoff/$(LP_NAME)-timing
SPEED_GRADE_1_2_SPEF ?= $(SPEED_GRADE_1_2_TIMING)/parasitics/SS.spef
SPEED_GRADE_SPEF ?= build/signoff/$(FAST_NAME)/parasitics/SS.spef

speed-grade-1.2: lp
	signoff run signoff/$(LP_NAME).toml --only slack --out $(SPEED_GRADE_1_2_TIMING)
	$(call speed_grade,release_1_2,$(LP_BUILD),$(SPEED_GRADE_1_2_SPEF))

speed-grade: fast
	$(call speed_grade,release_2_1,$(FAST_BUILD),$(SPEED_GRADE_SPEF),--before $(SPEED_GRADE_DIR)/release_1_2.tsv)

# the grade's layout with the chip's bus switching, as the coupling check's
# speedup case times it, against release 2.0's from make bus-paths
speed-grade-bus: fast
	$(FAST_MAKE) coupling
	$(call speed_grade,release_2_1_bus,$(FAST_BUILD),$(FAST_BUILD)/coupling/switching.spef,--before \
	    $(SPEED_GRADE_DIR)/release_2_0_bus.tsv,SPEF_EARLY=$(FAST_BUILD)/coupling/speedup.spef)

# Cells of release 1.2's and the grade's routed netlists by source and by
# unit, with the SLVT cells among them, and a damaged netlist that must stop
# the count.
CELL_SOURCES = python3 scripts/cell_sources.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))
CELL_SOURCES_RELEASES = --final $(LP_BUILD)/7_final.v --synth $(LP_BUILD)/synth/$(DESIGN).v --name 1.2 \
    --final $(FAST_BUILD)/7_final.v --synth $(FAST_BUILD)/synth/$(DESIGN).v --name 2.0

cell-sources: lp fast
	@mkdir -p $(SPEED_GRADE_DIR)
	$(CELL_SOURCES) $(CELL_SOURCES_RELEASES) | tee $(SPEED_GRADE_DIR)/cell_sources.rst

check-cell-sources-faults: fast
	@mkdir -p $(SPEED_GRADE_DIR)/faults
	@for fault in tests/cases/checks/cell_sources/*.sed; do \
	    name=$(SPEED_GRADE_DIR)/faults/cell_sources_$$(basename $$fault .sed); \
	    sed -f $$fault $(FAST_BUILD)/7_final.v > $$name.v; \
	    if cmp -s $(FAST_BUILD)/7_final.v $$name.v; then echo "$$fault changes nothing"; exit 1; fi; \
	    if $(CELL_SOURCES) --final $$name.v --synth $(FAST_BUILD)/synth/$(DESIGN).v --name 2.0 > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^cell_sources: "); \
	    rm -f $$name.v; \
	done

# Continuous integration of the grade, as of release 1.2: the RTL checks with
# mutants and coverage, the flow through detailed routing, the early
# constraint check on the placed design, the gates on the routed database,
# the project's own checks, the port trace against release 2.1, the counter
# proof and equivalence of the routed netlist.
ci-grade: fast-route
	signoff run signoff/$(FAST_NAME).toml --only lock,design,bench,coverage,mutants -j 6 --out $(FAST_BUILD)/ci_rtl
	$(FAST_MAKE) early
	$(FAST_MAKE) check-floorplan check-cells check-scan CHECK_DEF=$(FAST_BUILD)/6_route.def
	$(FAST_MAKE) check-route check-route-faults
	$(FAST_MAKE) check-xprop check-contracts
	$(MAKE) port-trace
	$(MAKE) check-perf-skips check-perf-skips-faults FORMAL_TREE=$(FAST_TREE) FORMAL_DIR=$(FAST_BUILD)/formal
	$(FAST_MAKE) equiv

# Release 2.0, the grade without the RTL changes of fast-rtl/, in a build
# folder of its own. It is outside CI and the release run.
FAST_2_0_BUILD := build/$(DESIGN)-fast-2.0
FAST_2_0_TREE := $(FAST_2_0_BUILD)/tree
FAST_2_0_DESIGN_JSON := $(FAST_2_0_BUILD)/design.json
FAST_2_0_MAKE = $(FAST_MAKE) BUILD=$(FAST_2_0_BUILD) RTL_FILES="$(addprefix $(FAST_2_0_TREE)/,$(RTL_FILES))" \
    PNR_SETTINGS="$(LP_PNR_SETTINGS)" \
    CONTRACTS="cd $(FAST_2_0_TREE) && python3 tb/run_contracts.py --jobs $(THREADS)"

$(FAST_2_0_BUILD)/stamps/tree.sha256: $(ECO_COPIED_FILES) $(FAST_2_0_PATCHES) scripts/eco_tree.py FORCE
	@scripts/stage_hash.py $@ $(ECO_COPIED_FILES) $(FAST_2_0_PATCHES) scripts/eco_tree.py

$(FAST_2_0_DESIGN_JSON): $(FAST_2_0_BUILD)/stamps/tree.sha256
	python3 scripts/eco_tree.py $(FAST_2_0_TREE) $@ $(FAST_2_0_PATCHES) $(addprefix --copy ,$(ECO_COPIED))

release-2.0-tree: $(FAST_2_0_DESIGN_JSON)

release-2.0: release-2.0-tree
	$(FAST_2_0_MAKE) handoff

# Release 2.1, the grade without the patches of skip-runs/, likewise.
FAST_2_1_BUILD := build/$(DESIGN)-fast-2.1
FAST_2_1_TREE := $(FAST_2_1_BUILD)/tree
FAST_2_1_DESIGN_JSON := $(FAST_2_1_BUILD)/design.json
FAST_2_1_MAKE = $(FAST_MAKE) BUILD=$(FAST_2_1_BUILD) RTL_FILES="$(addprefix $(FAST_2_1_TREE)/,$(RTL_FILES))" \
    PNR_SETTINGS="$(LP_PNR_SETTINGS)" \
    CONTRACTS="cd $(FAST_2_1_TREE) && python3 tb/run_contracts.py --jobs $(THREADS)"

$(FAST_2_1_BUILD)/stamps/tree.sha256: $(ECO_COPIED_FILES) $(FAST_2_1_PATCHES) scripts/eco_tree.py FORCE
	@scripts/stage_hash.py $@ $(ECO_COPIED_FILES) $(FAST_2_1_PATCHES) scripts/eco_tree.py

$(FAST_2_1_DESIGN_JSON): $(FAST_2_1_BUILD)/stamps/tree.sha256
	python3 scripts/eco_tree.py $(FAST_2_1_TREE) $@ $(FAST_2_1_PATCHES) $(addprefix --copy ,$(ECO_COPIED))

release-2.1-tree: $(FAST_2_1_DESIGN_JSON)

release-2.1: release-2.1-tree
	$(FAST_2_1_MAKE) handoff

release-2.1-final: release-2.1-tree
	$(FAST_2_1_MAKE) final

# Every port of release 2.3 against release 2.1 in every bench run, cycle by
# cycle except in the runs whose timing release 2.3 changes. In each of those a
# skipped block waits at the head of release 2.1's full order queue, and the
# ports move in time, so they are compared by their transfers. The skip runs
# phase of all_skipped fails on release 2.1 by design, at its PERF_WINDOW
# checks and at the PERF_READS check of its held case alone.
PORT_TRACE = python3 scripts/port_trace.py --jobs $(THREADS)
PORT_TRACE_TIMING_CHANGED := random stalls reset_both gated_hold shift_change all_skipped workload
PORT_TRACE_ALLOWED_FAILURE := (PERF_WINDOW [0-9]+, expected [0-9]+ \(PERF_READS\)|PERF_READS [0-9]+ at release, expected [0-9]+) in skip runs case [0-9]+
PORT_TRACE_2_3 = $(PORT_TRACE) --id-change 0x41540420:0x41540620 \
    $(addprefix --timing-changed ,$(PORT_TRACE_TIMING_CHANGED)) --allowed-failure '$(PORT_TRACE_ALLOWED_FAILURE)'

port-trace: fast-tree release-2.1-tree
	$(PORT_TRACE_2_3) --before $(FAST_2_1_TREE) --after $(FAST_TREE) --build $(abspath $(FAST_BUILD))/port_trace

# release 2.1's record, every port against release 2.0 in every cycle
port-trace-2.1: release-2.1-tree release-2.0-tree
	$(PORT_TRACE) --id-change 0x41540320:0x41540420 --before $(FAST_2_0_TREE) --after $(FAST_2_1_TREE) \
	    --build $(abspath $(FAST_BUILD))/port_trace_2_1

# Damaged copies of the grade's RTL, on which the port trace must differ.
check-port-trace-faults: fast-tree release-2.1-tree
	@mkdir -p $(FAST_BUILD)/faults
	@for fault in tests/cases/checks/port_trace/*.sed; do \
	    module=$$(sed -n 's/^# module: //p' $$fault); \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    name=$(abspath $(FAST_BUILD))/faults/port_trace_$$(basename $$fault .sed); \
	    rm -rf $$name; mkdir -p $$name; cp -a $(FAST_TREE) $$name/tree; \
	    sed -f $$fault $(FAST_TREE)/rtl/$$module.sv > $$name/tree/rtl/$$module.sv; \
	    if cmp -s $(FAST_TREE)/rtl/$$module.sv $$name/tree/rtl/$$module.sv; then echo "$$fault changes nothing"; exit 1; fi; \
	    if $(PORT_TRACE_2_3) --before $(FAST_2_1_TREE) --after $$name/tree --build $$name/run > $$name.log 2>&1; \
	    then echo "$$fault: not caught"; exit 1; fi; \
	    grep -q "$$expect" $$name.log || { tail -3 $$name.log; echo "$$fault: not caught as expected"; exit 1; }; \
	    echo "$$fault: $$(grep -m1 "$$expect" $$name.log)"; \
	done

# The grade's own assertions and contract checkers, on a copy of its RTL
# damaged by each case.
check-grade-contracts-faults: fast-tree
	@mkdir -p $(FAST_BUILD)/faults
	@for fault in tests/cases/checks/grade_contracts/*.sed; do \
	    module=$$(sed -n 's/^# module: //p' $$fault); \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    name=$(abspath $(FAST_BUILD))/faults/grade_contracts_$$(basename $$fault .sed); \
	    rm -rf $$name; mkdir -p $$name; cp -r $(FAST_TREE)/rtl $$name/; \
	    sed -f $$fault $(FAST_TREE)/rtl/$$module.sv > $$name/rtl/$$module.sv; \
	    if cmp -s $(FAST_TREE)/rtl/$$module.sv $$name/rtl/$$module.sv; then echo "$$fault changes nothing"; exit 1; fi; \
	    (cd $(FAST_TREE) && python3 tb/run_contracts.py --jobs $(THREADS) \
	        --build $$name/run --rtl-root $$name) > $$name.log 2>&1 \
	        && { echo "$$fault: not caught"; exit 1; }; \
	    grep -q "$$expect" $$name/run/*.log || { tail -1 $$name.log; echo "$$fault: not caught by its check"; exit 1; }; \
	    echo "$$fault: $$(cat $$name/run/*.log | grep -m1 "$$expect")"; \
	done

# any other target of the flow in the grade's build, such as fast-check-coupling
fast-%: fast-tree
	$(FAST_MAKE) $* $(FAST_CHECK_FILES)

endif

.PHONY: release-2.0-tree release-2.0 release-2.1-tree release-2.1 release-2.1-final port-trace port-trace-2.1 check-port-trace-faults check-grade-contracts-faults speed-grade-bus cell-sources check-cell-sources-faults ci-grade speed-grade speed-grade-1.2 fast-tree fast-synth fast-place fast-cts fast-route fast fast-handoff fast-checks fast-signoff
