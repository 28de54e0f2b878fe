include = ["signoff/banksia_rop.limits.toml", "signoff/banksia_rop.block.toml"]
design = "design.json"

# release 1.1 constraints, a patched copy of the frozen flow's
[[mode]]
name = "func"
sdc = ["build/eco_integration/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_integration/constraints/shift.sdc"]

# the database after the hold and slew repair of release 1.1
[vars]
layout = "build/eco_integration/6_final"

[files]
synth = "build/flow/results/asap7/banksia_rop/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Delay buffers are added on data nets and some cells change flavour. The buffers are legalized with every
# other cell locked, and only the nets whose pins changed are routed again.
# The netlist is left out because the buffers are new cells and nets, and base_layers because the new cells
# and the fill around them differ. The fill cells are removed and placed again around the new cells.
[frozen]
start = "build/eco/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

# With scan_en free in shift mode, the paths from each reset pin to its synchronizer are searched in that mode
# too. test_mode holds the domain resets released behind the synchronizers during shift.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_first_stage", "u_core_reset.u_second_stage"]
modes = ["shift"]
reason = "an outside reset, asserted at any time and released through the core-domain synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_first_stage", "u_fabric_reset.u_second_stage"]
modes = ["shift"]
reason = "an outside reset, asserted at any time and released through the fabric-domain synchronizer"

# leakage of release 1.0, at TT with the workload's activity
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

# The design-review faults of the block's configuration are planted in the RTL and caught by the bench, which
# the stage leaves as it is, so they are run with the block's configuration only.
