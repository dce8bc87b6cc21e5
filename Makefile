# ============================================================================
# Makefile                     Build, test and sign-off targets
# ============================================================================

SHELL          := /bin/bash
export TMPDIR  := /tmp
SIGNOFF_CONFIG := signoff/prc.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all ci signoff-function signoff-early signoff lint

all: final

include tb/tb.mk
include model/murphi/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/own_checks.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

ci: signoff-function place signoff-early check-floorplan check-floorplan-bad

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
