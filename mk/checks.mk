# inputs, from the flow's build folder
CHECK_DIR := $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/6_route.def
CLOCK_DEF ?= $(BUILD)/5_cts.def
CLOCK_SPEF ?=
SCAN_DEF ?= $(CHECK_DEF)
CELLS_DESIGN ?= $(CHECK_DEF)
XPROP_NETLIST ?= $(NETLIST)
FLOORPLAN_RECORD ?= $(BUILD)/floorplan.json
SCAN_CHAINS ?= $(BUILD)/scan_chains.csv
LANE_REGISTERS ?= $(BUILD)/lane_registers.csv

OPENROAD_PYTHON = openroad -python -no_init -no_splash -exit
LEF_OPTIONS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
FLOORPLAN_CHECK = $(OPENROAD_PYTHON) scripts/check_floorplan.py $(LEF_OPTIONS) --floorplan $(FLOORPLAN_RECORD) \
    --scan-chains $(SCAN_CHAINS) --lane-registers $(LANE_REGISTERS)
CLOCK_CHECK = $(OPENROAD_PYTHON) scripts/check_clock.py $(LEF_OPTIONS) $(addprefix --liberty ,$(SLOW_LIBS)) \
    --sdc $(FUNC_SDC) --rc $(PLATFORM_DIR)/setRC.tcl $(addprefix --spef ,$(CLOCK_SPEF))

# The kit models its cells in RVT only. The LVT and SLVT cells get copies
# under their own names, without the shared primitives.
RVT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
VT_MODELS = $(foreach vt,L SL,$(patsubst %.v,$(CHECK_DIR)/cells/%_$(vt).v,$(notdir $(RVT_MODELS))))
CELL_MODELS = $(RVT_MODELS) $(VT_MODELS)
SRAM_MODELS = $(foreach macro,$(MACROS),rtl/models/$(macro).sv)

$(CHECK_DIR)/cells/%_L.v $(CHECK_DIR)/cells/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $(@D)/$*_L.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(@D)/$*_SL.v

# expect_failure(log, pattern): the command before it failed, and its log names the fault
expect_failure = then echo "$(1): passed a damaged input"; exit 1; fi; \
    grep -q -- $(2) $(1) || { echo "$(1): failed, but not with $(2)"; exit 1; }; \
    echo "$(1): fails as expected"

# floorplan, pins, macros, reserved tracks, chains and lane registers
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) $(CHECK_DEF) 2>&1 | tee $(CHECK_DIR)/floorplan.log

check-floorplan-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/floorplan/*.sed; do \
	    name=$(CHECK_DIR)/faults/floorplan_$$(basename $$fault .sed); \
	    if grep -q '^# input: settings' $$fault; then \
	        source=flow/settings.tcl; damaged=$$name.tcl; inputs="$(CHECK_DEF) --settings $$damaged"; \
	    else \
	        source=$(CHECK_DEF); damaged=$$name.def; inputs=$$damaged; \
	    fi; \
	    sed -f $$fault $$source > $$damaged; \
	    if cmp -s $$source $$damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if $(FLOORPLAN_CHECK) $$inputs > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^floorplan: $$expect: FAIL"); \
	    rm -f $$damaged; \
	done

# share of SLVT cells
check-cells:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_cells.py $(CELLS_DESIGN) $(addprefix --macro ,$(MACROS)) | tee $(CHECK_DIR)/cells.log

check-cells-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for case in tests/cases/checks/cells/*.def; do \
	    name=$(CHECK_DIR)/faults/cells_$$(basename $$case .def); \
	    if python3 scripts/check_cells.py $$case > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^CELLS FAIL\|^cells: tests/"); \
	done

# no unknown control output after both resets, on the RTL and the netlist
XPROP_RTL_RUN = $(call fourstate_sim,xprop_tb,$(SRAM_MODELS) $(1) tb/xprop_tb.sv,$(RVT_MODELS))

check-xprop: $(VT_MODELS)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call XPROP_RTL_RUN,$(RTL_FILES)) > $(CHECK_DIR)/xprop_rtl.log 2>&1 || status=1; \
	$(call fourstate_gate_sim,xprop_tb,$(SRAM_MODELS) $(XPROP_NETLIST) tb/xprop_tb.sv,$(CELL_MODELS)) \
	    > $(CHECK_DIR)/xprop_netlist.log 2>&1 || status=1; \
	for run in rtl netlist; do \
	    echo "xprop on the $$run:"; grep '^xprop\|^XPROP' $(CHECK_DIR)/xprop_$$run.log; \
	    grep -q '^XPROP PASS' $(CHECK_DIR)/xprop_$$run.log || status=1; \
	done; \
	exit $$status

check-xprop-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/xprop/*.sed; do \
	    module=$$(basename $$fault .sed); \
	    name=$(CHECK_DIR)/faults/xprop_$$module; \
	    rm -rf $$name; mkdir -p $$name/rtl; cp $(RTL_FILES) $$name/rtl/; \
	    sed -f $$fault rtl/$$module.sv > $$name/rtl/$$module.sv; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    $(call XPROP_RTL_RUN,$(RTL_FILES)) > $$name.base.log 2>&1; \
	    if grep -q "^xprop: $$expect unknown" $$name.base.log; then echo "$$expect is unknown already"; exit 1; fi; \
	    if $(call XPROP_RTL_RUN,$(addprefix $$name/,$(RTL_FILES))) > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^xprop: $$expect unknown"); \
	done

# a pattern through every scan chain of the stitched design
SCAN_DIR := $(CHECK_DIR)/scan

check-scan: $(VT_MODELS)
	@mkdir -p $(SCAN_DIR)
	$(OPENROAD_PYTHON) scripts/scan_chain_table.py $(SCAN_DEF) $(SCAN_CHAINS) $(SCAN_DIR)/$(DESIGN).v \
	    $(SCAN_DIR)/chains.hex $(LEF_OPTIONS) > $(SCAN_DIR)/table.log 2>&1 || { tail -1 $(SCAN_DIR)/table.log; exit 1; }
	$(call fourstate_gate_sim,scan_shift_tb,$(SRAM_MODELS) $(SCAN_DIR)/$(DESIGN).v tb/scan_shift_tb.sv,$(CELL_MODELS), \
	    +chains=$(SCAN_DIR)/chains.hex) 2>&1 | tee $(SCAN_DIR)/shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

check-scan-faults: check-scan
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/scan/*.sed; do \
	    name=$(CHECK_DIR)/faults/scan_$$(basename $$fault .sed); \
	    sed -f $$fault $(SCAN_DIR)/$(DESIGN).v > $$name.v; \
	    if cmp -s $(SCAN_DIR)/$(DESIGN).v $$name.v; then echo "$$fault changes nothing"; exit 1; fi; \
	    if $(call fourstate_gate_sim,scan_shift_tb,$(SRAM_MODELS) $$name.v tb/scan_shift_tb.sv,$(CELL_MODELS), \
	        +chains=$(SCAN_DIR)/chains.hex) > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^SCAN FAIL"); \
	done

# A change of scan_en between shift cycles, from the port to the SE pin of
# every scan flop and clock gate: setup at SS and hold at FF, each in a session
# of its own. The layout is an .odb or a .def, and the SPEF sits beside it
# unless named.
SCAN_ENABLE_DB ?= $(BUILD)/7_final.odb
SCAN_ENABLE_SPEF ?= $(basename $(SCAN_ENABLE_DB)).spef
SCAN_ENABLE_SDC ?= $(SHIFT_SDC)
SCAN_ENABLE_DIR ?= $(dir $(SCAN_ENABLE_DB))checks/scan_enable
SCAN_ENABLE_FAULT_DEF ?= $(basename $(SCAN_ENABLE_DB)).def

# scan_enable_check(layout, SPEF, SDC, folder)
scan_enable_check = mkdir -p $(4); status=0; \
    for corner in slow fast; do \
        $(PNR_ENV) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DB=$(1) SCAN_ENABLE_SPEF=$(2) SCAN_ENABLE_SDC=$(3) \
            SCAN_ENABLE_DIR=$(4) $(PNR) -log $(4)/$$corner.log flow/scan_enable.tcl > /dev/null 2>&1 || status=1; \
        grep -h '^scan_enable: ' $(4)/$$corner.log || status=1; \
        grep -q "^scan_enable: $$corner [a-z]*: PASS$$" $(4)/$$corner.log || status=1; \
    done; \
    if [ $$status = 0 ]; then echo "SCAN ENABLE PASS"; else echo "SCAN ENABLE FAIL"; exit 1; fi

check-scan-enable:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@$(call scan_enable_check,$(SCAN_ENABLE_DB),$(SCAN_ENABLE_SPEF),$(SCAN_ENABLE_SDC),$(SCAN_ENABLE_DIR)) \
	    2>&1 | tee $(SCAN_ENABLE_DIR)/scan_enable.log

# Damaged copies of the constraints, the DEF or the SPEF, named by each case's
# input line, and a SPEF that is not there.
check-scan-enable-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/scan_enable/*.sed; do \
	    name=$(CHECK_DIR)/faults/scan_enable_$$(basename $$fault .sed); \
	    layout=$(SCAN_ENABLE_DB); spef=$(SCAN_ENABLE_SPEF); sdc=$(SCAN_ENABLE_SDC); \
	    case $$(sed -n 's/^# input: //p' $$fault) in \
	        sdc) source=$$sdc; sdc=$$name.sdc; damaged=$$sdc ;; \
	        def) source=$(SCAN_ENABLE_FAULT_DEF); layout=$$name.def; damaged=$$layout ;; \
	        spef) source=$$spef; spef=$$name.spef; damaged=$$spef ;; \
	        *) echo "$$fault: no input line"; exit 1 ;; \
	    esac; \
	    sed -f $$fault $$source > $$damaged; \
	    if cmp -s $$source $$damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if ($(call scan_enable_check,$$layout,$$spef,$$sdc,$$name)) > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^scan_enable: .*: FAIL: .*$$expect"); \
	    rm -f $$damaged; \
	done
	@name=$(CHECK_DIR)/faults/scan_enable_spef_missing; \
	if ($(call scan_enable_check,$(SCAN_ENABLE_DB),$$name.spef,$(SCAN_ENABLE_SDC),$$name)) > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^scan_enable: .*: FAIL: missing input: SCAN_ENABLE_SPEF")

# insertion delay and skew of clk and clk_ctl
check-clock:
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_CHECK) $(CLOCK_DEF) 2>&1 | tee $(CHECK_DIR)/clock.log

check-clock-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/clock/*.sed; do \
	    name=$(CHECK_DIR)/faults/clock_$$(basename $$fault .sed); \
	    sed -f $$fault $(CLOCK_DEF) > $$name.def; \
	    if cmp -s $(CLOCK_DEF) $$name.def; then echo "$$fault changes nothing"; exit 1; fi; \
	    if $(CLOCK_CHECK) $$name.def > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^CLOCK FAIL"); \
	    rm -f $$name.def; \
	done

# internal contracts of the units, on the RTL, in every run of the bench
CONTRACTS = python3 tb/run_contracts.py --jobs $(THREADS)

check-contracts:
	@mkdir -p $(CHECK_DIR)
	$(CONTRACTS) --build $(abspath $(CHECK_DIR))/contracts

check-contracts-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/contracts/*.sed; do \
	    module=$$(sed -n 's/^# module: //p' $$fault); \
	    name=$(CHECK_DIR)/faults/contracts_$$(basename $$fault .sed); \
	    rm -rf $$name; mkdir -p $$name; cp -r rtl $$name/; \
	    sed -f $$fault rtl/$$module.sv > $$name/rtl/$$module.sv; \
	    if cmp -s rtl/$$module.sv $$name/rtl/$$module.sv; then echo "$$fault changes nothing"; exit 1; fi; \
	    $(CONTRACTS) --build $$name/run --rtl-root $$name --expect-fail "contract:" > $$name.log 2>&1 \
	        || { tail -1 $$name.log; echo "$$fault: not caught"; exit 1; }; \
	    echo "$$fault: $$(tail -1 $$name.log)"; \
	done

# Damaged copies of the equivalence netlist. A case expects a difference or no
# answer, and either fails the equivalence target.
check-equiv-faults: $(EQUIV_NETLIST)
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/equiv/*.sed; do \
	    name=$(CHECK_DIR)/faults/equiv_$$(basename $$fault .sed); \
	    sed -f $$fault $(EQUIV_NETLIST) > $$name.v; \
	    if cmp -s $(EQUIV_NETLIST) $$name.v; then echo "$$fault changes nothing"; exit 1; fi; \
	    case $$(sed -n 's/^# expect: //p' $$fault) in \
	        different) verdict=$(EQUIV_DIFFERENT) ;; \
	        open) verdict=$(EQUIV_OPEN) ;; \
	        *) echo "$$fault: no expectation"; exit 1 ;; \
	    esac; \
	    if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$name.v EQUIV_DIR=$$name EQUIV_LOG=$$name.log \
	        > $$name.make.log 2>&1; \
	    $(call expect_failure,$$name.log,"$$verdict"); \
	    rm -rf $$name $$name.v; \
	done

# hand-off views: ports against the netlist, each view's corner, and clock to
# output faster at FF than at SS
VIEW_FILES = $(addprefix $(HANDOFF_DIR)/,$(DESIGN).v $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib)
views_check = python3 scripts/check_views.py --top $(DESIGN) --netlist $(1)/$(DESIGN).v --lef $(1)/$(DESIGN).lef \
    --slow $(1)/$(DESIGN)_ss.lib --fast $(1)/$(DESIGN)_ff.lib --slow-voltage 0.63 --fast-voltage 0.77

check-views:
	@mkdir -p $(CHECK_DIR)
	$(call views_check,$(HANDOFF_DIR)) 2>&1 | tee $(CHECK_DIR)/views.log

check-views-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/views/*.sed; do \
	    name=$(CHECK_DIR)/faults/views_$$(basename $$fault .sed); \
	    from=$$(sed -n 's/^# from: //p' $$fault); to=$$(sed -n 's/^# to: //p' $$fault); \
	    rm -rf $$name; mkdir -p $$name; cp $(VIEW_FILES) $$name/; \
	    sed -f $$fault $(HANDOFF_DIR)/$$from > $$name/$$to.damaged; \
	    if cmp -s $(HANDOFF_DIR)/$$to $$name/$$to.damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    mv $$name/$$to.damaged $$name/$$to; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if $(call views_check,$$name) > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^views: $$expect: .*FAIL$$"); \
	    rm -rf $$name; \
	done

# CI's gates on the routed database: router violations on signal nets, nets
# without wires or with opens, and the worst setup and hold of each mode at SS
# and FF on the flow's own extraction. The first session checks the nets and
# extracts, and each mode and corner is timed in a session of its own. A miss
# passes only under its key in signoff/pending, which ends in the build's name
# after the design's, as route_hold_shift_ff_lp for build/attn_tile-lp.
ROUTE_CHECK_DB ?= $(BUILD)/6_route.odb
ROUTE_CHECK_DEF ?= $(basename $(ROUTE_CHECK_DB)).def
ROUTE_CHECK_DRC ?= $(BUILD)/route_drc.rpt
ROUTE_CHECK_DIR ?= $(CHECK_DIR)/route
ROUTE_CHECK_SPEF = $(ROUTE_CHECK_DIR)/route.spef
ROUTE_PENDING ?= signoff/pending
ROUTE_PENDING_SUFFIX = $(subst -,_,$(patsubst $(DESIGN)%,%,$(notdir $(BUILD))))
ROUTE_TIMING_SESSIONS := func_slow func_fast shift_slow shift_fast

# route_check_session(part, corner, layout, folder, SPEF, settings)
route_check_session = $(PNR_ENV) ROUTE_CHECK_PART=$(1) ROUTE_CHECK_CORNER=$(2) ROUTE_CHECK_DB=$(3) \
    ROUTE_CHECK_DIR=$(4) ROUTE_CHECK_SPEF=$(5) $(6) $(PNR) -log $(4)/$(1)$(if $(2),_$(2)).log flow/route_check.tcl \
    > /dev/null 2>&1 || { echo "route: the router's $(1) $(2) session failed, see $(4)/$(1)$(if $(2),_$(2)).log"; false; }

# route_check(folder, DRC report, pending list)
route_check = python3 scripts/check_route.py $(1) --drc $(2) --pending $(3) --suffix=$(ROUTE_PENDING_SUFFIX)

check-route: $(ROUTE_CHECK_DB)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@rm -f $(ROUTE_CHECK_DIR)/*.rpt $(ROUTE_CHECK_SPEF)
	@status=0; \
	$(call route_check_session,nets,,$(ROUTE_CHECK_DB),$(ROUTE_CHECK_DIR),$(ROUTE_CHECK_SPEF)) || status=1; \
	for session in $(ROUTE_TIMING_SESSIONS); do \
	    $(call route_check_session,$${session%_*},$${session#*_},$(ROUTE_CHECK_DB),$(ROUTE_CHECK_DIR),$(ROUTE_CHECK_SPEF)) \
	        || status=1; \
	done; \
	$(call route_check,$(ROUTE_CHECK_DIR),$(ROUTE_CHECK_DRC),$(ROUTE_PENDING)) 2>&1 | tee $(ROUTE_CHECK_DIR)/route.log \
	    || status=1; \
	exit $$status

# Each case names its input: a DRC report in the router's format in place of
# the build's (*.rpt), or a sed script (*.sed) on the routed DEF, on either
# mode's constraints, on one session's report or on none. It may remove
# reports, and its pending lines are its only open items. A case fails the
# check with every expected line, unless its verdict line asks for a pass.
check-route-faults: check-route
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/route/*.rpt tests/cases/checks/route/*.sed; do \
	    name=$(CHECK_DIR)/faults/route_$$(basename $${fault%.*}); \
	    rm -rf $$name; mkdir -p $$name; cp $(ROUTE_CHECK_DIR)/*.rpt $$name/; \
	    sed -n -e 's/^# pending: \([^ :]*\)  /\1$(ROUTE_PENDING_SUFFIX)  /p' -e t -e 's/^# pending: //p' \
	        $$fault > $$name/pending; \
	    drc=$(ROUTE_CHECK_DRC); source=; damaged=; \
	    input=$$(sed -n 's/^# input: //p' $$fault); \
	    case $$input in \
	        drc) drc=$$name/route_drc.rpt; grep -v '^# ' $$fault > $$drc ;; \
	        def) source=$(ROUTE_CHECK_DEF); damaged=$$name/6_route.def ;; \
	        func) source=$(FUNC_SDC); damaged=$$name/func.sdc ;; \
	        shift) source=$(SHIFT_SDC); damaged=$$name/shift.sdc ;; \
	        nets|func_slow|func_fast|shift_slow|shift_fast) \
	            source=$(ROUTE_CHECK_DIR)/$$input.rpt; damaged=$$name/$$input.rpt ;; \
	        none) ;; \
	        *) echo "$$fault: no input line"; exit 1 ;; \
	    esac; \
	    if [ -n "$$source" ]; then \
	        sed -f $$fault $$source > $$damaged; \
	        if cmp -s $$source $$damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    fi; \
	    for file in $$(sed -n 's/^# remove: //p' $$fault); do rm $$name/$$file; done; \
	    case $$input in \
	        def) $(call route_check_session,nets,,$$damaged,$$name,$$name/route.spef) ;; \
	        func) for corner in slow fast; do \
	            $(call route_check_session,func,$$corner,$(ROUTE_CHECK_DB),$$name,$(ROUTE_CHECK_SPEF),SDC=$$damaged); \
	        done ;; \
	        shift) for corner in slow fast; do \
	            $(call route_check_session,shift,$$corner,$(ROUTE_CHECK_DB),$$name,$(ROUTE_CHECK_SPEF),SHIFT_SDC=$$damaged); \
	        done ;; \
	    esac > /dev/null; \
	    if $(call route_check,$$name,$$drc,$$name/pending) > $$name.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	    if [ "$$verdict" != "$$(sed -n 's/^# verdict: //p' $$fault | grep . || echo fail)" ]; then \
	        echo "$$name.log: the check gave $$verdict"; exit 1; \
	    fi; \
	    expected=$$(sed -n 's/^# expect: //p' $$fault); \
	    if [ -z "$$expected" ]; then echo "$$fault: no expect line"; exit 1; fi; \
	    while read -r line; do \
	        grep -q -- "$$line" $$name.log || { echo "$$name.log: $$verdict, but not with $$line"; exit 1; }; \
	    done <<< "$$expected"; \
	    echo "$$name.log: $$verdict, as expected"; \
	    rm -rf $$name; \
	done

checks: check-floorplan check-cells check-xprop check-scan check-scan-enable check-clock check-contracts check-coupling \
    check-views

check-faults: check-floorplan-faults check-cells-faults check-xprop-faults check-scan-faults check-scan-enable-faults \
    check-clock-faults check-equiv-faults check-contracts-faults check-coupling-faults check-views-faults \
    check-manifest-faults check-interfaces-faults check-ir-faults check-activity-faults

.PHONY: checks check-faults check-floorplan check-floorplan-faults check-cells check-cells-faults check-xprop \
    check-xprop-faults check-scan check-scan-faults check-scan-enable check-scan-enable-faults check-clock \
    check-clock-faults check-equiv-faults check-contracts check-contracts-faults check-views check-views-faults \
    check-route check-route-faults
