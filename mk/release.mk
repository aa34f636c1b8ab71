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

.PHONY: manifest check-manifest-faults
