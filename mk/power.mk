# power of the layout in $(BUILD) on the bench's workload run, typical corner
# The layout, its netlist and SPEF are read as they stand and never rebuilt
# from here, so that a finished layout is not staged again.
include tools/power.mk

ESTIMATE_DIR ?= $(BUILD)/power
ESTIMATE_DB ?= $(BUILD)/7_final.odb
ESTIMATE_NETLIST ?= $(BUILD)/7_final.v
ESTIMATE_SPEF ?= $(BUILD)/7_final.spef
ESTIMATE_SDC ?= $(FUNC_SDC)
ESTIMATE_LIBS ?= $(call corner_libs,TT) $(MACRO_LIBS)
ESTIMATE_THREADS ?= 4

# bench, from the design description of the build, or else of the checkout
ESTIMATE_DESIGN_JSON ?= $(firstword $(wildcard $(BUILD)/design.json) $(DESIGN_JSON))
power_json = $(shell python3 -c 'import json; d = json.load(open("$(ESTIMATE_DESIGN_JSON)")); print($(1))')
ESTIMATE_BENCH_TOP := $(call power_json,d["bench"]["top"])
ESTIMATE_BENCH_FILES := $(call power_json," ".join(d["bench"]["files"]))
ESTIMATE_TIMESCALE := $(call power_json,d["bench"]["timescale"])
ESTIMATE_PERIOD_NS := $(call power_json,d["clocks"][0]["period_ns"])
ESTIMATE_TREE := $(call power_json,d["bench"]["data"][0].removesuffix("tests/cases").rstrip("/") or ".")
ESTIMATE_DUT ?= dut
ESTIMATE_SCOPE ?= $(ESTIMATE_BENCH_TOP)/$(ESTIMATE_DUT)
ESTIMATE_TEST ?= +test=workload +latency=256
ESTIMATE_SRAM_MODELS ?= $(foreach macro,$(MACROS),$(ESTIMATE_TREE)/rtl/models/$(macro).sv)

# SRAM power that Liberty leaves out, per instance, as the limits give it
ESTIMATE_LIMITS ?= signoff/$(DESIGN).limits.toml
ESTIMATE_MACRO_MW := $(shell python3 -c 'import tomllib; d = tomllib.load(open("$(ESTIMATE_LIMITS)", "rb")); \
    print(" ".join(f"{k} {v}" for k, v in d.get("power", {}).get("macro_mw", {}).items()))')

# The estimate fails where fewer than this share (%) of the connected cell
# pins take their activity from the run or from an ungated clock.
ESTIMATE_MIN_ANNOTATED ?= 95

ESTIMATE_SIM_DIR := $(ESTIMATE_DIR)/sim
ESTIMATE_ACTIVITY ?= $(ESTIMATE_DIR)/workload.saif
ESTIMATE_SIM_NETLIST := $(ESTIMATE_DIR)/netlist.v
ESTIMATE_TRACE := $(ESTIMATE_DIR)/trace.sv
ESTIMATE_SIM_FILES = $(CELL_MODELS) $(ESTIMATE_SRAM_MODELS) $(ESTIMATE_SIM_NETLIST) $(ESTIMATE_BENCH_FILES) $(ESTIMATE_TRACE)
ESTIMATE_PLUSARGS = $(ESTIMATE_TEST) +period_ns=$(ESTIMATE_PERIOD_NS) +activity=$(abspath $(ESTIMATE_ACTIVITY))
ESTIMATE_PHYSICAL := $(shell echo $(PHYSICAL_CELLS) | tr ' ' '|')

# The bench is left as it is: this module, bound into its top, starts the dump.
define ESTIMATE_TRACE_MODULE
module power_trace;
  string file;
  initial begin
    if (!$$value$$plusargs("activity=%s", file)) $$fatal(1, "power: no +activity=FILE");
    $$dumpfile(file);
    $$dumpvars(0, $(ESTIMATE_BENCH_TOP).$(ESTIMATE_DUT));
  end
endmodule
bind $(ESTIMATE_BENCH_TOP) power_trace power_trace();
endef
export ESTIMATE_TRACE_MODULE

# netlist without fill and taps, and the digest of all that the run reads
$(ESTIMATE_DIR)/workload.sha256: $(VT_MODELS) FORCE
	@test -n "$(ESTIMATE_BENCH_TOP)" -a -n "$(ESTIMATE_BENCH_FILES)" || { echo "power: no bench in $(ESTIMATE_DESIGN_JSON)"; exit 1; }
	@test -s $(ESTIMATE_NETLIST) || { echo "power: netlist $(ESTIMATE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@grep -v -E '^\s*($(ESTIMATE_PHYSICAL))\s+\S+\s*\(\s*\);\s*$$' $(ESTIMATE_NETLIST) > $(ESTIMATE_SIM_NETLIST).part
	@if grep -q -E '^\s*($(ESTIMATE_PHYSICAL))\s' $(ESTIMATE_SIM_NETLIST).part; then \
	    echo "power: physical-only cells left in $(ESTIMATE_SIM_NETLIST)"; exit 1; fi
	@cmp -s $(ESTIMATE_SIM_NETLIST).part $(ESTIMATE_SIM_NETLIST) && rm $(ESTIMATE_SIM_NETLIST).part \
	    || mv $(ESTIMATE_SIM_NETLIST).part $(ESTIMATE_SIM_NETLIST)
	@printf '%s\n' "$$ESTIMATE_TRACE_MODULE" > $(ESTIMATE_TRACE)
	@scripts/stage_hash.py $@ $(ESTIMATE_SIM_FILES) --text "$(POWER_SIM_VERSION)" \
	    --text '$(call power_sim_build,$(ESTIMATE_BENCH_TOP),,$(ESTIMATE_TIMESCALE)) $(ESTIMATE_PLUSARGS)'

# The run starts in the folder that holds the bench's cases.
$(ESTIMATE_ACTIVITY): $(ESTIMATE_DIR)/workload.sha256
	rm -rf $(ESTIMATE_SIM_DIR) $@
	$(call power_sim_build,$(ESTIMATE_BENCH_TOP),$(ESTIMATE_SIM_DIR),$(ESTIMATE_TIMESCALE),$(ESTIMATE_SIM_FILES)) \
	    > $(ESTIMATE_DIR)/sim_build.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/sim_build.log; exit 1; }
	cd $(ESTIMATE_TREE) && $(call power_sim_run,$(abspath $(ESTIMATE_SIM_DIR)),$(ESTIMATE_BENCH_TOP),$(ESTIMATE_PLUSARGS)) \
	    > $(abspath $(ESTIMATE_DIR))/sim_run.log 2>&1 || { tail -20 $(ESTIMATE_DIR)/sim_run.log; exit 1; }
	@grep -q '^BENCH PASS' $(ESTIMATE_DIR)/sim_run.log || { echo "power: the bench did not pass, see $(ESTIMATE_DIR)/sim_run.log"; exit 1; }
	@test -s $@ || { echo "power: the run wrote no activity to $@"; exit 1; }

power-activity: $(ESTIMATE_ACTIVITY)

# power_run(activity, folder, log)
power_run = mkdir -p $(2) && \
    ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_ACTIVITY=$(1) ESTIMATE_SCOPE=$(ESTIMATE_SCOPE) ESTIMATE_DIR=$(2) \
    SDC=$(ESTIMATE_SDC) ESTIMATE_LIBS="$(ESTIMATE_LIBS)" ESTIMATE_MACRO_MW="$(ESTIMATE_MACRO_MW)" \
    ESTIMATE_MIN_ANNOTATED=$(ESTIMATE_MIN_ANNOTATED) $(PNR) -log $(3) flow/power.tcl > /dev/null 2>&1

power check-power-faults: THREADS := $(ESTIMATE_THREADS)

power: power-activity
	@$(call power_run,$(ESTIMATE_ACTIVITY),$(ESTIMATE_DIR),$(ESTIMATE_DIR)/power.log) \
	    || { tail -5 $(ESTIMATE_DIR)/power.log; exit 1; }
	@grep '^power: ' $(ESTIMATE_DIR)/power.log

# Damaged copies of the activity, each of which must stop the estimate with
# its own message.
check-power-faults:
	@test -s $(ESTIMATE_ACTIVITY) || { echo "power: no activity at $(ESTIMATE_ACTIVITY), run make power first"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)/faults
	@for fault in tests/cases/checks/power_estimate/*.sed; do \
	    name=$(ESTIMATE_DIR)/faults/$$(basename $$fault .sed); \
	    sed -f $$fault $(ESTIMATE_ACTIVITY) > $$name.saif; \
	    if cmp -s $(ESTIMATE_ACTIVITY) $$name.saif; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if $(call power_run,$$name.saif,$$name,$$name.log); \
	    $(call expect_failure,$$name.log,"^power: $$expect"); \
	    rm -f $$name.saif; \
	done

# the layouts of ECO 1 and release 1.2, each with its own source tree
ifeq ($(filter $(BUILD),$(ECO_BUILD) $(LP_BUILD)),)
eco-power:
	$(ECO_MAKE) power

lp-power:
	$(LP_MAKE) power
endif

.PHONY: power power-activity check-power-faults eco-power lp-power
