# ============================================================================
# model.mk
# Murphi model runs of the host-write protocol
# ============================================================================

MODEL_SOURCE := model/murphi/prc_host_write.m
MODEL_CHECK  := model/murphi/check_model.sh
MODEL_FAULTS := tests/cases/prc_host_write_faults.tsv

.PHONY: model model-bad

# two pages, three writes; liveness with two writes; five pages for hw_page
model:
	$(MODEL_CHECK) pass $(MODEL_SOURCE) prc_host_write < /dev/null
	$(MODEL_CHECK) pass $(MODEL_SOURCE) prc_host_write_live WRITE_BUDGET=2 CHECK_LIVENESS=1 < /dev/null
	$(MODEL_CHECK) pass $(MODEL_SOURCE) prc_host_write_pages PAGES=5 PASSES=1 WRITE_BUDGET=2 MAX_PAGE_AGE=1 < /dev/null

# every case must be reported with its own error text
model-bad:
	@status=0; \
	while IFS='	' read -r name settings expect; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  EXPECT="$$expect" $(MODEL_CHECK) fail $(MODEL_SOURCE) $$name $$settings < /dev/null || status=1; \
	done < $(MODEL_FAULTS); \
	exit $$status
