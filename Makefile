SIGNOFF_CONFIG := signoff/banksia_rop.toml
PYTHON ?= python3

.PHONY: all check function-check model-test flow-check early-check floorplan-check model vectors signoff clean

all: place

# continuous integration
check: function-check model-test flow-check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

model-test:
	$(PYTHON) -m pytest -q model

flow-check: floorplan-check early-check

early-check: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(FLOORPLAN_CHECK)

# reference vectors
vectors:
	$(PYTHON) model/gen_vectors.py

clean:
	rm -rf build/flow build/signoff

-include flow/flow.mk
-include model/murphi/model.mk
