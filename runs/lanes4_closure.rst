Four lanes, closure from a clean checkout
=========================================

``make signoff`` in a clean clone of commit ``ada6312``, continued in the same
checkout at commit ``fe16e7e`` from detailed routing on, and before that at
commit ``1242581`` from the clock tree on. The later commits changed no input of
the stages that were kept: the port-register moves stay under their own clock
gate (clock tree), and the post-route extraction hook is removed (routing).
8 flow threads. The sign-off command's run, with ``--record``, gave::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and wrote ``runs/signoff.csv``. The floorplan check, the view check of both
timing models (0.1 ps tolerance), the reset simulation, the scan shift
simulation (17 chains, 5,791 flops) and the Vt report passed. The own clock
report failed at SS, in both modes, on two register clock pins of one lane
leaf::

   clock slew at SS in func: 8315 pins, worst 62.8 ps at gen_lane\[3\].u_lane/select_cover$_DFF_P_/CLK, 2 over 60 ps
     over gen_lane\[3\].u_lane/select_cover$_DFF_P_/CLK 62.8
     over gen_lane\[3\].u_lane/select_write$_DFF_P_/CLK 62.7
   clock slew at TT in func: 8315 pins, worst 47.5 ps at gen_lane\[3\].u_lane/select_cover$_DFF_P_/CLK, 0 over 60 ps
   clock slew at FF in func: 8315 pins, worst 43.3 ps at clkbuf_leaf_134_core_clk_regs/A, 0 over 60 ps

The report reads the flow's ``6_final.spef``. Sign-off's electrical check, with
its own extraction and the 60 ps clock-path limit of both modes' constraints,
found no pin over at SS, TT or FF. ``make signoff`` then started the
leakage-recovery ECO, which was stopped before its first batch, so the ECO was
not run on this database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lanes4_signoff``
     - this run
   * - setup WNS at SS, TNS
     - +4.8 ps, 0
     - +13.6 ps, 0
   * - hold WNS at SS, TT, FF, TNS
     - +35.0, +19.9, +7.6 ps, 0
     - +31.6, +17.0, +6.0 ps, 0
   * - worst tree pin, own report, SS, TT, FF
     - 111.5, 90.3 ps, 3 pins over at FF
     - 62.8, 47.5, 43.3 ps
   * - tree pins over 60 ps, own report, SS
     - 24
     - 2
   * - worst port register against the mean, SS
     - 46.8 ps (limit 47.2)
     - 30.9 ps
   * - static drop
     - 2.51% VDD, 2.48% VSS at one alignment
     - 2.75% VDD, 2.36% VSS at the worst alignment
   * - power, workload
     - 75.5 mW
     - 75.5 mW
   * - placed cells, utilization
     - 55,299, 58.5%
     - 55,821, 58.7%
   * - cell area
     - 7,734 um2
     - 7,764 um2
   * - DRC beyond the stock classes, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - die area, aspect ratio
     - 16,632.1 um2, 1.50
     - 16,632.1 um2, 1.50

Worst paths
-----------

Setup at SS (+13.6 ps) runs from the issue stage's substitute flag, through a
65-load buffer, to lane 3's destination-factor select. The launch clock comes
through the gated issue tree (0.453 ns at the flop), and the capture clock
through lane 3's gated select tree (1.303 ns, one period later)::

   0.5664 v u_issue/beat_substitute$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.6928 ^ place5511/Y (BUFx5_ASAP7_75t_SL)               65 loads, 45.6 fF
   0.8744 v gen_lane[3].u_lane/_2016_/Y (AO21x2_ASAP7_75t_R)
   1.2697 v gen_lane[3].u_lane/select_destination_factor[21]$_DFF_P_/D
   1.2832   data required time                             0.0136 slack (MET)

It is the substitute flag's fan-out to all four lanes, and the lane's factor
select behind it, that limit it. Hold at SS (+31.6 ps) and at FF (+6.0 ps) are
both on scan paths, from a flop's QN to the next flop's SI, where the launch
comes from the ungated register tree and the capture from a lane's gated tree
later::

   SS: u_command/applied_clear_color[3] QN -> (2 hold buffers) -> gen_lane[2].u_lane/data_out[6]/SI
       arrival 0.4795, required 0.4479, slack 0.0316
   FF: u_directory/clear_bits[61] QN -> gen_lane[1].u_lane/select_destination[21]/SI
       arrival 0.2383, required 0.2323, slack 0.0060

At FF the lane's gated select tree arrives 40 ps after the register leaf, and
the path has no hold buffer.

Placement by unit
-----------------

``make unit-picture`` on the final database (``units.png`` in this folder):
lanes 0 and 1 have their centroids at x = 47.4 and 40.7 um, west of the bank
block (x = 69.6 to 88.4 um), and lanes 2 and 3 at x = 116.6 and 118.4 um, east
of it, as specified. Lane 3 still reaches west over the banks' north side
(10% of its cells west of x = 75.6 um), and the issue register and tile
directory sit east of the banks, where the floorplan table puts them west of
centre. ``routed.png`` in this folder is the routed layout.

Not run on this database: the leakage-recovery ECO and its sign-off, and the
views' copies under ``views/``.
