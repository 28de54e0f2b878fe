Four lanes, RVT synthesis
=========================

Four lanes, no adder map, and synthesis mapped to RVT alone, with LVT and SLVT
left to the repairs from the floorplan on. The run went from synthesis through
detailed placement with ``make place``, then the placement report and the
floorplan check. The lane count was passed as ``VERILOG_TOP_PARAMS='LANES 4'``.
Its macros sat up to 1.1 um from the positions that the committed script now
gives, which put their corners on the site and row grid.

Outline and size
----------------

Synthesis gave 48,678 cells and 6,612 um2, every one RVT. With the macros
(1,592 um2 by their LEF) the floorplan script sized the core to
154.60 x 102.33 um in a die of 156.76 x 104.49 um, at 51.9% utilization::

   outline: cells 6612.2 um2, macros 1591.7 um2, core 154.60 x 102.33 um (379 rows), die 156.76 x 104.49 um, utilization 51.9%
   scan swap: 5480 flops to SDFHx1, 4 other flops kept

After scan, port buffering and repair the placed design has 49,089 cells
(taps and macros aside), 8,666 um2 and 55% utilization by the tool's own count. The floorplan check
passed::

   floorplan: die 156.76 x 104.49 um, aspect 1.500, synthesized utilization 51.9%, placed utilization 54.8%, 5480 scan flops, 4 synchronizer flops

Timing after placement
----------------------

Slow corner, ideal clocks, 5% OCV on cells and nets, 10% on the macros, 28 ps
setup uncertainty, placement parasitics::

   corner WC: setup WNS -118.2 ps, hold WNS 13.3 ps
   corner BC: setup WNS 298.2 ps, hold WNS -2.3 ps
   tns max -9774.28

The stock placement stage repairs slew and capacitance but not setup, so these
figures show the RVT netlist after the floorplan's sizing and Vt swaps (3,511
cells). The worst paths:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
     - logic
   * - ``gen_lane[3].u_lane`` partial products
     - ``gen_lane[3].u_lane/multiply_sum_row[71]``
     - -118.2 ps
     - six carry-save levels of a product-sum tree
   * - ``u_input_queue/head_record[91]``
     - ``u_input_stage/credit[4]``
     - -92.3 ps
     - tag compare in ``u_directory``, hold in ``u_hazard``, queue read enable, credit count
   * - ``u_input_queue/head_record``
     - ``u_input_queue/read_pointer[6]``
     - -86.5 ps
     - the same compare and hold, into the read pointer

The second and third are the hazard loop that the plan names as a risk. The
hold reaches the input stage's credit count through the queue read enable,
which is further than the plan's few gates.

A trial ``repair_timing -setup`` on the placed database, outside the flow,
closed setup in 40 s with 318 Vt swaps and one buffer: WNS -0.5 ps after
detailed placement, and RVT 83.8%, LVT 9.0%, SLVT 7.2%. The same trial was
not run on the other configurations.

Threshold voltage after placement: RVT 84.2%, LVT 9.2%, SLVT 6.5%.

Run time, 8 threads
-------------------

Synthesis 1:45, floorplan 2:36 (1:59 of it in the floorplan's repair), global
placement 4:25, the two placement checks about a minute, repair 1:08 and
detailed placement 1:07, 11:43 in all. ``signoff run --early`` on this database passed lock, placement, sdc,
constrained and exceptions (SIGNOFF PARTIAL, 43 s).

Databases
---------

Under ``build/flow/lanes4_rvt/results/asap7/banksia_rop/base/``:
``1_2_yosys.v`` (netlist), ``1_synth.odb``, ``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_place.odb``, ``3_place.def``, and the constraints as
the flow read them, ``1_2_yosys.sdc`` (a copy of ``constraints/func.sdc``) and
``3_place.sdc`` (as written back by OpenSTA).

Not run
-------

Global routing, so no overflow figure; the global placer's final weighted
congestion was 1.023. No clock tree, no hold repair, no routing and no drop
analysis. Scan chains are not stitched: every scan flop still feeds its own
scan input.
