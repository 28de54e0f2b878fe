Four lanes, release from a clean checkout (lanes4_release_check)
================================================================

``make signoff`` with its defaults in a clean clone of commit ``3b3b7b7``,
with an empty home folder and 8 threads for the flow and the ECO. The ECO's
sign-off ran with the release bars (``--release``), which compare its figures
with the committed record and the built views with the committed ones. The
run took 2 hours and 42 minutes, 57 minutes of it in the ECO's swaps. The
flow and RTL are those of ``lanes4_release`` (commit ``38b41a5``, RTL of
``e8b9296``). Commit ``3b3b7b7`` adds that run's record, views and documents.

Results
-------

The make ended with exit status 0. Both configurations passed::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       25 of 25 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS banksia_rop_eco: 30 passed; not applicable: lock, antenna, levels, faults

The routed database's run wrote its record, which left ``runs/signoff.csv``
of the clone unchanged. ``lock`` had no lock to compare in the clone. After
the make, the block's configuration was also run with the release bars on the
same build, with its own output folder::

   PASS  faults       7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS banksia_rop: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The run repeated ``lanes4_release``. The synthesized netlist, the routed and
the ECO's netlists and DEF files and the committed views (LEF, Liberty at SS
and FF, SDC of both modes) are equal byte for byte. The parasitics differ only
in their date line and the GDS only in its date records (read record by
record). The database files have other checksums and were compared only
through their DEF and netlists. The ECO took the same 124 batches with the
same decisions, its log differing only in the times, and ran 423 s longer.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Routed database
     - After recovery
   * - Setup WNS at SS, TT, FF (``func``)
     - +15.8, +196.1, +265.4 ps
     - +10.3, +186.8, +261.0 ps
   * - Hold WNS at SS, TT, FF (both modes)
     - +33.2, +16.7, +2.9 ps
     - +33.2, +16.7, +2.9 ps
   * - Clock slew at SS, TT, FF, both modes (own report)
     - 49.1, 37.9, 33.8 ps
     - 49.1, 37.9, 33.8 ps
   * - Port registers against the mean arrival at SS
     - 31.2 of 47.15 ps
     - 31.2 of 47.15 ps
   * - Worst data slew at SS (limit 320 ps)
     - 302.0 ps
     - 316.5 ps (``u_tile_buffer/_1136_/B``)
   * - Static drop at the worst bump alignment, VDD and VSS
     - 2.749%, 2.357%
     - 2.747%, 2.355%
   * - Power, workload at TT
     - 75.55 mW
     - 75.39 mW
   * - RVT, LVT, SLVT share of 55,652 cells
     - 87.6%, 5.2%, 7.2%
     - 97.6%, 1.9%, 0.5%
   * - Leakage at SS and TT, Vt report (targets 0.97 and 0.80 mW)
     - 1.1800, 0.8307 mW
     - 0.8973, 0.7848 mW
   * - Sign-off leakage at TT (goal 0.810 mW)
     - 0.8483 mW
     - 0.7874 mW
   * - Cells resized by the ECO, added, moved, nets rerouted
     -
     - 6,271, 0, 0, 0

The ECO made 9,284 swaps (3,740 SLVT to LVT and 5,544 LVT to RVT) on 6,271
cells, since a cell can take both steps. The record of ``lanes4_release``
gave the 9,284 swaps as cells changed.

Own checks passed on both databases: the floorplan check, the reset
simulation, the scan shift simulation (17 chains, 5,791 flops, on the routed
and on the ECO's netlist), the Vt report, the leakage report with its targets
at SS and TT, the clock report at SS, TT and FF in both modes, and
``make view-check`` at SS and FF with its 0.1 ps tolerance::

   clock slew at SS in func: 8303 pins, worst 49.1 ps at u_issue/beat_cover\[1\]$_DFF_P_/CLK, 0 over 60 ps
   SCAN SHIFT PASS: 17 chains, 5791 flops in the order of the chain file at 32 edges
   leakage at SS 0.8973 mW is within the target of 0.97 mW
   leakage at TT 0.7848 mW is within the target of 0.80 mW

Leakage analysis
----------------

The leakage report of the repaired routed database at SS, before recovery
(``build/eco/logs/leakage_start_SS.log``). The four lanes hold 83% of the
standard cells' leakage, most of it in their SLVT cells::

   flavour  cells  share  leakage (uW)
   RVT      48745  87.6%        78.33
   LVT       2886   5.2%        33.13
   SLVT      4021   7.2%       295.18

   unit                  cells    RVT    LVT   SLVT  leakage (uW)
   clock tree             1546   1379     79     88         12.59
   gen_lane[0]            7981   6808    156   1017         88.76
   gen_lane[1]            8003   6853    188    962         83.19
   gen_lane[2]            8030   6897    173    960         83.12
   gen_lane[3]            8021   6893    183    945         81.65
   repair/other           7318   5570   1741      7         25.22
   u_l2_engine            5111   5064     46      1         10.87
   u_directory            2208   2148     39     21          6.53

   low-Vt cells by worst setup slack at SS
   slack (ps)      LVT   SLVT  leakage (uW)  clock tree
   >=10             23     32          3.11           0
   >=25             62    114         10.10           0
   >=50            263    853         70.28           0
   >=100           514   2670        198.89           0
   >=200          2024    352         45.93         167

The rows of the slack table are bins (10 to 25 ps, and so on). Cells whose
worst path has 50 ps or more carry 315.1 of the 406.6 uW. After recovery
the standard cells leak 123.9 uW at SS. The low-Vt cells left are those
whose worst path has less than 5 ps over its floor (the guard, or a risk
group's share of up to 90 ps), those that a miss undid twice, and the 167 dummy
loads of the clock tree (79 LVT and 88 SLVT inverters of its 596, 6.1 uW),
which the ECO never swaps::

   low-Vt cells by worst setup slack at SS
   slack (ps)      LVT   SLVT  leakage (uW)  clock tree
   >=10            342     72         12.38           0
   >=25            435     95         12.87           0
   >=50            216     26          5.28           0
   >=100             8      0          0.08           0
   >=200            81     88          6.07         167

   risk group          setup (ps)  hold (ps)  share (ps)
   hazard                   68.76     122.72        25.0
   read_modify_write        40.06     102.08        90.0
   color_broadcast         123.82      47.64        25.0
   west_to_east             28.72      51.62        25.0

Hand-off views
--------------

Views in ``build/views/`` of this run, SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - SHA-256
   * - ``banksia_rop.odb``
     - ``249aae3d67da553f5f760704bd7277f28d1447752a2a4e0cfd82f8d4fcbb7ccb``
   * - ``banksia_rop.gds``
     - ``620c303f906a68796cdff7977f4bcfd652b547bdf17c82290120899a366f0d83``
   * - ``banksia_rop.v``
     - ``15c4203ac74521e6afd6c96df1a6c7d01bc34f4bca24d6b9d1c8c66a59d21a97``
   * - ``banksia_rop.spef``
     - ``22df0cccf43c9f5979fa56831ff3e66f26d659173da6b677b181abbd8912ca5a``

The netlist's checksum equals that of ``lanes4_release``. The GDS and the
parasitics carry dates, and the database another checksum, so these three
change with each build.

DRC beyond the default sample
-----------------------------

Sign-off's DRC runs the deck on 36 of the die's 176 windows, and
``--seed`` draws others. On this run's ECO database,
``signoff run signoff/banksia_rop_eco.toml --only drc --seed N`` ran for
N = 1 to 25, each with its own output folder and 4 cores, about 7 minutes
each. All 25 passed, as did the default draw of the make: no marker outside
the rules that stock blocks break (16 to 18 such rules and 16,716 to 19,978
markers a draw)::

   PASS  drc          3 of 3 items passed
   note: the deck ran on 36 of the die's 176 windows; --seed draws others

Each window was located by the shapes of its clipped GDS, which keeps whole
shapes across its edge, so the location is approximate. The 26 draws located
146 distinct windows. Of the 30 never drawn, 16 lie at least half over a
macro, which the check takes as a black box, 8 lie beside the tile banks or
a queue macro, and 6 are at or next to a corner of the die. These 30 windows
were not checked.

Not run
-------

The post-route stage (nothing was left for it). The protocol models, which
``make signoff`` does not run.
