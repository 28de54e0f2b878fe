Banksia-ROP design review
=========================

The architecture plan was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
hazards. Only faults shown by a failing case were kept. Each fix below is part
of the Banksia-ROP specification and the Banksia-ROP interface specification.
Bench runs are named by their ``+test`` argument, and flow runs by the title
of their record in ``runs/``. "Not yet covered" marks a check that no run
makes so far.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clear color was global. A tile fast-cleared red and partly
       written, after which blue was applied, read blue in its still-cleared
       words, and its flag-only eviction came back blue.
     - high
     - Each slot keeps its own clear color, loaded by fast clear or by a
       clear-flag fill. The clear beat carries the color in data[31:0] in
       both directions.
     - ``clear``, fault r1_global_clear_color
   * - R2
     - The converted color reached the east lanes one edge after they
       selected it. Either issue stalled, or a same-address pixel read banks
       1 and 3 before they were written.
     - high
     - Converter stage 1 runs in the compare cycle from the head register.
       Stage 2 is registered at edge 5 in a west and an east copy.
     - ``hazard`` (same-address pixels back to back with source-alpha
       blends). Placed timing of the crossing path: met with every other
       path in "Four lanes, lookup ahead of the head register" (ideal
       clocks), and routed setup met at SS in "Four lanes, new grid, from a
       clean checkout".
   * - R3
     - "No pixel in flight" came from the scoreboard, which empties two edges
       before the last write. A miss then took a slot still being written,
       skipped its eviction as clean and filled over it.
     - high
     - A retire count (issued less fully written). The sequencer and all
       commands wait for zero.
     - ``tiles`` (a miss right behind a write to the victim slot, spacing 0
       to 8 cycles), fault r3_scoreboard_gates_sequencer
   * - R4
     - The hold stopped the issue register's clock with its valid bit set,
       so the issued pixel issued again and was blended twice, and the pair
       deadlocked.
     - medium
     - The issue valid flop is ungated and loaded in each cycle with head valid
       and not hold.
     - ``hazard`` (two same-address pixels back to back, additive blend),
       fault r4_issue_valid_gated
   * - R5
     - Min and max were applied to the weighted products. MIN with SRC_ALPHA
       factors gave 50 where the API gives 100.
     - medium
     - Min and max take the unweighted source and destination.
     - ``blend_vectors`` (every equation with non-trivial factors),
       ``random``
   * - R6
     - A command written while an apply was in flight met no wait state and
       overwrote or lost the single handshake.
     - high
     - Writes to the shadow state or COMMAND wait with ``ahb_hreadyout`` low
       while a command is in flight.
     - ``commands`` (apply, fast clear and flush in back-to-back transfers)
   * - R7
     - A core reset during a fill left the L2 slice sending beat 11, and all
       later fills took the old tile's beats. An eviction cut by reset had no
       last beat.
     - high
     - ``core_rst_n`` also resets the L2 slice's channel ends. Fill beats
       carry tile and beat index, and stray beats are dropped and counted.
     - ``core_reset`` (reset in each cycle of a fill and of an eviction, then
       a new miss), fault r7_stray_beats_taken
   * - R8
     - A fabric reset during an apply reset the shadow state while the core
       could still sample it, giving reset values or a mix.
     - medium
     - A transfer register without reset is loaded at apply and held until
       the acknowledge falls. The core copies it on seeing the request.
     - ``fabric_reset`` (apply cut at 40 points of its crossing),
       ``reset_sweep`` (fabric reset at minimum length during an apply)
   * - R9
     - The first status read after a flush reported the previous flush as
       done, because busy came back through synchronizers.
     - medium
     - Busy is a fabric flop set by the command write and cleared by the
       synchronized completion.
     - ``commands`` (command write, status read in the next transfer)
   * - R10
     - A shadow write during a long core reset held ``ahb_hreadyout`` low for
       the whole reset and could deadlock the bus.
     - medium
     - The synchronized core-in-reset level completes any handshake, and
       STATUS.state_lost reports the lost applied state.
     - ``core_reset`` (core held in reset while the fabric applies and writes)
   * - R11
     - ``ahb_hreadyout`` forced low in reset broke the AHB reset rule and lost
       the transfer in progress.
     - low
     - ``fabric_rst_n`` is the bus reset. ``ahb_hreadyout`` stays high with
       OKAY in reset and no transfer is recorded.
     - ``fabric_reset`` (transfer in the first cycle after release)
   * - R12
     - The area estimate used 0.085 um\ :sup:`2` a cell, but the platform
       bars the xp cells. Multipliers, adders and resets give about
       9,100 um\ :sup:`2`, 61% on 150 x 100 um.
     - medium
     - The outline is sized from the first synthesis's measured area, and
       datapath flops have no reset.
     - "Eight lanes, synthesis to detailed placement" (outline sized from the
       synthesized area), and "Four lanes, lookup ahead of the head register"
       for the four-lane outline.
   * - R13
     - Static drop near the banks. 26 mW of macros, one M5 strap per net over
       some banks and point feeds gave 2.2 to 4.0% before logic power.
     - medium
     - Macro grid over the banks with M5 at 2.16 um pitch or less, a bump
       site over the bank block, and a drop budget that includes the
       workload's logic power.
     - Sign-off static drop with the bump model, the macros at 5 and 3 mW
       and the workload's logic power: 2.51% in "Power grid and bump feed
       points" and "Four lanes, new grid, from a clean checkout".
   * - L1
     - The eviction skid buffer was not sized, so a falling
       ``l2_evict_ready`` could drop beats already read.
     - low
     - Eviction reads are issued against credits, so the four-entry buffer
       holds every beat in flight whatever the pattern of ready.
     - ``tiles`` (ready toggled in each cycle of an eviction, and held low),
       ``random``
   * - L2
     - Multi-bit status crossed bit by bit and could be read torn.
     - low
     - Status crosses as qualified data behind a synchronized toggle.
     - Clock-domain crossing check of the sign-off runs on the routed
       database ("Four lanes, clock trees and routing" and "Four lanes, new
       grid, from a clean checkout"): the status crosses as qualified data.

Second review
-------------

A second pass over the plan found four cases in commands and resets. They are
settled in the Banksia-ROP interface specification, sections Commands and
Resets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - S1
     - A flush acted while records accepted before it were still in the
       queue. They were blended after the eviction, into refilled tiles, out
       of order with the flush.
     - high
     - Flush, apply and fast clear act only after all records accepted before
       the core saw the command has retired. The core stops accepting,
       drains, then acts.
     - ``commands`` (records queued ahead of each command), ``random``,
       fault s1_command_before_drain
   * - S2
     - An AHB write in the first cycle after fabric reset was answered OKAY
       while the register file was still in reset, and was lost.
     - high
     - The address phase is captured by flops that the domain reset does not
       hold, and the data phase waits until the register file runs.
       ``fabric_rst_n`` must release synchronously to ``fabric_clk``.
     - ``fabric_reset`` (write, read and apply in the first cycle after
       release), fault s2_address_phase_in_reset
   * - S3
     - After a fabric reset alone during a command, busy read 0 and a new
       command started. The core's acknowledge of the old command was taken
       as completion of the new one.
     - high
     - Busy resets to 1, and no request starts until the synchronized core
       command-active level and acknowledge are both low.
     - ``fabric_reset`` (fabric reset during a flush, then a new apply),
       ``reset_sweep``, fault s3_idle_before_acknowledge
   * - S4
     - With only the kit synchronizer, an asynchronous assertion reached
       synchronous logic, the ready outputs and the running shader exporter
       in mid-cycle.
     - medium
     - Each domain reset passes a second two-flop stage without asynchronous
       clear, so it asserts and releases on a clock edge. The minimum reset
       length includes the two edges.
     - ``reset_sweep``, and the core ports checked in reset in every run.
       Four-state reset simulation (``make reset-xcheck``).

Changes after the review
------------------------

Placed timing showed the one-cycle hazard loop 99 ps short at SS (see the run
record "Four lanes, committed flow"). The tile lookup and the scoreboard compare
are now computed on the record about to load into the head register and
registered with it, so the hold comes from flops. The change was worked through
the cases below before it was taken.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - C1
     - A fill completes at the edge at which the next record loads into the
       head. Its registered lookup was made against the directory before the
       fill, so it reads a miss for a resident tile, or a hit on the victim's
       old tag.
     - high
     - Any change of a slot's valid bit or tag clears a lookup-valid flop for
       one cycle. The head is held and no miss starts in that cycle, and the
       lookup is made again on the held head.
     - RTL assertion that the registered lookup equals a fresh one at every
       issue; ``tiles``, ``random``
   * - C2
     - A same-address pixel issues in the cycle in which the registered
       scoreboard compare was made, so the compare misses the entry that is
       being issued.
     - high
     - The compare is made against the scoreboard as it will stand after the
       next edge, including the pixel issuing now.
     - RTL assertion against a direct compare whenever the head is valid;
       ``hazard``

Review of the routed block
--------------------------

The routed block of run ``lanes4_signoff`` was read with its scripts, records
and documents against the requirements. Nothing was run for the review itself.
Runs are named by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The macro clock buffers hung on two level-4 tree nets that the tree
       builder had sized without them. Leaf inputs under those nets read
       90.3 ps at TT and 111.5 ps at SS. Tree buffers were upsized by the
       slew at their own output on placement estimates, which the routed
       loads exceeded by up to 1.6 times, and the clock report did not fail
       at FF.
     - high
     - Macro clock pins on branch buffers one level up; tree nets judged at
       their loads on placement and global-route estimates; registers far
       from their leaf on a buffer of their own; 60 ps stated in both modes'
       constraints; the clock report fails at every corner and mode.
     - own clock report and the sign-off electrical check, runs
       ``lanes4_closure``, ``lanes4_release_dev``, ``lanes4_handoff``
       (70.3 ps at three inputs behind a split buffer that was never
       upsized) and ``lanes4_release`` (49.1 ps at SS, 37.9 ps at TT,
       33.8 ps at FF, both modes)
   * - B2
     - The FF timing model carried the late clock-to-output only (346 ps at
       ``ahb_hrdata`` against an earliest 174 ps) and no derates, so hold at
       a receiver in the chip passed where the block could fail.
     - high
     - FF model from the earliest arcs with early derates, SS model from the
       latest with late derates, supply pins declared, and an own check of
       each boundary arc against the routed block's timing.
     - view check (``make view-check``)
   * - B3
     - The static drop of 2.51% rested on a VDD bump over the tile banks,
       which a slice tiled 32 times at 157.95 um under a 43.2 um bump pitch
       cannot have at every position.
     - medium
     - Drop read with the bump array as placed and shifted by half a pitch
       in x, in y and in both; the worst alignment is the sign-off source
       set.
     - ``signoff run --only power,ir`` at each alignment, record
       "Bump alignment"
   * - B4
     - The outline was recomputed from the synthesized area in every run and
       compared with the frozen figures only in CI, so a rebuild or an ECO
       could move the die away from the bump feed points.
     - medium
     - Die and core taken from the frozen figures; the floorplan check runs
       in ``make signoff``; die area and aspect ratio are sign-off goals.
     - sign-off goals ``die_area_um2`` and ``die_aspect_ratio``, floorplan
       check
   * - B5
     - No run showed where the lanes were placed, although the worst setup
       path of ``lanes4_scan_margin`` ran from lane 3 across the banks.
       Scan-input hold was met by repairing against a -30 ps input delay that
       any later repair would lose.
     - medium
     - Placed picture by unit with lane centroids; four buffers at each scan
       input, placed at stitching, and every repair against the real
       constraints.
     - record "Four lanes, placement by unit", run ``lanes4_closure``

Review of release 1.0
---------------------

Release 1.0 (commit ``3b3b7b7``, run ``lanes4_release_check``) was read with
its constraints, scripts, views and run records. Nothing was run for the
reading. The fixes are made in release 1.1 (run ``lanes4_integration``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B6
     - ``scan_en`` was held by case analysis in both modes, so its buffer
       tree to the SE pins of the 5,791 scan flops and to the clock gates'
       test enables was never timed, and the timing models had no arc on
       ``scan_en``. Nothing showed that the enable, falling after the last
       shift edge, reaches the far lane flops and gates before the capture
       edge.
     - high
     - In ``shift`` the enable is left free, with ``test_mode`` held at 1,
       and timed against both clocks, so shift, capture at 100 MHz and the
       enable are timed at SS, TT and FF. Shift-mode SS and FF models are
       handed off. Timed so on the database of release 1.0, the SE pins of
       lane 0 fed straight from the ``scan_en`` port net read -50.6 ps of
       hold at SS and -32.1 ps at FF, because the port's earliest arrival
       is taken at the mean clock arrival and lane 0's gated branch is
       clocked about 35 ps after it. Delay stages at the port, ahead of
       every load, fix them.
     - sign-off of release 1.1 in ``shift`` at SS, TT and FF, view check of
       the shift models
   * - B7
     - Hold at FF was +2.9 ps on a scan hop from ``QN`` of
       ``u_input_stage/port_record[79]``, on the ungated register tree, to
       ``SI`` of ``gen_lane[1].u_lane/multiply_rows[47]``, on a gated lane-1
       branch clocked 40 ps later. Flat chip timing has read in-block hold
       4 to 6 ps worse than the block alone, and a hold miss on a chain
       breaks scan at any speed. The flow repairs hold to 15 ps and the ECO
       guarded 10 ps, yet this endpoint was accepted.
     - high
     - Every hold endpoint has at least 10 ps at SS and FF in both modes.
       Delay buffers are put ahead of each endpoint below that floor by a
       scripted ECO on the released database (``eco/integration_repair.tcl``).
     - sign-off goal ``hold_slack_ns`` of at least 0.010 ns, and the
       release 1.1's own check at each mode and corner
   * - B8
     - The hand-off SDC sourced a file of the sign-off installation to place
       its port delays, so it could not be read on another machine.
     - high
     - The hand-off SDC is generated and self-contained, with the port
       delays against a named clock pin. The view check times it against
       the project's SDC.
     - view check (``make view-check``)
   * - B9
     - The leakage swaps stopped at a pin only at the Liberty limit. The
       worst data slew went from 302 to 316.5 ps of 320 ps at
       ``u_tile_buffer/_1136_/B`` in ``lanes4_release``.
     - medium
     - The two drivers of the nets over 302 ps (``u_tile_buffer/place6367``
       and ``place6369``, which the recovery swapped from LVT to RVT) go
       back to LVT. Release 1.1 fails if any data pin stays above 302 ps
       at SS.
     - sign-off electrical check, and release 1.1's own check
   * - B10
     - The register files have a typical view derated 10% on delay only,
       and their setup and hold checks were not derated. The specification's
       own estimate puts a real SS macro 78 ps later than the derated view,
       while the read-modify-write group has 40.06 ps in release 1.0, and
       the README
       reported macro-path setup as met without saying so.
     - medium
     - The check arcs are derated like the delays, so setup and hold times
       are 10% larger. With them, hold at FF on the input queue's write data
       fell to 5.3 ps on the database of release 1.0 and is repaired by
       delay buffers. The read-modify-write group keeps its 40.06 ps,
       because its worst part is the bank read, which the check derate does
       not touch. The README states the group's slack against the estimate
       as an open risk. A structural fix waits for a rebuilt database.
     - sign-off with the derated checks
   * - B11
     - The issue unit and tile directory were placed east of the banks, and
       the east color copy beside the west copy, against the floorplan
       table of the specification. The risk groups were redefined to fit.
     - low
     - The floorplan table and the risk groups describe the signed-off
       placement (Banksia-ROP specification, sections Floorplan and Guard
       slack and risk groups). Region bounds wait for the next rebuilt
       database.
     - unit picture and centroids of run ``lanes4_release``
   * - B12
     - The README gave a setup WNS of +15.8 ps for both modes, which is the
       functional figure of the routed database. It said that no endpoint
       below the guard lost slack, while the swaps allow 0.5 ps, it read
       the guard in the functional mode only, and it listed DRC as clean
       while 30 of 176 windows were never drawn.
     - low
     - Figures by mode, the allowance and the mode stated, and the DRC row
       qualified by the windows drawn.
     - README against run ``lanes4_integration``

Review of revision 2
--------------------

The revision 2 plan was read against the requirements and the released
specification, RTL and constraints before its RTL was written (R14 to R18).
The revised specification was then read against the requirements and the
plan, without the RTL (R19 to R22), and each of those failing cases was
worked through the RTL. Smaller errors of figures and wording from the same
reading are corrected in the specification and have no row. Runs of the
directed queue bench are named by their test, and "not yet covered" marks a
check that has not been run on revision 2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A register on the bank read data alone put lane stage 1 out of step.
       In the workload pixel P issues at 4 and Q at 8, and P's beat 3
       reached lane stage 1 at 10 while the color copies already held Q's
       color. The beat register and the write-back address pipeline slipped
       the same way.
     - high
     - Converter stage 2, the beat register and the write-back address
       pipeline each move one stage with the read data, and the retire
       count follows the write. The scoreboard has 7 entries at four lanes.
       The head loads at edge 2, so the last write stays at edge 13, not 14
       as planned.
     - ``workload``, ``hazard`` and ``random`` on RTL, model fault
       ``issue_pipeline_r14``. Netlist runs not yet covered.
   * - R15
     - No single queue-read fix worked. A prefetch alone made the
       empty-queue latency 15. A bypass alone left the macro-to-compare path
       live for a record one cycle behind another. A compare at the queue
       pins left the tile lookup 88 um away. A bypass without a credit
       stopped the port for good after 64 bypassed records.
     - high
     - A prefetch register feeds both the compare and the tile lookup, and
       the port register writes it at edge 1 when the queue and its read
       stage are empty and the prefetch register is open. Every bypass
       returns its ``se_ready`` credit, and the prefetch valid flop resets
       with the queue.
     - Locked bench, model fault ``issue_pipeline_r15``. Directed queue
       bench ``back_to_back`` and ``one_apart`` not yet covered.
   * - R16
     - OpenSTA takes a library-cell derate in place of the global OCV, so
       the two do not stack (release 1.1 shows 218 ps becoming 240, not
       252). With the kit's flop ratios and OCV multiplied in, the misses
       were put at about 54 ps (read-modify-write), 24 ps (hazard) and
       60 ps (queue read into the directory), not 38 and 8 ps, and hold at
       the queue write data at FF at about -6 ps.
     - medium
     - Factors of 1.581 late and 0.673 early, written as products with OCV
       in both modes' constraints. Every macro path group under 94 ps of
       setup slack is listed from a report of the release 1.1 database.
       The read-modify-write group misses by 64.7 ps and queue write data
       holds -12.2 ps at FF. The queue reads keep 229.3 and 164.9 ps, so the
       expected misses there came from groups whose worst paths do not
       start at a macro.
     - Table of macro paths on the database of run
       ``lanes4_integration_release``. Sign-off of the rebuilt database at
       SS, TT and FF in both modes not yet covered.
   * - R17
     - The minimum core reset was two cycles plus one a pipeline stage. A
       15- or 16-stage pipeline needed 17 or 18 cycles by that rule.
     - medium
     - Every valid flop resets at the first edge of the domain reset, so
       the core's part is 3 cycles at any depth. The minimum stays 16 ns
       (17 ``core_clk`` or 8 ``fabric_clk`` cycles).
     - ``core_reset``, ``reset_sweep``, and the derivation in the
       interface specification, section Resets
   * - R18
     - The planned 52.5% utilization counted the bank read register only.
       With the prefetch register, bypass, re-timed stages and the deeper
       scoreboard it is about 52.8% of the 53.0% ceiling, and 1% of spare
       cells in the checked netlist would break it.
     - low
     - Spare cells are inserted after the synthesized-area check and
       reported apart. Synthesized and placed utilization are both stated.
     - Floorplan check and utilization report of revision 2 not yet
       covered.
   * - R19
     - The drain and the miss start waited for a zero retire count only.
       Pixel P issues at e while a miss loads the head at e. The count is
       zero until e + 1, so the sequencer starts while P's writes at e + 7
       to e + 10 are still to come. A record accepted at the edge after the
       core sees a fast clear issues at c + 4, and the clear acts at c + 5
       in the middle of its beats.
     - high
     - Every issued pixel has retired when the count is zero and the issue
       valid flop is low. A command acts when the port register is empty,
       ``se_ready`` is low, the queue, read stage, prefetch register and
       head are empty, every pixel has retired and the sequencer is idle. A
       miss starts only when every pixel has retired.
     - ``tiles``, ``commands``, model fault ``issue_pipeline_r3``
   * - R20
     - Records R1 to R4 accepted at edges 0 to 3 with the head held. At
       edge 4 the queue and read stage are empty but R3 is in the prefetch
       register, and the specification gave R4 no place. The hold's loads
       and the hazard-hold group left out the queue write.
     - medium
     - A record that does not bypass is written to the queue. The hold's
       loads include the queue macros' write enable, the write pointer and
       the credit-return flop, and the hazard-hold group ends at these and
       at the macros' write address.
     - Directed queue bench ``back_to_back`` (160 records back to back into
       an empty queue, with the head held behind each pixel) and
       ``varied_spacing``. The hazard-hold group figure of the rebuilt
       database is not yet covered.
   * - R21
     - The credit returns at the queue read while the record waits in the
       read stage. With the head held, the 64th record after it is written
       to the same entry.
     - medium
     - No change. The specification requires the queue macros' read data
       to hold while ``ren_in`` is low, whatever is written. The project's
       macro model does so.
     - ``tiles`` on RTL. Gate-level runs with the macro model not yet
       covered.
   * - R22
     - ``se_ready`` and ``l2_fill_ready`` were cleared by the domain reset
       only, so they were still high at its first edge, and a transfer
       taken there was dropped.
     - low
     - Both readies are loaded from the reset synchronizer's third stage,
       so they fall at the edge before the domain reset acts.
     - ``core_reset``, ``reset_sweep``, and the directed queue bench's
       ``queue_reset``, which checks both readies low from the edge before
       the domain reset.

Findings on release 1.1
-----------------------

Release 1.1 (commit ``ebaa5c6``) and its constraint patch, stage scripts,
views, view check and run records were read after its release. Each finding
is fixed in revision 2. "Not yet covered" marks a run that revision 2 has not
reached.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B13
     - The view check computed its reference figures with the model
       writer's own path search (80 paths a group, 4 an endpoint, the same
       filter) on the same netlist, SPEF and SDC, and constrained only pins
       that had a figure, so a path lost by the search was wrong in both.
     - high
     - The reference figures come from per-endpoint reports with no path
       cap, in code that shares nothing with the writer, each corner and
       mode in a session of its own. Every model pin must have an arc or a
       listed reason. A context test times block and model between
       chip-side cells at several input slews and loads.
     - ``make view-check``, which fails on a model with one arc removed and
       on one with an arc 5 ps late (faults of the ECO's configuration).
       Revision 2 views not yet covered.
   * - B14
     - ``scan_en`` got a ``fabric_clk`` input delay with ``-add_delay``, so
       every SE and clock-gate test pin also fell under the asynchronous
       crossing's ``set_max_delay`` and ``set_false_path -hold``.
     - high
     - In shift mode ``scan_en`` is timed against each domain's own clock,
       and the other clock's paths through it have exceptions of their own
       (``-through [get_ports scan_en]``), with their reason. A false path
       there failed sign-off's ``constrained`` check, so they are bounded
       to one period of the capturing clock with no hold check. Sign-off
       counts an endpoint under every exception that reaches it, so the
       excepted endpoints rose from 12,100 to 23,750 on release 1.1's
       database and are 24,966 on revision 2's placed database, with 23
       exceptions.
     - sign-off ``exceptions`` and ``constrained`` in CI (``--early``)
   * - B15
     - The stage checked slew only, and its FF ceiling of 308.8 ps was the
       database's own worst figure. Release 1.1's worst data slew was
       higher at FF (307.9 ps) than at SS (301.2 ps).
     - medium
     - Slew and capacitance are held to 95% of each pin's limit at SS, TT
       and FF on every database that sign-off reads, and reported after
       each stage (``flow/stage_check.tcl``). The FF figure comes from 85
       loads of one ``BUFx10``, whose pin capacitance is 21% higher at FF.
     - the stage reports of revision 2, not yet covered on the routed
       database
   * - B16
     - Hold was repaired in shift mode only, although ``test_mode`` at 1
       makes every path from the reset synchronizers into the synchronous
       resets constant, and port-side stages had no setup guard.
     - medium
     - The Vt repair and the hold stage load both modes at SS and FF and
       keep a 10 ps setup guard in every mode. The repairs of the flow's own
       stages read the functional mode only, because scenes added to a
       flow session crashed OpenROAD 26Q2.
     - hold of both modes at SS and FF in sign-off, not yet covered
   * - B17
     - The DRT-1231 workaround was keyed on the generated net name
       ``net6524``, and its comment gave a cause that the run record ruled
       out.
     - medium
     - Reroutes are keyed on instance and pin, resolved at run time, and a
       missing instance or pin fails the step. The comment says the cause
       was not found.
     - a misspelt instance and a wrong pin each fail the hold stage
   * - B18
     - README figures had no record (port-register window 31.5 ps, 2.36%
       VSS drop), an edit table lacked a buffer that the run record named,
       and the reset simulation was said to run on a database.
     - medium
     - Each README figure cites its report or run record, and the reset
       simulation is stated as an RTL run.
     - README of revision 2
   * - B19
     - The hand-off SDC computed periods with ``get_property``, selected
       ports with ``-filter`` and used the range ``scan_in[0:15]``, which
       only OpenSTA reads.
     - low
     - Literal periods and delays, every port bit by name. A plain Tcl
       reader that accepts only the commands used reads it and checks each
       name against the LEF and netlist.
     - ``make view-check`` (the reader refuses 881 commands of release
       1.1's hand-off SDC)
   * - B20
     - The stage script had five steps chosen by a variable, an unknown
       step fell through to the destructive repair, and the router's result
       was read from its log by byte offset.
     - low
     - One script per step, each a make target, so a misspelt step is an
       unknown target. The router's counts come from its report file.
     - ``make hold-insrt`` stops with no rule
   * - B21
     - A second clean build of release 1.1 gave another database checksum,
       while the netlist, the views and every sign-off figure were equal.
     - low
     - Open. The cause has not been looked for. The release notes will
       state which views repeat byte for byte.
     - a second clean build of revision 2, not yet covered

Findings on revision 2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B22
     - Four slots resident and DROPPED nonzero, then ``core_rst_n`` falls
       while the master reads STATUS and DROPPED in turn. The read in the
       first fabric cycle in which the synchronizer shows the core reset
       returns core_in_reset = 1 with resident = 0xF and state_lost = 0
       (0x000000F4), and a DROPPED read in that cycle the old count, because
       the fabric copies clear and state_lost sets one edge later.
     - medium
     - The read path shows resident and DROPPED as 0 and state_lost as 1
       while core_in_reset is 1.
     - directed queue bench ``status_core_reset``; sign-off fault
       ``status_core_reset_shown_early``
