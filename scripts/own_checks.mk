VT_ODB ?= $(POST_ROUTE_DIR)/6_final.odb

.PHONY: reset-xcheck vt-report

reset-xcheck:
	scripts/reset_xcheck.sh

vt-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/vt_report.tcl RUN_LOG_NAME_STEM=vt_report VT_ODB=$(VT_ODB)

SCAN_NETLIST ?= $(POST_ROUTE_DIR)/6_final.v
SCAN_CHAINS ?= $(POST_ROUTE_DIR)/scan_chains.txt

.PHONY: scan-shift

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh
