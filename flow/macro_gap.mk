# ============================================================================
# macro_gap.mk                  Routed gap between macro clock pins
# ============================================================================

# The bound is the hold uncertainty of the constraints, which covers clock
# arrival that timing does not model.
PRC_MACRO_CLOCK_GAP ?= 10
PRC_GAP_ODB         ?= $(PRC_RESULTS)/6_final.odb
PRC_GAP_SPEF        ?= $(PRC_RESULTS)/6_final.spef
PRC_GAP_RUN          = $(PRC_ORFS) run RUN_SCRIPT=$(PRC_FLOW_SRC)/scripts/macro_clock_gap.tcl
PRC_GAP_ENV          = env GAP_ODB=$(abspath $(PRC_GAP_ODB)) GAP_SPEF=$(abspath $(PRC_GAP_SPEF)) \
                           GAP_BOUND=$(PRC_MACRO_CLOCK_GAP)

.PHONY: check-macro-clock-gap check-macro-clock-gap-bad

# Neither file has a rule, so the checks never start a flow stage.
check-macro-clock-gap: $(PRC_GAP_ODB) $(PRC_GAP_SPEF)
	@status=0; for corner in slow fast; do \
	    $(PRC_GAP_ENV) GAP_CORNER=$$corner \
	        $(PRC_GAP_RUN) RUN_LOG_NAME_STEM=6_prc_macro_clock_gap_$$corner \
	        > $(PRC_REPORTS)/6_prc_macro_clock_gap_$$corner.rpt 2>&1 || status=1; \
	    sed -n '/^Macro clock arrivals/,$${p;d};/^FAIL:/p' $(PRC_REPORTS)/6_prc_macro_clock_gap_$$corner.rpt; \
	    grep -q "^Macro clock gap ($$corner): .*: PASS$$" $(PRC_REPORTS)/6_prc_macro_clock_gap_$$corner.rpt || status=1; \
	done; exit $$status

# The bad case swaps the write gate of page macro 5 for an ICGx1. The check
# must fail, and at that macro alone.
PRC_GAP_BAD_MACRO = u_page_buffer/g_segment\[5\].u_ram/u_macro

check-macro-clock-gap-bad: $(PRC_GAP_ODB) $(PRC_GAP_SPEF)
	@mkdir -p $(PRC_WORK)/checks
	$(PRC_GAP_ENV) GAP_CORNER=slow GAP_EDIT=$(PRC_REPO)/tests/cases/macro_clock_gap_bad/edit.tcl \
	    $(PRC_GAP_RUN) RUN_LOG_NAME_STEM=6_prc_macro_clock_gap_bad > $(PRC_WORK)/checks/macro_clock_gap_bad.log 2>&1; \
	    status=$$?; sed -n '/^Macro clock arrivals/,$${p;d};/^FAIL:/p' $(PRC_WORK)/checks/macro_clock_gap_bad.log; \
	    test $$status -ne 0 || { echo "check-macro-clock-gap-bad: the check passed a late write clock"; exit 1; }
	grep -q "^FAIL: macro clock gap [0-9.]* ps at $(PRC_GAP_BAD_MACRO), bound $(PRC_MACRO_CLOCK_GAP) ps$$" \
	    $(PRC_WORK)/checks/macro_clock_gap_bad.log
	test "$$(grep -c '^FAIL:' $(PRC_WORK)/checks/macro_clock_gap_bad.log)" -eq 1
	@echo "check-macro-clock-gap-bad: the check refused the late write clock as expected"
