Own checks
==========

``make signoff`` runs the Vt repair before ``signoff run``, which fails where
a miss remains, and four scripts of the project's own after it, for what the
sign-off command does not measure. Each was run once on a bad input and
failed. The passing figures of the final database are in the record
of that run.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - target
     - what it fails on
     - bad input and result
   * - ``make reset-xcheck``
     - any control output unknown after either reset at its minimum length,
       in a four-state Icarus simulation of the RTL from unknown registers
     - a copy of the RTL without the reset of ``se_ready``
       (``RESET_XCHECK_RTL``): ``XCHECK FAIL se_ready unknown at 16.048 ns,
       core_clk cycle 0 after its reset pin released``, exit 1
   * - ``make scan-shift``
     - any wrong bit out of any ``scan_out`` while a pattern is flushed
       through the 17 chains of the routed netlist, or a flop out of the
       order of the chain file
     - nine broken netlists and chain files, each failing with the chain
       named (``runs/scan_shift.rst``)
   * - ``make vt-report``
     - SLVT over 25% or RVT under 30% of the standard cells, a cell of no Vt
       flavour, or a missing leakage figure at SS or TT
     - the routed database of ``lanes4_routed`` with ``VT_SLVT_MAX=5``:
       ``FAIL: SLVT share 7.7% is over 5%``, FLW-0930, exit 2
   * - ``make clock-report``
     - a pin of either clock tree (buffers, inverters, gates and clock pins)
       over 60 ps of slew at SS, TT or FF, in the ``func`` or the ``shift``
       mode, read with the routed parasitics
     - the routed database of ``lanes4_routed``, whose root wire was driven by
       the port alone: 2 pins over at TT (69.0 ps at ``clkbuf_0_core_clk/A``)
       and 73 at SS (102.0 ps there, 64 to 74 ps at the roots of the gated
       lane trees), in both modes, FLW-0930, exit 2
   * - ``make repair``
     - a setup endpoint at SS below the 10 ps guard, or a pin over a slew or
       capacitance limit, left after the Vt repair of the routed database
     - the routed database of the trial ``lanes4_tree_fix``, with 55 data pins
       over the slew limit behind one ``BUFx10``:
       ``[ERROR FLW-0942] 55 setup endpoints or limit pins still miss after
       the vt repair``, exit 1

The Vt report also gives the core utilization and the leakage at SS and TT,
and the clock report gives the skew and the insertion delay at the registers
of each clock (``report_clock_skew`` and ``report_clock_latency``) at every
corner. Those figures have no limit of their own in the specification and
are recorded, not judged.

The reset simulation runs the RTL, not the netlist, and has no delays, so the
mid-cycle release of a reset is covered by the synchronizer structure that the
crossings check reads. The clock report reads the parasitics that the flow
wrote (``6_final.spef``), not the sign-off command's own extraction.
