SIGNOFF_CONFIG := signoff/banksia_rop.toml
PYTHON ?= python3

.PHONY: all check function-check model-test flow-check signoff vectors clean

all: finish

# continuous integration
check: function-check model-test flow-check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m pytest -q model

# flow through global placement with its checks, then the constraints and taps on that database
flow-check: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# whole sign-off from a clean checkout, with the project's own checks
signoff: finish
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full
	$(MAKE) reset-xcheck
	$(MAKE) vt-report
	$(MAKE) clock-report CLOCK_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef

# reference vectors
vectors:
	$(PYTHON) model/gen_vectors.py

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/own_checks.mk
