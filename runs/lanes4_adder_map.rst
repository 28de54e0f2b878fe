Four lanes and the adder map
============================

Two runs at four lanes, both through detailed placement with ``make place``,
differed only in the platform's adder map. They decided to drop it.

With the adder map, every extracted full and half adder is mapped to
``FAx1`` or ``HAxp5``. The lanes' carry-save trees and the ripple adders of
the combine stage then run through chains of these cells at about 105 ps a
level, and the worst path after placement was the combine stage of lane 1::

   gen_lane[1].u_lane/multiply_sum_row[1]$_DFF_P_/QN (SDFHx1)     79.3
   gen_lane[1].u_lane/_2691_/CON (HAxp5)                         125.0
   ... eleven HAxp5 and FAx1 stages with their AND3 and NOR2 ...
   gen_lane[1].u_lane/_1659_/Y (XOR2x2)                         1032.5
   gen_lane[1].u_lane/combine_result[15]$_SDFF_PP0_/D           -230.3 slack

``HAxp5`` is also one of the ``xp`` cells that the platform bars, which the
adder map instantiates past the bar. Without the map, ABC maps the same logic
to ordinary gates, and the run met the clock at placement.

.. list-table::
   :header-rows: 1

   * - after placement, SS
     - adder map
     - no adder map
   * - setup WNS
     - -230.3 ps
     - +8.7 ps
   * - setup TNS
     - -65.0 ns
     - 0
   * - hold WNS, FF, ideal clocks
     - -2.3 ps
     - -2.1 ps
   * - synthesized cells, cell area
     - 48,938, 5,759 um2
     - 48,672, 6,638 um2
   * - placed cells, design area
     - 48,054, 7,745 um2 (55%)
     - 46,580, 8,495 um2 (54%)
   * - core
     - 146.07 x 96.66 um
     - 154.60 x 102.33 um
   * - RVT, LVT, SLVT
     - 66.7%, 8.9%, 24.4%
     - 45.1%, 6.6%, 48.3%
   * - run time, 8 threads
     - 8:38
     - 10:39

Without the map the worst path moved to the tile lookup: from the head
register's tile address (``u_input_queue/head_record[98]``) through the
directory's tag compare, the command control and a 32-way fan-out into the
per-word clear bits (``u_directory/clear_bits[103]``, +8.7 ps).

ABC mapped almost half the cells to SLVT in this run, which the Vt targets
cannot carry. The record of the RVT synthesis follows from that.
