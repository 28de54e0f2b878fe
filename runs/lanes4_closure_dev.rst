Four lanes, clock-tree closure, development run
===============================================

``make signoff`` in a clean clone of commit ``aab6f39`` (8 flow threads), with
the route stage run again after commit ``ada6312`` had fixed the post-route
stage's global-route arguments (the first attempt stopped there after 40
minutes of detailed routing). It is the first run with the clock tree sized at
its loads, the macro clock branches, the port registers balanced at global
route, the port budgets set after the tree, and four buffers at each scan
input. It still had the 10.8 um M8 straps and the earlier bump sources.

Clock tree
----------

Every clock-tree pin met 60 ps at every corner in both modes, where
``lanes4_signoff`` had 24 pins over at SS::

   clock slew at TT in func: 8277 pins, worst 41.4 ps at clkbuf_leaf_126_core_clk_regs/A, 0 over 60 ps
   clock slew at SS in func: 8277 pins, worst 52.3 ps at u_input_stage/port_record\[43\]$_DFF_P_/CLK, 0 over 60 ps
   clock slew at FF in func: 8277 pins, worst 38.9 ps at clkbuf_leaf_126_core_clk_regs/A, 0 over 60 ps

The shift mode read the same figures. The tree builder's pass on placement
estimates upsized 29 drivers in three rounds, and the pass on global-route
estimates upsized 27 and split 7 nets. The port-register window was met with
10.7 ps to spare at SS (36.4 ps against 47.2 ps), against 0.3 ps in
``lanes4_signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lanes4_signoff``
     - this run
   * - worst tree-pin slew at SS, TT, FF
     - 111.5, 90.3, over 60 ps
     - 52.3, 41.4, 38.9 ps
   * - worst port register against the mean, SS
     - 46.8 ps
     - 36.4 ps
   * - setup WNS at SS
     - +4.8 ps
     - +5.5 ps
   * - hold WNS at SS, TT, FF
     - +35.0, +19.9, +7.6 ps
     - +32.7, +16.3, +1.9 ps
   * - mean core-clock arrival at SS
     - 352 ps
     - 399 ps

Failures
--------

The run failed sign-off on two faults of the new scripts.

The port-register balancing moved the late register
``u_l2_engine/l2_evict_beat[2]`` onto a leaf of ``gen_lane[3]``'s gated
multiply clock. Equivalence, the RTL comparison, the gate-level benches and
the workload behind power and IR all failed on it::

   fail registers: 1 of 5795 registers' next states differ from the RTL: u_l2_engine.l2_evict_beat[2]
   error run: the workload test=workload fails on the final netlist: BENCH FAIL after 20 errors, after: BENCH ERROR cycle 6553: eviction beat index 0, expected 4

A late register now moves only to a leaf under the same clock gate, or under
none.

The post-route stage read a hold miss of 27 ps at SS in its own extraction
(``gen_lane[0].u_lane/combine_cover`` to the scan input of
``gen_lane[2].u_lane/data_out[3]``), resized three cells, and routed 1,713
touched nets again in the same session. The router reported no violation, but
sign-off found 13,905 minimum-area faults on M2 alone, corner-spacing faults
on M2 to M7, and 15 wires missing from the GDS, and DRC and LVS failed. Sign-off
read +32.7 ps of hold at SS after the repair. The stage was first cut down to
extract and report only. ``lanes4_closure2`` then showed the same routing
faults without any re-route, which puts them on the extraction inside the
route session, and the stage was removed.

Setup, hold at all three corners, port skew, clock slew, electrical limits,
crossings, constraints and the goals (die area 16,632.1 um2, aspect ratio 1.50)
passed. The reset simulation and the scan shift simulation (17 chains, 5,791
flops) passed. Power and IR could not run because the workload failed.
