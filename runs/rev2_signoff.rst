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

Not run
-------

The leakage-recovery ECO of this database, its sign-off with the release bars
(``signoff/banksia_rop_eco.toml``), its own checks, among them the clock
report on the ECO's database, and the hand-off views were not run. The
first pass's hold of -0.96 ps against ``rev2_release``'s +8.62 ps was not
traced to a path; the second pass stages what the first leaves.
