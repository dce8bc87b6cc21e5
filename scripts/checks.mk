# ============================================================================
# checks.mk                     Four-state reset and scan shift checks
# ============================================================================

CHECKS_DIR        ?= build/checks
CHECKS_RESULTS    ?= build/flow/results/asap7/prc/base
CHECKS_SYNTH_V    := $(CHECKS_RESULTS)/1_2_yosys.v
CHECKS_PLACED_ODB ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_PLACED_V   := $(CHECKS_DIR)/netlist/prc_placed.v
CHECKS_FINAL_ODB  ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_FINAL_V    := $(CHECKS_DIR)/netlist/prc_final.v
CHECKS_CELLS      := $(CHECKS_DIR)/cells/asap7_cells.v

.PHONY: xprop xprop-bad scan-shift scan-shift-bad checks-placed-netlist checks-cells \
        checks-final-netlist xprop-final scan-shift-final

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The netlist is written again on every run, so that a check never reads one
# left from an older database.
checks-placed-netlist:
	@rm -f $(CHECKS_PLACED_V)
	env NETLIST_ODB=$(CHECKS_PLACED_ODB) NETLIST_OUT=$(CHECKS_PLACED_V) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/placed_netlist.tcl
	@test -s $(CHECKS_PLACED_V) || { echo "FAIL: no netlist written from $(CHECKS_PLACED_ODB)"; exit 1; }

checks-final-netlist:
	@rm -f $(CHECKS_FINAL_V)
	env NETLIST_ODB=$(CHECKS_FINAL_ODB) NETLIST_OUT=$(CHECKS_FINAL_V) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/placed_netlist.tcl
	@test -s $(CHECKS_FINAL_V) || { echo "FAIL: no netlist written from $(CHECKS_FINAL_ODB)"; exit 1; }

checks-cells:
	scripts/sim_cells.sh $(CHECKS_CELLS)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Every view is run, and the target fails if any of them fails.
xprop: checks-placed-netlist checks-cells
	@status=0; \
	scripts/xprop_reset.sh rtl || status=1; \
	scripts/xprop_reset.sh netlist synth $(CHECKS_SYNTH_V) || status=1; \
	scripts/xprop_reset.sh netlist placed $(CHECKS_PLACED_V) || status=1; \
	exit $$status

xprop-final: checks-final-netlist checks-cells
	scripts/xprop_reset.sh netlist final $(CHECKS_FINAL_V)

# The ingress ready register loses its reset and holds its value during it.
xprop-bad:
	@mkdir -p $(CHECKS_DIR)
	@scripts/xprop_reset.sh rtl tests/cases/xprop_ready_no_reset/prc_ingress.patch \
	    > $(CHECKS_DIR)/xprop_bad.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/xprop_bad.log; \
	    test $$status -ne 0 || { echo "xprop-bad: the check passed the bad RTL"; exit 1; }
	@grep -q "^FAIL: xprop: ing_ready is x at cycle" $(CHECKS_DIR)/xprop_bad.log \
	    || { echo "xprop-bad: the check failed for another reason"; exit 1; }
	@echo "xprop-bad: the check refused the bad RTL as expected"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: checks-placed-netlist checks-cells
	python3 scripts/scan_shift.py $(CHECKS_PLACED_V) --cells $(CHECKS_CELLS) --work $(CHECKS_DIR)/scan/placed

scan-shift-final: checks-final-netlist checks-cells
	python3 scripts/scan_shift.py $(CHECKS_FINAL_V) --cells $(CHECKS_CELLS) --work $(CHECKS_DIR)/scan/final

# One flop has its scan enable tied low, and two flops on chains 9 and 10
# take each other's scan input.
scan-shift-bad: checks-placed-netlist checks-cells
	@python3 scripts/scan_shift.py $(CHECKS_PLACED_V) --cells $(CHECKS_CELLS) --work $(CHECKS_DIR)/scan/bad \
	    --edit tests/cases/scan_shift_bad/edits.txt > $(CHECKS_DIR)/scan_bad.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/scan_bad.log; \
	    test $$status -ne 0 || { echo "scan-shift-bad: the check passed the bad netlist"; exit 1; }
	@grep -q "^FAIL: scan: chain 3: [0-9]* of [0-9]* shifted bits wrong" $(CHECKS_DIR)/scan_bad.log \
	    || { echo "scan-shift-bad: no shift failure on chain 3"; exit 1; }
	@grep -q "^FAIL: scan: chain 9: ends at scan_out\[10\], not scan_out\[9\]" $(CHECKS_DIR)/scan_bad.log \
	    || { echo "scan-shift-bad: no trace failure on chain 9"; exit 1; }
	@echo "scan-shift-bad: the check refused the bad netlist as expected"
