Four lanes, release (lanes4_release)
====================================

``make signoff ECO_SIGNOFF_FLAGS=--record`` in a clean clone of commit
``38b41a5`` (the RTL of ``e8b9296``), with an empty home folder and 8 threads
for the flow and the ECO. It took 2 hours and 18 minutes, 50 minutes of it in
the ECO's swaps. Two runs came before it, each with one change that this run
carries.

Trials before the run
---------------------

``lanes4_tree_fix2`` took the tree database of ``lanes4_tree_fix`` (split
buffers upsized, far registers on their leaf's input net) through global
routing again with buffer removal turned off in the setup repair there
(record of ``lanes4_handoff``, section on the tree repair trial), to the Vt
repair on 6 threads. The repair at global route removed no buffer, the
lane-2 operand net kept both of its buffers, and
``signoff run --only clocks,slack,electrical`` passed 71 of 71 items::

   vt repair: 1 cells swapped, 0 setup endpoints below 10.0 ps, 0 pins over a limit
   clock slew at SS in func: 8303 pins, worst 49.1 ps at u_issue/beat_cover\[1\]$_DFF_P_/CLK, 0 over 60 ps

``lanes4_prerelease`` was ``make signoff ECO_SIGNOFF_FLAGS=--record`` in a
clean clone of ``8ab5bed``, which has both changes. Its routed database
passed sign-off (SIGNOFF PASS, 28 checks) and every own check, with the
figures of the table below. Its ECO ended under the guard::

   end: setup WNS SS 9.54 ps, hold WNS SS 33.15 ps, FF 2.93 ps, hazard 68.76, read_modify_write 40.06, color_broadcast 123.82, west_to_east 28.72

The swap script let an endpoint that started above its floor end up to
0.5 ps below it, an allowance meant for the small shifts that a swap gives
neighbouring paths. Commit ``38b41a5`` keeps the allowance only for endpoints
that start below their floor, in the ECO and in the Vt repair. The ECO branch
of ``lanes4_prerelease`` went on to the views and the ECO's sign-off, which
passed every check but ``rebuilt`` (the views committed then were those of
``lanes4_handoff``), and was not used further.

Routed database
---------------

The flow's results equal those of ``lanes4_prerelease``: the netlist of the
repaired database is the same file. The tree stage and the global-route
repair split the same nets, and the far registers took three buffers. The
Vt repair swapped one cell::

   start: setup WNS SS -4.77 ps, hold WNS SS 33.15 ps, FF 2.93 ps, 0 pins over a slew or capacitance limit
   end: setup WNS SS 15.82 ps, hold WNS SS 33.15 ps, FF 2.93 ps, 0 pins over a slew or capacitance limit

The clock report passed at every corner in both modes (the ``shift`` lines
are the same)::

   clock slew at TT in func: 8303 pins, worst 37.9 ps at u_issue/beat_cover\[1\]$_DFF_P_/CLK, 0 over 60 ps
   clock slew at SS in func: 8303 pins, worst 49.1 ps at u_issue/beat_cover\[1\]$_DFF_P_/CLK, 0 over 60 ps
   clock slew at FF in func: 8303 pins, worst 33.8 ps at clkbuf_leaf_126_core_clk_regs/A, 0 over 60 ps

The port registers sit within 31.2 ps of the mean arrival at SS, 16.0 ps
inside the 47.15 ps window::

   port_skew/func/SS/core_clk pass 0.031166 ns (at most 0.04715), gen_lane[3].u_lane/select_source[28]$_DFF_P_/CLK at 0.4161, mean 0.3849; 0 of 739 port registers over

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``lanes4_handoff``
     - ``lanes4_release``
   * - Own clock report, worst pin at SS, TT, FF
     - 70.3, 61.6, 58.3 ps (3 pins over)
     - 49.1, 37.9, 33.8 ps
   * - Port registers against the mean arrival at SS
     - 46.4 ps
     - 31.2 ps
   * - Setup WNS at SS before and after the Vt repair
     - -16.6, +19.7 ps
     - -4.8, +15.8 ps
   * - Hold WNS at SS, TT, FF
     - +32.4, +19.4, +9.6 ps
     - +33.2, +16.7, +2.9 ps
   * - Worst data slew at SS (limit 320 ps)
     - not read
     - 302 ps
   * - Placed standard cells
     - 55,836
     - 55,652

Worst paths
-----------

From sign-off's reports on the ECO's database (``build/signoff/eco``), which
is the released block. Setup at SS (+10.3 ps) runs from an applied blend
register, through lane 2's factor select, into the operand net of one of its
product-sum trees, which two buffers share out (the net that
``lanes4_tree_fix`` left on one buffer), and down the tree's carry-save
levels to a product row. The two buffer stages on the operand and the depth
of the tree limit it::

   0.4793 ^ u_command/applied_blend[21]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
   0.6784 ^ gen_lane[2].u_lane/_2096_/Y (AND3x4_ASAP7_75t_SL)                                  14 loads
   0.7411 ^ gen_lane[2].u_lane/gen_multiply[3].u_product_sum/place5257/Y (BUFx10_ASAP7_75t_L)  59 loads
   0.8643 ^ gen_lane[2].u_lane/gen_multiply[3].u_product_sum/place5256/Y (BUFx5_ASAP7_75t_SL)  48 loads
   1.2241 ^ gen_lane[2].u_lane/multiply_rows[167]$_DFF_P_/D
   slack 0.0103 (MET)

The routed database's worst setup path before recovery (+15.8 ps) ran from
the issue stage's substitute flag to lane 0's source-factor select, the
path of ``lanes4_closure``.

Hold at SS (+33.2 ps) is a lane-3 combine register into the lane's output
register, where the capture clock comes through the output gate's tree
93 ps after the launch::

   0.3617 ^ gen_lane[3].u_lane/combine_destination[24]$_DFF_P_/CLK
   0.4741 v gen_lane[3].u_lane/data_out[24]$_DFF_P_/D
   0.4410   data required time                                      0.0332 slack (MET)

Hold at FF (+2.9 ps) is a scan path from an input-stage port register to the
first flop of a lane-1 product row. The launch comes from the ungated
register tree and the capture 40 ps later from the lane's gated tree, and
the path has no cell between ``QN`` and ``SI``::

   0.1825 ^ u_input_stage/port_record[79]$_DFF_P_/CLK
   0.2314 v gen_lane[1].u_lane/multiply_rows[47]$_DFF_P_/SI
   0.2285   data required time                                      0.0029 slack (MET)

The recovery keeps these: a higher-Vt cell only adds delay, so it cannot
reduce hold slack, and the hold figures are the same before and after.

Leakage recovery
----------------

The swaps took 3,001 s on 8 threads, 1,722 s of it in batches of one to 32 cells after a miss had halved the batch::

   SL to L: 3740 cells swapped, 182 kept their flavour
   L to R: 5544 cells swapped, 806 kept their flavour
   end: setup WNS SS 10.27 ps, hold WNS SS 33.15 ps, FF 2.93 ps, hazard 68.76, read_modify_write 40.06, color_broadcast 123.82, west_to_east 28.72
   end: leakage at SS 900.53 uW, max slew slack 3.47, max capacitance slack 10.19, 0 pins over a limit

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Repaired routed database
     - After recovery
   * - RVT, LVT, SLVT share of 55,652 cells
     - 87.6%, 5.2%, 7.2%
     - 97.6%, 1.9%, 0.5%
   * - Leakage at SS, RVT, LVT, SLVT cells
     - 78.3, 33.1, 295.2 uW
     - 87.2, 15.9, 20.8 uW
   * - Leakage at SS with the register files (target 0.97 mW)
     - 1.1800 mW
     - 0.8973 mW
   * - Leakage at TT, RVT, LVT, SLVT cells
     - 5.7, 3.3, 48.3 uW
     - 6.3, 1.6, 3.6 uW
   * - Leakage at TT with the register files (target 0.80 mW)
     - 0.8307 mW
     - 0.7848 mW
   * - Sign-off leakage at TT, workload activity (goal 0.810 mW)
     - 0.8483 mW
     - 0.7874 mW
   * - Setup WNS at SS (sign-off)
     - +15.8 ps
     - +10.3 ps
   * - Hold WNS at SS, TT, FF (sign-off)
     - +33.2, +16.7, +2.9 ps
     - +33.2, +16.7, +2.9 ps
   * - Hazard hold, setup at SS (share 25 ps)
     - 102.78 ps
     - 68.76 ps
   * - Read-modify-write, setup at SS (share 90 ps)
     - 40.06 ps
     - 40.06 ps
   * - Color broadcast, setup at SS (share 25 ps)
     - 171.60 ps
     - 123.82 ps
   * - West to east, setup at SS (share 25 ps)
     - 45.05 ps
     - 28.72 ps
   * - Power, workload at TT (sign-off)
     - 75.55 mW
     - 75.39 mW
   * - Worst data slew at SS (limit 320 ps)
     - 302 ps
     - 316.5 ps (``u_tile_buffer/_1136_/B``)
   * - Swaps, cells resized, added, moved, nets rerouted
     -
     - 9,284, 6,271, 0, 0, 0

The read-modify-write group was below its share before recovery and lost no
slack. Setup at SS ended 0.27 ps above the guard. The worst data slew rose by
14.5 ps to 3.5 ps under the limit, which the swap script's limit check
allows and sign-off's electrical check passed.

Sign-off
--------

Routed database, ``signoff/banksia_rop.toml`` with ``--record``::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

ECO database, ``signoff/banksia_rop_eco.toml`` with ``--record``::

   FAIL  rebuilt      3 of 5 items passed, 1 s
   PASS  frozen       25 of 25 items passed, 178 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL banksia_rop_eco (not signed off): 28 passed; failed: rebuilt; not applicable: lock, antenna, levels, faults, record

The ``rebuilt`` check compared the new views with those committed from
``lanes4_handoff``, and the Liberty files differed (1,950 entries at FF and
2,024 at SS, with the new clock tree's arrival times), so it failed as it
must before the views are committed. The views of this run were then
committed to ``views/``, with the record, and the ECO configuration was run
with ``--release`` on this build. The ``lock`` check
had no lock to compare in the clone. DRC ran on 36 of the die's 176 windows,
its default sample, with 16,873 markers in the rules that stock blocks break
too, and none in any other. The static drop at the worst bump alignment was
2.749% on VDD and 2.357% on VSS on the routed database, and 2.747% and 2.355% after recovery.

``make view-check`` passed at SS and FF with the 0.1 ps tolerance. Own
checks: the floorplan check, the reset simulation, the scan shift simulation
(17 chains, 5,791 flops, on both netlists), the Vt report, the leakage
report with its targets and the clock report passed on both databases.

Release
-------

Commit ``857a118`` added this run's record and views. The run's checkout was
then moved to that commit, and both configurations were run with
``--release`` on the same build::

   SIGNOFF PASS banksia_rop_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  frozen       25 of 25 items passed, 194 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS banksia_rop: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Nothing was pending. ``lock`` had no lock to compare in the clone, and
``signoff lock`` in the project passed. ``make signoff`` with the release bars
as its default was later run from a clean clone of ``3b3b7b7``, which adds
documents to ``857a118`` (``lanes4_release_check``).

Placement by unit
-----------------

``make unit-picture`` on the repaired routed database (``units.png`` in
``lanes4_release/``) gave the centroids of ``lanes4_closure`` again: lanes 0
and 1 at x = 47.4 and 40.7 um, west of the bank block (x = 69.6 to 88.4 um),
lanes 2 and 3 at x = 116.7 and 118.5 um, east of it, as specified. The issue
register (x = 100.1 um) and tile directory (x = 109.0 um) sit east of the
banks, where the floorplan table puts them west of centre. ``routed.png`` in
the same folder is the routed layout after recovery.

Not run in this run: the post-route stage (nothing was left for it), and
DRC outside its 36-window sample.
