Banksia-ROP verification plan
=============================

Banksia-ROP is verified against the Banksia-ROP interface specification, which
defines everything seen at the ports and registers. A Python reference model
gives the expected tile contents, and a self-checking testbench drives the RTL
and the netlists through the same runs. The tile-slot protocol and the issue
pipeline are also model-checked in Murphi. The sign-off command judges the
bench, coverage, mutants and the netlists. Short project scripts
cover what it does not measure.

Reference model
---------------

The model in ``model/`` is written from the interface specification, ahead of
the RTL. It covers the color conversion, the blend factors and equations, the
clear state and equal bits of each slot, the L2 channel forms, the commands
and the order of records and commands. It models tiles as contents, not as
slots, so it does not depend on the choice of victim. Its unit tests run
with ``make model-test``.

``model/gen_vectors.py`` generates ``tb/vectors/blend_cases.hex``, which is
committed with its generator and says so in its first line. The file holds one
32-bit word per line in ``$readmemh`` format, with ``//`` comment lines. Word
0 is the number of cases N, followed by N cases of 36 words:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0
     - BLEND register value
   * - 1
     - CONSTANT register value
   * - 2
     - {green, red} FP16
   * - 3
     - {alpha, blue} FP16
   * - 4 to 19
     - 16 destination samples in coverage order (4f+s)
   * - 20 to 35
     - 16 expected samples after a fully covered pixel with that state

Cases are sorted by BLEND and then CONSTANT, so that the bench applies each
state once. The cases include all factors and equations with values away from
0 and 255, the conversion's special values (NaN, infinities, negative zero,
subnormals and ties), the write mask and the reserved codes.

Testbench
---------

The testbench ``banksia_rop_tb`` in ``tb/`` is written from the interface
specification by an engineer who writes no RTL. It instantiates the design as
``dut`` and reaches nothing inside it. It contains:

* a shader-export driver with random gaps in ``se_valid``,
* an L2 slice model that stores tiles, answers fill requests with clear or
  full tiles, drives ``l2_evict_ready`` with random or fixed patterns, sends
  stray beats on request, and drops all partial transfers on ``core_rst_n``,
* an AHB-Lite master that drives IDLE during ``fabric_rst_n`` and accepts any
  number of wait states up to a watchdog,
* a scoreboard that compares each evicted beat and each register read with
  the model.

``core_clk`` is driven at ``+period_ns`` (0.943 ns from the sign-off command)
and ``fabric_clk`` at 2.0 ns, with a random phase between them. Latency is
observed through the package ``banksia_macro_trace``: the bench sets its cycle
count at each ``core_clk`` edge, and the tile-buffer macro model stamps each
write with it. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, has a
watchdog, and all runs together stay under 40 s.

Where the interface specification leaves the order free, the bench accepts
any allowed outcome. For a command it finds the cut point in the sequence of
accepted records, checks that exactly one position within the allowed bounds
explains the results, and fails otherwise. For a miss it accepts any victim
slot and checks the data through its L2 model.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it checks
     - Review finding or case
   * - ``workload``
     - A sustained conflict-free stream on resident tiles. Checks the latency
       of each pixel (12 edges at eight lanes, 14 at four) and the rate of
       16 / ``LANES`` cycles per pixel. Prints ``FIGURE cycles_per_pixel``,
       ``FIGURE latency_cycles`` and ``FIGURE lanes``, and gives the activity
       for the power analysis.
     - Throughput and latency targets
   * - ``blend_vectors``
     - All cases of the generated vector file, one fully covered pixel each,
       compared sample by sample.
     - R5
   * - ``hazard``
     - Two and more pixels on one coarse pixel at every spacing from 0 to 8
       cycles, with additive and source-alpha blends. Each result is exact
       and no word is written twice for one pixel. Replays the pipeline
       model's counterexamples.
     - R2, R4
   * - ``tiles``
     - Misses with clean, dirty and invalid victims. A miss right behind a
       write to the victim slot at every spacing from 0 to 8 cycles. Stray
       fill beats and the DROPPED count. ``l2_evict_ready`` toggled in each
       cycle of an eviction. Replays the tile-slot model's counterexamples.
     - R3, R7, L1
   * - ``clear``
     - Fast clear, partial writes, a change of the clear color and a second
       apply, reads and evict and refill of the first tile. Clear-flag fills.
       Pixels with no coverage on cleared words.
     - R1
   * - ``commands``
     - Apply, fast clear and flush in back-to-back transfers, shadow writes
       held while a command is in flight, STATUS read in the transfer after a
       command, and records offered before, during and after each command.
     - R6, R9, S1
   * - ``core_reset``
     - A core reset in each cycle of a fill and of an eviction, then a new
       miss. The core held in reset while the fabric applies and writes, with
       no long wait on the bus and state_lost set. A record and a fill beat
       offered in the first cycle after release.
     - R7, R10
   * - ``fabric_reset``
     - A fabric reset in each cycle of an apply, so that the applied state is
       the old or the new one. A transfer in the first cycle after release.
       Busy after the reset and a new command right behind it.
     - R8, R11, S2, S3
   * - ``reset_sweep``
     - Each reset at its minimum length (17 ``core_clk`` or 8 ``fabric_clk``
       cycles), alone and both together, from a random start state, and
       asserted in each cycle of a command handshake. Checks the port values
       in reset, the first cycle after each release, and that no transfer is
       lost or taken twice.
     - R8, S2, S3, S4
   * - ``random``
     - Random records, tiles, commands, L2 ready patterns and resets with two
       seeds, compared with the model throughout.
     - R5, S1, L1

Protocol models
---------------

Two Murphi models check the tile-slot protocol with the L2 (fill, eviction,
fast clear, flush) and the issue-to-write-back pipeline with its scoreboard and
retire count, at the smallest sizes at which requests collide. They are
described, with what they leave out, in the Banksia-ROP protocol models
document. ``make model`` runs them outside CI. Each counterexample that they
have found is replayed as a directed sequence in the ``hazard`` or ``tiles``
run.

Sign-off checks
---------------

The sign-off command runs the bench on the RTL, on the synthesized netlist and
on the final netlist. Mutants are checked from the first landing whose bench
passes, and a surviving mutant is answered with a better test. Coverage of
lines and branches is checked from RTL freeze on. These checks belong to the
command, and the project adds no copy of them.

Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Script
     - What it checks
   * - Scan shift simulation
     - Shifts a pattern through each of the 17 chains of the final netlist in
       shift mode and checks that it emerges at ``scan_out`` after the chain's
       length, with each chain on its own clock.
   * - Four-state reset simulation
     - Icarus simulation from an unknown state. After each reset alone and
       both together, at the minimum length, no control output (``se_ready``,
       ``l2_fill_ready``, ``l2_req_valid``, ``l2_evict_valid``,
       ``ahb_hreadyout``, ``ahb_hresp``) is unknown.
   * - Floorplan and scan check
     - In CI, on the placed design and the flow settings: utilization,
       keep-outs and hold-buffer channels, pin sides and layers, macro
       orientations, chain count and length, and routing layers.
   * - Clock slew
     - On the final layout, the slew at each pin of both clock trees at
       each corner and in each mode, against the 60 ps limit.
   * - Vt shares and leakage
     - Shares of RVT, LVT and SLVT cells and the leakage, before and after
       recovery, against the limits of 25% SLVT and 30% RVT.

Each script is shown to fail on a deliberately broken input (a broken chain,
a forced unknown, a moved macro, an overloaded clock pin, a swapped Vt) before
it is trusted. A script that cannot run, or meets a line that it cannot parse,
fails. Results and figures are kept in the README and in ``runs/``.
