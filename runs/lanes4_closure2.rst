Four lanes, closure with the denser M8, routing faults from the post-route hook
================================================================================

``make signoff`` in a clean clone of commit ``ada6312``, continued from the
clock-tree stage at commit ``1242581`` in the same checkout, whose changes
touched no earlier stage (the port-register moves stay under their own clock
gate, and the post-route stage reports only). It is the first run with M8
straps at 5.4 um and the sign-off sources at each rail's worst bump alignment.

Sign-off passed on timing, clocks, power, static drop, equivalence and the
gate-level benches, and failed on routing, DRC, LVS, faults and record::

   SIGNOFF FAIL banksia_rop (not signed off): 24 passed; failed: routing, drc, lvs, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``lanes4_closure_dev``
     - this run
   * - setup WNS at SS
     - +5.5 ps
     - +13.6 ps
   * - hold WNS at SS, TT, FF
     - +32.7, +16.3, +1.9 ps
     - +31.6, +17.0, +6.0 ps
   * - worst port register against the mean, SS
     - 36.4 ps
     - 30.9 ps (limit 47.2 ps)
   * - worst clock-pin slew, sign-off
     - 38.4 ps
     - 47.5 ps
   * - static drop at the worst alignment
     - not run
     - 2.75% VDD, 2.36% VSS
   * - power, workload
     - not run
     - 75.5 mW
   * - placed cells, utilization
     - 55,964, 58.8%
     - 55,821, 58.7%

The detailed router ended with no violation, but sign-off found 13,951
minimum-area faults on M2, corner-spacing faults on M2 to M5, and 12 wires of
the database missing from the GDS::

   fail rules/Min_Area/M2: 13951 in build/signoff/full/routing/violations.txt
   fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS

``lanes4_closure_dev`` showed the same faults, which had been put down to its
in-session re-route. This run made no re-route. What both runs shared, and no
earlier run had, is the extraction inside the detailed-route session before
the database was written. The hook is removed, and its extraction and report
are left to sign-off, which extracts the block on its own.

The faults check could not run because the patches' first lines no longer
said that each is a deliberate test bug, which the check requires. The line is
restored. The own checks after sign-off did not complete, because the build
was removed for the next run while they ran.
