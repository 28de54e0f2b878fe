Banksia-ROP verification plan
=============================

Banksia-ROP is verified against the Banksia-ROP interface specification, which
defines everything seen at the ports and registers. A Python reference model
gives the expected blend results, and a self-checking testbench with its own
model of the tiles drives the RTL and the netlists through the same runs. The
tile-slot protocol and the issue pipeline are also model-checked in Murphi.
The sign-off command judges the bench, coverage, mutants and the netlists.
Short project scripts cover what it does not measure.

Reference model
---------------

The model in ``model/`` is written from the interface specification, ahead of
the RTL. It covers the color conversion, the blend factors and equations, the
clear state and equal bits of each slot, the L2 channel forms, the commands
and the order of records and commands. It keeps four slots with a round-robin
victim, as the RTL does. Its unit tests run with ``make model-test``.

``model/gen_vectors.py`` generates ``tests/cases/blend_cases.hex``, which is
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
specification, independently of the RTL. It instantiates the design as
``dut`` with ``LANES`` = 4 and reaches nothing inside it. It is locked for
revision 2. It stays byte for byte as released, and the revised RTL must pass
it. It contains:

* a shader-export driver with random gaps in ``se_valid``,
* an L2 slice model that stores tiles, answers fill requests with clear or
  full tiles after random delays and gaps, drives ``l2_evict_ready`` always
  high, toggling, random or held low, sends stray beats on request, and drops
  all partial transfers on ``core_rst_n``,
* an AHB-Lite master that drives IDLE with ``ahb_hready`` high during
  ``fabric_rst_n`` and fails a transfer that waits longer than its limit,
* a model of the tiles that compares each evicted tile and each register read
  with the expected values, and checks in every run that the core ports are
  idle in reset.

``core_clk`` is driven at ``+period_ns`` (0.943 ns from the sign-off command)
and ``fabric_clk`` at 2.0 ns, with a random phase between them. Latency is
observed through the package ``banksia_macro_trace``: the bench sets its cycle
count at each ``core_clk`` edge, and the tile-buffer macro model stamps each
write with it. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog, and the sign-off configuration gives all runs together 40 s.

Where the interface specification leaves the order free, the bench accepts
any allowed outcome. It keeps records and commands in acceptance order and
resolves them when a fill request or the fall of busy shows how far the block
has got, so it accepts any victim slot and checks the data through its L2
model. The runs offer no record between a COMMAND write and the fall of busy,
so every record lies on a known side of the cut point, and the freedom of the
cut point itself is not exercised.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What it checks
     - Review finding or case
   * - ``workload``
     - 512 pixels on four resident tiles, offered at the block's own rate so
       that each is conflict-free, each checked against the latency limit
       (14 edges at four lanes, 12 at eight). Then 1,024 records offered in
       every cycle, with ``se_ready`` setting the rate. Prints
       ``FIGURE cycles_per_pixel``, ``FIGURE latency_cycles`` and
       ``FIGURE lanes``, and gives the activity for the power analysis. On
       the revision 2 RTL (commit ``213a9bc``) it measured 4 cycles per
       pixel and a latency of 13.
     - Throughput and latency targets
   * - ``blend_vectors``
     - All cases of the generated vector file, one fully covered pixel each,
       compared sample by sample. The bench's own arithmetic is also checked
       against the file.
     - R5
   * - ``hazard``
     - Pairs back to back on every coarse pixel, a chain of eight on one
       coarse pixel, and a second access after 0 to 8 records and after 1 to
       8 idle cycles, on cleared and written tiles, with additive,
       source-alpha, reverse-subtract and max blends. Halves of one coarse
       pixel. An additive blend applied twice shows as a wrong result.
     - R2, R4
   * - ``tiles``
     - A working set of eight tiles with a slow and irregular L2 and stray
       fill beats. ``l2_evict_ready`` toggled in each cycle and held low
       while records queue. A miss right behind a write to each slot at
       every spacing from 0 to 8 cycles. The queue filling while a fill
       request waits. The DROPPED count saturating at 255.
     - R3, R7, L1
   * - ``clear``
     - Fast clear, partial writes, a change of the clear color and a second
       apply, reads and evict and refill of the first tile. Clear-flag fills.
       Pixels with no coverage on cleared words. A fast clear with no tile
       resident.
     - R1
   * - ``commands``
     - Register reset values, read-back, unmapped offsets, ignored byte
       address bits and ``ahb_hsize``, IDLE, BUSY and unselected transfers.
       COMMAND code 0. A STATUS read in the transfer after each command.
       Apply, fast clear and flush in back-to-back transfers with a shadow
       write behind them. Records queued ahead of each command, some of them
       misses.
     - R6, R9, S1
   * - ``core_reset``
     - A core reset in each of 36 cycles from the fill request and from the
       first eviction beat, then the same tiles again. A reset in mid-traffic
       with a record and a stray fill beat offered in the first cycle after
       release. The core held in reset while the fabric writes and issues
       each command, with no long wait on the bus and state_lost set.
     - R7, R10
   * - ``fabric_reset``
     - Pixels running through a fabric reset, and the registers at their
       reset values after it. A write, a read and an apply in the first
       cycle after release. An apply cut by a fabric reset at 40 points of
       its crossing, so that the applied state is the old or the new one. A
       fabric reset while a flush waits for ``l2_evict_ready``, then a new
       apply.
     - R8, R11, S2, S3
   * - ``reset_sweep``
     - A core reset, a fabric reset and both together, each at its minimum
       length of 17 ``core_clk`` or 8 ``fabric_clk`` cycles (the bench holds
       a fabric reset for 8 or 9 ``fabric_clk`` edges, chosen at random), at
       24 points of an apply's crossing, from random traffic. Checks the
       applied state after a fabric reset, STATUS after the others, and the
       traffic that follows.
     - R8, S3, S4
   * - ``random``
     - Random records over ten tiles, L2 delays, ready patterns, stray beats
       and gaps at ``se``, with a flush, fast clear, clear color change or
       apply after each group, with two seeds. No reset is applied.
     - R5, S1, L1

The runs leave two gaps, and the locked bench cannot be changed to close
them:

* A fill beat whose ``last`` flag disagrees with its index is not covered,
  because the L2 model always keeps the flag consistent.
* A fabric reset held for 8 edges of ``fabric_clk`` that asserts between two
  edges can be as short as about 14 ns, under the 16 ns minimum of the
  interface specification. The ``reset_sweep`` run therefore does not always
  apply the minimum length.

Directed queue bench
--------------------

The input queue's prefetch register, bypass and credit are also driven by a
directed bench, ``banksia_queue_tb`` in ``tests/bench/``, because the locked
bench cannot be extended. It uses the locked bench's package, AHB-Lite master
and L2 slice model from ``tb/``, checks every tile against a reference model
at a flush after each run, and judges every record that meets no conflict
against the latency limit of 14 cycles. In every run it checks the credit
rule: ``se_ready`` is low only while 64 records are held between the port and
the issue, and no more than 64 are ever held. At every edge it also checks
that the core ports are idle in reset. ``make queue-bench`` builds it with
Verilator and runs it in CI, and sign-off counts its runs for coverage and
mutants as an extra bench.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - What it checks
     - Review finding or case
   * - ``empty_stream``
     - 96 records 4 to 6 cycles apart, each coarse pixel again after four
       records, so that every record finds the queue empty. ``se_ready``
       never falls, and all 96 are judged against the latency limit.
     - R15
   * - ``back_to_back``
     - 160 records offered in every cycle on four tiles. Every record is
       accepted and written, the first within the latency limit.
       ``se_ready`` must fall before 140 records are accepted, and the block
       then takes one record every 4 cycles (3.95 to 4.05).
     - R15, R20
   * - ``one_apart``
     - Trains of 2 to 5 records after an idle queue, 0 to 3 idle cycles
       apart: a new coarse pixel each time, a same-address pair at the
       front, a chain on one coarse pixel, and two tiles in turn. At least
       64 records are judged against the latency limit.
     - R15
   * - ``queue_reset``
     - A core reset at 12 points from 0 to 20 cycles into a burst queued
       behind a chain on one coarse pixel, and at 2 points with the queue
       full behind a stalled fill request. Records offered during the reset
       must not be taken, the 8 records offered from the reset on must all
       be written, and the tile buffer takes no more than one write in
       reset.
     - R22
   * - ``varied_spacing``
     - 320 records 0 to 9 cycles apart around the block's own rate, mostly
       to new addresses, so that a new record meets the last queued one in
       each stage on its way to the head
     - R20
   * - ``status_core_reset``
     - Four resident tiles, an applied state and a nonzero DROPPED count,
       then STATUS and DROPPED read in turn in every fabric cycle across the
       fall of ``core_rst_n`` (low for 17 core cycles), at 16 phases of the
       fall, idle and with an apply written just before it. A STATUS read
       with core_in_reset = 1 must show resident = 0 and state_lost = 1, and
       resident and DROPPED read 0 from then to the end of the run, also
       after core_in_reset falls and before the first copy arrives. Each phase runs twice,
       1.886 us apart so that both clocks meet the fall at the same phase,
       once with STATUS and once with DROPPED in the even cycles, and the
       DROPPED read in the cycle where the other run shows core_in_reset = 1
       must be 0. The fault ``status_core_reset_shown_early`` undoes the
       read-path fix and fails this run.
     - Core reset seen in STATUS

The ``status_core_reset`` run checks no value in the cycles between the fall
and the first read with core_in_reset = 1, cuts only an apply, and covers
neither a fabric reset nor a reset longer than the minimum. The simulation has
no metastability, so the synchronizer's late case is not reached.

All five earlier runs pass on the revision 2 RTL, and each measures a latency
of 13 cycles at most (commit ``e1aea09``). A missing credit on a bypass, an
unreset prefetch valid flop and a bypass past the read stage each fail at
least one run. The bench also catches the hazard-tracker mutant that
drops scoreboard entry 2 from the prefetch compare, which no run of the
locked bench catches.

Protocol models
---------------

Two Murphi models check the tile-slot protocol with the L2 (fill, eviction,
fast clear, flush) and the issue-to-write-back pipeline with its scoreboard and
retire count, at the smallest sizes at which requests collide. They are
described, with what they leave out, in the Banksia-ROP protocol models
document. ``make model`` runs them outside CI. Each counterexample that they
have found is covered by a directed sequence in the ``hazard``, ``tiles``,
``clear``, ``commands`` or ``core_reset`` run. The issue pipeline model is
built at eight lanes, so the four-lane issue spacing is checked by the
``hazard`` run alone.

Sign-off checks
---------------

The sign-off command runs the bench on the RTL, on the synthesized netlist and
on the final netlist. Mutants are checked from the first landing whose bench
passes, and a surviving mutant is answered with a better test. Coverage of
lines and branches is checked from RTL freeze on. The directed queue bench
counts for both. Each fix of the design review is also undone in a copy of
the RTL, and the run that the review table names must fail on it. These
checks belong to the command, and the project adds no copy of them.

Both sign-off configurations, of the routed database and of the
leakage-recovery ECO, carry the goal ``hold_slack_ns`` of at least 0.010: every
hold endpoint keeps 10 ps at SS and FF in both modes, the margin that flat
chip timing needs (see the integration notes, section Hold margin).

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
   * - Clock report
     - On the final layout with its extracted parasitics, the slew at each
       pin of both clock trees (buffers, gates and clock pins) at TT, SS and
       FF in both modes, against 60 ps at TT and at SS, with the skew and the
       insertion delay at the registers.
   * - Vt shares and leakage
     - Shares of RVT, LVT and SLVT cells, the core utilization and the
       leakage at SS and TT, before and after recovery, against the limits
       of 25% SLVT and 30% RVT.
   * - Timing models
     - ``make view-check``: each hand-off model against the routed block's
       netlist and SPEF at its corner and mode, pin by pin and with kit
       cells on the ports, and the hand-off SDC against the project's
       constraints (see the integration notes, section Timing models).
   * - Slew, capacitance and hold of a stage
     - ``flow/stage_check.tcl``: every data pin against 95% of its slew and
       capacitance limits at SS, TT and FF in both modes, and hold of at
       least 10 ps at SS and FF, on the databases of the hold stage and the
       ECO. The Vt repair's database is held to the ceilings only.

A script is trusted once it has been shown to fail on a deliberately broken
input. The record "Own checks" in ``runs/`` gives the input and result of
each of the older scripts. The view check failed on release 1.1's views with
one arc removed from a model and with one arc 5 ps late (commit
``63cbdfa``), and the ECO's sign-off configuration runs both as faults. The
stage check has no recorded failing run yet. A script that cannot run, or
meets a line that it cannot parse, fails. Results and figures are kept in the
README and in ``runs/``.
