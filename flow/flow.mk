FLOW_THREADS ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/banksia_rop/base

# the platform's config.mk overwrites DONT_USE_CELLS, so the list is passed on make's command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to RVT alone, and the repairs from the floorplan on may use LVT and SLVT
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

# the ORFS makefile is not safe under parallel make, so its stages run one at a time
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

PICTURE ?= $(FLOW_WORK)/placed.png
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

.PHONY: synth floorplan global-place place place-report place-picture check-floorplan flow-ci \
	cts cts-hold clock-report global-route route finish repair repair-only stage-report gds-picture unit-picture

synth:
	$(ORFS) synth DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_3_place_check_func BANKSIA_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_3_place_check_shift BANKSIA_MODE=shift

place: global-place
	$(ORFS) place

place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report_func BANKSIA_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report_shift BANKSIA_MODE=shift

place-picture: place-report
	klayout -zz -r $(CURDIR)/flow/placed_picture.py -rd placed_def=$(FLOW_RESULTS)/3_place.def -rd picture=$(PICTURE)

check-floorplan: place
	$(FLOORPLAN_CHECK)

flow-ci: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_global CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# after placement
# Each stage reads the database that the one before it saved, so a changed stage is rerun alone with the
# flow's do- targets (for example do-cts), which skip the checks of earlier files.
ROUTED_PICTURE ?= $(FLOW_WORK)/routed.png

# The hold stage rewrites the flow's clock-tree database, so a stamp newer than that database marks it done.
cts: place
	$(ORFS) cts
	test $(FLOW_RESULTS)/4_cts_hold.done -nt $(FLOW_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory cts-hold
	$(MAKE) --no-print-directory stage-check-cts

cts-hold:
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts_tree.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_hold.tcl RUN_LOG_NAME_STEM=4_cts_hold \
	  CTS_HOLD_ODB=$(FLOW_RESULTS)/4_cts_tree.odb CTS_HOLD_OUT=$(FLOW_RESULTS)/4_cts.odb
	touch $(FLOW_RESULTS)/4_cts_hold.done

# clock slew, skew and latency at each corner in both modes, on the tree as built or, with CLOCK_SPEF, as routed
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
clock-report:
	status=0; \
	for mode in func shift; do \
	  for corner in TT SS FF; do \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=clock_$${mode}_$$corner \
	      CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_ODB=$(CLOCK_ODB) || status=1; \
	  done; \
	done; \
	exit $$status

global-route: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory stage-check-grt

route: global-route
	$(ORFS) route

finish: route
	$(ORFS) finish
	$(MAKE) --no-print-directory stage-check-finish

# setup, slew and capacitance misses of the routed database repaired by faster flavours of the same cells
# A flavour change keeps every wire, so the flow's parasitics stand for the repaired database, which sign-off
# judges and the leakage-recovery ECO starts from.
FINAL_RESULTS = $(FLOW_WORK)/repair
REPAIR_DIRS = RESULTS_DIR=$(FINAL_RESULTS) LOG_DIR=$(FINAL_RESULTS)/logs OBJECTS_DIR=$(FINAL_RESULTS)/objects \
	REPORTS_DIR=$(FINAL_RESULTS)/reports

repair: finish
	$(MAKE) --no-print-directory repair-only

repair-only:
	mkdir -p $(FINAL_RESULTS)
	$(ORFS) $(REPAIR_DIRS) run RUN_SCRIPT=$(CURDIR)/flow/vt_repair.tcl RUN_LOG_NAME_STEM=vt_repair \
	  REPAIR_START_ODB=$(FLOW_RESULTS)/6_final.odb REPAIR_START_SPEF=$(FLOW_RESULTS)/6_final.spef
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/scan_chains.txt $(FINAL_RESULTS)/
	rm -f $(FINAL_RESULTS)/6_1_merged.gds $(FINAL_RESULTS)/6_final.gds
	$(ORFS) $(REPAIR_DIRS) do-gds
	$(MAKE) --no-print-directory stage-check-repair

# timing, Vt shares and electrical checks of one stage's database, with its SPEF where the flow wrote one
REPORT_STAGE ?= 6_final
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report REPORT_STAGE=$(REPORT_STAGE)

gds-picture:
	klayout -zz -r $(CURDIR)/flow/routed_picture.py -rd routed_gds=$(FINAL_RESULTS)/6_final.gds -rd picture=$(ROUTED_PICTURE)

# cells by unit, each unit's centroid and middle 80%, on the final database or UNIT_ODB
UNIT_ODB ?= $(FINAL_RESULTS)/6_final.odb
unit-picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_picture.tcl RUN_LOG_NAME_STEM=unit_picture UNIT_ODB=$(UNIT_ODB)
