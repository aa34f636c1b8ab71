# final layout timed with the chip's bus on the reserved M7 tracks
COUPLING_DIR ?= $(BUILD)/coupling
COUPLING_DB ?= $(BUILD)/7_final.odb
COUPLING_INPUTS := $(FLOW_COMMON) flow/closing.tcl flow/bus.tcl flow/coupling.tcl $(FUNC_SDC)

# Each case is redone when the database or a script changes in content.
$(COUPLING_DIR)/inputs.sha256: $(COUPLING_DB) $(COUPLING_INPUTS) FORCE
	@mkdir -p $(COUPLING_DIR)
	@scripts/stage_hash.py $@ $(COUPLING_DB) $(COUPLING_INPUTS) --text "$(PNR_VERSION)" --text '$(PNR_ENV)'

# coupling_case(case, cases before)
define coupling_case
$(COUPLING_DIR)/$(1).done: $(COUPLING_DIR)/inputs.sha256 $(foreach before,$(2),$(COUPLING_DIR)/$(before).done)
	$$(PNR_ENV) IN_DB=$(COUPLING_DB) COUPLING_DIR=$(COUPLING_DIR) COUPLING_CASE=$(1) \
	    $$(PNR) -log $(COUPLING_DIR)/$(1).log flow/coupling.tcl
	touch $$@
endef

$(eval $(call coupling_case,tile,))
$(eval $(call coupling_case,quiet,))
$(eval $(call coupling_case,switching,tile quiet))
$(eval $(call coupling_case,speedup,switching))
$(eval $(call coupling_case,speedup_shift,speedup))

COUPLING_CASES := tile quiet switching speedup speedup_shift
COUPLING_LOGS := $(foreach case,$(COUPLING_CASES),$(COUPLING_DIR)/$(case).log)

coupling: $(COUPLING_DIR)/speedup_shift.done
	@grep -h '^[a-z_]*\(, scan_en \(low\|high\)\)\?: \(slow\|fast\) ' $(COUPLING_LOGS)

# setup and hold of each case against zero
check-coupling: $(COUPLING_DIR)/speedup_shift.done
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_coupling.py $(COUPLING_DIR) 2>&1 | tee $(CHECK_DIR)/coupling.log

# Damaged copies of one case's log, beside the others.
check-coupling-faults: $(COUPLING_DIR)/speedup_shift.done
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/coupling/*.sed; do \
	    name=$(CHECK_DIR)/faults/coupling_$$(basename $$fault .sed); \
	    case=$$(sed -n 's/^# input: //p' $$fault); \
	    rm -rf $$name; mkdir -p $$name; cp $(COUPLING_LOGS) $$name/; \
	    sed -f $$fault $(COUPLING_DIR)/$$case.log > $$name/$$case.log; \
	    if cmp -s $(COUPLING_DIR)/$$case.log $$name/$$case.log; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if python3 scripts/check_coupling.py $$name > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"^coupling: $$expect"); \
	    rm -rf $$name; \
	done

.PHONY: coupling check-coupling check-coupling-faults
