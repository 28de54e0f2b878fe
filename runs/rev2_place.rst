Revision 2, placement with the memory model
===========================================

Three placements of the revision 2 RTL (commit ``d107b7a``, about 50,000 placed
cells with 570 spare cells) were judged at SS with the memory timing model, scan
flops, clock gates, 5% OCV and 28 ps of uncertainty, ideal clocks and
placement parasitics, before any clock tree. They differ only in the bound
west of centre. Each ran ``make place-report`` with 5 or 6 threads from the
same synthesized netlist, and ``flow/place_check.tcl`` and
``flow/report_place.tcl`` wrote the figures below
(``3_3_place_timing_func.rpt``, ``3_place_report_func.log``,
``3_place_macro_paths_func.rpt``).

.. image:: rev2_place_units.png
   :width: 100%

The picture is the placement that was kept, colored by unit, with the four
bounds drawn and the spare-cell groups as short magenta marks.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - bound west of centre
     - setup WNS after global placement (ps)
     - setup WNS after detailed placement (ps)
     - TNS (ns)
   * - ``rev2_place_converter``
     - hazard tracker, issue unit, tile directory and converter (but its east
       copy), x 32.45 to 58.54 um, y 31.32 to 73.98 um
     - -97.2
     - -104.8
     - -4.26
   * - ``rev2_place_open``
     - none
     - -56.1
     - not run
     - -2.12
   * - ``rev2_place``
     - hazard tracker, issue unit and tile directory, a strip x 32.45 to
       46.33 um, y 21.60 to 83.43 um against the queue channel
     - +8.3
     - +5.4
     - 0

All three keep the east copy of converter stage 2 at x 99.47 to 105.46 um and
lanes 2 and 3 east of the bank block (lane 2 south, lane 3 north, x 99.47 to
139.70 um, their cells' area at 60%). After the routing attempts the lane
bounds were narrowed to x 99.47 to 133.00 um (72%), so that the L2 engine has
room beside its pins (run record Revision 2, routing attempts). That
placement, ``rev2_dev``, read -108.9 ps after global placement, again on the
applied blend state's paths into the multipliers of lane 1, and +6.7 ps at SS
after the clock tree's repair.

With the converter in the west bound, the bound filled the middle of the band
between the queue macros and the banks. Lanes 0 and 1 were split round it:
part of lane 0 went to the west edge and part to the east edge beyond the L2
engine, and lane 1 ran along the whole north edge. The worst paths ran from
the applied blend state in the command control to the multipliers of lanes 1
and 3:

::

  u_command/applied_blend[21]$_SDFFE_PN0P_/QN -> gen_lane[1].u_lane/multiply_rows[178]$_DFF_P_/D
  -104.8 slack (VIOLATED)

Without a west bound the tile directory and the issue unit moved east of the
banks again, as in release 1.1, and the worst slack was -56.1 ps. The strip
against the queue channel holds only the units that the hazard compare and
the tile lookup need, at 63.2% of its area, and leaves the rest of the band to
lanes 0 and 1, which then lie west of the banks and along the south and north
strips. Its worst path after detailed placement has +5.4 ps. That is within
the 47 ps (5% of the period) allowed at placement, so the flow went on from
this database.

Macro paths
-----------

Every path launched from or captured at a register-file macro was read from
``3_place_macro_paths_func.rpt`` of ``rev2_place``. The worst by pin group,
in ps of setup slack at SS:

.. list-table::
   :header-rows: 1

   * - pins
     - queue macros
     - tile banks
   * - read data
     - 462.9 (into the prefetch register)
     - 314.3 (into the eviction buffer)
   * - read address
     - 611.0
     - 329.1
   * - write address
     - 615.1
     - 248.4
   * - write data
     - 641.2
     - 223.9
   * - write mask
     - constant
     - 179.6
   * - enables
     - 167.9
     - 179.8

No macro path has less than 94 ps of setup slack, the figure under which every
macro path is to be listed. The bank reads into the bank read register are not the worst read
paths of any bank, so the read-modify-write risk of release 1.1 (40.1 ps
before the model, -64.7 ps with it on release 1.1's database) is gone at
placement.

Utilization
-----------

The floorplan check (``scripts/check_floorplan.tcl``) passed on the kept
database: synthesized utilization 52.7% against 52 +/- 1%, placed 55.3%, and
55.6% with the 570 spare cells (51.5 um2, 1.09% of the cells, 57 groups, every
free point within 16.5 um of a group).

A discarded run
---------------

An earlier placement read a synthesized netlist with 24,656 SLVT cells. The RTL
had changed during that run, and the flow's placement step rebuilt the netlist
with its own list of excluded cells, which allows LVT and SLVT, in place of
the synthesis list, which does not. The run was deleted and the flow restarted
from synthesis. A clean build runs synthesis first and is not affected.

Not checked
-----------

Shift-mode setup at placement reads the unbuffered ``scan_en`` net to every
scan flop and is not a figure of the design. Hold is judged after the clock
trees.
