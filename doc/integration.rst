Banksia-ROP integration notes
=============================

Banksia-ROP is one of the 32 render-backend slices of the GPU. It is delivered
as a hard macro with the shader-export port on its west edge, the L2 slice
abutting its east edge, and the AHB-Lite register port, clocks, resets and
test pins on its south edge. It is built with four blend lanes and sustains
one coarse pixel every four ``core_clk`` cycles. A conflict-free pixel
accepted into an empty queue has every sample written 13 ``core_clk`` cycles
later, within the 14 allowed at four lanes. Port behaviour is defined in the
Banksia-ROP interface specification, and the design in the Banksia-ROP
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Requirement
   * - ``core_clk``
     - 943 ps (1.06 GHz). Asynchronous to ``fabric_clk``. The block has one
       tree per clock, and its insertion delay is given in the timing
       models.
   * - ``fabric_clk``
     - 2000 ps (500 MHz), the AHB HCLK of the register port
   * - ``core_rst_n``
     - Active low, asynchronous in both directions. It is also the interface
       reset of the L2 slice's ends of the three L2 channels, so the L2 slice
       must take the same signal and drop any request, fill or eviction in
       progress while it is low.
   * - ``fabric_rst_n``
     - Active low, the AHB HRESETn. It may assert at any time but must
       release synchronously to ``fabric_clk``, as AHB requires.

Both clocks must run while either reset is asserted. Outside reset either
clock may stop. The other domain keeps working, and busy, a held write and
the STATUS copies wait until the stopped clock runs again. Each reset must
stay low for at least 16 ns (17 ``core_clk`` cycles, 8 ``fabric_clk``
cycles), as derived in the interface specification, section Resets. Either domain can be
reset alone, and the resets may be released in either order. The AHB master
must drive IDLE, with ``ahb_hready`` high, while ``fabric_rst_n`` is low.

Port budgets
------------

The external delays below are taken from the clock's mean arrival at the
block's registers. Each output comes from a flop and no input reaches an
output within a cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Ports
     - Clock
     - External delay
     - Notes
   * - ``se_*``
     - ``core_clk``
     - 470 ps
     - Distant crossbar, ``se_ready`` loaded with 10 fF
   * - ``l2_*``
     - ``core_clk``
     - 380 ps
     - Abutting L2 slice
   * - ``ahb_*``
     - ``fabric_clk``
     - 900 ps
     - 
   * - ``scan_*``, ``test_mode``
     - chain clock
     - 20% of the period
     - ``scan_in[16]`` and ``scan_out[16]`` on ``fabric_clk``, the others on
       ``core_clk``. In ``shift``, ``scan_en`` on both clocks.
   * - ``core_rst_n``, ``fabric_rst_n``
     - its domain
     - one period to the synchronizer
     - No hold relation, because assertion is asynchronous

Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R``, and outputs to see
5 fF unless noted. In scan shift all functional ports are given 2.0 ns of the
10 ns period.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Edge
     - Pins
     - Layers
   * - West
     - ``se_valid``, ``se_ready``, ``se_data``
     - M4 and M6
   * - East
     - All ``l2_*`` pins
     - M4 and M6
   * - South
     - ``ahb_*``, ``core_clk``, ``fabric_clk``, ``core_rst_n``,
       ``fabric_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5 and M7
   * - Top
     - VDD and VSS
     - M9 straps

Signals inside the block use M1 to M7. M8 and M9 carry power only, and the
block's supply pins are its M9 straps. The chip grid feeds them from the bump
array, 43.2 um a rail, with a 16 um pad over one M9 strap of the bump's net.
The block needs no particular alignment of the array: its static drop is
signed off at the worst of the four x and two y alignments that the 32 slices
meet (see the specification, Power grid, bump model), and stays within 3% of
the supply on each rail there. The chip's drop down to the M9 straps adds to
this figure and must be budgeted at the chip level.

Hand-off views
--------------

The views are written from the database of the leakage-recovery ECO
(``build/eco/6_final.odb``). ``make views`` builds the routed database (the
flow, its Vt repair and the hold stage), applies the ECO to it and writes the
views into ``build/views/``. ``make eco-signoff`` writes the views from the
same database and checks them (``make view-check``) alongside the ECO's
sign-off. ``VIEWS_ODB`` names the database, and the SPEF, netlist and GDS are
taken from beside it. The LEF, the Liberty files and the SDC files are
committed in ``views/`` (``make views-commit`` copies them once the check has
passed), and the ECO's sign-off compares those copies with the views that it
rebuilt.

The copies in ``views/`` are those of release 1.1 until the views of
revision 2 have passed their check. Release 1.1 is rebuilt from its own
commit (``ebaa5c6``), where its views come from a separate stage on the
database of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - File
     - Content
   * - Routed database
     - ``banksia_rop.odb``
     - OpenROAD database of the final layout
   * - GDS
     - ``banksia_rop.gds``
     - Layout. The SRAM macros are empty cells, because the kit has no layout
       for them, and the chip merges the real SRAM layouts.
   * - LEF
     - ``banksia_rop.lef``
     - Abstract with the pins where the layout has them, the M9 supply straps
       as pins, and M1 to M9 blocked over the whole block
   * - Netlist
     - ``banksia_rop.v``
     - Verilog of the final layout with scan inserted
   * - SPEF
     - ``banksia_rop.spef``
     - Parasitics extracted from the final layout. ASAP7 has one set of
       extraction rules, so it serves every corner.
   * - Liberty
     - ``banksia_rop_func_SS.lib``, ``banksia_rop_func_FF.lib``,
       ``banksia_rop_shift_SS.lib``, ``banksia_rop_shift_FF.lib``
     - Timing models of the ``func`` and ``shift`` modes
   * - SDC
     - ``banksia_rop_func.sdc``, ``banksia_rop_shift.sdc``
     - The constraints of both modes as the block is signed off with them,
       with literal figures, every port by name and the port delays against
       a named register clock pin

Timing models
~~~~~~~~~~~~~

The SS model is for setup and the FF model is for hold, in each mode. Each is
written in a session with the libraries of its corner alone, from the routed
block and its parasitics, with the hand-off constraints of its mode and the
derates that sign-off applies: 5% on cells and nets, and the memory timing
model on the register-file macros (see Register-file macros). The ``shift``
models carry setup and hold arcs for ``scan_en`` against both clocks and for
every ``scan_in`` bit, and clock-to-output arcs for every ``scan_out`` bit.
``test_mode`` is held at 1 in ``shift`` and at 0 in ``func``, so it has no
arc.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Content
     - ``banksia_rop_func_SS.lib``, ``banksia_rop_shift_SS.lib``
     - ``banksia_rop_func_FF.lib``, ``banksia_rop_shift_FF.lib``
   * - Corner
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - Chip analysis
     - Setup
     - Hold at FF
   * - Clock-to-output
     - Latest, with late derates on the clock tree and the data path
     - Earliest, with early derates on the clock tree and the data path
   * - Setup and hold at the inputs
     - The block's requirement at SS. Setup takes late data against the
       early capture clock, hold early data against the late clock.
     - The same at FF
   * - Clock latency arcs
     - Earliest and latest arrival at the register and macro clock pins
     - The same at FF
   * - Supplies
     - VDD and VSS as ``pg_pin``, with ``voltage_map`` and the corner's
       operating conditions. Every signal pin names both.
     - The same

Every arc is the block's own figure at the conditions of its mode's
constraints. The pins are characterized at the slews that the constraints'
driver (``BUFx2``) gives, without the driver's delay, which the chip times
itself. A clock-to-output table passes through the block's arrival at the
constraints' load (5 fF, 10 fF on ``se_ready``) plus the pin's own
capacitance, which is the load inside the block and which the timer adds when
it reads the table.

``make view-check`` checks each model against the routed block at its corner
and mode, each in OpenSTA sessions of its own. The block is timed from its
netlist and SPEF with the sign-off derates, each input at the hand-off
driver's slew without the driver's delay. Every port gets a zero external
delay on its own clock alone, and every endpoint keeps its worst path, with no
limit on the number of endpoints. This gives the worst setup and hold
requirement of every input, the latest and earliest clock-to-output of every
output, and any path from an input to an output (the block has none). The
model is then timed alone by the same code, which shares nothing with the
model writer. The check fails where a figure differs by more than 0.5 ps or
exists on one side only. It also fails on a model pin without an arc, unless
the pin is a clock, a constant in the mode or a pin that no path reaches, and
each of those is listed with its reason.

Block and model are then timed again with kit cells on every port: a
``BUFx2`` or a ``DFFHQNx1`` drives each input, with 0 to 24 fF of added wire,
and each output drives the ``D`` pin of a kit flop with 1 fF or 30 fF of wire
or with the hand-off load. At the characterization point the two agree within
3 ps. Away from it the scalar setup and hold arcs and the clock-to-output
tables drift, and each point is held to a bound set at release 1.1's measured
error, rounded up. The bounds are not a statement of accuracy.

.. list-table:: Context points on release 1.1, model less block (ps)
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Inputs / outputs
     - Bound
     - SS
     - FF
     - Worst pin
   * - ``BUFx2``, no added wire / hand-off loads
     - 3
     - -2.6
     - -1.8
     - ``l2_fill_data[138]`` hold
   * - ``BUFx2`` and 8 fF / hand-off loads
     - 20
     - -19.2
     - -6.6
     - ``se_data[64]`` setup
   * - ``BUFx2`` and 24 fF / hand-off loads
     - 45
     - -44.4
     - -15.9
     - ``se_data[64]`` and ``se_data[70]`` setup
   * - ``DFFHQNx1`` without wire / hand-off loads
     - 20
     - -15.0
     - -5.6
     - ``l2_fill_data[206]`` setup
   * - Hand-off driver / 1 fF and a ``D`` pin
     - 30
     - -28.5
     - -11.8
     - ``se_ready``
   * - Hand-off driver / 30 fF and a ``D`` pin
     - 25
     - +23.1
     - +13.7
     - ``l2_evict_tile[5]``

On the committed views of release 1.1 and the database of run
``lanes4_integration_release``, the four models agree with the block within
0.0018 ps on every pin. A model with one arc removed and a model with one arc
5 ps late each fail the check, and the ECO's sign-off configuration runs both
as faults of its own.

The hand-off SDC files are written by ``flow/handoff_sdc.tcl`` from the
project's constraints. They give periods and delays as numbers and every port
by name, without wildcards, ranges or filters. The project's constraints place
the port budgets against the register nearest the mean clock arrival through a
procedure of the sign-off installation. The hand-off copies name that
register's clock pin instead (``-reference_pin``), chosen with SS and FF
loaded together. OpenSTA 3.1.0 reads them, and so does
``scripts/sdc_reader.tcl``, a plain Tcl reader that accepts only the commands
that the files use and checks every name against the LEF and the netlist. No
other timer has read them. ``make view-check`` also times the block in each
mode at SS and FF once with the project's constraints and once with the
hand-off copy, and fails where a port's arrival or requirement differs by more
than 2 ps or exists on one side only. The difference is the offset of the
named register from the mean, which the sign-off procedure chooses again at
each corner. On the release 1.0 database (run ``lanes4_release_check``) it was
0.63 ps at most.

Register-file macros
~~~~~~~~~~~~~~~~~~~~

The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have a
typical view only, with 218 ps from ``rclk`` to ``rdata_out`` and 50 ps of
setup and hold. Both modes' constraints therefore carry a model of the macros,
with which the block is signed off at SS and FF and its timing models are
written. The model scales every arc of both macro types by the kit's RVT
scan-flop ratio between TT and the corner where the arc is tightest, with the
5% OCV multiplied in, as derived in the specification, section Memory timing
model. The factors apply at every corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Factor
     - Typical view
     - Model
   * - Clock to output, latest
     - 1.581
     - 218 ps
     - 344.7 ps
   * - Clock to output, earliest
     - 0.673
     - 218 ps
     - 146.7 ps
   * - Setup and hold checks
     - 1.581
     - 50 ps
     - 79.1 ps

Every figure that rests on a macro path, in sign-off and in the models, is
therefore an estimate. The chip must supply in the model's place real SS and
FF Liberty of both register files, or a statement that their timing lies
within the model: clock-to-output no later than 344.7 ps and no earlier than
146.7 ps, and setup and hold checks of at most 79.1 ps. The block must then be
timed again with them. The design also requires each macro's read data to
hold while ``ren_in`` is low and not to be disturbed by writes at any address
(the specification, section Prefetch register and bypass), and the real
macros must do the same.

Hold margin
~~~~~~~~~~~

Every hold endpoint must have at least 10 ps of slack at SS and FF in both
modes. Flat timing of a chip has read hold inside a block 4 to 6 ps worse than
the block timed alone, so the margin covers that difference with room to
spare. Both sign-off configurations, of the routed database and of the ECO's,
hold it as the goal ``hold_slack_ns`` of at least 0.010. Release 1.1 met it
(run ``lanes4_integration_release``). Paths that the chip times through the
models carry the block's own hold requirement and earliest clock-to-output,
and the chip must add its own margin on its side of the boundary.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The arcs already hold the block's derates. A chip derate on the block's
  instance applies again to the clock-to-output and latency arcs, though not
  to the setup and hold arcs unless the chip derates cell checks. That adds
  5% of pessimism, unless the chip sets a derate of 1.0 on the instance with
  a written reason.
- Neither model covers hold at SS alone. The SS model holds the latest
  clock-to-output, so it must not be used for hold on paths that the block
  launches. The block's earliest clock-to-output at SS lies above the FF
  model's figure on every output, so the FF figure is safe there but
  pessimistic. The hold requirement at the inputs is larger at SS than at
  FF, so hold at SS on paths into the block must take it from the SS model.
- The arcs do not depend on the slew at the clock pins. On the views of run
  ``lanes4_signoff`` at SS, a 60 ps slew at both clock pins made every
  clock-to-output and hold requirement 12 ps later in the ``core_clk`` domain
  and 16 to 17 ps later in the ``fabric_clk`` domain, and every setup
  requirement smaller by the same. The chip must drive the clock pins near
  the characterization slews (about 20 ps at SS and 10 ps at FF) or allow for
  the difference.
- Setup and hold arcs are scalars and clock-to-output tables are indexed by
  load alone, so away from the characterization point they drift as the
  table of context points shows. The scalar setup arcs are up to 44 ps
  optimistic when an input's slew is slower than its characterization slew.
  The latest clock-to-output at SS is up to 28.5 ps optimistic at light
  loads, and the earliest at FF is up to 13.7 ps late at 30 fF, which is
  optimistic for hold. Tables indexed by slew and load are not written.
- ``core_rst_n`` and ``fabric_rst_n`` carry a setup arc against their clock
  that includes the clock latency, and no hold arc. The block bounds them by
  one period, ignoring clock latency, without a hold check. The chip must
  bound its own reset wiring.
- The models hold paths between a port and registers of the port's own
  clock. ``scan_en`` reaches both domains and has arcs against each clock.
  Paths from a port into the other clock's domain are bounded inside the
  block as crossings and have no arc.
- Clock reconvergence pessimism can't be removed across the boundary,
  because the common clock path of the chip's launch and the block's capture
  is not visible to the chip.
- The hand-off SDC files name one register clock pin for each clock. After
  any change to the block's clock tree they must be written again.

Vt mix and leakage
------------------

The views are of the block after leakage recovery. The recovery changes only
the threshold-voltage flavour of cells, in place, so pins, outline, supply
straps and wiring are those of the routed block. Revision 2 has no routed
database yet, and the figures below are those of release 1.1, whose stage
added 104 ``BUFx2`` cells to release 1.0 and changed the flavour of 40. They
come from runs ``lanes4_release`` and ``lanes4_integration``, from the
project's Vt and leakage reports (leakage without activity) and the sign-off
power check at TT with the workload's activity:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before recovery
     - Release 1.0
     - Release 1.1
   * - RVT, LVT, SLVT share of the cells
     - 87.6%, 5.2%, 7.2% of 55,652
     - 97.6%, 1.9%, 0.5% of 55,652
     - 97.5%, 1.9%, 0.6% of 55,756
   * - Leakage at SS (0.63 V, 100 C)
     - 1.1800 mW
     - 0.8973 mW
     - 0.8997 mW
   * - Leakage at TT (0.70 V, 25 C)
     - 0.8307 mW
     - 0.7848 mW
     - 0.7852 mW
   * - Leakage at TT, workload activity
     - 0.8483 mW
     - 0.7874 mW
     - 0.7879 mW
   * - Setup WNS at SS, ``func``
     - +15.8 ps
     - +10.3 ps
     - +10.6 ps

The register files account for 0.7734 mW of each leakage figure, from their
typical view, so those parts are estimates. The Vt mix of the specification
(SLVT at most 25%, RVT at least 30% of cells) holds before and after.

Scan and test mode
------------------

The block has 17 scan chains on ASAP7 ``SDFH`` flops, each on one clock:
chains 0 to 15 on ``core_clk`` and chain 16 on ``fabric_clk``. No chain is
longer than about 450 flops. The chains need no lockup latches at the chip
level because each chain stays on one clock.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Hook-up
   * - ``scan_en``
     - High during shift. It is also the test enable of all clock gates, so
       the gated clocks run in shift. Low in functional operation.
   * - ``test_mode``
     - High for the whole scan test, low in functional operation. It holds
       both domain resets inactive during test.
   * - ``scan_in``, ``scan_out``
     - One pair per chain, to the chip's scan compression or test pins

Shift runs with both clocks at 10 ns (100 MHz). The ``shift`` constraints
leave ``scan_en`` free, so its change between the last shift edge and the
capture edge is timed into every scan flop and clock gate of both domains,
with 20% of the period as its input budget. Each domain's pins are timed
against their own clock. The paths that the other clock launches through
``scan_en`` are bounded by exceptions of their own (one period of the
capturing clock, no hold check), so the bounds on the crossings between the
clocks never govern an ``SE`` or clock-gate test pin. The block's setup and
hold requirements on ``scan_en`` are in the ``shift`` models. The SRAM macros
and the kit flops of the two reset synchronizers are not on the chains, so a
scan test does not cover the macros.

What the block needs from its neighbours
----------------------------------------

* The shader export follows valid/ready and sets the reserved record bits
  [127:100] to zero.
* The L2 slice answers each fill request with either one clear beat or 32
  beats in index order with ``last`` on beat 31, accepts eviction beats as
  valid/ready, and uses ``core_rst_n`` as its channel reset. It must not send
  a fill beat before the edge at which the request is accepted. Beats that break these
  rules, a wrong ``last`` flag included, are dropped and counted in the
  DROPPED register.
* The AHB fabric routes one 256-byte region to the slave (``ahb_haddr[7:0]``)
  and does not rely on ``ahb_hsize``, since all accesses are word accesses.
  Writes to the blend state and command registers can be held for the whole
  of a flush while a command is in flight, so software reads STATUS.busy
  before writing them.
* ``fabric_rst_n`` releases on ``fabric_clk``, the bus holds ``ahb_hready``
  high and ``ahb_htrans`` IDLE while it is low, and both clocks run during
  reset.
* The chip grid feeds the M9 straps from the bump array, at any alignment.
* The register files are delivered with SS and FF timing, or with a statement
  that they lie within the block's model, and with read data that holds while
  ``ren_in`` is low (see Register-file macros).
