Revision 2, clock twin beside its leaf (``rev2_signoff``)
=========================================================

The run is ``make signoff`` with 8 threads in a clean clone of commit
``ad3b531`` on a new machine with an empty build folder.
It differs from ``rev2_release`` in where the hold stage's first pass places a
clock twin. Its second hold pass stopped in its plan, and the run was
continued in place from the first pass's database after the fix below
(``786ac17``), by hand: ``make hold-pass`` with the first pass's database as
its start and no clock splits, ``make port-clock`` and ``make hold-gds``,
then ``make signoff-frozen``. The fix changes nothing in a pass that did not
stop, so the first pass stands as the new commit would build it.

Cause and fix
-------------

The first pass of the hold stage splits a clock-tree net whose loads read more
than 57 ps. The twin is a copy of the leaf buffer on the leaf's input net and
takes the far half of the loads. In ``rev2_release`` the twin
``clkbuf_split_post_2`` (``BUFx24``, split of ``clknet_split_cts_3``) was
placed at the centre of the two loads it took, so the net feeding the leaf and
its twin gained a long wire, and the project's clock report read at that pin:

::

  clock slew at TT in func: 8739 pins, worst 73.0 ps at clkbuf_split_post_2/A, 1 over 60 ps
  clock slew at SS in func: 8739 pins, worst 77.3 ps at clkbuf_split_post_2/A, 1 over 60 ps

A clock twin now starts at the leaf's own location, and the legalizer, which
moves only new cells, gives it the nearest free site. The feeding net gains
one input pin and almost no wire. Data twins still go to their loads' centre.

Repeatability
-------------

The flow through the Vt repair repeated ``rev2_release``. The figures of every
stage report up to ``vt_repair_limits.rpt`` are equal to that run's (setup
+10.20 ps at SS after the Vt repair, hold -0.15 ps at FF, worst data slew
103.3% at FF), and the first pass split the same four nets:

::

  hold insert: gen_lane\[2\].u_lane/gen_multiply\[0\].u_product_sum/net6855 split, 38 of 76 loads on split_1 (BUFx24_ASAP7_75t_SL)
  hold insert: clknet_split_cts_3 split, 2 of 4 loads on clkbuf_split_post_2 (BUFx24_ASAP7_75t_R)
  hold insert: clknet_2_2_0_gen_lane\[0\].u_lane\/combine_clk split, 2 of 4 loads on clkbuf_split_post_3 (BUFx24_ASAP7_75t_R)
  hold insert: clknet_leaf_3_u_l2_engine\/evict_port_clk split, 18 of 35 loads on clkbuf_split_post_4 (BUFx8_ASAP7_75t_R)

The first pass's incremental route of 344 nets took 64 minutes and ended with
no violation (23 minutes for 316 nets in ``rev2_release``'s one-pass hold
stage).

Clock slew after the first pass
-------------------------------

``make clock-report`` on the first pass's database and SPEF
(``build/post_route_first``), run beside the flow:

::

  clock slew at TT in func: 8739 pins, worst 52.3 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps
  clock slew at SS in func: 8739 pins, worst 55.1 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps
  clock slew at FF in func: 8739 pins, worst 52.4 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps

The shift mode read the same three figures.

Second pass: an endpoint between the floor and the target
---------------------------------------------------------

The second pass's plan stopped on one register endpoint (``hold_plan.log``):

::

  hold plan: 16 endpoints below 13 ps, by mode: func+shift 16
    no room: gen_lane[0].u_lane/combine_result[52]$_DFF_P_/D: hold 12.28 ps (func+shift) needs 1 stages, setup in func 33.11 ps
  [ERROR FLW-0971] 1 hold endpoints have no setup room for a delay stage in some mode

The endpoint meets the 10 ps floor and misses only the stage's 13 ps target,
whose 3 ps cover the unextracted nets of new stages. One stage costs up to
25 ps at SS, which would leave 8.1 ps of setup against the 10 ps guard. The
plan and the insertion rounds now keep such an endpoint without a stage and
list it, and the check after extraction still fails any endpoint below the
floor. The continued plan read:

::

  hold plan: 16 endpoints below 13 ps, by mode: func+shift 16
    kept above the floor: gen_lane[0].u_lane/combine_result[52]$_DFF_P_/D: hold 12.28 ps (func+shift) needs 1 stages, setup in func 33.11 ps

The second pass then staged 15 endpoints in two rounds, 17 cells and 32
rerouted nets. Its incremental route took 63 minutes and ended with no
violation. The port-clock step swapped one leaf buffer
(``clkbuf_leaf_127_core_clk_regs``, ``BUFx8`` from R to L, port registers
48.2 ps after the mean before it).

Sign-off and own checks
-----------------------

Sign-off of the database after the port-clock step, in the clone at
``786ac17`` (``signoff run signoff/banksia_rop.toml --record``):

::

  PASS  clocks       16 of 16 items passed, 974 s
  PASS  electrical   13 of 13 items passed, 214 s
  PASS  faults       8 of 8 items passed, 403 s
  figures: ... synth_cells=50531 ... cell_area_um2=8213.2 wire_length_um=3.118e+05 power_mw=76.957 period_ns=0.943 setup_slack_ns=0.007862 hold_slack_ns=0.011934 ...
  SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``. The project's own checks on the same
database:

::

  floorplan check of .../3_place.odb passed
  clock slew at TT in func: 8739 pins, worst 52.3 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps
  clock slew at SS in func: 8739 pins, worst 55.1 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps
  clock slew at FF in func: 8739 pins, worst 52.4 ps at u_input_queue/prefetch_record\[31\]$_DFF_P_/CLK, 0 over 60 ps
  Vt report of .../build/post_route/6_final.odb passed
  SCAN SHIFT PASS: 17 chains, 6092 flops in the order of the chain file at 32 edges
  RESET XCHECK PASS

The shift mode's clock report read the same three figures.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, func (ps)
     - hold at FF, both modes (ps)
     - worst data slew share
     - report
   * - Vt repair (equal to ``rev2_release``)
     - +10.20
     - -0.15
     - 103.3% (FF)
     - ``vt_repair_limits.rpt``
   * - hold stage, first pass
     - +7.84
     - -0.96 (the first pass only reports)
     - 92.2% (SS)
     - ``post_route_first/reports/hold_limits.rpt``
   * - hold stage, second pass
     - +7.86
     - +12.30
     - 92.2% (SS)
     - ``post_route/reports/hold_limits.rpt``
   * - port-clock step
     - +7.86
     - +11.93
     - not read
     - ``port_clock.log``

Leakage-recovery ECO
--------------------

``make eco`` with 8 threads on this database, in the clone at ``1c694c4``,
whose ECO scripts are release 1.1's, started at 04:47. Its first swap pass
ended after 51 minutes of swaps (``vt_swap.log``):

::

  low-Vt cells that may change flavour: 8676; left as they are: clock_tree 161 dont_touch 0 no_twin 0
  SL to L: 4133 cells swapped, 453 kept their flavour

At 09:14 the second pass had swapped 5,190 cells from LVT to RVT in 62
batches, and its candidates were down to 60 ps of slack. Of the 89 batch
misses so far, 66 were endpoints of the west-to-east risk group near its
25 ps share (for example
``gen_lane[3].u_lane/select_source_factor[3]$_DFF_P_/D`` at 24.94 ps) with no
swapped cell on the worst path, so each such batch was undone whole and
halved down to single cells. Each timing check takes 80 to 300 s, against 83
minutes for a whole ECO in ``eco_lanes4_signoff``. The ECO had not finished
when this record was written, so its check, its GDS, its sign-off and the
clock report on its database were not run.

Clock loads under the ECO
-------------------------

The ECO changes no clock-tree cell and no wire. It swaps only from SLVT to
LVT and from LVT to RVT, and in the kit's Liberty every clock pin of the
design's flop, latch and clock-gate masters has less capacitance at RVT than
at LVT, and at LVT than at SLVT, at SS, TT and FF (``SDFHx1`` at SS: 0.448,
0.462 and 0.476 fF). Of the tree's sequential sinks in this database, 6,078
scan flops, 37 clock gates and 4 flops are RVT and 14 scan flops are SLVT.
The swaps therefore cannot add load to a tree net, and the routed figures
above are expected to bound the ECO's database. This is an expectation from
the libraries, not a measurement of the final layout.

Not run
-------

The ECO's sign-off with the release bars (``signoff/banksia_rop_eco.toml``),
its own checks, among them the clock report on the ECO's database, and the
hand-off views were not run, because the ECO had not finished. The
first pass's hold of -0.96 ps against ``rev2_release``'s +8.62 ps was not
traced to a path; the second pass stages what the first leaves.
