Four lanes, committed flow
==========================

The committed scripts on the RTL as it stood after the RVT run, with the lane
count passed as ``VERILOG_TOP_PARAMS='LANES 4'``, in the default work area.
``make flow-ci`` ran synthesis, floorplan and global placement with both
placement checks and the floorplan check (9:39), and
``make place-report check-floorplan`` then finished the placement (3:14).
The layout picture is ``placed.png`` in the folder of the run's name. The RTL
now sets four lanes by default, so plain ``make flow-ci`` builds the same
configuration.

Floorplan
---------

Synthesis gave 6,612 um2 of RVT cells, and the outline came out as in the RVT
run, a core of 154.60 x 102.33 um in a die of 156.76 x 104.49 um. The macro
corners now lie on the site grid in x and on a 2.16 um grid in y, the least
common multiple of the row height and the M4 pitch::

   u_input_queue/u_ram_low/u_macro  MY  (13.068, 23.760) (21.428, 51.760)
   u_input_queue/u_ram_high/u_macro MY  (13.068, 54.000) (21.428, 82.000)
   u_tile_buffer/u_bank0/u_macro    R0  (68.958, 54.000) (77.318, 87.600)
   u_tile_buffer/u_bank1/u_macro    MY  (79.488, 54.000) (87.848, 87.600)
   u_tile_buffer/u_bank2/u_macro    R0  (68.958, 17.280) (77.318, 50.880)
   u_tile_buffer/u_bank3/u_macro    MY  (79.488, 17.280) (87.848, 50.880)

   floorplan: die 156.76 x 104.49 um, aspect 1.500, synthesized utilization 51.9%, placed utilization 54.6%, 5512 scan flops, 4 synchronizer flops

Timing after placement
----------------------

::

   corner WC: setup WNS -99.0 ps, hold WNS 13.3 ps
   corner BC: setup WNS 296.2 ps, hold WNS -2.3 ps
   tns max -10462.77

Of the 20 worst endpoints, 18 are in the hazard loop (the input stage's credit
count, the queue read pointer and read enables, ``se_ready`` and the
directory's clear bits) and one is in a lane's multiply stage. The worst path:

.. list-table::
   :header-rows: 1

   * - stage
     - arrival (ps)
   * - ``u_input_queue/head_record[98]`` clock to output and buffer
     - 130
   * - tag compare in ``u_directory`` (XOR, AND4, AND5, AND5, AO221)
     - 485
   * - hold in ``u_hazard`` (AND4, OA21, AND4)
     - 725
   * - queue read enable in ``u_input_queue`` (NOR3, NOR2)
     - 816
   * - credit count in ``u_input_stage`` (AND5, AOI221, AO21)
     - 973
   * - ``u_input_stage/credit[4]`` setup, 28 ps uncertainty
     - -99.0 slack

Placed cells 48,706, design area 8,645 um2 (55%). RVT 82.6%, LVT 8.4%,
SLVT 9.0%. The global placer's final weighted congestion was 0.996.

Databases
---------

Under ``build/flow/results/asap7/banksia_rop/base/``: ``1_2_yosys.v``
(synthesized netlist), ``1_synth.odb``, ``2_floorplan.odb``,
``3_3_place_gp.odb`` (the database that CI checks), ``3_place.odb`` and
``3_place.def``. The constraints as the flow read them are ``1_2_yosys.sdc``,
a copy of ``constraints/func.sdc``, and ``3_place.sdc``, as written back by
OpenSTA with the same clocks, exceptions, case analysis and derates.

Not run
-------

No setup repair after placement, no clock tree, no routing and no drop
analysis. The scan chains are not stitched.
