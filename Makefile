SIGNOFF_CONFIG := signoff/banksia_rop.toml
PYTHON ?= python3

.PHONY: all check function-check queue-bench model-test flow-check signoff signoff-frozen vectors clean

all: views

# continuous integration
check: function-check queue-bench model-test flow-check

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The bench check of sign-off runs the design's own bench alone, so the directed queue bench is built and run
# here the way that check runs a bench. Its runs count for coverage and mutants through [[extra_bench]].
QUEUE_BENCH_WORK ?= build/queue_bench
QUEUE_BENCH_RUNS ?= empty_stream back_to_back one_apart queue_reset varied_spacing status_core_reset

queue-bench:
	mkdir -p $(QUEUE_BENCH_WORK)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(QUEUE_BENCH_WORK)/obj --top-module banksia_queue_tb -o queue_bench -Irtl -Itb \
	  macros/banksia_macro_trace.sv \
	  $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v tests/bench/banksia_kit_cells.sv \
	  tb/banksia_tb_pkg.sv tb/banksia_ahb_master.sv tb/banksia_l2_slice.sv tests/bench/banksia_queue_tb.sv \
	  > $(QUEUE_BENCH_WORK)/build.log 2>&1 || { tail -n 20 $(QUEUE_BENCH_WORK)/build.log; exit 1; }
	status=0; \
	for run in $(QUEUE_BENCH_RUNS); do \
	  log=$(QUEUE_BENCH_WORK)/$$run.log; \
	  timeout 60 $(QUEUE_BENCH_WORK)/obj/queue_bench +test=$$run +period_ns=0.943 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS queue bench $$run"; \
	  else \
	    echo "FAIL queue bench $$run: $$last"; status=1; \
	  fi; \
	done; \
	exit $$status

model-test:
	$(PYTHON) -m pytest -q model

# flow through global placement with its checks, then the constraints and taps on that database
flow-check: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/early

# whole sign-off from a clean checkout: the routed database with the project's own checks, and the
# leakage-recovery ECO with its release sign-off, its own checks and the hand-off views written from it
# Every check runs even when an earlier one fails, and each target fails if any of its checks did.
signoff: routed
	$(MAKE) -k -j2 --no-print-directory signoff-frozen eco-signoff

signoff-frozen:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full || status=1; \
	$(FLOORPLAN_CHECK) || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) vt-report || status=1; \
	$(MAKE) clock-report CLOCK_ODB=$(POST_ROUTE_DIR)/6_final.odb CLOCK_SPEF=$(POST_ROUTE_DIR)/6_final.spef || status=1; \
	exit $$status

# reference vectors
vectors:
	$(PYTHON) model/gen_vectors.py

clean:
	rm -rf build/flow build/signoff build/views build/scan_shift build/post_route build/eco build/queue_bench

-include flow/flow.mk
-include eco/eco.mk
-include flow/post_route.mk
-include flow/views.mk
-include model/murphi/model.mk
-include scripts/own_checks.mk
