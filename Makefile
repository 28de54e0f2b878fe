SIGNOFF_CONFIG := signoff/banksia_rop.toml
PYTHON ?= python3

.PHONY: all check function-check model-test flow-check signoff signoff-frozen vectors clean

all: views

# continuous integration
check: function-check model-test flow-check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m pytest -q model

# flow through global placement with its checks, then the constraints and taps on that database
flow-check: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# whole sign-off from a clean checkout: the frozen routed database with the project's own checks, the
# leakage-recovery ECO of release 1.0 with its sign-off, and the stage of release 1.1 on that database with the
# hand-off views from its database and its release sign-off
# Every check runs even when an earlier one fails, and each target fails if any of its checks did.
signoff: repair
	$(MAKE) -k -j2 --no-print-directory signoff-frozen eco-signoff integration-signoff

signoff-frozen:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full || status=1; \
	$(FLOORPLAN_CHECK) || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) vt-report || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status

# reference vectors
vectors:
	$(PYTHON) model/gen_vectors.py

clean:
	rm -rf build/flow build/signoff build/views build/scan_shift build/eco build/eco_integration

-include flow/flow.mk
-include eco/eco.mk
-include eco/integration.mk
-include flow/post_route.mk
-include flow/views.mk
-include model/murphi/model.mk
-include scripts/own_checks.mk
