Four lanes, clock trees and routing
===================================

The first pass past placement. It starts from the placed database of the run
"Four lanes, lookup ahead of the head register" (``3_place.odb``, built from
the committed scripts) and runs the new stages with 8 threads: scan stitching
and the clock trees (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), global
route, detailed route, filler cells, the final report and the GDS. Each stage
reads the database that the one before it saved, so the run was restarted from
the clock tree stage as the scripts changed::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=8 \
     DONT_USE_CELLS='...' do-cts do-route do-finish do-gds

``make cts``, ``make global-route``, ``make route`` and ``make finish`` run
the same stages with the checks of earlier files.

Scan chains
-----------

``flow/scan_chains.tcl`` traces each scan flop's clock pin back through
buffers and clock gates to its port, splits the 5,575 core-domain flops into a
4 x 4 grid of equal counts and orders each region along rows of 2.16 um in
alternate directions. The 216 fabric-domain flops form chain 16. A chain whose
last flop is a synchronizer's first stage has that flop moved one place up,
so no chain ends on one (``u_crossing/u_status_sync/first_stage`` is the
second last of chain 16). The reset synchronizers' ``DFFASRHQNx1`` cells are
in no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - flops per chain
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 348 or 349
   * - 16
     - ``fabric_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 216

Each ``scan_in`` port drives the first flop's SI through a BUFx2 beside the
pin, and each SI takes the QN of the flop before it. SDFHx1 has no true
output, so flop k of a chain holds ``scan_in`` inverted k times, and the
INVx2 that drives ``scan_out`` from the last QN gives that flop's true value.
The TIELO cells that held ``scan_out`` low are removed. The order is written to
``build/flow/results/asap7/banksia_rop/base/scan_chains.txt``, one line per
flop (chain, position from ``scan_in``, instance, clock), with the instance
names as the database escapes them (``gen_lane\[0\]``).

Cause and fix
-------------

Four clock tree runs and one global route decided the scripts.

- The macros' clock pins were first hung on the nearest leaf buffer of their
  clock. Two queue macros landed on gated leaves (``gen_lane[1]``'s
  ``multiply_clk`` and the head register's ``head_clk``), so the search now
  skips any leaf behind a clock gate.
- On the ungated leaves the 25 fF pins took the leaf's slew to 69.5 ps at TT
  and 108.5 ps at SS. One BUFx8 per macro, from the leaf's own input net, still
  gave 64.0 ps at TT and 100.2 ps at SS, so each macro clock pin now gets a
  BUFx12 of its own beside the macro (12 buffers).
- The first global route left ``scan_en`` on the port with 5,826 loads and a
  slew of 87 ns at SS, because the case analysis of both modes hides the net
  from ``repair_design``. The repair after the tree now runs with that case
  lifted, which added 504 buffers (0.7% of the area), and the net met its
  limits at global route.
- Antenna repair after global route took about six minutes and found 0 net
  and 0 pin violations. The technology LEF has no antenna rules, so it is
  skipped in both routing stages.

Results
-------

Clock trees as built, placement parasitics with clock wires on M5 (``make
clock-report``)::

   clock slew at TT: 8209 pins, worst 28.8 ps at clkbuf_0_gen_lane\[1\].u_lane\/select_clk/Y, 0 over 60 ps
   clock slew at SS: 8209 pins, worst 42.4 ps at clkbuf_0_gen_lane\[2\].u_lane\/select_clk/Y, 0 over 60 ps
   clock slew at FF: 8209 pins, worst 22.4 ps at clkbuf_0_gen_lane\[1\].u_lane\/select_clk/Y, 0 over 60 ps

At SS the core registers' latency runs from 202.4 to 306.4 ps (104.0 ps of
skew) and the fabric registers' from 143.8 to 180.2 ps.

The repair after the tree, with the port budgets taken from it::

   [INFO RSZ-0094] Found 532 endpoints with setup violations.
   [INFO RSZ-0046] Found 1561 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2681 hold buffers.

Scan inputs (SI) are among the hold endpoints, because the SI checks of
SDFHx1 do not depend on SE, so the chains get their hold repair in the
functional mode too.

Global route (``5_1_grt``)::

   Total          2251375        472455           20.99%             0 /  0 /  0
   corner WC: setup WNS -6.3 ps, hold WNS 14.2 ps
   corner BC: setup WNS 268.3 ps, hold WNS 4.4 ps
   tns max -56.89

The flow's own repair ended at +0.4 ps with its in-session routes. Read back
in a fresh session (``flow/report_stage.tcl``), endpoints in
``gen_lane[1]``'s multiply stage miss by up to 6.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
     - routed
   * - setup WNS at SS (ps)
     - +3.6 (ideal clocks)
     - -1.7
     - -6.3
     - +4.5
   * - setup TNS at SS (ns)
     - 0
     - -0.007
     - -0.057
     - 0
   * - hold WNS at FF (ps)
     - -2.2 (ideal clocks)
     - +3.1
     - +4.4
     - -6.7
   * - overflow
     - not run
     - not run
     - 0
     - 0
   * - router violations
     - not run
     - not run
     - not run
     - 0
   * - design area (um2)
     - 8,654
     - 9,211
     - 9,220
     - 9,220
   * - cells
     - 48,010
     - 52,753
     - 52,866
     - 52,866

Detailed route took 37:09 on 8 threads and ended clean after seven
iterations (13,764 violations after the first, then 2,141, 1,572, 74, 2, 2 and 0).
Filler cells, the final report and the GDS took about three minutes more. With
the extracted SPEF (``make stage-report``)::

   corner WC: setup WNS 4.5 ps, hold WNS 2.8 ps
   corner BC: setup WNS 287.6 ps, hold WNS -6.7 ps
   tns max 0.00

Setup is met at SS. Hold misses at FF on the write data of
``u_tile_buffer/u_bank2`` (``wdata_in[60]`` at -6.7 ps, ``wdata_in[24]`` at
-5.8 ps), whose 50 ps hold requirement was repaired with the estimated
parasitics of global route and a 5 ps margin. About 30 input pins around one
node in ``gen_lane[3]``'s first carry-save level read 335 ps of slew against
the 320 ps limit at SS.

As routed, the clock slew at TT is within 60 ps on every register, gate and
macro pin, but two pins at the root exceed it::

   clock slew at TT: 8209 pins, worst 69.0 ps at clkbuf_0_core_clk/A, 2 over 60 ps
     over delaybuf_15_core_clk/A 64.6
     over clkbuf_0_core_clk/A 69.0

The root buffer sits at the centre of the tree, and the wire from the
``core_clk`` pin on the south edge is driven by the SDC's BUFx2 driving cell.
A root buffer beside the pin is the next change.

The final report's own static drop analysis, with its default activity and
no macro power, gave 3.61% on VDD and 4.08% on VSS. Sign-off's ``ir`` check,
with the workload's activity and the macro power, read 2.64% (below).

The routed layout is ``routed.png`` in the folder of the run's name, drawn by
``flow/routed_picture.py`` (``make gds-picture``) from ``6_final.gds`` with
M2 to M7 in colour and the M8 and M9 straps hatched.

Sign-off
--------

``signoff run signoff/banksia_rop.toml --only timing,layout --out
build/signoff/routed1`` read ``6_final.odb`` and ``6_final.gds`` in about
six minutes::

   OPEN  electrical   7 of 13 items passed, 115 s
         fail slew/func/SS: 30 pins over; worst gen_lane[3].u_lane/gen_multiply[2].u_product_sum/u_level1/_174_/B 0.3354 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed, 116 s
         fail hold/func/TT: -0.000702 ns (at least 0), scan_in[12] to u_l2_engine/buffer_data[674]$_DFF_P_/SI; 1 of 12161 endpoints miss
         fail hold/func/FF: -0.004848 ns (at least 0), u_l2_engine/seq_write_data[188]$_DFF_P_/QN to u_tile_buffer/u_bank2/u_macro/wdata_in[60]; 6 of 12161 endpoints miss
   OPEN  clocks       15 of 16 items passed, 371 s
         fail port_skew/func/SS/core_clk: 0.050331 ns (at most 0.04715), u_input_stage/port_record[98]$_DFF_P_/CLK at 0.3408, mean 0.3912; 1 of 738 port registers over
   figures: setup_slack_ns=0.004514 hold_slack_ns=-0.004848 clock_slew_ps=49.505 clock_skew_ns=0.086955 port_skew_ns=0.0503 ir_drop_pct=2.64 router_violations=0 power_mw=75.103

The slew and hold items are the same in the shift mode. Every
other check in the two groups passed its own items (antenna is not applicable)
and failed only because the pending list still holds a row for it with
nothing under it. Setup is met in both modes at every corner, the clock-pin
slew is 49.5 ps at TT and the static drop is 2.64%.

The whole run, ``signoff run signoff/banksia_rop.toml --record --out
build/signoff/full_routed``, on the same database in both modes at SS, TT and FF,
recorded ``runs/signoff.csv``::

   SIGNOFF FAIL banksia_rop (not signed off): 24 passed; failed: record; open: drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 403 s
         fail rule/M7.W.2: 65 of 'Max. horizontal width of M7 : 640nm' at (113.08, 60.99) in banksia_rop, (116.28, 61.38) in banksia_rop, (113.08, 66.39) in banksia_rop and 62 more; stock blocks have none
   PASS  lvs          7 of 7 items passed, 180 s

The record item failed only because the pending list still held a row for it,
which is now removed, so the same run reads SIGNOFF OPEN. Equivalence with the
synthesized netlist and the RTL, crossings, structure, gate-level simulation of
every bench run on both netlists, LVS, routing, power and drop passed.

Not checked
-----------

The functional mode alone was repaired, so
shift-mode hold is repaired only where the functional mode times the same scan
paths, and registers behind a clock gate whose test enable is held at 1 are
untimed in the flow's shift mode. The flow does not measure the port registers' window around the mean
clock arrival, which sign-off found 3.2 ps too wide on one register. The M7.W.2
markers lie in the bank block and were not traced to their shapes. The scan chains
were not shifted in simulation.
