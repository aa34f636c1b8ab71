# Worst path of each line that the chip's bus makes fail at the grade's clock,
# on release 2.0's and release 1.2's layouts, tile alone, with the bus quiet
# and with it switching, on the coupling check's parasitics of each layout. It
# reads the grade's variables, so it is included after mk/fast.mk.
BUS_PATHS_DIR := $(SPEED_GRADE_DIR)/bus_paths
BUS_PATHS_FAULTS := $(BUS_PATHS_DIR)/faults
BUS_PATHS_BUILD := $(FAST_2_0_BUILD)
BUS_PATHS_MAKE = $(FAST_2_0_MAKE)
BUS_PATHS_RELEASES = --release release_1_2=$(LP_BUILD)/coupling --release release_2_0=$(BUS_PATHS_BUILD)/coupling
BUS_PATHS_TABLES = python3 scripts/bus_paths.py tables

ifeq ($(filter $(BUILD),$(FAST_BUILD) $(LP_BUILD) $(FAST_2_0_BUILD)),)

# bus_paths(name, build)
define bus_paths
	$(PNR_ENV) BUILD=$(2) IN_DB=$(2)/7_final.odb SDC=$(FAST_SDC) COUPLING_DIR=$(2)/coupling \
	    BUS_PATHS_LIST=$(BUS_PATHS_DIR)/paths.tsv BUS_PATHS_DIR=$(BUS_PATHS_DIR) BUS_PATHS_NAME=$(1) \
	    $(PNR) -log $(BUS_PATHS_DIR)/$(1).log flow/bus_paths.tcl
endef

bus-paths: release-2.0 lp
	$(LP_MAKE) coupling
	$(BUS_PATHS_MAKE) coupling
	$(call speed_grade,release_2_0_bus,$(BUS_PATHS_BUILD),$(BUS_PATHS_BUILD)/coupling/switching.spef,, \
	    SPEF_EARLY=$(BUS_PATHS_BUILD)/coupling/speedup.spef)
	$(BUS_PATHS_MAKE) interfaces INTERFACES_SPEF=$(BUS_PATHS_BUILD)/coupling/switching.spef \
	    INTERFACES_CSV=$(BUS_PATHS_BUILD)/reports/interfaces_bus.csv
	@mkdir -p $(BUS_PATHS_DIR)
	python3 scripts/bus_paths.py select $(SPEED_GRADE_DIR)/release_2_0_bus.tsv \
	    $(BUS_PATHS_BUILD)/reports/interfaces_bus.csv > $(BUS_PATHS_DIR)/paths.tsv
	$(call bus_paths,release_2_0,$(BUS_PATHS_BUILD))
	$(call bus_paths,release_1_2,$(LP_BUILD))
	$(BUS_PATHS_TABLES) $(BUS_PATHS_DIR) $(BUS_PATHS_RELEASES) | tee $(BUS_PATHS_DIR)/bus_paths.rst

# Damaged copies of the runs' reports and tables, beside the real ones, and
# an extraction that is missing.
# bus_paths_fault(name, file, sed script, expected message)
define bus_paths_fault
	@rm -rf $(BUS_PATHS_FAULTS)/$(1) && mkdir -p $(BUS_PATHS_FAULTS)/$(1)
	@cp $(BUS_PATHS_DIR)/*.rpt $(BUS_PATHS_DIR)/*.tsv $(BUS_PATHS_FAULTS)/$(1)/
	@sed -e '$(3)' $(BUS_PATHS_DIR)/$(2) > $(BUS_PATHS_FAULTS)/$(1)/$(2)
	@if cmp -s $(BUS_PATHS_DIR)/$(2) $(BUS_PATHS_FAULTS)/$(1)/$(2); then echo "$(1) changes nothing"; exit 1; fi
	@if $(BUS_PATHS_TABLES) $(BUS_PATHS_FAULTS)/$(1) $(BUS_PATHS_RELEASES) > $(BUS_PATHS_FAULTS)/$(1).log 2>&1; \
	$(call expect_failure,$(BUS_PATHS_FAULTS)/$(1).log,"^bus_paths: .*$(4)")
	@rm -rf $(BUS_PATHS_FAULTS)/$(1)
endef

check-bus-paths-faults:
	@test -s $(BUS_PATHS_DIR)/release_1_2.layout.tsv || { echo "bus_paths: no runs in $(BUS_PATHS_DIR), run make bus-paths first"; exit 1; }
	$(call bus_paths_fault,unknown_line,release_2_0.switching.rpt,s/library setup time/library hold time/,unparsed line)
	$(call bus_paths_fault,lost_path,release_2_0.tile.rpt,s/^bus_paths: path PV accumulate$$/bus_paths: path lost/,has no path PV accumulate)
	$(call bus_paths_fault,lost_net,release_1_2.nets.tsv,2d,has no net)
	$(call bus_paths_fault,load_off_coupling,release_2_0.quiet.rpt,/_127121_\/Y / s/^  21\.05/  11.05/,load rises by)
	$(call bus_paths_fault,shifted_column,release_1_2.quiet.rpt,s/^\( *[0-9][0-9.]*\) /\1    /,column of)
	@if $(BUS_PATHS_TABLES) $(BUS_PATHS_DIR) --release release_1_2=$(BUS_PATHS_FAULTS) \
	    --release release_2_0=$(BUS_PATHS_BUILD)/coupling > $(BUS_PATHS_FAULTS)/no_extraction.log 2>&1; \
	$(call expect_failure,$(BUS_PATHS_FAULTS)/no_extraction.log,"^bus_paths: no listed extraction")

endif

.PHONY: bus-paths check-bus-paths-faults
