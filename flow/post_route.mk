POST_ROUTE_DIR ?= $(CURDIR)/build/post_route
POST_ROUTE_START ?= $(FINAL_RESULTS)
POST_ROUTE_THREADS ?= $(FLOW_THREADS)

# Hold is repaired to the 10 ps floor plus 3 ps, since the new nets have no parasitics until the extraction
# after the route, and setup may not drop below 10 ps in either mode for a delay stage. An endpoint between the
# floor and the target whose stage would break that guard is left as it is, and the check after extraction
# holds it to the floor. A stage costs up to
# 25 ps at SS, one BUFx2 with a short net.
HOLD_FLOOR_PS = 10
HOLD_TARGET_PS ?= 13
SETUP_GUARD_PS ?= 10
HOLD_STAGE_CELL ?= BUFx2_ASAP7_75t_R
HOLD_STAGE_DELAY_PS ?= 25
# hold that one stage gained at FF on the register-file write data (7.0 ps on bank 3's wmask_in[23])
HOLD_STAGE_GAIN_PS ?= 7
HOLD_REROUTE_PINS ?=
HOLD_SPLIT_CLOCKS ?= 1

POST_ROUTE_DIRS = RESULTS_DIR=$(POST_ROUTE_DIR) LOG_DIR=$(POST_ROUTE_DIR)/logs OBJECTS_DIR=$(POST_ROUTE_DIR)/objects \
	REPORTS_DIR=$(POST_ROUTE_DIR)/reports
HOLD_RUN = $(ORFS) NUM_CORES=$(POST_ROUTE_THREADS) $(POST_ROUTE_DIRS) run HOLD_DIR=$(POST_ROUTE_DIR) \
	HOLD_FLOOR_PS=$(HOLD_FLOOR_PS) HOLD_TARGET_PS=$(HOLD_TARGET_PS) SETUP_GUARD_PS=$(SETUP_GUARD_PS) HOLD_STAGE_CELL=$(HOLD_STAGE_CELL) \
	HOLD_STAGE_DELAY_PS=$(HOLD_STAGE_DELAY_PS) HOLD_STAGE_GAIN_PS=$(HOLD_STAGE_GAIN_PS) HOLD_REROUTE_PINS=$(HOLD_REROUTE_PINS) \
	HOLD_SPLIT_CLOCKS=$(HOLD_SPLIT_CLOCKS)

# slew and capacitance of data pins against 95% of their limits at SS, TT and FF in both modes, with each
# scene's worst setup and hold, written to REPORTS_DIR/NAME_limits.rpt
STAGE_CHECK = $(ORFS) NUM_CORES=$(POST_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/stage_check.tcl

.PHONY: routed post-route hold-pass port-clock hold-plan hold-insert hold-extract hold-check hold-gds \
	stage-check-cts stage-check-grt stage-check-finish stage-check-repair

# the routed database that sign-off reads: the flow, its Vt repair and the hold stage
routed: repair
	$(MAKE) --no-print-directory post-route

# The first pass's splits of clock-tree nets move clock arrivals that its delay stages were planned on, so a
# second pass on its database stages what they left below the target. The first pass's check only reports.
HOLD_CHECK_REPORT_ONLY ?= 0

post-route:
	$(MAKE) --no-print-directory hold-pass POST_ROUTE_DIR=$(POST_ROUTE_DIR)_first HOLD_CHECK_REPORT_ONLY=1 HOLD_SPLIT_CLOCKS=1
	$(MAKE) --no-print-directory hold-pass POST_ROUTE_START=$(POST_ROUTE_DIR)_first HOLD_SPLIT_CLOCKS=0
	$(MAKE) --no-print-directory port-clock
	$(MAKE) --no-print-directory hold-gds

hold-pass:
	$(MAKE) --no-print-directory hold-plan
	$(MAKE) --no-print-directory hold-insert
	$(MAKE) --no-print-directory hold-extract
	$(MAKE) --no-print-directory hold-check

# endpoints below the target in any scene of either mode, and the setup room for a stage in each mode
hold-plan:
	mkdir -p $(POST_ROUTE_DIR)/reports
	$(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/hold_plan.tcl RUN_LOG_NAME_STEM=hold_plan \
	  HOLD_ODB=$(POST_ROUTE_START)/6_final.odb HOLD_SPEF=$(POST_ROUTE_START)/6_final.spef

# delay stages, placed beside their endpoints and routed incrementally
# In release 1.1 the router stopped three times with DRT-1231 on gen_lane[0].u_lane/select_destination[8]/SE,
# whose net had kept its wires. Why it lost its access point was not found. The nearest added buffer was
# 3.8 um away, so a new cell beside the pin was ruled out. Rerouting that net from the start let the route
# finish, so a failing pin is written out, and the next attempt reroutes its net as well. An attempt that adds
# no pin ends the target.
hold-insert:
	rm -f $(POST_ROUTE_DIR)/6_final.* $(POST_ROUTE_DIR)/6_1_merged.gds $(POST_ROUTE_DIR)/hold_failed.odb \
	  $(POST_ROUTE_DIR)/reroute_pins.txt
	for attempt in 1 2 3; do \
	  touch $(POST_ROUTE_DIR)/reroute_pins.txt; \
	  listed=$$(wc -l < $(POST_ROUTE_DIR)/reroute_pins.txt); \
	  $(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/flow/hold_insert.tcl RUN_LOG_NAME_STEM=hold_insert_$$attempt \
	    HOLD_ODB=$(POST_ROUTE_START)/6_final.odb HOLD_SPEF=$(POST_ROUTE_START)/6_final.spef && break; \
	  test $$(wc -l < $(POST_ROUTE_DIR)/reroute_pins.txt) -gt $$listed || exit 1; \
	  test $$attempt -lt 3 || exit 1; \
	done
	cp $(POST_ROUTE_START)/6_final.sdc $(POST_ROUTE_START)/scan_chains.txt $(POST_ROUTE_DIR)/

hold-extract:
	$(ORFS) NUM_CORES=$(POST_ROUTE_THREADS) $(POST_ROUTE_DIRS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  RUN_LOG_NAME_STEM=hold_extract EXTRACT_ODB=$(POST_ROUTE_DIR)/6_final.odb EXTRACT_SPEF=$(POST_ROUTE_DIR)/6_final.spef

hold-check:
	$(STAGE_CHECK) $(POST_ROUTE_DIRS) RUN_LOG_NAME_STEM=hold_check STAGE_CHECK_NAME=hold \
	  STAGE_CHECK_ODB=$(POST_ROUTE_DIR)/6_final.odb STAGE_CHECK_PARASITICS=$(POST_ROUTE_DIR)/6_final.spef \
	  STAGE_CHECK_HOLD_FLOOR_PS=$(HOLD_FLOOR_PS) STAGE_CHECK_REPORT_ONLY=$(HOLD_CHECK_REPORT_ONLY)

# faster flavours for the leaf buffers of late port registers, in place, with both modes' guards
port-clock:
	$(ORFS) NUM_CORES=$(POST_ROUTE_THREADS) $(POST_ROUTE_DIRS) run RUN_SCRIPT=$(CURDIR)/flow/port_clock.tcl \
	  RUN_LOG_NAME_STEM=port_clock PORT_CLOCK_DIR=$(POST_ROUTE_DIR) PORT_CLOCK_ODB=$(POST_ROUTE_DIR)/6_final.odb \
	  PORT_CLOCK_SPEF=$(POST_ROUTE_DIR)/6_final.spef HOLD_FLOOR_PS=$(HOLD_FLOOR_PS)

# layout streamed from the new DEF as the flow's finishing stage does it
hold-gds:
	rm -f $(POST_ROUTE_DIR)/6_1_merged.gds $(POST_ROUTE_DIR)/6_final.gds
	$(ORFS) $(POST_ROUTE_DIRS) do-gds

# the same check after the flow's own stages and the Vt repair, on the estimate or extraction that each stage
# leaves, reported without failing the stage, since the hold stage mends what is left
stage-check-cts:
	$(STAGE_CHECK) RUN_LOG_NAME_STEM=4_cts_limits STAGE_CHECK_NAME=4_cts STAGE_CHECK_REPORT_ONLY=1 \
	  STAGE_CHECK_ODB=$(FLOW_RESULTS)/4_cts.odb STAGE_CHECK_PARASITICS=placement

stage-check-grt:
	$(STAGE_CHECK) RUN_LOG_NAME_STEM=5_1_grt_limits STAGE_CHECK_NAME=5_1_grt STAGE_CHECK_REPORT_ONLY=1 \
	  STAGE_CHECK_ODB=$(FLOW_RESULTS)/5_1_grt.odb STAGE_CHECK_PARASITICS=global_routing

stage-check-finish:
	$(STAGE_CHECK) RUN_LOG_NAME_STEM=6_final_limits STAGE_CHECK_NAME=6_final STAGE_CHECK_REPORT_ONLY=1 \
	  STAGE_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb STAGE_CHECK_PARASITICS=$(FLOW_RESULTS)/6_final.spef

stage-check-repair:
	$(STAGE_CHECK) RESULTS_DIR=$(FINAL_RESULTS) LOG_DIR=$(FINAL_RESULTS)/logs REPORTS_DIR=$(FINAL_RESULTS)/reports \
	  RUN_LOG_NAME_STEM=vt_repair_limits STAGE_CHECK_NAME=vt_repair STAGE_CHECK_REPORT_ONLY=1 \
	  STAGE_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb STAGE_CHECK_PARASITICS=$(FINAL_RESULTS)/6_final.spef
