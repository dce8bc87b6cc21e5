# ============================================================================
# Makefile                     Build, test and sign-off targets
# ============================================================================

SHELL          := /bin/bash
export TMPDIR  := /tmp
SIGNOFF_CONFIG := signoff/prc.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all ci ci-layout signoff-function signoff-early signoff lint

all: final views

include tb/tb.mk
include model/murphi/model.mk
include flow/flow.mk
include flow/macro_gap.mk
include scripts/checks.mk
include scripts/own_checks.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

# The function checks run beside the flow, and the two only read files in
# common. ORFS names its steps as goals of one make call and would start them
# together under a job server, so the flow's make is held to one job. The
# checks on the placed database then run side by side. That is safe only
# because the stamps are current by then, so no ORFS step starts under -j3.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target signoff-function ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j1 place
	$(MAKE) --no-print-directory -j3 --output-sync=target signoff-early check-floorplan check-floorplan-bad check-v1-corners-bad

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# --record renews runs/signoff.csv, which is committed after a change that
# moves the figures.
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/prc $(SIGNOFF_ARGS)
