Four lanes, release 1.1 stage (``lanes4_integration``)
======================================================

Release 1.1 is a stage on the database of release 1.0 (the leakage-recovery
ECO's database of run ``lanes4_release_check``, commit ``3b3b7b7``). It times
``scan_en`` in shift mode and derates the register files' setup and hold
checks, as a patch of the frozen flow's constraints
(``eco/integration_constraints.patch``), then repairs hold to 10 ps at SS and
FF in both modes, brings the worst data slew back under the routed database's
figure and gives back the setup that its new wires took
(``eco/integration_repair.tcl``, ``make eco-integration``). The frozen flow and
the leakage-recovery ECO are unchanged, so ``make`` still rebuilds release
1.0's database on the way.

The stage was developed and run on the build of run ``lanes4_release_check``
(its flow and ECO results, rebuilt from a clean clone of ``3b3b7b7``) with 8
threads. The repair and recovery steps ran with the scripts as committed with
this record, apart from the names in their edit table and the labels of its
reasons. The sign-off and the own checks below ran on that build.

What the new constraints found
------------------------------

Timed with the release 1.1 constraints, on sign-off's parasitics of release
1.0, the database of release 1.0 read::

   func SS: setup WNS 10.27 ps, hold WNS 33.15 ps
   func FF: setup WNS 260.98 ps, hold WNS 2.93 ps (13 endpoints below 10 ps)
   shift SS: setup WNS 5872.83 ps, hold WNS -50.59 ps (31 endpoints below 10 ps, all from scan_en)
   shift FF: setup WNS 6881.95 ps, hold WNS -32.08 ps (56 endpoints below 10 ps, 43 from scan_en)

Every ``scan_en`` miss was a lane-0 ``SE`` pin on the port's own net or the
first levels of its buffer tree. The port's earliest arrival is the mean clock
arrival, and lane 0's gated branches are clocked about 35 ps after the mean::

   0.00  192.61 v input external delay
  14.20  206.82 v scan_en (in)
   0.00  206.82 v gen_lane[0].u_lane/multiply_rows[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
   ...
   0.54  227.61 ^ gen_lane[0].u_lane/multiply_rows[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -32.08   slack (VIOLATED)

The other misses were the scan hop of the README's open list (2.93 ps into
``gen_lane[1].u_lane/multiply_rows[47]/SI``), the input queue's write data,
whose hold time the check derate raised from 50 to 55 ps (5.30 ps at
``wdata_in[34]``), and scan and data hops between 7 and 10 ps that the flow's
parasitics had read above the leakage ECO's 10 ps guard. The derated setup
check moved no risk group: the read-modify-write group stayed at 40.05 ps,
because its worst part is the bank read into lane stage 1, which the check
derate does not touch. The worst data slew at SS was 316.5 ps at
``u_tile_buffer/_1136_/B``, on two nets of about 40 loads each whose
``BUFx2`` drivers the leakage ECO had swapped from LVT to RVT.

The stage
---------

The plan step (functional mode at SS) put the two drivers back to LVT, which
brought every data pin under 302 ps. The repair step (shift mode at SS and FF,
which holds every hold check of the functional mode as well, with ``scan_en``
free) then added ``BUFx2_ASAP7_75t_R`` stages until every endpoint read 13 ps
on the start's parasitics. A miss from a port got a stage at the port ahead of
every load, and a miss from a register a stage ahead of its endpoint alone::

   hold round 1: 147 endpoints below 13.0 ps
   hold round 2: 11 endpoints below 13.0 ps
   hold round 3: 7 endpoints below 13.0 ps
   ...
   hold round 6: 0 endpoints below 13.0 ps
   repair: 199 nets changed

The 104 buffers are 5 stages at the ``scan_en`` port, 61 ahead of ``SI``
pins, 25 ahead of register-file write data (24 of the input queue, one of bank
2) and 13 ahead of ``D`` pins. Each was legalized with every other cell
locked and one free site on either side. Only the 199 nets whose pins changed
lost their wires, together with ``net6524``, the ``scan_en`` net of
``gen_lane[0].u_lane/select_destination[8]/SE``: in the first three runs the
router stopped on that pin with ``DRT-1231`` (no access point) while it
rerouted the region around it, although the net had kept its wires. A second
route in the same session after the error went to 14,890 violations, so the
make target now lists such a net and runs the repair again, and the stage's
list (``eco/integration_reroute_nets.txt``) reroutes ``net6524`` from the
start. The router then went from 517 violations after its first pass to 284,
283 and 0, in 1,352 s for the whole repair step. The flop lies at (36.83,
22.95) um in orientation MX, and the nearest added buffer 3.8 um from it
(read on the database of ``lanes4_integration_release``), so no new cell's
shapes sit beside the pin. What took its access point was not found.

Extracted again, the functional mode at SS read 10.00 ps, and two risk groups
had lost slack (west to east from 28.72 to 26.45 ps, color broadcast 0.01 ps).
Neither path had a changed cell. The new wires had raised the capacitance of
clock nets that they pass (``clkbuf_3_2_0_core_clk_regs`` from 11.97 to 12.38
fF, ``clkbuf_regs_0_core_clk`` from 0.85 to 0.94 fF), so the west-to-east
launch flop was clocked 1.8 ps later. The recovery step put 38 cells on the
paths below the floor back to their flavour in the routed database::

   recover round 1: 5 paths below their floor, setup WNS SS 10.00 ps
   recover round 2: 1 paths below their floor, setup WNS SS 10.57 ps
   recover round 3: 0 paths below their floor, setup WNS SS 10.57 ps

The stage's own check, each mode and corner in a session of its own on the new
extraction, then met every floor: hold at least 10 ps, setup at SS at least
10 ps, no data pin above 302 ps at SS or 308.8 ps at FF (the routed
database's own worst figures), and no risk group below its slack before the
stage.

Before and after
----------------

Figures of sign-off (``signoff run signoff/banksia_rop_integration.toml
--record``, extracted parasitics, 5% OCV, 10% on the macros' delays and, from
release 1.1, their checks). The middle column is release 1.0's database timed
with the release 1.1 constraints on sign-off's parasitics of release 1.0, by
the stage's own analysis (TT not run).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 as signed off
     - Release 1.0, release 1.1 constraints
     - Release 1.1
   * - Setup WNS, func, SS / TT / FF (ps)
     - 10.27 / 186.8 / 261.0
     - 10.27 / not run / 261.0
     - 10.57 / 185.8 / 261.0
   * - Setup WNS, shift, SS / TT / FF (ps)
     - 7,393.8 / 7,578.9 / 7,673.7
     - 5,872.8 / not run / 6,882.0
     - 5,730.5 / 6,430.4 / 6,814.1
   * - Hold WNS, func, SS / TT / FF (ps)
     - 33.15 / 16.68 / 2.93
     - 33.15 / not run / 2.93
     - 36.18 / 23.14 / 11.88
   * - Hold WNS, shift, SS / TT / FF (ps)
     - 33.15 / 16.68 / 2.93
     - -50.59 / not run / -32.08
     - 36.18 / 23.14 / 11.88
   * - ``scan_en`` hold, shift, SS / FF (ps)
     - not timed
     - -50.59 / -32.08
     - 79.90 / 27.81
   * - Hold at ``gen_lane[1].u_lane/multiply_rows[47]/SI``, FF (ps)
     - 2.93
     - 2.93
     - 20.49
   * - Worst data slew, SS / TT / FF (ps)
     - 316.5 / 294.5 / 307.9
     - 316.5 / not run / 307.9
     - 301.2 / 294.5 / 307.9
   * - Risk groups at SS: hazard, read-modify-write, color broadcast, west to east (ps)
     - 68.76, 40.06, 123.82, 28.72 (the ECO's own report, run ``lanes4_release``)
     - 68.76, 40.05, 123.82, 28.72
     - 70.31, 40.12, 126.17, 32.66 (stage's check)
   * - Cells added, flavours changed
     -
     -
     - 104 ``BUFx2_ASAP7_75t_R``; 40 (2 for slew, 38 for setup)
   * - Placed standard cells
     - 55,652
     -
     - 55,756
   * - RVT, LVT, SLVT share (own Vt report)
     - 97.6%, 1.9%, 0.5%
     -
     - 97.5%, 1.9%, 0.6%
   * - Leakage at SS and TT, own report (mW)
     - 0.8973 and 0.7848
     -
     - 0.8997 and 0.7852
   * - Leakage at TT with workload activity, sign-off (mW)
     - 0.7874
     -
     - 0.7879
   * - Power, workload (mW, estimate)
     - 75.39
     -
     - 75.40

Sign-off's own worst hold endpoint is ``u_input_queue/u_ram_high/u_macro/
wdata_in[0]`` at 11.88 ps at FF in both modes, an endpoint behind a new
buffer. The electrical check's worst data slew at SS is now the lane-1 product
node of the routed database (301.2 ps), not the tile-buffer nets.

The frozen table kept ports, logic, clock tree, placement, pins, pin order,
outline and the supply layers (M8, M9, V7, V8) against release 1.0's database,
with 104 cells added, 40 resized, none moved or removed.

Every cell added and every flavour changed, with its reason, is listed in
``lanes4_integration/edits.tsv``, which is the stage's own table
(``reports/edits.tsv``, written by ``eco/integration_repair.tcl``) from run
``lanes4_integration_release``. It holds the same edits as this run's table,
whose recovery lines carried older labels for their reasons.

Sign-off
--------

With the configuration fixed, the views committed and the record written, the
release sign-off on the development build gave::

   SIGNOFF PASS banksia_rop_integration: 31 passed; not applicable: antenna, levels, faults

comparing 21 of 21 figures with the record and 7 of 7 views, with 11 of 11
frozen items and 8 of 8 goals (``hold_slack_ns`` 0.011884 ns, leakage
0.78789 mW).

The recording run before it gave::

   SIGNOFF FAIL banksia_rop_integration (not signed off): 27 passed; failed: crossings, frozen, rebuilt

``crossings`` found the reset pins' paths to their synchronizers in shift mode,
which ``scan_en`` held at 1 had hidden, and the configuration now lists them
for that mode. ``frozen`` failed on an exception for fill cells that matched
no change, now removed. ``rebuilt`` ran before the views were built. The
hand-off views were then written from this database and ``make view-check``
passed: each model against the block to 0.0001 ps, and the hand-off SDC
against the project's constraints within 2 ps at SS and FF in both modes.

Own checks on the release 1.1 database (``make integration-checks``): reset
simulation, scan shift through the 17 chains (5,791 flops), Vt report, leakage
report with the release 1.0 targets (0.97 and 0.80 mW) and clock report in
both modes at TT, SS and FF passed.

Reproduction in a clean clone (``lanes4_integration_check``)
------------------------------------------------------------

``make signoff`` was started in a clean clone of ``7b08226`` with an empty
home folder and 8 threads, while the stage was still being written. The
stage's scripts, the views' scripts and the sign-off configurations of later
commits were checked out into the clone while it ran; the RTL, the frozen flow
and the leakage-recovery ECO are the same in all of them. The frozen flow,
the routed database's sign-off and the ECO took 1 hour 52 minutes::

   SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS banksia_rop_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and every own check of both databases passed again (floorplan check, reset
simulation, scan shift, Vt and leakage reports, clock report). The release
1.0 ECO's configuration no longer compares views, so ``rebuilt`` is not
applicable there.

The stage started before the recovery step existed. Its repair step gave the
same placement and routing as the development run in one route (equal DEF
component and net sections; the router went from 517 violations to 0), and
its check then failed on the two risk groups and on the FF slew ceiling of
that time. The rest of the stage was run by hand in the clone at commit
``1989d45`` (``make integration-recover``, ``make -k -j4 integration-check``,
``make integration-gds``, ``make -j4 views-only``, ``make -j4 view-check``), and
at ``b56ed96`` the release sign-off and the own checks. The netlist, the DEF
components and nets, the four Liberty models, the LEF and both hand-off SDC
files are byte for byte those of the development run, and the SPEF differs
only in its date.

The release sign-off of the clone's database, with the committed record and
views, gave::

   SIGNOFF PASS banksia_rop_integration: 30 passed; not applicable: lock, antenna, levels, faults

(``lock`` has nothing to compare in a clone), and its own checks passed: reset
simulation, scan shift through the 17 chains, Vt report, leakage report with
0.8997 mW at SS and 0.7852 mW at TT, and the clock report.

DRC beyond the default sample
-----------------------------

``signoff run signoff/banksia_rop_integration.toml --only drc --seed N`` ran on
the development build for N = 1 to 25, three at a time with 4 cores each,
about 5 minutes a draw. All 25 passed, as did the default draw of the release
sign-off: no marker outside the rules that stock blocks break (18,396 markers
in 17 such rules in draw 5)::

   PASS  drc          3 of 3 items passed, 309 s
   note: the deck ran on 36 of the die's 176 windows; --seed draws others

Located as for release 1.0 (run ``lanes4_release_check``), each seed drew the
same windows as on release 1.0's GDS, and the 26 draws reached the same 146
distinct windows. The other 30 were not checked.

Not run or not done
-------------------

- One ``make signoff`` of a single commit from a clean checkout through the
  release 1.1 sign-off. The run above covered every part, but its files
  changed while it ran and the end of the stage ran by hand. Run
  ``lanes4_integration_release`` (commit ``ebaa5c6``) later did it in one make.
- TT of the middle column, and the stage's own check at TT (sign-off ran it).
- The 30 DRC windows that no draw reached (see below).
- ``make views-commit`` was stopped while it ran ``make view-check`` a second
  time; the seven files were copied by hand from the build whose view check
  had passed, as the target copies them.
