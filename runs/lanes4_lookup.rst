Four lanes, lookup ahead of the head register
=============================================

The committed flow on the RTL of the commit that takes the tile lookup and the
scoreboard compare out of the hazard cycle (``make flow-check``, then
``make place-report place-picture``), four lanes, 8 threads. It follows the run
"Four lanes, committed flow", whose worst path ran from the head record through
the tag compare (485 ps) and the hold (725 ps) into the input stage's credit count
at -99.0 ps.

Cause and fix
-------------

The hold depended on a 16-bit tag compare against four slots and a compare against
the in-flight entries, both made after the head register, and it fanned out to the
queue read enable, the read pointer, ``se_ready`` and the credit count. The RTL now
makes both compares on the record that is about to load into the head and registers
them with it, so the hold comes from flops. A change of a slot's tag or valid bit
holds the head for one cycle and the lookup is made again. The credit count takes
the queue read one cycle late, and the read pointer takes the read enable only as a
final select. Lane stage 2 now registers three carry-save rows and stage 3 adds the
last level before its carry-propagate add.

Results
-------

::

   outline: cells 6748.1 um2, macros 1591.7 um2, core 155.79 x 103.14 um (382 rows), die 157.95 x 105.30 um, utilization 51.9%
   scan swap: 5791 flops to SDFHx1, 4 other flops kept
   placed cells: 48010
   R    41795   87.1%
   L     2394    5.0%
   SL    3821    8.0%
   Design area 8654 um^2 54% utilization.
   corner WC: setup WNS 3.6 ps, hold WNS 13.3 ps
   corner BC: setup WNS 316.0 ps, hold WNS -2.2 ps
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - figure
     - before (``lanes4_ci``)
     - after
   * - setup WNS at SS, placed
     - -99.0 ps
     - +3.6 ps
   * - setup TNS at SS
     - -10.5 ns
     - 0
   * - placed cells
     - 48,706
     - 48,010
   * - design area, utilization
     - 8,645 um2, 55%
     - 8,654 um2, 54%
   * - SLVT share
     - 9.0%
     - 8.0%

The worst path is now the command drain: the queue's write pointer through the
empty compare, ``drained`` in ``u_command`` and the fast-clear enable into the
directory's clear bits, 869.8 ps against 873.4 ps required. It meets by 3.6 ps
with ideal clocks and placement parasitics, so it is the first candidate when the
clock tree and routing are added.

The CI part of the same run (synthesis, floorplan, global placement, both placement
checks, the floorplan check and ``signoff run --early`` on the globally placed
database) took 7:46; the early run passed lock, placement, sdc (21 items),
constrained (19) and exceptions (3).

Not checked
-----------

Hold is shown with ideal clocks only (-2.2 ps at FF) and is not judged before the
clock trees. No setup repair runs after placement. Scan chains are not stitched, and
nothing past detailed placement was run.
