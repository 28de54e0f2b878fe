Static drop against the bump alignment
======================================

The block is one of 32 slices placed side by side, and its width of
157.95 um is not a multiple of the 43.2 um bump pitch, so the slices see the
bump array at different offsets. The sign-off feed points (see the
specification, Power grid) model one alignment, with a VDD bump over the tile
banks. These runs read the static drop with the array moved against the block.
Every figure comes from ``signoff run --only power,ir`` on the routed database
of ``lanes4_signoff`` (commit ``c49c965``) at the workload's 75.5 mW, with a
copy of ``signoff/banksia_rop.toml`` in which only ``sources.VDD`` and
``sources.VSS`` were replaced. The macros' power rests on a typical-only model,
so all drops are estimates.

Feed points
-----------

The M9 straps of each net lie at 10.8 um pitch (VDD at x = 8.28 + 10.8k um,
VSS at x = 5.08 + 10.8k um, from y = 1.07 to 104.2 um). A shift of the array
by a multiple of 10.8 um in x puts every bump on a strap of its own net, and a
shift in y moves each bump's points along their strap, so no point had to be
snapped. The shifted array was laid over the whole die, each bump with five
points at its centre and 3 and 6 um above and below it. Points off the die
dropped out, and points that the shift brought onto the die were added. In
every case a bump was wholly on the die or wholly off it, and every point was
checked against the strap boxes of the database.

Slice k starts at k times 157.95 um, which is k times 28.35 um modulo the
pitch, so the 32 slices see every x offset in steps of 1.35 um. Snapped to the
nearest strap of its net, a bump takes one of four x alignments (0, 10.8, 21.6
and 32.4 um), each for about eight of the slices. The quarter-pitch alignments
were therefore read as well as the half-pitch ones. Slices side by side share
one y offset, which depends on the row's place on the chip, and y was read at
0 and 21.6 um.

.. list-table:: Bump centres and feed points (um)
   :header-rows: 1

   * - shift x, y
     - VDD columns
     - VDD rows
     - VDD points
     - VSS columns
     - VSS rows
     - VSS points
   * - 0, 0 (committed)
     - 29.88, 73.08, 116.28
     - 9.2, 52.4, 95.6
     - 45
     - 5.08, 48.28, 91.48, 134.68
     - 30.8, 74.0
     - 40
   * - 21.6, 0
     - 8.28, 51.48, 94.68, 137.88
     - 9.2, 52.4, 95.6
     - 60
     - 26.68, 69.88, 113.08, 156.28
     - 30.8, 74.0
     - 40
   * - 0, 21.6
     - 29.88, 73.08, 116.28
     - 30.8, 74.0
     - 30
     - 5.08, 48.28, 91.48, 134.68
     - 9.2, 52.4, 95.6
     - 60
   * - 21.6, 21.6
     - 8.28, 51.48, 94.68, 137.88
     - 30.8, 74.0
     - 40
     - 26.68, 69.88, 113.08, 156.28
     - 9.2, 52.4, 95.6
     - 60
   * - 10.8, 0
     - 40.68, 83.88, 127.08
     - 9.2, 52.4, 95.6
     - 45
     - 15.88, 59.08, 102.28, 145.48
     - 30.8, 74.0
     - 40
   * - 32.4, 0
     - 19.08, 62.28, 105.48, 148.68
     - 9.2, 52.4, 95.6
     - 60
     - 37.48, 80.68, 123.88
     - 30.8, 74.0
     - 30
   * - 10.8, 21.6
     - 40.68, 83.88, 127.08
     - 30.8, 74.0
     - 30
     - 15.88, 59.08, 102.28, 145.48
     - 9.2, 52.4, 95.6
     - 60
   * - 32.4, 21.6
     - 19.08, 62.28, 105.48, 148.68
     - 30.8, 74.0
     - 40
     - 37.48, 80.68, 123.88
     - 9.2, 52.4, 95.6
     - 45

Results
-------

The committed alignment gave 2.51% on VDD and 2.48% on VSS, as in the sign-off
run. The worst place is the macro's supply pin that the tool names
(``u_input_queue/u_ram_high/u_macro`` at (17.248, 67.92) and
``u_ram_low`` at (17.248, 37.68) for the queue, ``u_tile_buffer/u_bankN``
at x = 73.732 or 84.262 um for the tile banks).

.. list-table:: Static drop with the committed grid (limit 3% per rail)
   :header-rows: 1

   * - shift x, y (um)
     - VDD
     - worst VDD place
     - VSS
     - worst VSS place
   * - 0, 0
     - 2.51%
     - queue ``u_ram_high``
     - 2.48%
     - tile bank 0
   * - 21.6, 0
     - 2.72%
     - tile bank 0
     - 2.16%
     - tile bank 1
   * - 0, 21.6
     - 2.52%
     - queue ``u_ram_high``
     - 2.54%
     - tile bank 0
   * - 21.6, 21.6
     - 2.70%
     - tile bank 0
     - 2.30%
     - tile bank 1
   * - 10.8, 0
     - 3.59%
     - queue ``u_ram_high``
     - 2.88%
     - tile bank 1
   * - 32.4, 0
     - 2.95%
     - tile bank 1
     - 3.31%
     - queue ``u_ram_low``
   * - 10.8, 21.6
     - 3.77%
     - queue ``u_ram_high``
     - 2.87%
     - tile bank 1
   * - 32.4, 21.6
     - 2.98%
     - tile bank 1
     - 3.18%
     - queue ``u_ram_low``

The half-pitch alignments all pass. Their worst is 2.72% on VDD at a shift of
21.6 um in x and 2.54% on VSS at 21.6 um in y, both at tile bank 0. With the
bump columns at 51.48 and 94.68 um no VDD bump lies over the banks, and bank 0
(supply pin at x = 73.73 um) is fed along the M8 straps from about 21 um on
either side instead of straight down the M9 strap at 73.08 um. Its drop rises
from 1.92% to 2.72%.

The quarter-pitch alignments fail on both rails::

   fail drop/VDD: 3.7741 % (at most 3), 26.4 mV at u_input_queue/u_ram_high/u_macro (17.248, 67.92)
   fail drop/VSS: 3.3084 % (at most 3), 23.2 mV at u_input_queue/u_ram_low/u_macro (17.248, 37.68)

Cause
-----

At a shift of 10.8 um the west VDD column falls just off the die (at
x = -2.52 um), and at 32.4 um so does the west VSS column (at x = -5.72 um).
The nearest column of that rail then lies 23.4 um (VDD at 40.68 um) or 20.2 um
(VSS at 37.48 um) east of the queue macros' supply pins at x = 17.25 um, and
the whole west part of the block is fed sideways. The standard cells there
reach 3.35% on VDD (``clkbuf_macro_3`` at (24.138, 49.41)) at 10.8, 21.6.
The solver gives no drop per layer, but its current files show where the
current runs. Across a cut at x = 35 um, VDD carries 26.1 mA on M8 and 1.2 mA
on M6 at 10.8, 21.6, against 5.9 mA on M8 in the committed alignment. The
heaviest M8 piece next to the queue macros is::

   M8,30.5070,71.7070,M8,39.9390,71.7070,4.452e-03

That is 9.4 um of the 1.6 um strap at 0.401 ohm per square, 2.4 ohm, or about
10.5 mV of the 26.4 mV on one piece. The M8 straps, at 10.8 um pitch, carry
this current alone, since M9 runs the other way and M6 is 0.288 um wide.

Fix
---

M8 carries only power, so its straps can be packed closer without touching the
signal routing. The deck caps M8 at 2.0 um wide (M8.W.5), so a wider strap
is no option, but a 5.4 um pitch with 1.1 um spacing keeps the 1.0 um spacing
of wide M8 (M8.S.8) and doubles the straps. The change proposed for the core
grid is::

   add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

It was tried on a copy of the routed database, rebuilt with ``pdngen -ripup``
and the grid script, as in "Power grid and bump feed points". With the
committed script the copy came back with the committed supply shapes exactly
(44,007 wires and vias on VDD and VSS), so the trial differs from the committed
grid only in the M8 line, which gave 19 M8 straps a net instead of 10. Signal
wires end at M7 and were left as they were.

.. list-table:: Static drop, committed grid and M8 at 5.4 um pitch
   :header-rows: 1

   * - shift x, y (um)
     - VDD committed
     - VDD trial
     - VSS committed
     - VSS trial
   * - 0, 0
     - 2.51%
     - 2.03%
     - 2.48%
     - 1.76%
   * - 21.6, 0
     - 2.72%
     - 1.96%
     - 2.16%
     - 1.65%
   * - 0, 21.6
     - 2.52%
     - 2.06%
     - 2.54%
     - 1.83%
   * - 21.6, 21.6
     - 2.70%
     - 2.06%
     - 2.30%
     - 1.71%
   * - 10.8, 0
     - 3.59%
     - 2.68%
     - 2.88%
     - 1.95%
   * - 32.4, 0
     - 2.95%
     - 2.04%
     - 3.31%
     - 2.36%
   * - 10.8, 21.6
     - 3.77%
     - 2.75%
     - 2.87%
     - 1.98%
   * - 32.4, 21.6
     - 2.98%
     - 2.03%
     - 3.18%
     - 2.33%

The worst alignments stay the same with the trial grid, at 2.75% on VDD
(``u_ram_low``) and 2.36% on VSS (``u_ram_high``). The rails are solved
separately, so sign-off can read VDD at a shift of 10.8, 21.6 um and VSS at
32.4, 0 um in one run. That pair gave 3.77% and 3.31% on the committed grid.

Commands
--------

Each case was one run from a clone of the repository whose ``build/flow`` and
``build/views`` point at the ``lanes4_signoff`` build, with the copied
configuration in ``signoff/`` of the clone, for example::

   signoff run signoff/bump_x.toml --only power,ir -j 2 --out OUT/x
   signoff run signoff/bump_x.toml -D layout=OUT/trial/m8 --only power,ir -j 2 --out OUT/m8_x

Each run took 5 to 6 minutes. The trial database was written by
``openroad -threads 2`` from::

   read_db build/flow/results/asap7/banksia_rop/base/6_final.odb
   pdngen -ripup
   source pdn_m8.tcl
   pdngen
   write_db m8.odb

where ``pdn_m8.tcl`` is ``flow/pdn.tcl`` with the M8 line above.

Not checked
-----------

The trial grid was not checked for DRC or LVS. Its vias are the committed
arrays, and the only new spacing is 1.1 um between M8 straps. Its figures
stand until a full run with the change reads them again. Offsets in y other
than 0 and 21.6 um were not read, and current density was not judged. The
pads of the VSS columns at x = 5.08 um (committed) and 156.28 um reach past the
die edge into the next slice, and their points were kept because they lie on
the die.
