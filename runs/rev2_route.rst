Revision 2, routing attempts
============================

The clock trees and routing of revision 2 started from the placement of
``rev2_place`` with ``make routed`` at 6 to 8 threads. Three attempts stopped
before a routed database, each on a fault of the flow or of the floorplan,
and a fourth, on a new placement, routed with no violation. None has reached
sign-off.

First attempt: the incremental global route did not end
-------------------------------------------------------

The clock-tree stage passed. Its stage report (``4_cts_limits.rpt``, placement
estimates) read:

::

  scene           setup       hold
  func_SS        -26.45      34.65
  func_FF        233.52      12.77
  shift_SS      5993.86     -25.58
  shift_FF      6920.27     -15.05

The flow's repair after global routing then ended at +0.455 ps of hold and
inserted 29 hold buffers, and the incremental global route that follows it
(``global_route -end_incremental``) printed one line and ran for over 30
minutes at two to three threads:

::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_l2_engine\/evict_port_clk

On release 1.1 the same step took 19 s. The run was stopped. A second try of
the same stage, from the same clock-tree database in a folder of its own, ran
the same step for over five minutes without an end before it was stopped.

Second attempt: a clock buffer with no load
-------------------------------------------

With the flow's repair after global routing skipped
(``SKIP_INCREMENTAL_REPAIR``), global routing ended with no overflow, and the
stage report read -52.7 ps of setup at SS and -34.2 ps of hold at FF on the
global-route estimate, since nothing repaired the stage. The detailed router
then stopped at once:

::

  [ERROR DRT-0222] Pin clkbuf_split_grt_14/Y is not visited by any guide

``clkbuf_split_grt_14`` is a tree buffer that ``split_far_registers`` added at
global routing for a far port register. The balancing of the port registers
then moved that register to another branch, so the buffer drove no load, and
its net had no route guide. ``remove_unloaded_clock_buffers``
(``flow/clock_repair.tcl``) now removes such buffers after the balancing of
each stage. The clock-tree database of these runs had none.

Third attempt: the repair before the global route
-------------------------------------------------

The repairs that the flow ran after its global route now run in the hook
before it (``flow/grt_pre.tcl``): ``repair_design``, then setup and hold
repair, each followed by a whole global route, after which the flow routes
the design once more. On the global-route estimate the setup repair ended at
+5.1 ps and the hold repair at +10.4 ps in the functional mode. The whole
global route after the repairs then ran 30 extra iterations, gave up the
non-default rule of the same clock net and ran 30 more, and stopped after 24
minutes with congestion:

::

  Total          2231103        599851           26.89%            27 / 14 / 1712
  [ERROR GRT-0116] Global routing finished with congestion.

The net, ``clknet_0_u_l2_engine/evict_port_clk``, is the root of the L2
engine's eviction clock gate at x = 148.5 um, y = 31.6 um. The lane bounds
reached x = 139.70 um, so the engine's registers were packed into the 16 um
between them and the ``l2_*`` pins,
and the repairs' new cells there took the last tracks. This is also the
likely cause of the incremental route that did not end, although that was
not shown.

Fourth attempt: room for the L2 engine (``rev2_dev``)
-----------------------------------------------------

The lane bounds are now sized at 72% of their area, not 60%, and end at
x = 133.00 um. The placement was run again from the same floorplan. After
global placement the worst path had -108.9 ps, from the applied blend state in
the command control into lane 1's multipliers, and after the clock tree's
repair +6.7 ps of setup at SS and +12.4 ps of hold at FF in the functional
mode (``4_cts_limits.rpt``). Global routing after the hook's repairs ended
with no overflow:

::

  Total          2231295        556563           24.94%             0 /  0 /  0

Its stage report (``5_1_grt_limits.rpt``, global-route estimate) read:

::

  scene           setup       hold
  func_SS         -8.43      23.35
  func_FF        256.11      -4.73
  shift_SS      5984.53     -31.78
  shift_FF      6884.52     -19.70
  FAIL func SS max_slew: 6 data pins above 95%, worst u_directory/_3178_/A 311.2 of 320.0 (97.2%)

The stage only reports there. The detailed router then ended with no
violation after 44 minutes at 7 threads:

::

  [INFO DRT-0199]   Number of violations = 0.

The flow's finishing stage extracted the routed database, and its stage
report (``6_final_limits.rpt``) read:

::

  scene           setup       hold
  func_SS        -24.35      12.99
  func_FF        260.34      -9.94
  shift_SS      6054.99     -38.47
  shift_FF      6918.92     -24.83
  FAIL func SS max_slew: 4 data pins above 95%, worst u_directory/_3616_/A 311.3 of 320.0 (97.3%)

These are the misses that the Vt repair (setup at SS and the four slew pins)
and the hold stage (hold in both modes) are there to mend. The Vt repair
swapped 31 cells to faster flavours in 576 s and left no setup endpoint below
the 10 ps guard and no pin above a ceiling (``vt_repair_limits.rpt``):

::

  SS     max_slew          299.30  320.00                     93.5%  gen_lane[0].u_lane/_2504_/B (func)
  scene           setup       hold
  func_SS         10.63      12.99
  func_FF        260.34      -9.94
  shift_SS      6054.99     -38.47

The hold stage's first run stopped on its first port-side stage:

::

  [ERROR STA-0100] unsupported object type Port.

``get_nets -of_objects`` does not take a port, so the stage now takes the
port's net from the database. Its second run found 162 endpoints below the
13 ps target (99 in both modes, 63 in shift mode alone), staged 100 endpoints
or ports in four rounds with every endpoint at 13 ps or more on the start's
parasitics and the functional setup at SS unchanged at 10.63 ps, added 114
cells and rerouted 214 nets. The router's first pass then stopped as it did in
release 1.1's stage, on scan inputs whose nets had kept their wires:

::

  [ERROR DRT-1231] Pin gen_lane\[0\].u_lane/combine_destination\[11\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin gen_lane\[3\].u_lane/multiply_extreme\[17\]$_DFF_P_/SI does not have access point
  [ERROR FLW-0977] detailed route stopped with DRT-1231, 2 pins without access point written to .../reroute_pins.txt

The stage wrote both pins by instance and pin, and its second attempt
rerouted their nets from the start:

::

  hold insert: gen_lane\[0\].u_lane/combine_destination\[11\]$_DFF_P_/SI is on gen_lane\[0\].u_lane/_0049_, rerouted from the start

It then stopped on a third scan input of lane 0:

::

  [ERROR DRT-1231] Pin gen_lane\[0\].u_lane/multiply_destination\[10\]$_DFF_P_/SI does not have access point

The third and last attempt, with all three nets rerouted from the start, was
running when this record was written. Its extraction, check and sign-off have
not run. Each DRT-1231 so far has been on the scan input of a lane flop whose
net the stage did not touch, so the workaround keeps finding new pins; why the
router loses their access points is still not known.

Pictures
--------

The layout after the Vt repair, drawn from its GDS by ``make gds-picture``:

.. image:: rev2_dev/routed.png
   :width: 100%

Its cells by unit (``make unit-picture`` on the same database):

.. image:: rev2_dev/units.png
   :width: 100%

The hazard tracker, tile directory and issue unit lie in their strip west of
centre, the east color copy and lanes 2 and 3 east of the banks, and the L2
engine along the east edge and under lane 2. Lanes 0 and 1 have no bound.
Most of lane 0 lies west of the banks, but a part of it lies at the east edge
beside lane 2's bound, and lane 1 runs along the whole north edge to the east
of lane 3. That is open.

Not checked
-----------

Why the incremental global route did not end was not found. Whether the
hook's whole global routes leave the same congestion as an incremental one was
not compared.
