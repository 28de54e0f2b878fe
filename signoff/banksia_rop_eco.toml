include = ["signoff/banksia_rop.limits.toml", "signoff/banksia_rop.block.toml"]
design = "design.json"

# modes of the flow
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the database after leakage recovery
[vars]
layout = "build/eco/6_final"

[files]
synth = "build/flow/results/asap7/banksia_rop/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Only cell flavours change, in place and with the same pins.
# The netlist is left out because every swap gives a cell another master, and base_layers because the
# swapped cells are not the same cells, although they sit in the same places.
[frozen]
start = "build/post_route/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# leakage after recovery, at TT with the workload's activity
# At least half the standard cells' leakage of the frozen database (0.0742 of 0.8476 mW in lanes4_closure) is
# recovered, with the register files' 0.7734 mW unchanged.
[[goal]]
figure = "leakage_power_mw"
max = 0.810

# hold margin left for flat chip timing, which has read in-block hold 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# hand-off views committed for chip integration, written from this database by make views
[[rebuilt]]
committed = "views/banksia_rop.lef"
built = "build/views/banksia_rop.lef"

[[rebuilt]]
committed = "views/banksia_rop_*.lib"
built = "build/views/banksia_rop_*.lib"

[[rebuilt]]
committed = "views/banksia_rop_*.sdc"
built = "build/views/banksia_rop_*.sdc"

# the view check, seen to fail on a model with one arc removed and on one with an arc 5 ps late
[[fault]]
name = "view_arc_removed"
build = "tclsh tests/faults/view_arc_removed.tcl build/views/banksia_rop_func_SS.lib"
command = "make view-check-model-func_SS"
says = "no arc in the model"

[[fault]]
name = "view_arc_shifted"
build = "tclsh tests/faults/view_arc_shifted.tcl build/views/banksia_rop_func_SS.lib"
command = "make view-check-model-func_SS"
says = "l2_req_valid latest rise on core_clk"

# The design-review faults of the block's configuration are planted in the RTL and caught by the bench, which
# the ECO leaves as it is, so they are run with the block's configuration only.
