Revision 2, release run (``rev2_release``)
==========================================

The run started as ``make signoff`` with 8 threads in a clean clone of commit
``af9cfcc`` (the RTL with the STATUS read-path fix) on a new machine with an
empty build folder. It was not one uninterrupted make. Three faults of the
flow stopped or spoiled it, and each fix was committed, pulled into the clone
and the run continued in place from the stage that changed:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - commit
     - change
     - continued from
   * - ``646ea92``, ``a22c259``
     - hold of both modes repaired after the clock tree, before routing
       (``flow/cts_hold.tcl``), first at a 25 ps margin, then at the flow's
       15 ps
     - the clock-tree database, kept as ``4_cts_tree.odb``
   * - ``479d08f``
     - load split of nets above the slew ceiling in the hold stage, and the
       Vt repair no longer fails on such pins
     - the routed and extracted database (``6_final``)
   * - ``9acf948``
     - the Vt repair's stage check reports only
     - the Vt-repaired database, by hand: ``make stage-check-repair``,
       ``make post-route``, then ``make -k -j2 signoff-frozen eco-signoff``
   * - ``da1a4d4``
     - the hold stage also splits clock-tree nets above 57 ps of slew
     - the Vt-repaired database, by hand: ``make post-route``
   * - ``9f1445f``
     - the hold stage in two passes
     - the first pass's database, by hand: ``make hold-pass`` and
       ``make hold-gds``
   * - ``2bc7639``, ``bb063b5``
     - clock-tree nets split in the first pass only
     - the first pass's database, by hand: ``make hold-pass``,
       ``make hold-gds``, then ``make -k -j2 signoff-frozen eco-signoff``
   * - ``f288a0e``
     - faster flavour for the leaf buffers of late port registers
     - the second pass's database, by hand: ``make port-clock``,
       ``make hold-gds``, then ``make -k -j2 signoff-frozen eco-signoff``

The RTL, constraints, floorplan, placement and clock-tree scripts are those of
``af9cfcc`` throughout. Later commits of the clone changed only the directed
bench, its sign-off entries and documents, which the flow does not read.

Hold in both modes before routing
---------------------------------

The flow's own repairs after the clock tree and at global routing time the
functional mode alone. On this run's clock-tree database the shift mode read
-84.5 ps of hold at SS on the placement estimate, against +7.5 ps at FF in the
functional mode (``4_cts_hold.log``):

::

  clock tree hold: hold func_SS 26.83 func_FF 7.50 shift_SS -84.46 shift_FF -54.80

Of the 182 endpoints below 15 ps, 55 missed in the shift mode alone, all of
them from the ``scan_en`` port to scan enables behind gated trees (46 in lane
0, 6 in the crossing, 3 in the register file). The input delay of ``scan_en``
counts from a register near the mean clock arrival, 346 ps at SS, while lane
0's multiplier registers sit behind a clock gate at 442 ps.

The new stage loads both modes at SS and FF on the placement estimate and runs
``repair_timing -hold`` under a 10 ps setup guard. With a 25 ps margin it
added 4,965 BUFx2 cells, nearly all for functional endpoints between 7.5 and
25 ps, legalization raised the wire length by 10%, and the global route that
followed stopped:

::

  Total          2231128        600049           26.89%            13 /  9 / 572
  [ERROR GRT-0116] Global routing finished with congestion.

With the flow's 15 ps margin the stage added 134 buffers and left 15.0 ps at
FF and 29.1 ps at SS in both modes, and global routing ended with no overflow.

Slew at FF after routing
------------------------

The routed database read -11.6 ps of setup at SS and -0.15 ps of hold at FF,
and 32 multiplier inputs in lane 2 above 95% of the slew limit at FF, the
worst at 103.8% (``6_final_limits.rpt``):

::

  FF     max_slew          332.01  320.00                    103.8%  gen_lane[2].u_lane/gen_multiply[0].u_product_sum/_210_/A (func)

All 32 lie on one net of 76 loads driven by a BUFx24 that the placement's
repair had built. Global routing's estimate had put the same pin at 253.0 ps
(79.1%), so no repair before routing saw it. The Vt repair reached +10.2 ps
of setup at SS with 8 swaps, but a flavour change does not mend that load, and
it stopped the make (FLW-0942). The hold stage now gives such a net a twin of
its driver on the same inputs, which takes the far half of the loads. Here it
moved 38 of the 76 loads.

Hold stage in one pass
----------------------

The plan found 153 endpoints below 13 ps at FF, in both modes alike (66 in the
tile buffer, 32 in lane 2, 15 in the L2 engine), the worst at -0.15 ps. The
stage staged 154 endpoints in three rounds, added 160 cells and rerouted 316
nets. The incremental route ended with no violation after 23 minutes and met
no DRT-1231, so nothing was rerouted from the start:

::

  hold insert: 154 endpoints or ports staged, ... hold func_SS 27.84 func_FF 13.02 ...
  hold insert: 316 nets rerouted, 160 cells added
  hold insert: 0 routing violations in hold_drc.rpt

After its extraction the stage check read (``hold_limits.rpt``):

::

  SS     max_slew          294.89  320.00                     92.2%  u_tile_buffer/_1756_/Y (func)
  FF     max_slew          264.72  320.00                     82.7%  gen_lane[2].u_lane/gen_multiply[2].u_product_sum/u_level1/_340_/C (func)
  scene           setup       hold
  func_SS          7.84      27.61
  func_FF        222.30      11.06
  shift_SS      5636.87      27.61
  shift_FF      6705.69      11.06

Clock slew and port skew of the first routed sign-off
-----------------------------------------------------

Sign-off of that database (``signoff run --record``) passed 27 checks and
failed ``clocks``:

::

  fail port_skew/func/SS/core_clk: 0.053303 ns (at most 0.04715), u_l2_engine/l2_evict_data[27]$_DFF_P_/CLK at 0.4162, mean 0.3629; 24 of 737 port registers over
  fail slew/func/TT: 61.435 ps (at most 60), u_l2_engine/l2_evict_data[27]$_DFF_P_/CLK; 4 of 6096 pins over

The project's clock report read seven pins over 60 ps at TT in the functional
mode. All lie on one leaf of the L2 engine's eviction clock, a BUFx8 that
drives 35 eviction data registers spread over 21 by 16 um. The eviction
registers' median arrival is 391.6 ps at SS, 28.7 ps after the port
registers' mean, and this leaf adds up to 25 ps more. In a timing session a
faster flavour of the leaf buffer gave 56.8 ps (LVT) and 54.3 ps (SLVT) at TT,
but the same pins read about 78 ps at SS, so no flavour brings the tree within
its limit at SS. The hold stage now splits such a net like a data net, with
the twin of the leaf buffer on the leaf's input net, so the registers keep
their number of stages. On the routed database it selected the leaf and two
BUFx24 nets of four loads each (one in lane 0's combine clock, one a split
buffer of the clock-tree stage).

The first pass split the eviction leaf, a BUFx24 net of lane 0's combine
clock and a split buffer of the clock-tree stage, staged 160 endpoints and
rerouted 344 nets with no violation. Its extraction read 8.62 ps of hold at FF
in both modes, under the 10 ps floor, because its delay stages had been planned
on clock arrivals before the twins were routed. A second pass on that database
found 22 endpoints below 13 ps, but it also split a BUFx24 net of lane 0's
multiplier clock, whose slew the first pass's splits had raised, and its
extraction read 3.11 ps. Clock-tree nets are now split in the first pass only,
and the second pass was run again from the first pass's database.

The second pass, run again from the first pass's database without clock
splits, staged 22 endpoints, added 23 cells and rerouted 45 nets with no
violation, and its check read +5.40 ps of setup at SS and +12.30 ps of hold at
FF in both modes. Sign-off of that database passed every check but
``clocks``, which failed on the port-register skew alone:

::

  fail port_skew/func/SS/core_clk: 0.048034 ns (at most 0.04715), u_l2_engine/l2_evict_beat[2]$_SDFFE_PN0P_/CLK at 0.4113, mean 0.3633; 4 of 737 port registers over

The eviction data registers, 53.3 ps late before, were no longer over, and no
tree pin was over 60 ps. A step after the hold stage (``make port-clock``) now
finds port registers later than 95% of the window with the sign-off
installation's arrival measure and moves their leaf buffer to a faster
flavour. On this database it moved ``clkbuf_leaf_127_core_clk_regs`` from
BUFx8 RVT to LVT, left no late leaf, kept setup at +5.40 ps and read 11.89 ps
of hold at FF.

Sign-off
--------

Sign-off of the database after the port-clock step, in the clone at
``f288a0e`` (``signoff run signoff/banksia_rop.toml --record``), passed:

::

  PASS  clocks       16 of 16 items passed, 442 s
  PASS  faults       8 of 8 items passed, 214 s
  figures: ... synth_cells=50531 ... cell_area_um2=8213.7 wire_length_um=3.1187e+05 power_mw=76.96 period_ns=0.943 setup_slack_ns=0.005395 hold_slack_ns=0.011886 ...
  SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``. The project's own checks that
``make signoff-frozen`` runs after it gave:

::

  floorplan check of .../3_place.odb passed
  RESET XCHECK PASS
  SCAN SHIFT PASS: 17 chains, 6092 flops in the order of the chain file at 32 edges
  Vt report of .../build/post_route/6_final.odb passed
  clock slew at TT in func: 8739 pins, worst 73.0 ps at clkbuf_split_post_2/A, 1 over 60 ps
  clock slew at SS in func: 8739 pins, worst 77.3 ps at clkbuf_split_post_2/A, 1 over 60 ps

``clkbuf_split_post_2`` is the BUFx24 twin that the first pass added for
``clknet_split_cts_3``. It sits at the centre of the two loads it took, so its
input hangs on a long wire from the driver's net, and the report, which reads
every pin of the tree, fails there. Sign-off's ``clocks`` check reads the
registers' clock pins and passes. A clock twin belongs beside the buffer that
it copies; that change and a new hold stage were not run. The leakage-recovery
ECO and its sign-off were started on this database and had not finished when
this record was written.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, func (ps)
     - hold at FF, both modes (ps)
     - worst data slew share
     - report
   * - clock tree, flow's repair
     - +4.84
     - +7.50 func, -54.80 shift (-84.46 at SS)
     - 82.5% (SS)
     - ``4_cts_limits.rpt`` of the first try
   * - clock-tree hold stage
     - +4.84
     - +15.00
     - not read
     - ``4_cts_hold.log``
   * - global route, estimate
     - -9.71
     - +1.83
     - 100.7% (SS, one pin)
     - ``5_1_grt_limits.rpt``
   * - routed, extracted
     - -11.59
     - -0.15
     - 103.8% (FF, 32 pins)
     - ``6_final_limits.rpt``
   * - Vt repair, 8 swaps
     - +10.20
     - -0.15
     - 103.3% (FF, 32 pins)
     - ``vt_repair_limits.rpt``
   * - hold stage in one pass, without clock splits
     - +7.84
     - +11.06
     - 92.2% (SS)
     - ``hold_limits.rpt`` of that pass
   * - hold stage, first pass
     - +7.91
     - +8.62
     - 92.2% (SS)
     - ``post_route_first/reports/hold_limits.rpt``
   * - hold stage, second pass
     - +5.40
     - +12.30
     - 92.2% (SS)
     - ``post_route/reports/hold_limits.rpt``
   * - port clock step
     - +5.40
     - +11.89
     - not read
     - ``port_clock.log``

Not checked
-----------

Why the routed slew of the lane-2 net came out 31% above global routing's
estimate was not found. Whether the clock-tree hold stage at 15 ps leaves the
route with fewer post-route misses than ``rev2_dev`` is not a like-for-like
comparison, since the placement differs.
