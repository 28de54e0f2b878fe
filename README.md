# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes, and handed off after leakage recovery with hold margin for flat chip timing.

![routed layout](runs/rev2_signoff/routed.png)

The picture is the routed layout of revision 2 from run `rev2_signoff`, drawn from its GDS by
`flow/routed_picture.py` (queue macros west, tile banks in the centre, M8 and M9 straps hatched). Revision 2 keeps
release 1.0's outline, pins, macro placement and grid.

## Revision 2 (release 2.0, not signed off)

Revision 2 closes the block against a slow-corner model of the register-file macros in place of their typical
view derated by 10%. Every arc of both macro types is scaled by the kit's RVT scan-flop ratio from TT to its
tightest corner with the 5% OCV multiplied in, 1.581 late and 0.673 early, so a macro read takes 344.7 ps from
the clock at SS and its setup and hold checks are 79.1 ps (the specification, Memory timing model). On release
1.1's database that model leaves the read-modify-write group at -64.7 ps. Revision 2 therefore registers the
tile banks' read data beside the banks before lane stage 1, moving converter stage 2, the beat register and the
write-back one edge later, and fills a prefetch register at the queue head from the port register when the
queue is empty, so that no macro output feeds the hazard compare or the tile lookup and the latency stays at 13
cycles. It also places the hazard tracker, issue unit and tile directory west of the banks and the east color
copy east of them by unit bounds, adds 570 tied-off spare cells on a regular grid, repairs hold with both modes
loaded, holds slew and capacitance to 95% of their limits at every corner, and hands off views checked by code
that shares nothing with their writer (Banksia-ROP design review, Findings on release 1.1).

A STATUS read in the fabric cycle in which the synchronizer first shows a core reset returns resident = 0,
DROPPED = 0 and state_lost = 1 (commit `af9cfcc`), and the directed queue bench's run `status_core_reset`
checks it.

The layout run `rev2_signoff` is `make signoff` in a clean clone of `ad3b531` on an empty build folder,
continued in place with the hold stage of `786ac17` from the first hold pass's database (run record Revision 2,
clock twin beside its leaf). Its routed database, after the Vt repair, the two-pass hold stage and the
port-clock step, gave (`signoff run signoff/banksia_rop.toml --record`, in the clone at `786ac17`):

    SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The project's own checks on that database pass: the floorplan check, the clock report (8,739 tree pins, worst
55.1 ps at SS, 52.3 ps at TT and 52.4 ps at FF in both modes, none over 60 ps), the Vt report, the scan shift
through the 17 chains and the four-state reset simulation. The leakage-recovery ECO of that database was
started (`make eco`) and had not finished after four and a half hours, so its sign-off with the release bars,
its own checks and the views of revision 2 were not run, `views/` holds release 1.1's views and revision 2 is
not signed off. The figures below are those of that sign-off (`runs/signoff.csv`), of the own
checks and of the hold stage's extraction (`hold_limits.rpt`, `port_clock.log`).

| target | limit | revision 2, `rev2_signoff` routed database | release 1.1 |
|---|---|---|---|
| fixed latency, cycles | 14 at four lanes | 13 (bench `workload` and the directed queue bench) | 13 |
| throughput, cycles per coarse pixel | 4 | 4 (bench `workload`) | 4 |
| setup WNS at SS, func / shift, with the memory timing model | met | +7.9 / +5,636.9 ps | -64.7 ps under the model, the read-modify-write group (release 1.1's database) |
| hold WNS at SS and FF, both modes | met, and 10 ps at SS and FF | +21.1 and +11.9 ps | +36.2 and +11.9 ps |
| slew and capacitance, data pins | 95% of the limits at SS, TT, FF | worst 92.2% (slew at SS, hold stage's report) | 301.2 ps at SS |
| clock-tree slew at every pin, SS, TT, FF, both modes | 60 ps (`set_max_transition 60 -clock_path`) | 55.1, 52.3, 52.4 ps (own clock report, 0 pins over) | 49.1, 37.9, 33.8 ps |
| clocks and port registers | 47.15 ps from the mean at SS | sign-off `clocks` passes (16 of 16) | 31.5 ps |
| cells, synthesized | about 50,000 | 50,531 | 48,944 at first synthesis |
| cell area, power | | 8,213.2 um2; 77.0 mW (estimate) | 7,753.0 um2; 75.4 mW (estimate) |
| sign-off of the routed database | SIGNOFF PASS and the own checks | SIGNOFF PASS, 28 checks (DRC, LVS, IR drop among them); own checks pass | SIGNOFF PASS, own checks pass |
| leakage recovery, views, release | SIGNOFF PASS with the release bars | ECO started, not finished; not signed off | SIGNOFF PASS |

## Release 1.1

Release 1.1 is a stage on release 1.0's database for chip integration. In shift mode `scan_en` is timed, so
shift, capture at 100 MHz and the enable's tree are checked, and the register files' setup and hold checks carry
the same 10% derate as their delays. Every hold endpoint then has at least 10 ps at SS and FF in both modes, the
margin that flat chip timing needs, and the worst data slew is back under the routed database's 302 ps. The
hand-off views hold SS and FF models of both modes and a hand-off SDC that reads without the sign-off
installation (doc/integration.rst). The frozen flow and the leakage-recovery ECO are unchanged, and the stage is
`make eco-integration` (eco/, runs/lanes4_integration.rst).

Release 1.1 is commit `ebaa5c6`. It is rebuilt from that commit (`git checkout ebaa5c6`, then `make signoff`);
revision 2 on the main line replaces its stage with the flow's own hold stage. `make signoff` with
its defaults in a clean clone of that commit, with an empty home folder and 8 threads, rebuilt the block, signed off the routed database, applied the leakage-recovery
ECO and signed it off, ran the release 1.1 stage, wrote and checked the hand-off views, signed off the release 1.1
configuration with the release bars and ran the own checks of each database (run `lanes4_integration_release`,
2 hours 26 minutes, exit status 0):

    SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS banksia_rop_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS banksia_rop_integration: 30 passed; not applicable: lock, antenna, levels, faults

The release 1.1 run compared every main figure with the record (21 of 21) and the committed views with the built
ones (7 of 7), held the frozen items against release 1.0's database (11 of 11) and met its goals (8 of 8). On the
same build, with the lock compared, the release 1.1 configuration with the release bars gave SIGNOFF PASS with 31
checks. Nothing is pending (runs/lanes4_integration_release.rst).

The figures below are those of the stage's development run `lanes4_integration` (stage scripts of commit
`b56ed96`, on the build of run `lanes4_release_check`), which `lanes4_integration_release` repeated: its netlist,
DEF, timing models, LEF and hand-off SDC are equal byte for byte, and its 105 sign-off figures are the same
apart from the simulation's run time.

## Targets and results

Timing is with the extracted parasitics, 5% OCV and 10% on the macros. Figures that rest on a macro path or on
the macros' power are estimates, because the macros have a typical view only. The release 1.0 column is sign-off
of its ECO's database with its own constraints (run `lanes4_release_check`); release 1.1 adds the timed `scan_en`
and the derated macro checks.

| target | limit | release 1.0 | release 1.1 |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 (bench `workload`) | 4 |
| fixed latency, cycles | 14 at four lanes | 13 (bench `workload`) | 13 |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4, first synthesis) | 4 |
| cells | about 50,000 | 55,652 placed standard cells | 55,756 |
| setup WNS at SS, func / shift | met | +10.3 / +7,393.8 ps (`scan_en` held at 1) | +10.6 / +5,730.5 ps (capture and `scan_en` timed) |
| hold WNS at SS, TT, FF, func | met, and 10 ps at SS and FF from release 1.1 | +33.2, +16.7, +2.9 ps | +36.2, +23.1, +11.9 ps |
| hold WNS at SS, TT, FF, shift | met, and 10 ps at SS and FF from release 1.1 | +33.2, +16.7, +2.9 ps (`scan_en` not timed) | +36.2, +23.1, +11.9 ps (`scan_en` +79.9 ps at SS, +27.8 ps at FF) |
| read-modify-write group at SS | share of 90 ps (the specification, Leakage recovery) | 40.1 ps | 40.1 ps, open risk below |
| clock-tree slew at every pin, SS, TT, FF, both modes | 60 ps | 49.1, 37.9, 33.8 ps (own report) | the same (tree unchanged) |
| port registers against the mean clock arrival | 5% of the period (47.2 ps) | 31.2 ps at SS | 31.5 ps |
| slew, capacitance, fanout | Liberty and SDC limits; from release 1.1 no data pin above the routed database's 302 ps at SS | no pin over (worst data slew 316.5 ps of 320) | no pin over (301.2 ps at SS; 307.9 ps at FF on a lane-1 node that reads 308.8 ps in the routed database, the stage's ceiling there) |
| die outline | 16,631 to 16,633 um2, aspect 1.49 to 1.51 | die 157.95 x 105.30 um (16,632.1 um2, 1.50), core 155.79 x 103.14 um | unchanged |
| starting utilization | 52% | 51.9% at floorplan, 58.6% routed | 58.7% |
| Vt shares | SLVT at most 25%, RVT at least 30% | RVT 97.6%, LVT 1.9%, SLVT 0.5% | RVT 97.5%, LVT 1.9%, SLVT 0.6% |
| leakage, Vt report at SS and TT | 0.97 and 0.80 mW after recovery (the specification's targets) | 0.8973 and 0.7848 mW | 0.8997 and 0.7852 mW |
| leakage, sign-off at TT with workload activity | 0.810 mW after recovery | 0.7874 mW | 0.7879 mW |
| power, workload | | 75.4 mW (estimate) | 75.4 mW (estimate) |
| static IR drop at the worst bump alignment | 3% per rail | 2.75% VDD, 2.36% VSS | 2.75% VDD, 2.36% VSS |
| router violations, DRC, LVS | none beyond a stock block's | 0 router violations; DRC deck clean beyond the stock classes on the windows drawn (36 of 176 by default, about 146 over 26 draws); LVS 0 shorts, 0 opens | 0 router violations; DRC deck clean beyond the stock classes on the windows drawn (36 of 176 by default, the same 146 over 26 draws); LVS 0 shorts, 0 opens |
| frozen items of the ECO | unchanged | ports, logic, clock tree, placement, pins, pin order, outline, M1 to M9 and V1 to V9: 0 changes | against release 1.0: ports, logic, clock tree, placement, pins, pin order, outline, M8, M9, V7, V8: 0 changes; 104 cells added, 40 resized |
| timing models and hand-off SDC against the block | 0.1 ps (models), 2 ps (SDC) | func models at SS and FF | func and shift models at SS and FF, hand-off SDC of both modes: `make view-check` passes |
| scan chains | 16 core and 1 fabric, each flushed | 17 chains, 5,791 flops | the same on the new netlist |
| bench, coverage, mutants, faults | sign-off bars | every run passes on RTL and netlists; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants, the three survivors proved to change no output; seven review faults caught | the same checks pass on the new netlist (faults run with the block's configuration) |

The leakage-recovery ECO of release 1.0 made 3,740 swaps from SLVT to LVT and 5,544 from LVT to RVT on 6,271
cells. Its floors were read in the functional mode only, at SS for setup and at SS and FF for hold, and a batch
could lower an endpoint that was already below the 10 ps guard by up to 0.5 ps, so hold at FF stayed at 2.9 ps on
one scan hop and the worst data slew rose to 316.5 ps (runs/lanes4_release.rst). Release 1.1 repairs both.

## Release 1.0

Release 1.0 is commit `3b3b7b7`, and is rebuilt from that commit the same way. It holds the flow and RTL of run `lanes4_release` (commit `38b41a5`, RTL of
`e8b9296`), that run's record in `runs/signoff.csv` and, at that commit, its LEF, Liberty and SDC views in
`views/`. `make
signoff` with its defaults in a clean clone of `3b3b7b7`, with an empty home folder, rebuilt the block, applied
the ECO, wrote and checked the views and ran both configurations and the own checks (run `lanes4_release_check`,
2 hours 42 minutes, exit status 0):

    SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS banksia_rop_eco: 30 passed; not applicable: lock, antenna, levels, faults

The block's configuration with `--release` on the same build then gave SIGNOFF PASS with 29 checks. The ECO's run
applied the release bars. It compared every main figure with the record (21 of 21) and the
committed views with the built ones (5 of 5), held the frozen items (25 of 25) and met its goals (7 of 7).
`lock` had no lock to compare in the clone; `signoff lock` in the project passes. Nothing was pending. Release
1.0's database, views and checksums (build of `lanes4_release_check`): `banksia_rop.odb` 249aae3d…, `banksia_rop.gds`
620c303f…, `banksia_rop.v` 15c4203a…, `banksia_rop.spef` 22df0ccc… (runs/lanes4_release_check.rst). From release
1.1 on, the hand-off views come from the release 1.1 stage, and release 1.0's configuration no longer compares
them.

## RTL freeze

The RTL is frozen at commit `e8b9296`. The outline is fixed with it: die 157.95 x 105.30 um (1.5:1,
16,632 um2), core 155.79 x 103.14 um, four rows of margin on every side. The floorplan script takes the die from
these figures, the sign-off goals hold its area and aspect ratio, and `make signoff` and CI run the floorplan
check. The bump array is modelled at 43.2 um pitch for each rail, five feed points a bump along its M9 strap,
and the static drop is signed off at each rail's worst alignment against the array (the specification, Power
grid).

## What is closed and what is open

Release 1.1 is the released version. Revision 2 is the main line and is not signed off: its routed database
gives SIGNOFF PASS and passes the project's own checks, but its leakage-recovery ECO did not finish in the
run, and the release sign-off was not run.

Closed for revision 2: the specification of the new stages and of the memory timing model, with its review
(R14 to R22) and the findings on release 1.1 (B13 to B21) in the design review; the interface specification's
nine added or corrected statements (conflict-free pixels, dirty slots, ready rise, fill beats, state_lost,
wait states, busy after a fabric reset, writes at a fabric reset's fall, clock periods and stopped clocks);
the reference model and the Murphi pipeline model of the new stages (`make model`, with the new faults R14 and
R15 found); the RTL with the STATUS read-path fix, on which the released testbench passes unchanged (latency
13, 4 cycles a pixel), with coverage of 99.70% of lines and 99.34% of branches and every fault of the sign-off
configuration caught, among them the read-path fix undone (run record Mutants and coverage); the directed
queue bench (six runs, in CI); both modes' constraints with the memory timing model and `scan_en` timed against
each domain's own clock; the placement with unit bounds and spare cells; the routed database of `rev2_signoff`
with SIGNOFF PASS and the own checks passing, its clock tree within 60 ps at every pin; the view check and the
second SDC reader, shown on release 1.1's views. CI (`.ci/run`) passed on a clean clone of commit `03188d2`
with an empty home folder.

Open or not done for revision 2:

- Revision 2 is not signed off and not released. The leakage-recovery ECO of `rev2_signoff`'s routed database
  had not finished after four and a half hours, so its sign-off with the release bars, the views of revision 2
  in `views/`, the risk-group figures and the ECO's rows of `runs/signoff.csv` are not done. `signoff/pending`
  says so.
- Known issues, by the names of the sign-off items: `banksia_rop_eco:electrical:slew/func/SS`, `/func/TT`,
  `/func/FF`, `/shift/SS`, `/shift/TT` and `/shift/FF` (clock-path slew of the ECO's database against the SDC's
  60 ps) are not measured on revision 2, because its ECO database was not finished. The ECO changes no
  clock-tree cell or wire and swaps only towards RVT, and every sequential master's clock pin in the kit's
  Liberty has less capacitance at RVT than at LVT and at LVT than at SLVT, so the routed database's worst
  (55.1 ps at SS) is the expected bound. That is not a measurement. The same six items of `banksia_rop` are
  met on the routed database (own clock report).
- The ECO's swaps on `rev2_signoff` take hours, against 50 to 83 minutes on release 1.0's databases: most of
  its batch misses are west-to-east endpoints near their 25 ps share with no swapped cell on the worst path, so
  each such batch is undone whole and halved down to single cells (run record Revision 2, clock twin beside
  its leaf).
- Neither `rev2_release` nor `rev2_signoff` is one uninterrupted `make signoff`: each was continued in place
  after a flow fix (run records Revision 2, release run, and Revision 2, clock twin beside its leaf).
- The hold stage's clock-tree splits move clock arrivals after its delay stages are planned, which is why it
  runs in two passes and splits clock nets in the first only. A split late in the flow is a repair, not a
  tree built to its limit: the tree builder's estimate put the routed slew of these nets too low.
- Routed slew came out 31% above global routing's estimate on a lane-2 multiplier operand net of 76 loads at FF;
  the cause was not found.
- The worst placed paths run from the applied blend state in the command control into the lanes' multipliers,
  which the clock tree's repair mends by buffering. The blend state changes only while no pixel is in flight,
  so a lane-local copy or a multicycle exception with an assertion would take it off the critical paths;
  neither is done.
- The repairs of the flow's own stages after the clock tree and at global routing read the functional mode
  alone, because scenes added to a flow session crashed OpenROAD 26Q2. Both modes are loaded in a session of
  their own after the clock tree (hold only), in the Vt repair and in the hold stage.
- Why the router lost access points with DRT-1231 in `rev2_dev`'s hold stage was not found; the incremental
  routes of `rev2_release` did not meet it.
- The view check's context test shows the scalar setup arcs of the models up to 44 ps optimistic at slow input
  slews; its bounds are release 1.1's measured error, not an accuracy claim (integration notes, Timing models).
- A second clean build for byte repeatability (B21) is not done.
- Known weaknesses of the locked testbench: a fabric reset held for 8 edges that asserts between edges can be
  about 14 ns, under the 16 ns minimum (verification plan). The `status_core_reset` run's limits are listed in
  the verification plan.
- Lanes 0 and 1 have no bound.
- Carried from release 1.1: DRC reads 36 of the die's 176 windows a draw, and 30 windows were never drawn over
  26 draws; 167 of the clock tree's dummy loads are LVT and SLVT.

Hand-off views of release 1.1 from run `lanes4_integration_release` (`build/views/`, SHA-256). The netlist was
the same in the development run `lanes4_integration` and the SPEF differed only in its date; the GDS carries dates,
and the database had another checksum:

| view | SHA-256 |
|---|---|
| `banksia_rop.odb` | `7f90503e9de51c1fde9003b900b3438f9744779d4a96510c1764d519d20d4bd7` |
| `banksia_rop.gds` | `599b749a132636f5baa643c3bf6a0067ba80f0003119d88e6a3181715f38437f` |
| `banksia_rop.v` | `db6608a90effa8a43faf4d834fe19c6f1307fe4b87e5dbd75205312071e0d912` |
| `banksia_rop.spef` | `84a1a6637c5ad933d1e1dab842719b7af92517db42b5e6528f402cd776aa457c` |

## Use

The project needs the sign-off command `signoff` and the installed tools: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the protocol models.

The test command, which CI runs:

    make -j3 check

It runs `signoff run signoff/banksia_rop.toml --only lock,design,bench,coverage,mutants` (the directed queue
bench counts for coverage and mutants), the directed queue bench (`make queue-bench`), the reference model's
tests, the flow through global placement with its placement and floorplan checks, and `signoff run --early` on
the globally placed database. Other targets:

| target | does |
|---|---|
| `make` (`make views`) | synthesis to the routed database, the Vt repair, the hold stage and the leakage-recovery ECO, then the hand-off views from the ECO's database in `build/views/`: database, GDS, LEF, Liberty of both modes at SS and FF, netlist, SPEF and the hand-off SDC of both modes |
| `make signoff` | all of the above from a clean checkout, then side by side the whole `signoff run --record` of the routed database with the own checks below, and the ECO's sign-off with the release bars with `make view-check` and its own checks |
| `make routed` | the flow, the Vt repair of the routed database (`make repair`, into `build/flow/repair/`) and the hold stage (`make post-route`: two passes of `hold-plan`, `hold-insert` with its load splits, `hold-extract` and `hold-check`, into `build/post_route_first/` and `build/post_route/`, then `hold-gds`), which sign-off reads |
| `make eco` | Vt swaps by slack on the routed database with floors in both modes, its check and GDS, into `build/eco/` |
| `make place`, `make cts`, `make route` | the flow up to a stage; `make cts` includes the hold repair of both modes after the tree (`cts-hold`); each stage after placement writes its slew and capacitance report (`NAME_limits.rpt`) |
| `make place-report` | placed timing at SS in both modes with every macro pin group, utilization and the spare cells |
| `make queue-bench` | the directed queue bench with Verilator, six runs |
| `make reset-xcheck` | four-state Icarus simulation of the RTL: no control output unknown after either reset |
| `make scan-shift` | shifts a pattern through the 17 scan chains of the routed netlist |
| `make vt-report` | Vt shares, core utilization and leakage at SS and TT (`VT_ODB` selects the database) |
| `make clock-report` | clock slew at every tree pin, skew and insertion delay at TT, SS and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`); fails on any pin over 60 ps |
| `make view-check` | times the block and each of the four timing models at its corner and mode from per-endpoint reports, and both with chip-side cells at several slews and loads, and reads the hand-off SDC with a second, plain-Tcl reader |
| `make views-commit` | copies the checked LEF, Liberty and hand-off SDC views into `views/` |
| `make unit-picture` | cells by unit with each unit's centroid, and a picture colored by unit (`UNIT_ODB`) |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/blend_cases.hex` from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `banksia_rop` |
| `macros/` | models of the two register-file macros with the pins of their LEF |
| `tb/` | the self-checking testbench, as released |
| `tests/bench/` | the directed queue bench |
| `tests/cases/` | blend vectors, benches of the own checks (reset simulation, scan shift) and the mutant proofs |
| `tests/faults/` | design-review fixes undone and bad timing models, for the sign-off faults check |
| `model/` | Python reference model and vector generator; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift`, with the register-file timing model |
| `eco/` | the leakage-recovery ECO and its risk groups |
| `views/` | LEF, Liberty and hand-off SDC of the released database, written by `make views-commit` |
| `flow/` | ORFS configuration, the floorplan, bound, spare-cell, macro, pin, grid, scan, clock-tree, repair, hold-stage and view scripts |
| `scripts/` | the floorplan and scan check, the own checks, the view check and the second SDC reader |
| `signoff/` | sign-off configurations (the routed database and the ECO's), the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan, protocol models |
| `runs/` | run table, run records and layout pictures |
