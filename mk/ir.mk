# static drop of each rail, fed as sign-off feeds it
IR_DIR := $(BUILD)/ir
IR_DB ?= $(BUILD)/7_final.odb
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_VOLTAGE ?= 0.7
IR_SRAM_MW ?= 4.0
IR_THREADS ?= 4
IR_OPENROAD = openroad -threads $(IR_THREADS) -no_init -no_splash -exit

# ir_run(case, database, log, power table)
ir_run = mkdir -p $(IR_DIR) && \
    $(PNR_ENV) IR_CASE=$(1) IR_DB=$(2) IR_DIR=$(IR_DIR) IR_POWER=$(4) IR_VOLTAGE=$(IR_VOLTAGE) \
        IR_SRAM_MW=$(IR_SRAM_MW) IR_THREADS=$(IR_THREADS) $(PNR) -log $(3) flow/ir.tcl > /dev/null 2>&1

# both rails reported, or the run failed
ir_result = grep '^ir: \(VDD\|VSS\) worst drop' $(1) && test $$(grep -c '^ir: \(VDD\|VSS\) worst drop' $(1)) -eq 2

ir: $(IR_DB)
	@$(call ir_run,signoff,$(IR_DB),$(IR_DIR)/ir.log,$(IR_POWER)) || { tail -3 $(IR_DIR)/ir.log; exit 1; }
	@$(call ir_result,$(IR_DIR)/ir.log)

# From the placed trial to the routed tile, one input at a time
IR_STEPS := trial trial_pin_loads trial_bumps routed workload sram_added supply layers signoff

ir-steps: $(BUILD)/4_place.odb $(BUILD)/7_final.odb
	@for step in $(IR_STEPS); do \
	    database=$(BUILD)/7_final.odb; \
	    case $$step in trial*) database=$(BUILD)/4_place.odb ;; esac; \
	    echo "$$step:"; \
	    $(call ir_run,$$step,$$database,$(IR_DIR)/$$step.log,$(IR_POWER)) || { tail -3 $(IR_DIR)/$$step.log; exit 1; }; \
	    $(call ir_result,$(IR_DIR)/$$step.log) || exit 1; \
	done

# the last step in OpenROAD, from the routed DEF
ir-openroad: $(BUILD)/7_final.odb
	@mkdir -p $(IR_DIR)/openroad
	@$(PNR_ENV) IR_CASE=signoff IR_DB=$(BUILD)/7_final.def IR_DIR=$(IR_DIR)/openroad IR_POWER=$(IR_POWER) \
	    IR_VOLTAGE=$(IR_VOLTAGE) IR_SRAM_MW=$(IR_SRAM_MW) IR_THREADS=$(IR_THREADS) \
	    $(IR_OPENROAD) flow/ir.tcl > $(IR_DIR)/openroad.log 2>&1 || { tail -3 $(IR_DIR)/openroad.log; exit 1; }
	@$(call ir_result,$(IR_DIR)/openroad.log)

# Damaged copies of the power table or of the routed DEF, each of which must
# stop the run with its own message.
check-ir-faults: $(BUILD)/7_final.odb
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in tests/cases/checks/ir/*.sed; do \
	    name=$(CHECK_DIR)/faults/ir_$$(basename $$fault .sed); \
	    power=$(IR_POWER); database=$(BUILD)/7_final.odb; \
	    if grep -q '^# input: layout' $$fault; then \
	        source=$(BUILD)/7_final.def; database=$$name.def; damaged=$$database; \
	    else \
	        source=$(IR_POWER); power=$$name.tsv; damaged=$$power; \
	    fi; \
	    sed -f $$fault $$source > $$damaged; \
	    if cmp -s $$source $$damaged; then echo "$$fault changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$fault); \
	    if $(call ir_run,signoff,$$database,$$name.log,$$power) && grep -q '^ir: VSS worst drop' $$name.log; \
	    $(call expect_failure,$$name.log,"ir: $$expect"); \
	    rm -f $$damaged; \
	done

.PHONY: ir ir-steps ir-openroad check-ir-faults
