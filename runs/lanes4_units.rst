Four lanes, placement by unit
=============================

The routed database of run ``lanes4_signoff`` (``make signoff`` from a clean
clone of commit ``c49c965``) and its placed database (``3_place.odb``) were
read by ``flow/unit_picture.tcl``, which sorts every standard cell into a unit
of the design, writes a table of each unit's cell count, area, centroid and
middle 80% (the 10th to 90th percentile of the cell centres in x and in y) and
draws the placement colored by unit. The flow itself was not rerun.

.. image:: lanes4_units.png
   :width: 100%

Cells by unit
-------------

Synthesis keeps the module path in each flat instance name, so a cell belongs
to the unit named by the first level of its path (``gen_lane[2].u_lane`` is
lane 2, ``u_tile_buffer`` the bank wrappers and their logic). Clock buffers
and the tree's dummy loads (``clkbuf``, ``clkload``, ``delaybuf``) form the
clock tree, and the scan port buffers join reset and test. The 6,779 cells
without a path are the hold, slew, wire and port buffers and clones that
repair added and 257 gates of the top level (the lanes' half-word select).
Each of them takes the most common unit among the cells it drives, and an
output port buffer takes the unit of its driver. In ``6_final.odb`` none is
left over. In ``3_place.odb`` the 17 tie cells of ``scan_out``, which drive
ports only and have no driver before the chains are stitched, are listed as
repair. Taps and fillers are left out. Of the cells without a path, 4,529 are
hold buffers, 2,637 of them on the L2 engine's inputs and 541 on the input
stage's.

Units of ``6_final.odb`` (``lanes4_signoff``), 55,299 cells, coordinates in um
from the die's lower left corner (die 157.95 x 105.30 um):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - x
     - y
     - x, middle 80%
     - y, middle 80%
   * - input stage
     - 1,103
     - 113
     - 4.7
     - 45.0
     - 1.6 to 9.0
     - 29.0 to 64.9
   * - input queue
     - 621
     - 75
     - 18.4
     - 49.8
     - 7.6 to 32.8
     - 29.6 to 72.2
   * - hazard tracker
     - 575
     - 97
     - 39.6
     - 52.8
     - 33.3 to 46.5
     - 49.8 to 55.8
   * - issue
     - 688
     - 83
     - 100.0
     - 66.5
     - 49.8 to 123.0
     - 53.3 to 86.3
   * - converter
     - 1,333
     - 166
     - 19.5
     - 38.6
     - 3.7 to 44.4
     - 21.7 to 48.2
   * - tile directory
     - 2,285
     - 315
     - 108.8
     - 64.7
     - 100.0 to 122.2
     - 50.4 to 85.7
   * - lane 0
     - 8,386
     - 1,186
     - 47.2
     - 18.1
     - 20.7 to 77.5
     - 3.6 to 39.3
   * - lane 1
     - 8,364
     - 1,186
     - 40.7
     - 81.1
     - 20.4 to 56.6
     - 60.3 to 98.1
   * - lane 2
     - 8,473
     - 1,192
     - 116.7
     - 24.9
     - 100.1 to 134.3
     - 8.0 to 42.3
   * - lane 3
     - 8,524
     - 1,199
     - 118.4
     - 82.6
     - 75.5 to 145.8
     - 66.0 to 98.4
   * - write-back
     - 300
     - 43
     - 89.9
     - 63.5
     - 57.9 to 105.9
     - 33.9 to 83.8
   * - tile buffer
     - 1,073
     - 93
     - 103.2
     - 55.7
     - 59.6 to 147.6
     - 29.8 to 78.7
   * - metadata
     - 1,547
     - 211
     - 106.8
     - 96.6
     - 96.6 to 116.8
     - 91.4 to 101.7
   * - L2 engine
     - 8,650
     - 1,258
     - 142.8
     - 43.7
     - 121.0 to 155.8
     - 13.9 to 72.2
   * - command control
     - 494
     - 70
     - 65.1
     - 29.9
     - 47.1 to 102.3
     - 12.0 to 46.0
   * - register file and crossing
     - 1,276
     - 194
     - 45.5
     - 15.8
     - 40.4 to 54.0
     - 3.1 to 27.1
   * - reset and test
     - 140
     - 14
     - 57.2
     - 14.3
     - 36.9 to 101.8
     - 1.2 to 53.0
   * - clock tree
     - 1,467
     - 239
     - 99.0
     - 48.6
     - 37.6 to 149.7
     - 13.1 to 89.5

The banks form a block from x 69.55 to 88.44 um and y 17.28 to 87.60 um
(banks 0 and 2 from 69.55 to 77.91 um, banks 1 and 3 from 80.08 to 88.44 um),
and the queue macros sit from x 13.07 to 21.43 um. The figures of
``3_place.odb`` differ from these by less than 1 um for every lane, so the lanes
landed where global placement put them.

Lanes against the bank block
----------------------------

Shares of each lane's cells west of the bank block, within its x range (that
is, north or south of it) and east of it, from the cell centres of
``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - lane
     - centroid x, y (um)
     - west
     - within
     - east
     - side
   * - 0
     - 47.2, 18.1
     - 83.5%
     - 15.0%
     - 1.4%
     - west, partly under the banks
   * - 1
     - 40.7, 81.1
     - 100.0%
     - 0.0%
     - 0.0%
     - west
   * - 2
     - 116.7, 24.9
     - 0.2%
     - 0.1%
     - 99.8%
     - east
   * - 3
     - 118.4, 82.6
     - 5.5%
     - 14.0%
     - 80.5%
     - east, partly over the banks

Lanes 0 and 1 lie west and lanes 2 and 3 east of the banks, as the
specification's floorplan places them. Lane 1 fills the north-west quarter
beside bank 0 and lane 0 the south-west beside bank 2. At four lanes each
west lane reads bank 0 and bank 2 in turn, and each east lane banks 1 and 3,
so it matters only that each lane is on its own column's side.

Two lanes wrap round the bank block. Of lane 3, 19.1% lies north of the banks
and west of their east edge (431 cells of it west of the block, north of
bank 0). Of lane 0, 15.0% lies south of the banks and 1.4% beyond their east
edge. The cells east of the bank block take 4,283 um2, against 3,078 um2 west
of it and 373 um2 within its x range, because the tile directory, the issue
unit and the metadata unit sit east beside the L2 engine. That crowding is the
likely reason why lane 3 spills north and west.

Other units against the specification
-------------------------------------

The input stage sits in the west strip (x 1.6 to 9.0 um), the queue macros
west and centred, the hazard tracker and the converter west of centre, and the
L2 engine in the east strip (x 121.0 to 155.8 um), as specified. Three
placements differ from the specification.

- The east copy of converter stage 2 (``u_converter/color_east``, 32 flops)
  is placed at x 39.5 to 52.4 um, beside the west copy, not east of the banks.
  The color for lanes 2 and 3 therefore crosses the bank block in the cycle
  after that register, not in the cycle before it.
- The tile directory (centroid x 108.8 um) and most of the issue unit
  (centroid x 100.0 um) lie east of the banks, where the specification puts
  them west of centre.
- The register file and crossing lie on the south edge next to their pins, but
  the pin placer put the south pins at x 39.6 to 51.2 um, the west end of the
  middle half of the edge that the pin script allows, so the unit's centroid is
  at x 45.5 um, not at the centre (79.0 um).

The metadata unit, which the floorplan does not place, landed north of the
tile directory, east of the banks. Timing was not traced in this run, so it
does not show which of these placements the worst paths of
``lanes4_signoff`` run through.

Command
-------

Run from the repository with the database of the clone::

   UNIT_ODB=<clone>/build/flow/results/asap7/banksia_rop/base/6_final.odb UNIT_OUTPUT=units_final \
     openroad -threads 1 -no_splash -exit flow/unit_picture.tcl

and the same with ``3_place.odb``. Each run takes about 7 s and writes
``units_final.txt``, ``units_final.png`` and the cell list that the picture is
drawn from. The shares of each lane and the areas on each side of the bank
block were counted from that cell list (cell centres against the bank block's
x range). A missing database stops the script with ``ORD-0007`` and exit
status 1.
