Four lanes, routed block, leakage recovery and views (lanes4_handoff)
=====================================================================

``make signoff ECO_SIGNOFF_FLAGS=--record`` in a clean clone of commit
``3330e8e`` (the RTL of ``e8b9296``), 8 threads for the flow and the ECO.
Synthesis to the routed database took 70 minutes. The two branches of
``make signoff`` then ran side by side. The frozen branch passed sign-off and
every own check but the clock report. In the ECO branch, the parallel make
started ``eco-gds`` beside ``eco-swap``, found no DEF and stopped the branch
once the 45 minutes of swaps had ended::

   ERROR: RuntimeError: Unable to open file: .../build/eco//6_final.def (errno=2) in Layout.read
   make[1]: *** [eco/eco.mk:37: eco-gds] Error 2

The rest of the branch was run by hand in the same checkout, in the order of
the Makefile: ``make eco-gds``, ``make views-only``, ``make view-check``,
``signoff run signoff/banksia_rop_eco.toml --record --out build/signoff/eco``
and ``make eco-checks``. Commit ``2291ffb`` makes ``eco`` run its two steps in
order.

Clock tree and Vt repair
------------------------

The registers far from their leaf (``split_far_registers``) got three
buffers after the tree. As routed, the loads of the three buffers read 26.6
to 28.3 ps of slew at SS, the two lane-3 select registers among them (62.8 ps
in ``lanes4_closure``). The Vt repair found 81 setup endpoints below its 10 ps guard,
the worst at -16.6 ps, and mended all of them with three swaps::

   start: setup WNS SS -16.56 ps, hold WNS SS 32.41 ps, FF 9.57 ps, 0 pins over a slew or capacitance limit
   end: setup WNS SS 19.73 ps, hold WNS SS 32.41 ps, FF 9.57 ps, 0 pins over a slew or capacitance limit
   vt repair: 3 cells swapped, 0 setup endpoints below 10.0 ps, 0 pins over a limit

Sign-off then read +19.7 ps at SS, the same as the repair's own timing.

The own clock report failed at SS and TT in both modes::

   clock slew at SS in func: 8267 pins, worst 70.3 ps at clkbuf_leaf_134_core_clk_regs/A, 3 over 60 ps
     over clkbuf_leaf_133_core_clk_regs/A 70.1
     over clkbuf_leaf_134_core_clk_regs/A 70.3
     over clkbuf_leaf_125_core_clk_regs/A 70.1
   clock slew at TT in func: 8267 pins, worst 61.6 ps at clkbuf_leaf_134_core_clk_regs/A, 3 over 60 ps
   clock slew at FF in func: 8267 pins, worst 58.3 ps at clkbuf_leaf_134_core_clk_regs/A, 0 over 60 ps

The three pins are the inputs of leaf buffers on the net of
``clkbuf_split_grt_6``, a ``BUFx12`` that the global-route repair had placed
to split a slow tree net, with loads up to 40 um away. ``repair_clock_slew``
skipped every split buffer, so this one was never upsized however slow its
loads. Sign-off's clock check reads register clock pins only, and passed.

The port registers came within 0.7 ps of the 5% window at SS::

   port_skew/func/SS/core_clk pass 0.04643 ns (at most 0.04715), gen_lane[3].u_lane/select_cover$_DFF_P_/CLK at 0.4347, mean 0.3883

``select_cover`` is one of the two far lane-3 registers. Its new buffer hung
on the leaf net, so it saw one stage more than the other registers, and no
leaf within 30 um under the same clock gate could take it. Both are taken up
in the trial below.

Leakage recovery
----------------

The swaps took 2,697 s on 8 threads with the guard and the shares of the
specification, and no floor was broken::

   SL to L: 3716 cells swapped, 163 kept their flavour
   L to R: 5676 cells swapped, 727 kept their flavour
   end: setup WNS SS 10.63 ps, hold WNS SS 32.41 ps, FF 9.57 ps, hazard 70.54, read_modify_write 41.00, color_broadcast 115.78, west_to_east 21.73
   end: leakage at SS 898.00 uW, max slew slack 19.44, max capacitance slack 10.43, 0 pins over a limit

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Repaired routed database
     - After recovery
   * - RVT, LVT, SLVT share of 55,836 cells
     - 87.7%, 5.2%, 7.1%
     - 97.8%, 1.7%, 0.5%
   * - Leakage at SS, RVT, LVT, SLVT cells
     - 78.6, 33.5, 290.5 uW
     - 87.7, 14.1, 19.6 uW
   * - Leakage at SS with the register files (target 0.97 mW)
     - 1.1759 mW
     - 0.8947 mW
   * - Leakage at TT, RVT, LVT, SLVT cells
     - 5.7, 3.4, 47.6 uW
     - 6.3, 1.4, 3.4 uW
   * - Leakage at TT with the register files (target 0.80 mW)
     - 0.8300 mW
     - 0.7845 mW
   * - Sign-off leakage at TT, workload activity (goal 0.810 mW)
     - 0.8475 mW
     - 0.7871 mW
   * - Setup WNS at SS (sign-off)
     - +19.7 ps
     - +10.6 ps
   * - Hold WNS at SS, TT, FF (sign-off)
     - +32.4, +19.4, +9.6 ps
     - +32.4, +19.4, +9.6 ps
   * - Hazard hold, setup at SS (share 25 ps)
     - 105.02 ps
     - 70.54 ps
   * - Read-modify-write, setup at SS (share 90 ps)
     - 41.09 ps
     - 41.00 ps
   * - Color broadcast, setup at SS (share 25 ps)
     - 159.43 ps
     - 115.78 ps
   * - West to east, setup at SS (share 25 ps)
     - 21.83 ps
     - 21.73 ps
   * - Power, workload at TT (sign-off)
     - 75.52 mW
     - 75.37 mW
   * - Cells changed, added, moved, nets rerouted
     -
     - 9,392, 0, 0, 0

The read-modify-write and west-to-east groups were below their shares before
recovery, and each lost 0.1 ps, within the 0.5 ps that the swaps allow for a
driver's changed load. Setup at SS fell from +19.7 to +10.6 ps, the guard.

Sign-off
--------

Routed database, ``signoff/banksia_rop.toml``::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

ECO database, ``signoff/banksia_rop_eco.toml`` with ``--record``::

   SIGNOFF PASS banksia_rop_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  frozen       25 of 25 items passed, 228 s
   PASS  goals        7 of 7 items passed, 0 s

The ``lock`` check had no lock to compare in the clone. DRC ran on 36 of the
die's 176 windows, its default sample, with 16,796 markers in the 18 rules
that stock blocks break too, and none in any other. The static drop at the
worst bump alignment was 2.748% on VDD and 2.357% on VSS.

The views were written from the ECO's database, and ``make view-check``
passed at SS and FF with the 0.1 ps tolerance. ``[[rebuilt]]`` entries for
the LEF, both Liberty files and both SDC files were added after the run, with
the views committed from it, and ``signoff run --only rebuilt`` on that build
passed 5 of 5.

Own checks: the floorplan check, the reset simulation, the scan shift
simulation (17 chains, 5,791 flops, on both netlists), the Vt report and the
leakage report with its targets passed on both databases. The clock report
failed on both, with the same figures, since the ECO keeps the tree.

Tree repair trial (lanes4_tree_fix)
-----------------------------------

Two changes to ``flow/clock_repair.tcl`` were tried on a copy of this run's
placed database, from the tree stage to the Vt repair, on 5 threads:
``repair_clock_slew`` upsized split buffers like any other driver (a net
still split once), and ``split_far_registers`` hung its buffer on the leaf
buffer's input net instead of the leaf net, so that the far registers keep
the leaf's number of stages. The tree stage split the same three nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lanes4_handoff``
     - ``lanes4_tree_fix``
   * - Own clock report, worst pin at SS and TT (func)
     - 70.3 and 61.6 ps, 3 pins over
     - 49.1 and 37.9 ps, none over
   * - Port skew at SS
     - 46.4 ps
     - 31.4 ps
   * - Setup WNS at SS after the Vt repair
     - +19.7 ps
     - +14.9 ps
   * - Hold WNS at FF
     - +9.6 ps
     - +2.6 ps
   * - Pins over the 320 ps slew limit (sign-off, SS)
     - 0
     - 53

Both clock figures came right, but the trial broke the data slew limit at 53
pins of one product-sum tree of lane 2 (``gen_multiply[3].u_product_sum``,
up to 405 ps), which one faster flavour at the drivers did not mend, so the
Vt repair stopped with ``FLW-0942``. The changes were not committed at
first, and the flow stayed as it produced ``lanes4_handoff``.

The cause was read afterwards from this trial's stage databases. In
``lanes4_handoff`` the operand net of that multiplier was shared by two
buffers, ``place5257`` (``BUFx10``, 59 loads) and ``place5256`` (``BUFx5``,
48 loads), with 185 ps at the farthest load. Both were present in the
trial's tree database and only ``place5257`` in its global-route database:
the setup repair after global routing removed two buffers (``RSZ-0059``),
where ``lanes4_handoff`` removed none. The remaining buffer drove 106 loads::

   106  133.9225  125.9332   63.5905  747.2607 v .../place5257/Y (BUFx10_ASAP7_75t_L)
                  397.4969  130.2701  877.5308 v .../_221_/B (XOR2x1_ASAP7_75t_R)

Buffer removal is judged against the slew limit on the global-route estimate
without the 15% margin that ``repair_design`` works to, so the flow now turns
it off for that repair (``flow/grt_pre.tcl``) and keeps both clock tree
changes. The figures above come from ``signoff run --only clocks,slack,electrical`` and the
own clock report at SS and TT in the ``func`` mode only; nothing else was run
on this database.

Not run in this run: ``--release``, which needs nothing open and the ECO's
record that this run wrote, and the post-route stage.
