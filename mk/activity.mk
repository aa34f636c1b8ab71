include tools/activity.mk

# Activity of the register groups, clock gates and SRAMs on the workload that
# sign-off measures its power on. The sources are the patched copy of ECO 1,
# release 1.2, release 2.1 or the grade's release 2.3 when BUILD is that
# release's folder, else the repository's own.
ACTIVITY_TREE ?= $(strip $(if $(filter $(ECO_BUILD),$(BUILD)),$(ECO_TREE),$(if $(filter $(LP_BUILD),$(BUILD)),$(LP_TREE), \
    $(if $(filter $(FAST_BUILD),$(BUILD)),$(FAST_TREE),$(if $(filter $(FAST_2_1_BUILD),$(BUILD)),$(FAST_2_1_TREE),.)))))
ACTIVITY_DIR ?= $(BUILD)/power
ACTIVITY_LOG := $(ACTIVITY_DIR)/activity.log
ACTIVITY_CSV := $(ACTIVITY_DIR)/activity.csv

# The monitor binds the registers that every release has. A file of the
# release's own binds the PV lane's accumulators and output register, and
# another the unit registers that differ: the 8-entry order queue up to
# release 2.1, the registers that release 2.1 removed, resized or added, and
# in release 2.3 the 16-entry queue, the registers of its skipped block's
# entry and the entry being sent. Release 2.1's tree keeps its own file, so
# that its figures can be made again.
ACTIVITY_MONITOR ?= scripts/activity_monitor.sv
ACTIVITY_PV_LANE ?= scripts/activity_pv_lane$(if $(filter $(abspath $(LP_TREE) $(FAST_2_1_TREE) $(FAST_TREE)), \
    $(abspath $(ACTIVITY_TREE))),_entries).sv
ACTIVITY_RELEASE = $(if $(filter $(abspath $(FAST_2_1_TREE)),$(abspath $(ACTIVITY_TREE))),_2_1,$(if \
    $(filter $(abspath $(FAST_TREE)),$(abspath $(ACTIVITY_TREE))),_2_3))
ACTIVITY_UNITS ?= scripts/activity_units$(strip $(ACTIVITY_RELEASE)).sv
ACTIVITY_MONITORS = $(ACTIVITY_MONITOR) $(ACTIVITY_PV_LANE) $(ACTIVITY_UNITS)
ACTIVITY_THREADS ?= 4
ACTIVITY_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(ACTIVITY_TREE)/design.json"))["clocks"][0]["period_ns"])')
ACTIVITY_PLUSARGS ?= +test=workload +latency=256 +period_ns=$(ACTIVITY_PERIOD)
ACTIVITY_SOURCES = $(addprefix $(ACTIVITY_TREE)/,$(shell python3 -c 'import json; d = json.load(open("$(ACTIVITY_TREE)/design.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))'))
ACTIVITY_MODELS = $(foreach macro,$(MACROS),$(ACTIVITY_TREE)/rtl/models/$(macro).sv)

# activity_run(monitor files, log)
activity_run = $(call activity_sim,attn_tile_tb,$(ACTIVITY_MODELS) $(ACTIVITY_SOURCES) $(1),$(RVT_MODELS), \
    $(ACTIVITY_PLUSARGS),$(ACTIVITY_THREADS)) > $(2) 2>&1

activity-counts:
	@mkdir -p $(ACTIVITY_DIR)
	@$(call activity_run,$(ACTIVITY_MONITORS),$(ACTIVITY_LOG)) \
	    || { tail -5 $(ACTIVITY_LOG); echo "activity: the simulation failed, see $(ACTIVITY_LOG)"; exit 1; }
	python3 scripts/activity_counts.py $(ACTIVITY_LOG) --monitor $(ACTIVITY_MONITORS) --out $(ACTIVITY_CSV)

# Power by unit and by class, from sign-off's table of instance power by
# default, with the SRAM allowance of the limits added.
POWER_INSTANCES ?= build/signoff/$(notdir $(BUILD))/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/7_final.v
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_TABLES := $(ACTIVITY_DIR)/tables
POWER_LIBS := $(filter %_SEQ_RVT_TT_nldm_220123.lib %_SEQ_LVT_TT_nldm_220123.lib %_SEQ_SLVT_TT_nldm_220123.lib, \
    $(call corner_libs,TT)) $(MACRO_LIBS)
POWER_TABLE = python3 scripts/power_table.py --netlist $(POWER_NETLIST) --activity $(ACTIVITY_CSV) \
    --limits $(POWER_LIMITS) --period-ns $(ACTIVITY_PERIOD) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
    $(addprefix --liberty ,$(POWER_LIBS))

power-table: activity-counts
	$(POWER_TABLE) --instances $(POWER_INSTANCES) --csv $(POWER_TABLES) | tee $(ACTIVITY_DIR)/tables.rst

# Damaged copies of the monitor, of the release's PV lane or unit binds, of
# the counts or of the power table, each of which must stop its script with
# its own message.
check-activity-faults: activity-counts
	@mkdir -p $(ACTIVITY_DIR)/faults
	@for fault in tests/cases/checks/power/*.sed; do \
	    name=$(ACTIVITY_DIR)/faults/$$(basename $$fault .sed); \
	    input=$$(sed -n 's/^# input: //p' $$fault); \
	    case $$input in \
	        monitor) source=$(ACTIVITY_MONITOR); damaged=$$name.sv; monitors="$$damaged $(ACTIVITY_PV_LANE) $(ACTIVITY_UNITS)" ;; \
	        lane) source=$(ACTIVITY_PV_LANE); damaged=$$name.sv; monitors="$(ACTIVITY_MONITOR) $$damaged $(ACTIVITY_UNITS)" ;; \
	        units) source=$(ACTIVITY_UNITS); damaged=$$name.sv; monitors="$(ACTIVITY_MONITOR) $(ACTIVITY_PV_LANE) $$damaged" ;; \
	        activity) source=$(ACTIVITY_CSV); damaged=$$name.csv ;; \
	        instances) source=$(POWER_INSTANCES); damaged=$$name.tsv ;; \
	        *) echo "$$fault: no input named"; exit 1 ;; \
	    esac; \
	    sed -f $$fault $$source > $$damaged; \
	    if cmp -s $$source $$damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    case $$input in \
	        monitor|lane|units) command="$(call activity_run,$$monitors,$$name.sim.log) || { echo activity: the simulation failed; false; } \
	            && python3 scripts/activity_counts.py $$name.sim.log --monitor $$monitors --out $$name.csv" ;; \
	        activity) command="$(POWER_TABLE) --instances $(POWER_INSTANCES) --activity $$damaged" ;; \
	        instances) command="$(POWER_TABLE) --instances $$damaged" ;; \
	    esac; \
	    if bash -c "$$command" > $$name.log 2>&1; \
	    $(call expect_failure,$$name.log,"$$expect"); \
	    rm -f $$damaged; \
	done

.PHONY: activity-counts power-table check-activity-faults
