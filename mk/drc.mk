# the platform's design rule deck over every window of a layout
DRC_GDS ?= $(BUILD)/7_final.gds
DRC_DIR ?= $(dir $(DRC_GDS))drc_full
DRC_JOBS ?= $(THREADS)
DRC_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STOCK ?= tests/cases/drc/stock_rules.txt
DRC_OPTIONS ?=
DRC_FULL = $(PYTHON_EXE) scripts/drc_full.py --deck $(DRC_DECK) $(addprefix --macro-lef ,$(MACRO_LEFS))

# window of the faults, and a box inside it where the added rectangle goes
DRC_FAULT_WINDOW := x22y3
DRC_FAULT_BOX := 217 30 224 37

drc-full:
	@mkdir -p $(DRC_DIR)
	$(DRC_FULL) $(DRC_GDS) --out $(DRC_DIR) --jobs $(DRC_JOBS) --stock $(DRC_STOCK) $(DRC_OPTIONS) 2>&1 | tee $(DRC_DIR)/drc_full.log

eco-drc-full:
	$(ECO_MAKE) drc-full

# Each case runs the deck on the fault's window alone.
drc-full-faults:
	@mkdir -p $(DRC_DIR)/faults
	@name=$(DRC_DIR)/faults/m2_spacing; \
	$(PYTHON_EXE) tests/cases/drc/add_m2_rectangle.py $(DRC_GDS) $$name.gds --box $(DRC_FAULT_BOX) || exit 1; \
	if $(DRC_FULL) $$name.gds --out $$name --stock $(DRC_STOCK) --windows $(DRC_FAULT_WINDOW) > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^drc-full: FAIL: M2\.S\.1 is not a stock rule"); \
	rm -rf $$name.gds $$name
	@name=$(DRC_DIR)/faults/stock_without_m1; \
	grep -v '^M1\.S\.2$$' $(DRC_STOCK) > $$name.txt; \
	if cmp -s $(DRC_STOCK) $$name.txt; then echo "$$name.txt: M1.S.2 was not in the stock list"; exit 1; fi; \
	if $(DRC_FULL) $(DRC_GDS) --out $$name --stock $$name.txt --windows $(DRC_FAULT_WINDOW) > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^drc-full: FAIL: M1\.S\.2 is not a stock rule"); \
	rm -rf $$name $$name.txt
	@name=$(DRC_DIR)/faults/no_report; \
	if $(DRC_FULL) $(DRC_GDS) --out $$name --stock $(DRC_STOCK) --windows $(DRC_FAULT_WINDOW) \
	    --deck tests/cases/drc/no_report.drc > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^drc-full: FAIL: $(DRC_FAULT_WINDOW): deck run wrote no report"); \
	rm -rf $$name
	@name=$(DRC_DIR)/faults/no_deck; \
	if $(DRC_FULL) $(DRC_GDS) --out $$name --stock $(DRC_STOCK) --windows $(DRC_FAULT_WINDOW) \
	    --deck $$name.lydrc > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^drc-full: FAIL: no deck"); \
	rm -rf $$name
	@name=$(DRC_DIR)/faults/no_gds; \
	if $(DRC_FULL) $$name.gds --out $$name --stock $(DRC_STOCK) > $$name.log 2>&1; \
	$(call expect_failure,$$name.log,"^drc-full: FAIL: no GDS"); \
	rm -rf $$name

.PHONY: drc-full eco-drc-full drc-full-faults
