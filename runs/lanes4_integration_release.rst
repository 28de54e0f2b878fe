Four lanes, release 1.1 from a clean checkout (``lanes4_integration_release``)
==============================================================================

``make signoff`` with its defaults in a clean clone of commit ``ebaa5c6``,
with an empty home folder and 8 threads for the flow, the ECO and the release
1.1 stage. Nothing in the clone was changed or run by hand while it ran. The
one make rebuilt the block from synthesis, signed off the routed database,
applied the leakage-recovery ECO and signed it off with the release bars, ran
the release 1.1 stage, wrote and checked the hand-off views, signed off the
release 1.1 configuration with the release bars and ran the own checks of
each database. It took 2 hours 26 minutes and ended with exit status 0.

Results
-------

The three configurations passed::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS banksia_rop_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       11 of 11 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS banksia_rop_integration: 30 passed; not applicable: lock, antenna, levels, faults

``lock`` has no lock to compare in a clone. The same build was then signed
off from the project's own checkout, where the lock is compared, with its own
output folder (``signoff run signoff/banksia_rop_integration.toml --release
--out build/signoff/integration_lock``)::

   PASS  lock         1 of 1 items passed, 0 s
   SIGNOFF PASS banksia_rop_integration: 31 passed; not applicable: antenna, levels, faults

The routed database's run wrote its record, which left ``runs/signoff.csv`` of
the clone unchanged.

Every own check passed. On the routed database: the floorplan check, reset
simulation, scan shift through the 17 chains (5,791 flops), the Vt report and
the clock report at TT, SS and FF in both modes. On the ECO's database: the
same checks and the leakage report (0.8973 mW at SS and 0.7848 mW at TT,
targets 0.97 and 0.80 mW). On the release 1.1 database
(``make integration-checks``): reset simulation, scan shift through the 17
chains, the Vt report, the leakage report (0.8997 mW at SS, 0.7852 mW at TT)
and the clock report (worst 49.1 ps at SS, 37.9 ps at TT, 33.8 ps at FF, no pin
over 60 ps). ``make view-check`` passed for the four models (worst difference
0.0001 ps over 3,190 block figures in func and 3,198 in shift) and for the
hand-off SDC of both modes (worst 1.08 ps at SS and 0.75 ps at FF, tolerance
2 ps).

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Ended at (minutes from start)
   * - Flow to the routed database
     - 51
   * - Vt repair of the routed database
     - 53
   * - Routed database's sign-off, beside the ECO
     - 61
   * - Leakage-recovery ECO
     - 92
   * - ECO's sign-off, beside the stage
     - 101
   * - Release 1.1 stage to its database and GDS
     - 119
   * - Views and their check
     - 134
   * - Release 1.1 sign-off
     - 141
   * - Own checks of the release 1.1 database
     - 146

The stage's repair step routed in one attempt. The router found no pin
without an access point, so the make target did not run the step again, and
it went from 517 violations after its first pass to 284, 283 and 0. The
recovery step took the same three rounds as in ``lanes4_integration``
(setup WNS at SS 10.00, 10.57 and 10.57 ps).

Against the earlier runs
------------------------

The release 1.0 part repeated ``lanes4_release_check``: the ECO's netlist and
DEF are equal byte for byte. The stage repeated ``lanes4_integration``: the
netlist, DEF, the constraints file of the stage's database, the scan chain
file and the stage's plan, placement and check tables are equal byte for
byte, and so are the four Liberty models, the LEF and both hand-off SDC files, which also equal those
committed in ``views/``. The SPEF differs only in its date line. The edit
table differs only in the labels of the recovery lines' reasons, which were
renamed after that run, and ``lanes4_integration/edits.tsv`` is now this
run's table. The database and GDS files have other checksums, and were
compared through the netlist and DEF only.

.. list-table::
   :header-rows: 1

   * - View (``build/views/``)
     - SHA-256
   * - ``banksia_rop.odb``
     - ``7f90503e9de51c1f…``
   * - ``banksia_rop.gds``
     - ``599b749a132636f5…``
   * - ``banksia_rop.v``
     - ``db6608a90effa8a4…``
   * - ``banksia_rop.spef``
     - ``84a1a6637c5ad933…``
   * - ``banksia_rop.lef``
     - ``3a4dc0d3ac3b633f…``

The release 1.1 sign-off's 105 figures equal those of ``lanes4_integration``
apart from the bench simulation's run time (before-and-after table in
runs/lanes4_integration.rst): setup WNS at SS +10.57 ps in func and
+5,730.5 ps in shift, hold WNS at SS, TT and FF +36.18, +23.14 and +11.88 ps in
both modes, 104 cells added and 40 resized, 55,756 placed cells, leakage at TT
with the workload's activity 0.7879 mW, static drop 2.75%.

Not run or not done
-------------------

- DRC beyond the default draw of 36 windows was not run on this build. The
  GDS's drawn layers come from the same DEF as in ``lanes4_integration``,
  whose 26 draws are recorded there.
- The database and GDS were not compared byte for byte.
