Runs
====

Each row is one run of the flow on the complete RTL, from synthesis to the
stage named. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and
at the fast corner (FF) for hold, with 5% OCV on cells and nets, 10% on the
macros and the uncertainties of the functional mode. Area is the tool's design
area (cells and macros), and utilization is that area over the core. Cells are
placed standard cells, taps and macros aside. Runs that stop at placement have
ideal clocks and placement parasitics. Later stages have the built clock
trees, and a routed run has the parasitics extracted from its wires. Overflow
is global routing's, and DRC is the detailed router's own count of violations.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - cells
   * - ``lanes8_place``
     - 8 lanes, adder map, synthesis on all Vt
     - detailed placement
     - -213.7
     - -208.8
     - -2.3
     - not run
     - not run
     - 11,549
     - 54%
     - 80,952
   * - ``lanes4_adder_map``
     - 4 lanes, adder map, synthesis on all Vt
     - detailed placement
     - -230.3
     - -65.0
     - -2.3
     - not run
     - not run
     - 7,745
     - 55%
     - 48,054
   * - ``lanes4_abc``
     - 4 lanes, no adder map, synthesis on all Vt
     - detailed placement
     - +8.7
     - 0
     - -2.1
     - not run
     - not run
     - 8,495
     - 54%
     - 46,580
   * - ``lanes4_rvt``
     - 4 lanes, no adder map, RVT synthesis
     - detailed placement
     - -118.2
     - -9.8
     - -2.3
     - not run
     - not run
     - 8,666
     - 55%
     - 49,089
   * - ``lanes4_ci``
     - committed flow, 4 lanes, later RTL
     - detailed placement
     - -99.0
     - -10.5
     - -2.3
     - not run
     - not run
     - 8,645
     - 55%
     - 48,706

   * - ``lanes4_lookup``
     - 4 lanes, lookup ahead of the head register
     - detailed placement
     - +3.6
     - 0
     - -2.2
     - not run
     - not run
     - 8,654
     - 54%
     - 48,010
   * - ``lanes4_routed``
     - 4 lanes, scan chains and clock trees, from the placed ``lanes4_lookup``
     - GDS
     - +4.5
     - 0
     - -6.7
     - 0
     - 0
     - 9,220
     - 57%
     - 52,866
   * - ``lanes4_grid``
     - new grid and clock-tree changes, ``make signoff`` from a clean checkout of ``c5e1e95``
     - GDS
     - +6.6
     - 0
     - -1.0 (-6.7 at SS)
     - 0
     - 0
     - 9,388
     - 58%
     - 55,283
   * - ``lanes4_late``
     - tree buffers upsized, late port registers moved up, clean checkout of ``ef0f07b``
     - GDS
     - -0.6
     - -0.0006
     - +5.9
     - 0
     - 0
     - 9,408
     - 59%
     - 55,396
   * - ``lanes4_scan_margin``
     - as ``lanes4_late``, scan-input hold margin, clean checkout of ``883b1df``
     - GDS
     - -12.7
     - -0.052
     - +11.7
     - 0
     - 0
     - 9,413
     - 59%
     - 55,452
   * - ``lanes4_signoff``
     - late port registers no longer moved, ``make signoff`` from a clean checkout of ``c49c965``
     - GDS
     - +4.8
     - 0
     - +7.6
     - 0
     - 0
     - 9,400
     - 59%
     - 55,299
   * - ``lanes4_closure_dev``
     - tree sized at its loads, macro clock branches, port registers balanced at global route, ``aab6f39``
     - GDS (sign-off failed: a port register moved across a clock gate, post-route re-route faults)
     - +5.5
     - 0
     - +1.9
     - 0
     - 0
     - 9,371
     - 59%
     - 55,964
   * - ``lanes4_closure2``
     - M8 at 5.4 um, worst bump alignment, moves within a clock gate, ``ada6312`` and ``1242581``
     - GDS (sign-off failed: routing faults from the extraction hook, fault patch headers)
     - +13.6
     - 0
     - +6.0
     - 0
     - 0
     - 9,355
     - 59%
     - 55,821
   * - ``lanes4_closure``
     - no post-route hook, ``make signoff`` from a clean clone of ``ada6312`` continued at ``1242581`` and ``fe16e7e``
     - GDS, SIGNOFF PASS (own clock report: 2 pins at 62.8 ps at SS)
     - +13.6
     - 0
     - +6.0
     - 0
     - 0
     - 9,355
     - 59%
     - 55,821
   * - ``lanes4_release_dev``
     - global-route clock limit 45 ps, ``make signoff`` from a clean clone of ``9608f22``, stopped in the ECO
     - GDS, SIGNOFF FAIL (setup, one slew, two clock pins)
     - -8.9
     - -0.014
     - +8.9
     - 0
     - 0
     - 9,358
     - 59%
     - 55,819
   * - ``lanes4_handoff``
     - registers far from their leaf on a buffer of their own, Vt repair, ``make signoff`` from a clean clone of ``3330e8e``, the ECO branch finished by hand
     - GDS, ECO and views, SIGNOFF PASS for both configurations (own clock report: 3 buffer inputs at 70.3 ps at SS)
     - +19.7 (+10.6 after the ECO)
     - 0
     - +9.6
     - 0
     - 0
     - 9,358
     - 59%
     - 55,836
   * - ``lanes4_tree_fix``
     - split buffers upsized and far registers at their leaf's stage count, from the placed database of ``lanes4_handoff``, not committed
     - GDS and Vt repair (stopped: 53 slew misses); own clock report 49.1 ps at SS
     - +14.9
     - 0
     - +2.6
     - 0
     - 0
     - not read
     - not read
     - not read
   * - ``lanes4_tree_fix2``
     - the same and no buffer removal at global route, from the tree database of ``lanes4_tree_fix``, on 6 threads
     - GDS and Vt repair; ``--only clocks,slack,electrical`` pass; own clock report 49.1 ps at SS, none over
     - +15.8
     - 0
     - +2.9
     - 0
     - 0
     - not read
     - not read
     - not read
   * - ``lanes4_prerelease``
     - both tree changes and no buffer removal at global route, ``make signoff`` from a clean clone of ``8ab5bed``
     - GDS, ECO and views; SIGNOFF PASS for the routed database; the ECO ended at 9.54 ps against its 10 ps guard
     - +15.8 (+9.5 after the ECO)
     - 0
     - +2.9
     - 0
     - 0
     - 9,345
     - 58.6%
     - 55,652
   * - ``lanes4_release``
     - the ECO's guard without allowance for endpoints above it, ``make signoff`` from a clean clone of ``38b41a5``
     - GDS, ECO and views, SIGNOFF PASS for the routed database, the ECO's with ``--release`` after its views were committed
     - +15.8 (+10.3 after the ECO)
     - 0
     - +2.9
     - 0
     - 0
     - 9,345
     - 58.6%
     - 55,652
   * - ``lanes4_release_check``
     - release 1.0, ``make signoff`` with its defaults from a clean clone of ``3b3b7b7``
     - GDS, ECO and views, SIGNOFF PASS for the routed database and, with ``--release``, for the ECO's
     - +15.8 (+10.3 after the ECO)
     - 0
     - +2.9
     - 0
     - 0
     - 9,345
     - 58.6%
     - 55,652
   * - ``lanes4_integration``
     - release 1.1 stage on the database of ``lanes4_release_check``, with the release 1.1 constraints
     - GDS and views, every floor of the stage met; SIGNOFF PASS with ``--release``
     - +10.6
     - 0
     - +11.9
     - 0
     - 0
     - 9,352
     - 58.7%
     - 55,756
   * - ``lanes4_integration_check``
     - ``make signoff`` in a clean clone of ``7b08226`` brought to ``b56ed96`` while it ran, the end of the stage by hand
     - SIGNOFF PASS for the routed database, the ECO's and, with ``--release``, release 1.1's
     - +10.6
     - 0
     - +11.9
     - 0
     - 0
     - 9,352
     - 58.7%
     - 55,756
   * - ``lanes4_integration_release``
     - release 1.1, ``make signoff`` with its defaults from a clean clone of ``ebaa5c6``
     - GDS, ECO, stage and views, SIGNOFF PASS for the routed database and, with ``--release``, for the ECO's and release 1.1's
     - +10.6
     - 0
     - +11.9
     - 0
     - 0
     - 9,352
     - 58.7%
     - 55,756

   * - ``rev2_place_converter``
     - revision 2 (``d107b7a``), memory timing model, converter in the west bound
     - detailed placement
     - -104.8
     - -4.26
     - not judged
     - not run
     - not run
     - 8,963
     - 55.0%
     - 50,182
   * - ``rev2_place_open``
     - revision 2, no west bound
     - global placement
     - -56.1
     - -2.12
     - not judged
     - not run
     - not run
     - not read
     - not read
     - not read
   * - ``rev2_place``
     - revision 2, hazard tracker, issue unit and tile directory in a strip west of centre
     - detailed placement
     - +5.4
     - 0
     - not judged
     - not run
     - not run
     - 8,941
     - 55.3%
     - 49,879
   * - ``rev2_route``
     - the placement of ``rev2_place``, three routing attempts
     - global routing: an incremental route that did not end, DRT-0222, then 1,712 overflowing edges
     - -52.7 (global-route estimate, no repair at that stage)
     - not read
     - -34.2 (the same)
     - 1,712
     - not reached
     - not read
     - not read
     - not read
   * - ``rev2_dev``
     - revision 2, lane bounds at 72%, repairs before the global route
     - detailed routing and finishing (the Vt repair and the hold stage running)
     - -24.4 (extracted)
     - not read
     - -9.9 func, -38.5 shift (extracted)
     - 0
     - 0
     - not read
     - not read
     - not read

   * - ``rev2_release``
     - revision 2 with the STATUS read-path fix, hold of both modes after the tree, a two-pass hold stage with load splits
     - routed, Vt repair, two-pass hold stage and port-clock step; SIGNOFF PASS with 28 checks, own clock report fails on one tree pin
     - +5.4 (extracted)
     - 0
     - +11.9 (extracted, both modes)
     - 0
     - 0
     - 8,214
     - not read
     - 50,531 synthesized
   * - ``rev2_signoff``
     - ``rev2_release`` with the clock twin beside its leaf and endpoints above the hold floor kept
     - routed, Vt repair, two-pass hold stage and port-clock step; SIGNOFF PASS with 28 checks, own checks pass; ECO started, not finished
     - +7.9 (extracted)
     - 0
     - +11.9 (extracted, both modes)
     - 0
     - 0
     - 8,213
     - not read
     - 50,531 synthesized

Records
-------

- Bring-up of the floorplan and placement scripts: the grid's top straps and
  the supply pins of placement buffers.
- Eight lanes, synthesis to detailed placement (``lanes8_place``): size and
  the lane count.
- Four lanes and the adder map (``lanes4_adder_map``, ``lanes4_abc``).
- Four lanes, RVT synthesis (``lanes4_rvt``): worst paths and a trial setup
  repair.
- Four lanes, committed flow (``lanes4_ci``): ``make flow-ci`` and the
  databases it leaves.
- Four lanes, lookup ahead of the head register (``lanes4_lookup``): the
  hazard loop taken out of the hold cycle, placed setup met.
- Four lanes, clock trees and routing (``lanes4_routed``): scan chains, the
  macros' clock pins, the scan enable's buffer tree, routing and the GDS.
- Power grid and bump feed points: the cause of the M7.W.2 markers and the
  static drop of each grid with the bump model.
- Four lanes, new grid, from a clean checkout (``lanes4_grid``): the first
  ``make signoff`` from a clean clone, and the scan inputs' hold misses.
- Four lanes, clock-tree balancing, from clean checkouts (``lanes4_late``,
  ``lanes4_scan_margin``): the upsized tree, the late port registers and the
  scan inputs' hold margin.
- Four lanes, sign-off from a clean checkout (``lanes4_signoff``): the
  first routed database to pass every sign-off check.
- Placement by unit (``lanes4_units``): the units' centroids on the database
  of ``lanes4_signoff``.
- Static drop against the bump alignment: the drop of ``lanes4_signoff`` at
  eight bump alignments, and the M8 straps that bring the worst under 3%.
- Four lanes, clock-tree closure, development run (``lanes4_closure_dev``):
  the tree within 60 ps at every pin, and the two script faults it found.
- Four lanes, closure with the denser M8 (``lanes4_closure2``): timing, clocks
  and the static drop at the worst alignment, and the routing faults of the
  post-route hook.
- Four lanes, closure from a clean checkout (``lanes4_closure``): the closed
  routed database, its worst paths, the units' placement and the
  routed picture (``lanes4_closure/``).
- Four lanes, release trial (``lanes4_release_dev``): the lane-3 clock leaf
  that a larger driver made worse, and the setup and slew misses that the Vt
  repair of the routed database mends.
- Four lanes, routed block, leakage recovery and views (``lanes4_handoff``):
  the first hand-off, the Vt repair, the ECO's before and
  after, the routed picture (``lanes4_handoff/``), and the tree repair trial
  ``lanes4_tree_fix``.
- Four lanes, release (``lanes4_release``): the trials ``lanes4_tree_fix2``
  and ``lanes4_prerelease``, the database of the README's figures and of
  release 1.0, its worst paths, the ECO's before and after, the units'
  placement and the routed picture (``lanes4_release/``).
- Four lanes, release from a clean checkout (``lanes4_release_check``): the
  release commit rebuilt and signed off by ``make signoff`` with the release
  bars, the leakage analysis of the closed database, the views' checksums and
  DRC over further window samples.
- Four lanes, release 1.1 stage (``lanes4_integration``): ``scan_en`` timed in
  shift mode and derated macro checks, hold repaired to 10 ps at SS and FF in
  both modes, the data slew back under 302 ps, the setup that the new wires
  took given back, the router's DRT-1231 on an untouched net, and the table of
  every cell added and flavour changed (``lanes4_integration/edits.tsv``).
- Four lanes, release 1.1 from a clean checkout
  (``lanes4_integration_release``): the release commit rebuilt through the
  stage and signed off by one ``make signoff`` with the release bars, and the
  views' checksums.
- Post-route repair (``post_route_repair``): the incremental-route repair on
  the database of ``lanes4_closure``.
- Scan shift simulation: the 17 chains of the routed netlist and the broken
  inputs it failed on.
- Own checks: the bad input on which each of the project's own checks failed.
- Revision 2, placement with the memory model (``rev2_place``): the west
  bound judged in three placements, the macro paths and the utilization with
  spare cells, and the unit picture.
- Revision 2, routing attempts (``rev2_route``): the incremental global route
  that did not end, the clock buffer left without a load, and what the flow
  does now.
- Revision 2, release run (``rev2_release``): the hold of both modes after the
  clock tree, the slew at FF that only a load split mends, the clock leaf that
  failed sign-off's clocks check, the two-pass hold stage, and the figures by
  stage.
- Revision 2, clock twin beside its leaf (``rev2_signoff``): the clock
  twin's placement, the endpoint between the hold floor and the target, and
  the clock slew of the rebuilt database, and its unfinished ECO.
- Placement check cases: each check of the flow seen to fail on a bad input.
- Mutants and coverage: survivors and what became of them.

The placed layouts of ``lanes8_place``, ``lanes4_ci`` and ``lanes4_lookup`` are in
``placed.png`` in the folder of each run's name, drawn by
``flow/placed_picture.py`` (``make place-picture``) with cells in
green, the hold-buffer channels hatched in red, M9 straps in blue and pins in
yellow (M4, M6) and orange (M5, M7).
