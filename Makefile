SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := attn_tile
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS ?= 8
PYTHON_EXE ?= python3

include tools/tools.mk

# sources, from the design description
DESIGN_JSON := design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
design_json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
RTL_FILES ?= $(call design_json," ".join(d["files"]))
RTL_INCLUDES ?= $(call design_json," ".join(d["inc"] or []))
RESETS ?= $(call design_json," ".join(r["port"] for r in [d["reset"]] + (d.get("more_resets") or []) if r))
endif
RESETS ?= rst_n ctl_rst_n
RTL_FILES := $(RTL_FILES)
RTL_INCLUDES := $(RTL_INCLUDES)
RESETS := $(RESETS)

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VTS), \
    $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The SRAMs have one typical view, which serves both corners. Their libraries
# come last, because the first library read sets the time unit (ps).
MACROS := fakeram_256x128 fakeram7_64x256
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIBS)/$(macro).lib)
SLOW_LIBS := $(strip $(call corner_libs,SS) $(MACRO_LIBS))
FAST_LIBS := $(strip $(call corner_libs,FF) $(MACRO_LIBS))

TECH_LEF := $(KIT_LEFS)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LEFS)/$(macro).lef)

# DFFHQx4 has no scan twin, so flops come out as DFFHQN and are swapped for SDFH
# in the layout. Clock gates come from the RTL alone.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLVT_CELLS := *_ASAP7_75t_SL
SYNTH_SLVT ?= 0
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE)) $(if $(filter 0,$(SYNTH_SLVT)),$(SLVT_CELLS))

# constraints
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := $(SYNTH_DIR)/$(DESIGN).sdc
SYNTH_SETTINGS = DESIGN=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SDC=$(FUNC_SDC) \
    RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RESETS="$(RESETS)" \
    LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)"
SYNTH_ENV = $(SYNTH_SETTINGS) THREADS=$(THREADS)

$(STAMPS)/synth.sha256: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@scripts/stage_hash.py $@ $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) \
	    --text "$(SYNTH_VERSION)" --text '$(SYNTH_SETTINGS)'

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTH_ENV) $(SYNTH) 2>&1 | tee $(LOGS)/synth.log
	cp $(FUNC_SDC) $(SYNTH_SDC)

# Physical stages run flow/<stage>.tcl with this environment:
#   IN_DB      database of the stage before (empty for the floorplan)
#   OUT_DB     database that the stage writes
#   OUT_DEF    DEF of the same design, for OpenROAD and sign-off
#   NETLIST    synthesized netlist
#   SDC        functional constraints, read with SCAN_EN_FREE set so that
#              shift paths are timed and repaired too
#   SHIFT_SDC  shift constraints
#   BUILD      the design's build folder
#   PNR_SETTINGS  a build's own settings, such as PORT_BUFFER_FAST
# and the kit's lists above.
PNR_ENV = PYTHON_EXE=$(PYTHON_EXE) PNR_SETTINGS_SCRIPT=$(PNR_SETTINGS_SCRIPT) DESIGN=$(DESIGN) BUILD=$(BUILD) NETLIST=$(NETLIST) SDC=$(FUNC_SDC) SCAN_EN_FREE=1 \
    SHIFT_SDC=$(SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
    FAST_LIBS="$(FAST_LIBS)" DONT_USE="$(DONT_USE)" THREADS=$(THREADS)$(if $(PNR_SETTINGS), $(PNR_SETTINGS))

# scripts that each stage reads, beside flow/<stage>.tcl
FLOW_COMMON := flow/settings.tcl flow/lib.tcl $(PNR_SETTINGS_SCRIPT)
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl \
    flow/pins.py flow/pdn.tcl
SCAN_REPLACE_INPUTS := $(FLOW_COMMON) flow/scan_replace.tcl
SLICE_PLACE_INPUTS := $(FLOW_COMMON) flow/slice_place.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(FLOW_COMMON) flow/closing.tcl flow/cts.tcl flow/scan_stitch.tcl
ROUTE_INPUTS := $(FLOW_COMMON) flow/closing.tcl flow/bus.tcl flow/route.tcl
FINAL_INPUTS := $(FLOW_COMMON) flow/closing.tcl flow/final.tcl flow/gds.py flow/picture.tcl

# stage(name, number, database before, scripts)
define stage
$(STAMPS)/$(1).sha256: $(3) $(4) $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@scripts/stage_hash.py $$@ $(3) $(4) $(NETLIST) $(FUNC_SDC) $(SHIFT_SDC) \
	    --text "$$(PNR_VERSION)" --text '$$(PNR_ENV)'

$(BUILD)/$(2)_$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS)
	$$(PNR_ENV) IN_DB=$(3) OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) \
	    $$(PNR) -log $(LOGS)/$(2)_$(1).log flow/$(1).tcl

$(1): $(BUILD)/$(2)_$(1).odb
endef

$(eval $(call stage,floorplan,1,,$(FLOORPLAN_INPUTS)))
$(eval $(call stage,scan_replace,2,$(BUILD)/1_floorplan.odb,$(SCAN_REPLACE_INPUTS)))
$(eval $(call stage,slice_place,3,$(BUILD)/2_scan_replace.odb,$(SLICE_PLACE_INPUTS)))
$(eval $(call stage,place,4,$(BUILD)/3_slice_place.odb,$(PLACE_INPUTS)))
$(eval $(call stage,cts,5,$(BUILD)/4_place.odb,$(CTS_INPUTS)))
$(eval $(call stage,route,6,$(BUILD)/5_cts.odb,$(ROUTE_INPUTS)))
$(eval $(call stage,final,7,$(BUILD)/6_route.odb,$(FINAL_INPUTS)))

# hand-off views: GDS and DEF from the final stage, then Liberty for each
# corner from a session of its own, the abstract LEF, netlist, SPEF and the
# SDC of each mode
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := 7_final.gds 7_final.def $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v \
    $(DESIGN).spef $(DESIGN).sdc $(DESIGN)_shift.sdc $(DESIGN)_views.sdc

handoff: $(BUILD)/7_final.odb coupling
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	for corner in slow fast; do \
	    $(PNR_ENV) IN_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	        HANDOFF_BUS_SPEF=$(COUPLING_DIR)/switching.spef \
	        $(PNR) -log $(LOGS)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	done
	$(PNR_ENV) IN_DB=$< HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -log $(LOGS)/handoff_shift.log flow/handoff_shift.tcl
	cp $(BUILD)/7_final.gds $(BUILD)/7_final.def $(HANDOFF_DIR)/

# sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OPTIONS ?=
EARLY_DB ?= $(BUILD)/4_place.def

# The project's own checks run after the command whatever its verdict, and
# the target fails if either fails. The interface timing report and the
# manifest of the views, with the run's report, come last. make signoff signs
# off release 2.1, the 1.3 GHz grade (mk/fast.mk), and make signoff-1.2
# release 1.2, the 1.2 GHz grade (mk/lp.mk). Releases 1.0 and 1.1 keep their
# own targets, signoff-1.0 and eco-signoff, one run at a time.
signoff: fast-signoff

signoff-1.2: lp-signoff

signoff-1.0: final handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) checks CHECK_DEF=$(BUILD)/7_final.def CLOCK_DEF=$(BUILD)/7_final.def CLOCK_SPEF=$(BUILD)/7_final.spef \
	    || status=1; \
	$(MAKE) interfaces || status=1; \
	$(MAKE) interfaces INTERFACES_SPEF=$(COUPLING_DIR)/switching.spef \
	    INTERFACES_CSV=$(BUILD)/reports/interfaces_bus.csv || status=1; \
	$(MAKE) ir || status=1; \
	$(MAKE) -o handoff manifest || status=1; \
	exit $$status

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out $(BUILD)/early

# Continuous integration, in two halves that run side by side under make -j 2.
# Release 2.1, the 1.3 GHz grade (ci-grade in mk/fast.mk), and release 1.2,
# the 1.2 GHz grade, each get the RTL checks with mutants and coverage, the
# flow through detailed routing, the early constraint check on the placed
# design, the project's own checks, the counter proof and equivalence of the
# routed netlist. Releases 1.0 and 1.1 left CI with release 2.0 to keep it
# within its time, and ci-earlier still routes them, with ECO 1 on release
# 1.0's layout, the lock, design and bench checks of ECO 1's sources and
# equivalence of both routed netlists. Release 2.0 is outside CI and builds
# with make release-2.0.
ci: ci-grade ci-release

ci-release: lp-route
	signoff run signoff/$(LP_NAME).toml --only lock,design,bench,coverage,mutants -j 6 --out $(LP_BUILD)/ci_rtl
	$(LP_MAKE) early
	$(LP_MAKE) check-floorplan check-cells check-scan CHECK_DEF=$(LP_BUILD)/6_route.def
	$(LP_MAKE) check-route check-route-faults
	$(LP_MAKE) check-xprop check-contracts
	$(MAKE) check-perf-skips check-perf-skips-faults FORMAL_TREE=$(LP_TREE) FORMAL_DIR=$(LP_BUILD)/formal
	$(LP_MAKE) equiv

ci-earlier: route
	$(MAKE) equiv
	$(MAKE) eco-route
	signoff run signoff/$(ECO_NAME).toml --only lock,design,bench --out $(ECO_BUILD)/ci_rtl
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_BUILD)/6_eco.v

# Equivalence of a netlist with the RTL, by default the routed one. The RTL
# ties scan_out low and the netlist drives it from the chains, so the port is
# taken off both sides, with scan_en held low.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_LOG := $(LOGS)/equiv.log
EQUIV_NETLIST ?= $(BUILD)/6_route.v
EQUIV_REMOVED_PORTS := scan_out
PHYSICAL_CELLS := $(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(BUILD)/6_route.v $(BUILD)/7_final.v: $(BUILD)/%.v: $(BUILD)/%.odb ;

# The copy for the check turns each removed output into a wire and drops the
# instances of physical-only cells, such as the fill in 7_final.v.
define EQUIV_COPY
my %removed = map { $$_ => 0 } qw($(EQUIV_REMOVED_PORTS));
my $$physical = join "|", qw($(PHYSICAL_CELLS));
s{^(module\s+$(DESIGN)\s*\()([^)]*)\)}{
    my @ports = split /\s*,\s*/, $$2 =~ s/^\s+|\s+$$//gr;
    $$removed{$$_}++ for grep { exists $$removed{$$_} } @ports;
    $$1 . join(", ", grep { !exists $$removed{$$_} } @ports) . ")"
}me or die "no module $(DESIGN)\n";
for my $$port (sort keys %removed) {
    $$removed{$$port} and s{^(\s*)output(\s+\[[^\]]*\])?\s+$$port\s*;}{$${1}wire$${2} $$port;}m
        or die "$$port is not an output of $(DESIGN)\n";
}
$$_ = join "", grep { !/^\s*(?:$$physical)\s+\S+\s*\(\s*\);$$/ } split /^/m;
endef
export EQUIV_COPY

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs $(dir $(EQUIV_LOG))
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	perl -0777 -pe "$$EQUIV_COPY" $(EQUIV_NETLIST) > $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml 2>&1 | tee $(abspath $(EQUIV_LOG))

clean:
	rm -rf $(BUILD)

FORCE:


.PHONY: handoff synth floorplan scan_replace slice_place place cts route final signoff signoff-1.2 signoff-1.0 early ci ci-release ci-earlier equiv clean FORCE
synth: $(NETLIST)

include tools/checks.mk
include mk/checks.mk
include mk/coupling.mk
include mk/release.mk
include mk/ir.mk
include mk/eco.mk
include mk/lp.mk
include mk/fast.mk
include mk/bus_paths.mk
include mk/drc.mk
include mk/formal.mk
include mk/activity.mk
include mk/power.mk
