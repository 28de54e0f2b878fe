ECO_DIR ?= $(CURDIR)/build/eco
ECO_START_ODB ?= $(POST_ROUTE_DIR)/6_final.odb
ECO_START_SPEF ?= $(POST_ROUTE_DIR)/6_final.spef
ECO_START_SDC ?= $(POST_ROUTE_DIR)/6_final.sdc
ECO_SCAN_CHAINS ?= $(POST_ROUTE_DIR)/scan_chains.txt
ECO_THREADS ?= $(FLOW_THREADS)
ECO_BATCH ?= 512
ECO_CONFIG := signoff/banksia_rop_eco.toml

# the flow's scripts, with every output of theirs under ECO_DIR
ECO_DIRS = RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs OBJECTS_DIR=$(ECO_DIR)/objects REPORTS_DIR=$(ECO_DIR)/reports
ECO_RUN = $(ORFS) NUM_CORES=$(ECO_THREADS) $(ECO_DIRS) run
ECO_MAKE = $(MAKE) FLOW_THREADS=$(ECO_THREADS) $(ECO_DIRS)

.PHONY: eco eco-database eco-swap eco-check eco-gds eco-leakage-report eco-vt-report eco-clock-report eco-scan-shift eco-reset-xcheck \
	eco-checks eco-signoff

# The layout is streamed from the swapped database, so the two run in order under a parallel make.
eco:
	$(MAKE) --no-print-directory eco-swap
	$(MAKE) --no-print-directory eco-check
	$(MAKE) --no-print-directory eco-gds

# the routed database first, for the views
eco-database: routed
	$(MAKE) --no-print-directory eco

# Vt swaps on the routed database
# The swaps keep every wire and via, so the flow's parasitics and constraints stand for the new database.
eco-swap:
	mkdir -p $(ECO_DIR)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/vt_swap.tcl RUN_LOG_NAME_STEM=vt_swap \
	  ECO_START_ODB=$(ECO_START_ODB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_BATCH=$(ECO_BATCH)
	cp $(ECO_START_SPEF) $(ECO_DIR)/6_final.spef
	cp $(ECO_START_SDC) $(ECO_DIR)/6_final.sdc
	cp $(ECO_SCAN_CHAINS) $(ECO_DIR)/scan_chains.txt

# hold of 10 ps at SS and FF and 95% of the slew and capacitance limits at SS, TT and FF, both modes
eco-check:
	$(STAGE_CHECK) $(ECO_DIRS) NUM_CORES=$(ECO_THREADS) RUN_LOG_NAME_STEM=eco_check STAGE_CHECK_NAME=eco \
	  STAGE_CHECK_ODB=$(ECO_DIR)/6_final.odb STAGE_CHECK_PARASITICS=$(ECO_DIR)/6_final.spef \
	  STAGE_CHECK_HOLD_FLOOR_PS=$(HOLD_FLOOR_PS)

# layout streamed from the new DEF as the flow's finishing stage does it
eco-gds:
	rm -f $(ECO_DIR)/6_1_merged.gds $(ECO_DIR)/6_final.gds
	$(ORFS) $(ECO_DIRS) do-gds

# leakage by flavour and unit, low-Vt slack and the risk groups, before and after, at SS and TT
# The targets after recovery are derived in the specification, section Leakage recovery.
ECO_LEAKAGE_SS_MW ?= 0.97
ECO_LEAKAGE_TT_MW ?= 0.80

eco-leakage-report:
	for corner in SS TT; do \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_start_$$corner \
	    ECO_REPORT_CORNER=$$corner ECO_REPORT_ODB=$(ECO_START_ODB) ECO_REPORT_SPEF=$(ECO_START_SPEF) \
	    ECO_REPORT_TABLE=$(ECO_DIR)/reports/low_vt_start_$$corner.tsv ECO_LEAKAGE_MAX_MW= || exit 1; \
	done
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_final_SS \
	  ECO_REPORT_CORNER=SS ECO_REPORT_ODB=$(ECO_DIR)/6_final.odb ECO_REPORT_SPEF=$(ECO_DIR)/6_final.spef \
	  ECO_REPORT_TABLE=$(ECO_DIR)/reports/low_vt_final_SS.tsv ECO_LEAKAGE_MAX_MW=$(ECO_LEAKAGE_SS_MW)
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/leakage_report.tcl RUN_LOG_NAME_STEM=leakage_final_TT \
	  ECO_REPORT_CORNER=TT ECO_REPORT_ODB=$(ECO_DIR)/6_final.odb ECO_REPORT_SPEF=$(ECO_DIR)/6_final.spef \
	  ECO_REPORT_TABLE=$(ECO_DIR)/reports/low_vt_final_TT.tsv ECO_LEAKAGE_MAX_MW=$(ECO_LEAKAGE_TT_MW)

# the project's own checks on the ECO database
# The Vt report runs on the start database too, for the leakage before recovery. The reset simulation runs
# on the RTL, which the ECO leaves as it is.
eco-vt-report:
	$(ECO_MAKE) vt-report VT_ODB=$(ECO_START_ODB) LOG_DIR=$(ECO_DIR)/logs/start
	$(ECO_MAKE) vt-report VT_ODB=$(ECO_DIR)/6_final.odb

eco-clock-report:
	$(ECO_MAKE) clock-report CLOCK_ODB=$(ECO_DIR)/6_final.odb CLOCK_SPEF=$(ECO_DIR)/6_final.spef

eco-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt \
	  SCAN_SHIFT_WORK=$(ECO_DIR)/scan_shift

eco-reset-xcheck:
	$(MAKE) reset-xcheck RESET_XCHECK_WORK=$(ECO_DIR)/reset_xcheck

# Every check runs even when an earlier one fails, and the target fails if any did.
eco-checks:
	status=0; \
	$(MAKE) eco-reset-xcheck || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-vt-report || status=1; \
	$(MAKE) eco-leakage-report || status=1; \
	$(MAKE) eco-clock-report || status=1; \
	exit $$status

# the ECO's own sign-off with the release bars, with the hand-off views written from its database and checked
# A release compares its figures with the committed record, which a run with ECO_SIGNOFF_FLAGS=--record writes.
ECO_SIGNOFF_FLAGS ?= --release

eco-signoff: eco
	status=0; \
	$(MAKE) -j4 views-only || status=1; \
	$(MAKE) -j4 view-check || status=1; \
	signoff run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status
