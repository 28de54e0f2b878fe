include = ["signoff/banksia_rop.limits.toml", "signoff/banksia_rop.block.toml"]
design = "design.json"

# modes of the flow
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the routed database after the flow's Vt repair and the hold stage; a placed one may stand in for a trial
# with -D layout=...
[vars]
layout = "build/post_route/6_final"

[files]
synth = "build/flow/results/asap7/banksia_rop/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# design-review fixes undone in a copy, each caught by the run that the review table names
[[fault]]
name = "r1_global_clear_color"
patch = "tests/faults/r1_global_clear_color.patch"
fails = "bench:run/test=clear"

[[fault]]
name = "r3_scoreboard_gates_sequencer"
patch = "tests/faults/r3_scoreboard_gates_sequencer.patch"
fails = "bench:run/test=tiles"

[[fault]]
name = "r4_issue_valid_gated"
patch = "tests/faults/r4_issue_valid_gated.patch"
fails = "bench:run/test=hazard"

[[fault]]
name = "r7_stray_beats_taken"
patch = "tests/faults/r7_stray_beats_taken.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "s1_command_before_drain"
patch = "tests/faults/s1_command_before_drain.patch"
fails = "bench:run/test=commands"

[[fault]]
name = "s2_address_phase_in_reset"
patch = "tests/faults/s2_address_phase_in_reset.patch"
fails = "bench:run/test=fabric_reset"

[[fault]]
name = "s3_idle_before_acknowledge"
patch = "tests/faults/s3_idle_before_acknowledge.patch"
fails = "bench:run/test=fabric_reset"

# the directed queue bench's run for reads across a core reset, with the read-path fix undone
[[fault]]
name = "status_core_reset_shown_early"
patch = "tests/faults/status_core_reset_shown_early.patch"
command = "make queue-bench QUEUE_BENCH_RUNS=status_core_reset QUEUE_BENCH_WORK=build/fault_queue_bench"
says = "FAIL queue bench status_core_reset"

# hold margin left for flat chip timing, which has read in-block hold 4 to 6 ps worse than the block alone
[[goal]]
figure = "hold_slack_ns"
min = 0.010
