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

coupling: $(COUPLING_DIR)/switching.done
	@grep -h '^[a-z]*\(, scan_en low\)\?: \(slow\|fast\) ' $(addprefix $(COUPLING_DIR)/,tile.log quiet.log switching.log)

.PHONY: coupling
