Eight lanes, synthesis to detailed placement
============================================

The first synthesis of the complete RTL was run at the planned eight lanes,
through floorplan, global and detailed placement, with ``make place``. It
decides the lane count.

Size
----

Synthesis gave 82,298 standard cells and 9,413 um2 of cell area, of which the
eight lanes account for 67,384 cells (8,423 a lane) and 7,379 um2. The same
RTL at four lanes gave 48,938 cells and 5,759 um2 (synthesis only). After
placement the eight-lane netlist has 80,952 cells, taps and macros aside, and
the four-lane runs have 46,580 to 49,089, so four lanes come nearest the
50,000 placed cells of the plan.

The plan's estimate of 130 cells for an exact 8x8 multiplier does not hold for
this RTL. Each lane holds four product-sum trees of about 1,200 cells each,
built from explicit carry-save levels.

Outline
-------

From the synthesized area the floorplan script sized the core to
178.90 x 118.53 um (die 181.06 x 120.69 um) at 51.9% utilization. After scan
insertion, port buffering and repair, the placed design reads 11,549 um2 and
54% utilization.

Timing after placement
----------------------

Slow corner (SS, 0.63 V, 100 C), ideal clocks, 5% OCV on cells and nets, 10%
on the macros, 28 ps setup uncertainty, placement parasitics::

   corner WC: setup WNS -213.7 ps, hold WNS 13.3 ps
   corner BC: setup WNS 183.6 ps, hold WNS -2.3 ps
   tns max -208839.06

Every one of the worst 20 endpoints lies in a lane's multiply stage
(``multiply_sum_row``) or combine stage (``combine_result``). The worst path
starts at the applied blend state in ``u_command`` (``applied_blend[19]``),
crosses 250 ps of buffer tree to the lanes, gates the partial products (AND3)
and then runs through the six carry-save levels of one product-sum tree, each
a ``FAx1`` and an inverter of about 105 ps::

   u_command/applied_blend[19]$_SDFFE_PN0P_/QN (SDFHx1)          90.7
   place12545/Y (BUFx6f)                                         250.5
   gen_lane[3].u_lane/_2219_/Y (AND3x1)                          302.4
   gen_lane[3].u_lane/gen_multiply[3].u_product_sum/place10139/Y 464.8
   .../u_level1/_423_/CON (FAx1)                                 536.7
   .../u_level6/_49_/Y (INVx1)                                  1086.5
   gen_lane[3].u_lane/multiply_sum_row[55]$_DFF_P_/D           -213.7 slack

The full adders come from the platform's adder map, which maps every extracted
full adder to ``FAx1``.

Threshold voltage after placement: RVT 70.7%, LVT 8.7%, SLVT 20.6% of cells.

Run time
--------

On 8 threads: synthesis 2:45, floorplan 5:23 (4:34 of it in the floorplan's
setup repair), global placement 5:14, repair 1:55, detailed placement 2:10,
18:18 in all. The two placement checks after global placement passed in both
modes.

Not run
-------

Global routing was not run, so no overflow figure exists. The global placer's
final weighted routing congestion was 1.004. Clock tree, routing and sign-off
were not run.
