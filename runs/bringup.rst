Bring-up of the floorplan and placement scripts
===============================================

The floorplan, grid, pin and placement scripts were first run on a temporary
top level with the block's exact port list and the six macros under their
final instance paths, while the RTL was not yet complete. Two faults were found
there, and both fixes are in the scripts that the block's runs use. The
temporary top is not part of the repository.

Top straps on M8 and M9
-----------------------

The grid was first written with M8 and M9 straps over the M5 and M6 mesh,
joined by stacked vias from M6 to M8. pdngen stopped at once::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (156.0600, 103.6890) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 are both horizontal on ASAP7, so an M6 strap meets an M8 strap only
where the two happen to overlap, and pdngen treats the rest of M6 as a channel
that it cannot repair. Moving the M8 straps into the gaps between the M6 pairs
gave the same error with smaller channels. The grid now has no straps on M7 or
M8. The vertical M9 straps cross the horizontal M6 straps, and each crossing is
joined by a via stack through M7 and M8 at a cut pitch of 0.114 um. M7 then
stays free for signals. ``check_power_grid`` passes on VDD and VSS after this
change.

Straps on M8 would need straps on M7 as well, which take signal tracks there.
The static drop with M9 alone has not been analysed yet.

Supply pins of placement buffers
--------------------------------

The first check after global placement failed on every buffer that timing-driven
placement and port buffering had added::

   FAIL: supply pin gen_lane\[0\].u_lane/place9647/VDD is not on a POWER net
   FAIL: supply pin gen_lane\[0\].u_lane/place9647/VSS is not on a GROUND net
   [ERROR FLW-0910] placement check in func mode: 9888 failures

The stock flow runs ``global_connect`` only in its final report, so every cell
that it inserts earlier has floating supply pins. ``flow/place.tcl`` now runs
``global_connect`` after global placement and after detailed placement.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - pdngen on the M5, M6, M8 and M9 grid
     - PDN-0179
     - grid on M5, M6 and M9, clean
   * - supply pins after global placement
     - 9,888 unconnected
     - 0

The database that showed the unconnected buffers was kept as the bad input for
the supply case in the record of the placement check cases.
