BANKSIA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BANKSIA_FLOW := $(BANKSIA_ROOT)/flow
KIT := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = banksia_rop
export DESIGN_NICKNAME = banksia_rop

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(BANKSIA_ROOT)/rtl/*.sv))
export SDC_FILE = $(BANKSIA_ROOT)/constraints/func.sdc
export BANKSIA_SHIFT_SDC = $(BANKSIA_ROOT)/constraints/shift.sdc
# the flow drops SDC_FILE after synthesis, and the repair after the clock tree reads the constraints again
export BANKSIA_FUNC_SDC = $(SDC_FILE)

# register-file macros
export ADDITIONAL_LEFS = $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
# the platform defaults to the fast corner, so synthesis is pointed at SS
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The platform's adder map turns every extracted full and half adder into FAx1 and HAxp5, which left the
# lanes' carry-save trees 230 ps short after placement and bypassed the bar on the xp cells. ABC maps them.
export ADDER_MAP_FILE =

# floorplan
export PRE_FLOORPLAN_TCL = $(BANKSIA_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BANKSIA_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(BANKSIA_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MACRO_PLACEMENT_TCL = $(BANKSIA_FLOW)/macros.tcl
export PDN_TCL = $(BANKSIA_FLOW)/pdn.tcl
export BANKSIA_UTILIZATION = 52
export BANKSIA_ASPECT = 1.5
# die width and height in um, fixed at RTL freeze
export BANKSIA_DIE = 157.95 105.30

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The bounds take the middle of the west half, so lanes 0 and 1 need a denser west. At 0.20 they spread over
# and under the bank block, and the blend state reached lane 1 48.5 ps late at placement, against 23.0 ps at 0.25.
export PLACE_DENSITY_LB_ADDON = 0.25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# unit bounds and the spare-cell grid, after the synthesized-area check of the floorplan
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BANKSIA_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(BANKSIA_FLOW)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(BANKSIA_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BANKSIA_FLOW)/place.tcl

# scan chains and clock trees
export PRE_CTS_TCL = $(BANKSIA_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(BANKSIA_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
# Routed hold at FF came out up to 7 ps below the estimate of global routing, on the register files' write data
# above all, and routed slew up to 13% above it on a carry-save node with 30 loads.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
export SLEW_MARGIN = 15

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(BANKSIA_FLOW)/grt_pre.tcl
# On the revision 2 database the incremental global route after the flow's repair at this stage ran for over
# 30 minutes without an end, after GRT-0273 on a clock net of the L2 engine, where release 1.1 took 19 s. The
# repair is skipped here, and the same repairs run in the hook before the flow's global route, each followed by
# a whole global route.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1
# The technology LEF has no antenna rules, and without a diode cell the repair after global routing spent
# minutes finding nothing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL = $(BANKSIA_FLOW)/final_rc.tcl
