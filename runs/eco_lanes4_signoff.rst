Leakage recovery on the routed block of lanes4_signoff
======================================================

``make eco`` on the routed database of run ``lanes4_signoff`` (clean build of
commit ``c49c965``), from a clone of ``8b9b82f`` with the ECO's files added,
on 3 threads. The swaps
ran in 83 minutes with 265 timing checks, and the GDS was streamed again in
9 s. The ECO's sign-off configuration then ran on the result with ``-j 3`` in
28 minutes. This record is for that database only. The closed database, which
gets a new clock tree, will get its own record.

The swap log ends with::

   SL to L: 3761 cells swapped, 206 kept their flavour
   L to R: 5365 cells swapped, 874 kept their flavour
   timing checks: 265
   end: setup WNS SS 4.57 ps, hold WNS SS 34.98 ps, FF 7.64 ps, hazard 29.41, read_modify_write 4.57, color_broadcast 138.30, west_to_east 7.96
   hold, slew and capacitance: no new miss, no repair round

6,178 cells changed flavour, 2,948 of them from SLVT to RVT. The lanes hold
4,172 of them and the repair buffers (hold and placement buffers named
without a unit) 1,644. No pin went over a slew or capacitance limit, and hold
at SS and FF did not move, so no repair round was needed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before (``6_final.odb``)
     - After (``build/eco``)
   * - RVT, LVT, SLVT share of 55,299 cells
     - 87.5%, 5.1%, 7.5%
     - 97.2%, 2.2%, 0.6%
   * - Leakage at SS, RVT, LVT, SLVT cells
     - 78.0, 31.5, 305.6 uW
     - 86.4, 16.9, 30.9 uW
   * - Leakage at SS, total with the register files
     - 1.1884 mW
     - 0.9077 mW (target 0.98)
   * - Leakage at TT, RVT, LVT, SLVT cells
     - 5.6, 3.2, 50.0 uW
     - 6.3, 1.7, 5.1 uW
   * - Leakage at TT, total with the register files
     - 0.8321 mW
     - 0.7864 mW (target 0.80)
   * - Sign-off leakage at TT, workload activity
     - 0.8505 mW
     - 0.7896 mW (goal 0.812)
   * - Setup WNS at SS (sign-off)
     - +4.83 ps
     - +4.57 ps
   * - Hold WNS at SS, TT, FF (sign-off)
     - +35.0, +19.9, +7.6 ps
     - +35.0, +19.9, +7.6 ps
   * - Hazard hold, setup at SS (share 25 ps)
     - 45.02 ps
     - 29.41 ps
   * - Read-modify-write, setup at SS (share 90 ps)
     - 4.83 ps
     - 4.57 ps
   * - Color broadcast, setup at SS (share 25 ps)
     - 164.76 ps
     - 138.30 ps
   * - West to east, setup at SS (share 25 ps)
     - 7.96 ps
     - 7.96 ps
   * - Cells changed, added, moved, nets rerouted (sign-off)
     -
     - 6,178, 0, 0, 0

Shares and totals are the Vt report's, and the leakage by flavour is the
leakage report's. Both take leakage without the constraints' activity. The
risk groups' slacks come from the leakage report at SS. The register files' leakage is 0.7734 mW in
both, from their typical view.

The design's worst path, from tile bank 2 to lane 1 (read-modify-write),
lost 0.26 ps. That is within the 0.5 ps that the swaps allow an endpoint
already below its floor, because a swap also changes the load on a driver
next to the path. Of the 1,575 cells left low-Vt, 985 LVT and 239 SLVT cells
have less than 50 ps of slack at SS, and 186 are clock-tree cells, which are
never swapped.

Halving cost more checks than expected. A batch whose miss lay on no swapped
cell's path was undone and halved down to the single cell that caused it.
Most such misses were read-modify-write endpoints that moved by 0.7 to
0.9 ps. The loads of the clock nets at both registers of the missing path
were added to the cells that a miss undoes, but such misses still came, and
their cause was not found. The cells found so keep their flavour.

Sign-off of ``signoff/banksia_rop_eco.toml``::

   SIGNOFF FAIL banksia_rop_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

The run used the settings of the block's configuration at ``8b9b82f``, with
the bump feed points of the first routed block. The drop check of the ECO has
not been run with the feed points at their worst alignment, which the block's
configuration has since taken.

The one failure is ``record``: ``runs/signoff.csv has no row for
banksia_rop_eco: run once with --record, and commit it``. The ``frozen``
check passed its 25 items with 0 changes (ports, logic, clock tree,
placement, pins, pin order, outline and M1 to M9 with V1 to V9). The goals
passed, leakage at 0.78963 mW against 0.812.

Own checks on the ECO database: the reset simulation (on the RTL) and the
scan shift simulation of the ECO netlist (17 chains, 5,791 flops) passed, and
so did the Vt report and the leakage report with its targets at SS and TT.
The leakage report failed as it must on the database before recovery
(``leakage at SS is 1.1884 mW, over the target of 0.98 mW``). The clock
report failed as on ``lanes4_signoff``, with the same figures, since the tree
is unchanged::

   clock slew at TT in func: 8207 pins, worst 90.3 ps at clkbuf_leaf_130_core_clk_regs/A, 7 over 60 ps
   clock slew at SS in func: 8207 pins, worst 111.5 ps at clkbuf_leaf_130_core_clk_regs/A, 24 over 60 ps

Not run: the shift mode in the swap checks (sign-off timed it, with setup at
SS +7.42 ns and hold at FF +7.6 ps), hold at TT in the swap checks (sign-off:
unchanged), and ``signoff run --record``.
