# manifest of the hand-off views and the sign-off record
SIGNOFF_RECORD ?= runs/signoff.csv build/signoff/$(DESIGN)/report.json
MANIFEST = python3 scripts/manifest.py $(addprefix --record ,$(SIGNOFF_RECORD)) --folder $(1) $(HANDOFF_VIEWS)

manifest: handoff
	$(call MANIFEST,$(HANDOFF_DIR)) --out $(HANDOFF_DIR)/manifest.rst

# Damaged copies of the hand-off folder, made of links to the real views.
check-manifest-faults:
	@mkdir -p $(CHECK_DIR)/faults
	@for case in tests/cases/checks/manifest/*.case; do \
	    name=$(CHECK_DIR)/faults/manifest_$$(basename $$case .case); \
	    rm -rf $$name; mkdir -p $$name; \
	    for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF_DIR))/$$view $$name/$$view; done; \
	    for view in $$(sed -n 's/^remove: //p' $$case); do rm $$name/$$view; done; \
	    for view in $$(sed -n 's/^empty: //p' $$case); do rm $$name/$$view; : > $$name/$$view; done; \
	    for file in $$(sed -n 's/^add: //p' $$case); do echo stale > $$name/$$file; done; \
	    if grep -q '^folder: missing' $$case; then rm -rf $$name; fi; \
	    expect=$$(sed -n 's/^expect: //p' $$case); \
	    if $(call MANIFEST,$$name) > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^manifest: $$expect"); \
	    rm -rf $$name; \
	done

# Worst setup at SS and hold at FF at each port interface and on clk_ctl, on
# the tile's own wires unless INTERFACES_SPEF names other parasitics, such as
# those of the coupling cases.
REPORTS_DIR := $(BUILD)/reports
INTERFACES_CSV ?= $(REPORTS_DIR)/interfaces.csv
INTERFACES_SPEF ?= $(BUILD)/7_final.spef

# interfaces_report(mode, CSV, settings)
interfaces_report = $(PNR_ENV) IN_DB=$(BUILD)/7_final.odb INTERFACES_SPEF=$(INTERFACES_SPEF) \
    INTERFACES_MODE=$(1) INTERFACES_CSV=$(2) $(3) $(PNR) -log $(2:.csv=.log) flow/interfaces.tcl

interfaces: $(BUILD)/7_final.odb
	@mkdir -p $(dir $(INTERFACES_CSV))
	@rm -f $(INTERFACES_CSV)
	$(call interfaces_report,func,$(INTERFACES_CSV:.csv=_func.csv))
	$(call interfaces_report,shift,$(INTERFACES_CSV:.csv=_shift.csv))
	{ cat $(INTERFACES_CSV:.csv=_func.csv); tail -n +2 $(INTERFACES_CSV:.csv=_shift.csv); } > $(INTERFACES_CSV)
	@cat $(INTERFACES_CSV)

# Damaged copies of the functional constraints. A case expects an interface
# left without a timed path.
check-interfaces-faults: $(BUILD)/7_final.odb
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/interfaces/*.sed; do \
	    name=$(CHECK_DIR)/faults/interfaces_$$(basename $$fault .sed); \
	    sed -f $$fault $(FUNC_SDC) > $$name.input.sdc; \
	    if cmp -s $(FUNC_SDC) $$name.input.sdc; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if $(call interfaces_report,func,$$name.csv,SDC=$$name.input.sdc) > /dev/null 2>&1; \
	    $(call expect_failure,$$name.log,"interfaces: $$expect"); \
	    rm -f $$name.input.sdc $$name.sdc $$name.csv; \
	done

.PHONY: manifest check-manifest-faults interfaces check-interfaces-faults
