# proof of the PERF_SKIPS counter on a patched source tree
FORMAL_TREE ?= $(ECO_TREE)
FORMAL_DIR ?= $(ECO_BUILD)/formal
PERF_SKIPS_PROPERTIES := reset_to_zero clear_to_zero count wrap hold wrapped first_count

# perf_skips_run(rtl folder, run prefix, tasks)
# The scheduler's own concurrent assertions are for simulation. They name
# inputs that the proof leaves free and use forms that the proof's reader
# does not take, so they are removed from the copy that the proof reads, and
# their count is printed.
perf_skips_run = rm -rf $(2) $(2)_prove $(2)_cover $(2)_rtl; mkdir -p $(2)_rtl; \
    cp $(1)/clock_gate.sv $(2)_rtl/; \
    awk '/^[ \t]*assert property/ { skip = 1; removed++ } !skip { print } skip && /;[ \t]*$$/ { skip = 0 } \
        END { print "perf_skips: " removed + 0 " simulation assertions of tile_sched left out" > "/dev/stderr" }' \
        $(1)/tile_sched.sv > $(2)_rtl/tile_sched.sv; \
    PERF_SKIPS_RTL=$$(realpath $(2)_rtl) sby -j 2 --prefix $(2) formal/perf_skips.sby $(3)

# Every property is looked up by name, so that a bind which no longer reaches
# the counter fails here instead of leaving an empty proof.
check-perf-skips:
	@test -f $(FORMAL_TREE)/rtl/tile_sched.sv || { echo "$(FORMAL_TREE)/rtl/tile_sched.sv is missing, see make eco-tree"; exit 1; }
	@mkdir -p $(FORMAL_DIR)
	$(call perf_skips_run,$(FORMAL_TREE)/rtl,$(FORMAL_DIR)/perf_skips) 2>&1 | tee $(FORMAL_DIR)/perf_skips.log
	@sby --status $(FORMAL_DIR)/perf_skips_prove > $(FORMAL_DIR)/perf_skips.status
	@for property in $(PERF_SKIPS_PROPERTIES); do \
	    grep -q "u_perf_skips_check\.$$property  *PASS$$" $(FORMAL_DIR)/perf_skips.status \
	        || { echo "perf_skips: $$property: not proven"; exit 1; }; \
	done
	@echo "perf_skips: $(words $(PERF_SKIPS_PROPERTIES)) properties PASS on $(FORMAL_TREE)"

# A damaged copy of tile_sched must fail the proof with a counterexample
# against the property that its sed script names.
check-perf-skips-faults:
	@test -f $(FORMAL_TREE)/rtl/tile_sched.sv || { echo "$(FORMAL_TREE)/rtl/tile_sched.sv is missing, see make eco-tree"; exit 1; }
	@for fault in tests/cases/checks/perf_skips/*.sed; do \
	    name=$(FORMAL_DIR)/faults/$$(basename $$fault .sed); \
	    rm -rf $$name; mkdir -p $$name/rtl; \
	    cp $(FORMAL_TREE)/rtl/*.sv $$name/rtl/; \
	    sed -f $$fault $(FORMAL_TREE)/rtl/tile_sched.sv > $$name/rtl/tile_sched.sv; \
	    if cmp -s $(FORMAL_TREE)/rtl/tile_sched.sv $$name/rtl/tile_sched.sv; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if [ -z "$$expect" ]; then echo "$$fault names no property"; exit 1; fi; \
	    $(call perf_skips_run,$$name/rtl,$$name/perf_skips,prove) > $$name.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$name.log: passed a damaged input"; exit 1; fi; \
	    grep -q "DONE (FAIL, rc=2)" $$name.log || { echo "$$name.log: ended without a counterexample (exit $$status)"; exit 1; }; \
	    grep -q "failed assertion .*u_perf_skips_check\.$$expect at .* step [0-9]" $$name.log \
	        || { echo "$$name.log: failed, but not with $$expect"; exit 1; }; \
	    echo "$$name.log: fails as expected ($$expect)"; \
	done

.PHONY: check-perf-skips check-perf-skips-faults
