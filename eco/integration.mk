INTEGRATION_DIR ?= $(CURDIR)/build/eco_integration
INTEGRATION_START ?= $(ECO_DIR)
INTEGRATION_THREADS ?= 8
INTEGRATION_CONFIG := signoff/banksia_rop_integration.toml

# worst data slew of the routed database in run lanes4_release_check, at SS (which the leakage swaps had raised
# to 316.5 ps) and at FF
INTEGRATION_SLEW_CEILING_PS ?= 302.0
INTEGRATION_SLEW_CEILING_FF_PS ?= 308.8

INTEGRATION_DIRS = RESULTS_DIR=$(INTEGRATION_DIR) LOG_DIR=$(INTEGRATION_DIR)/logs \
	OBJECTS_DIR=$(INTEGRATION_DIR)/objects REPORTS_DIR=$(INTEGRATION_DIR)/reports
INTEGRATION_RUN = $(ORFS) NUM_CORES=$(INTEGRATION_THREADS) $(INTEGRATION_DIRS) run \
	RUN_SCRIPT=$(CURDIR)/eco/integration_repair.tcl INTEGRATION_DIR=$(INTEGRATION_DIR) \
	INTEGRATION_SLEW_CEILING_PS=$(INTEGRATION_SLEW_CEILING_PS) INTEGRATION_SLEW_CEILING_FF_PS=$(INTEGRATION_SLEW_CEILING_FF_PS) \
	INTEGRATION_PLAN=$(INTEGRATION_DIR)/reports/plan.tsv \
	INTEGRATION_REROUTE=$(CURDIR)/eco/integration_reroute_nets.txt
INTEGRATION_MAKE = $(MAKE) FLOW_THREADS=$(INTEGRATION_THREADS) $(INTEGRATION_DIRS)
INTEGRATION_SDC = $(INTEGRATION_DIR)/constraints

.PHONY: eco-integration integration-database integration-build integration-plan integration-repair integration-extract \
	integration-recover integration-check integration-gds integration-vt-report integration-leakage-report integration-clock-report \
	integration-scan-shift integration-checks integration-signoff

# constraints of release 1.1, a patched copy of the frozen flow's
$(INTEGRATION_SDC)/func.sdc $(INTEGRATION_SDC)/shift.sdc &: constraints/func.sdc constraints/shift.sdc \
		eco/integration_constraints.patch
	rm -rf $(INTEGRATION_SDC)
	mkdir -p $(INTEGRATION_SDC)/constraints
	cp constraints/func.sdc constraints/shift.sdc $(INTEGRATION_SDC)/constraints/
	patch -p1 --no-backup-if-mismatch -d $(INTEGRATION_SDC) < eco/integration_constraints.patch
	mv $(INTEGRATION_SDC)/constraints/func.sdc $(INTEGRATION_SDC)/constraints/shift.sdc $(INTEGRATION_SDC)/
	rmdir $(INTEGRATION_SDC)/constraints

# hold and slew repair on release 1.0's database, then extraction, the stage's floors and the layout
eco-integration: $(INTEGRATION_SDC)/func.sdc $(INTEGRATION_SDC)/shift.sdc
	$(MAKE) --no-print-directory integration-plan
	$(MAKE) --no-print-directory integration-repair
	$(MAKE) --no-print-directory integration-extract
	$(MAKE) --no-print-directory integration-recover
	$(MAKE) --no-print-directory -k -j4 integration-check
	$(MAKE) --no-print-directory integration-gds

# release 1.0's database first
integration-database: eco
	$(MAKE) --no-print-directory eco-integration

# the whole chain from synthesis, for make views
integration-build: eco-database
	$(MAKE) --no-print-directory eco-integration

# flavours for the slew ceiling, and the setup of every endpoint, in the functional mode at SS
integration-plan: $(INTEGRATION_SDC)/func.sdc $(INTEGRATION_SDC)/shift.sdc
	mkdir -p $(INTEGRATION_DIR)/reports
	rm -f $(INTEGRATION_DIR)/reports/plan.tsv
	$(INTEGRATION_RUN) RUN_LOG_NAME_STEM=integration_plan INTEGRATION_STEP=plan INTEGRATION_CORNERS=SS \
	  INTEGRATION_ODB=$(INTEGRATION_START)/6_final.odb INTEGRATION_SPEF=$(INTEGRATION_START)/6_final.spef \
	  INTEGRATION_SDC=$(INTEGRATION_SDC)/func.sdc INTEGRATION_SWAPS=$(INTEGRATION_START)/vt_swap.tsv

# the plan's flavours and the delay stages, placed, routed incrementally and written
# A run that stops on DRT-1231 lists the failing pins' nets, and the next run reroutes them as well. A failure
# that adds no net ends the target.
integration-repair: $(INTEGRATION_SDC)/func.sdc $(INTEGRATION_SDC)/shift.sdc
	rm -f $(INTEGRATION_DIR)/6_final.* $(INTEGRATION_DIR)/6_1_merged.gds $(INTEGRATION_DIR)/repair_failed.odb \
	  $(INTEGRATION_DIR)/reroute_nets.txt
	for attempt in 1 2 3; do \
	  touch $(INTEGRATION_DIR)/reroute_nets.txt; \
	  listed=$$(wc -l < $(INTEGRATION_DIR)/reroute_nets.txt); \
	  $(INTEGRATION_RUN) RUN_LOG_NAME_STEM=integration_repair_$$attempt INTEGRATION_STEP=repair \
	    INTEGRATION_CORNERS='SS FF' INTEGRATION_ODB=$(INTEGRATION_START)/6_final.odb \
	    INTEGRATION_SPEF=$(INTEGRATION_START)/6_final.spef INTEGRATION_SDC=$(INTEGRATION_SDC)/shift.sdc && break; \
	  test $$(wc -l < $(INTEGRATION_DIR)/reroute_nets.txt) -gt $$listed || exit 1; \
	  test $$attempt -lt 3 || exit 1; \
	done
	cp $(INTEGRATION_START)/6_final.sdc $(INTEGRATION_DIR)/6_final.sdc
	cp $(INTEGRATION_START)/scan_chains.txt $(INTEGRATION_DIR)/scan_chains.txt

integration-extract:
	$(INTEGRATION_RUN) RUN_LOG_NAME_STEM=integration_extract INTEGRATION_STEP=extract INTEGRATION_CORNERS=SS \
	  INTEGRATION_ODB=$(INTEGRATION_DIR)/6_final.odb

# setup given back on the new parasitics, by flavours of the routed database on the paths that lost it
# The swaps keep every wire, so the extracted parasitics stand for the new database.
integration-recover: $(INTEGRATION_SDC)/func.sdc
	$(INTEGRATION_RUN) RUN_LOG_NAME_STEM=integration_recover INTEGRATION_STEP=recover INTEGRATION_CORNERS='SS FF' \
	  INTEGRATION_ODB=$(INTEGRATION_DIR)/6_final.odb INTEGRATION_SPEF=$(INTEGRATION_DIR)/6_final.spef \
	  INTEGRATION_SDC=$(INTEGRATION_SDC)/func.sdc INTEGRATION_SWAPS=$(INTEGRATION_START)/vt_swap.tsv

# each mode at each corner in a session of its own
INTEGRATION_CHECKS = $(foreach mode,func shift,$(foreach corner,SS FF,integration-check-$(mode)-$(corner)))

integration-check: $(INTEGRATION_CHECKS)

$(INTEGRATION_CHECKS): integration-check-%: $(INTEGRATION_SDC)/func.sdc $(INTEGRATION_SDC)/shift.sdc
	$(INTEGRATION_RUN) RUN_LOG_NAME_STEM=integration_check_$* INTEGRATION_STEP=check \
	  INTEGRATION_MODE=$(word 1,$(subst -, ,$*)) INTEGRATION_CORNERS=$(word 2,$(subst -, ,$*)) \
	  INTEGRATION_ODB=$(INTEGRATION_DIR)/6_final.odb INTEGRATION_SPEF=$(INTEGRATION_DIR)/6_final.spef \
	  INTEGRATION_SDC=$(INTEGRATION_SDC)/$(word 1,$(subst -, ,$*)).sdc

integration-gds:
	rm -f $(INTEGRATION_DIR)/6_1_merged.gds $(INTEGRATION_DIR)/6_final.gds
	$(ORFS) $(INTEGRATION_DIRS) do-gds

# the project's own checks on the database of release 1.1
# The leakage targets after recovery stand, since the stage changes only a few cells.
integration-vt-report:
	$(INTEGRATION_MAKE) vt-report VT_ODB=$(INTEGRATION_DIR)/6_final.odb

INTEGRATION_LEAKAGE = $(ORFS) NUM_CORES=$(INTEGRATION_THREADS) $(INTEGRATION_DIRS) run \
	RUN_SCRIPT=$(CURDIR)/eco/leakage_report.tcl BANKSIA_FUNC_SDC=$(INTEGRATION_SDC)/func.sdc \
	ECO_REPORT_ODB=$(INTEGRATION_DIR)/6_final.odb ECO_REPORT_SPEF=$(INTEGRATION_DIR)/6_final.spef

integration-leakage-report:
	$(INTEGRATION_LEAKAGE) RUN_LOG_NAME_STEM=leakage_SS ECO_REPORT_CORNER=SS \
	  ECO_REPORT_TABLE=$(INTEGRATION_DIR)/reports/low_vt_SS.tsv ECO_LEAKAGE_MAX_MW=$(ECO_LEAKAGE_SS_MW)
	$(INTEGRATION_LEAKAGE) RUN_LOG_NAME_STEM=leakage_TT ECO_REPORT_CORNER=TT \
	  ECO_REPORT_TABLE=$(INTEGRATION_DIR)/reports/low_vt_TT.tsv ECO_LEAKAGE_MAX_MW=$(ECO_LEAKAGE_TT_MW)

integration-clock-report:
	$(INTEGRATION_MAKE) clock-report CLOCK_ODB=$(INTEGRATION_DIR)/6_final.odb CLOCK_SPEF=$(INTEGRATION_DIR)/6_final.spef \
	  BANKSIA_FUNC_SDC=$(INTEGRATION_SDC)/func.sdc BANKSIA_SHIFT_SDC=$(INTEGRATION_SDC)/shift.sdc

integration-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(INTEGRATION_DIR)/6_final.v SCAN_CHAINS=$(INTEGRATION_DIR)/scan_chains.txt \
	  SCAN_SHIFT_WORK=$(INTEGRATION_DIR)/scan_shift

# Every check runs even when an earlier one fails, and the target fails if any did. The reset simulation runs
# on the RTL, which the stage leaves as it is.
integration-checks:
	status=0; \
	$(MAKE) reset-xcheck RESET_XCHECK_WORK=$(INTEGRATION_DIR)/reset_xcheck || status=1; \
	$(MAKE) integration-scan-shift || status=1; \
	$(MAKE) integration-vt-report || status=1; \
	$(MAKE) integration-leakage-report || status=1; \
	$(MAKE) integration-clock-report || status=1; \
	exit $$status

# release 1.1's sign-off, with the hand-off views written from its database and checked
# A release compares its figures with the committed record, which a run with INTEGRATION_SIGNOFF_FLAGS=--record
# writes.
INTEGRATION_SIGNOFF_FLAGS ?= --release

integration-signoff: integration-database
	status=0; \
	$(MAKE) -j4 views-only || status=1; \
	$(MAKE) -j4 view-check || status=1; \
	signoff run $(INTEGRATION_CONFIG) $(INTEGRATION_SIGNOFF_FLAGS) --out build/signoff/integration || status=1; \
	$(MAKE) integration-checks || status=1; \
	exit $$status
