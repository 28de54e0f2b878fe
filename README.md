# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes, and handed off after leakage recovery at 97.6% RVT.

![routed layout](runs/lanes4_release/routed.png)

The picture is the released layout, after leakage recovery, from run `lanes4_release` (queue macros west, tile
banks in the centre, M8 and M9 straps hatched). Release 1.0 is signed off: `make signoff` from a clean checkout
of the release commit gives SIGNOFF PASS for the routed database and, with the release bars, for the
leakage-recovery ECO's database, in both modes at SS, TT and FF, and every own check passes on both (run
`lanes4_release_check`, section Release 1.0).

## Targets and results

The figures come from run `lanes4_release_check`: `make signoff` in a clean clone of commit `3b3b7b7` (the flow
of commit `38b41a5` and the RTL of commit `e8b9296`), with 8 threads for the flow and the ECO. They equal those
of run `lanes4_release`, which wrote the record and views of that commit from the same flow. Timing is with the
extracted parasitics, 5% OCV and 10% on the macros. Figures that rest on a macro path or on the macros' power
are estimates, because the macros have a typical view only.

| target | limit | routed database | released, after leakage recovery |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 (bench `workload`) | 4 |
| fixed latency, cycles | 14 at four lanes | 13 (bench `workload`) | 13 |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4, first synthesis) | |
| cells | about 50,000 | 55,652 placed standard cells | 55,652 |
| setup WNS at SS | met | +15.8 ps (both modes) | +10.3 ps |
| hold WNS at SS, TT, FF | met | +33.2, +16.7, +2.9 ps | +33.2, +16.7, +2.9 ps |
| clock-tree slew at every pin, SS, TT, FF, both modes | 60 ps | 49.1, 37.9, 33.8 ps (own report); register clock pins 37.9 ps at TT (sign-off) | the same (tree unchanged) |
| port registers against the mean clock arrival | 5% of the period (47.2 ps) | 31.2 ps at SS | 31.2 ps |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over (worst data slew 302 ps of 320) | no pin over (316.5 ps of 320) |
| die outline | 16,631 to 16,633 um2, aspect 1.49 to 1.51 | die 157.95 x 105.30 um (16,632.1 um2, 1.50), core 155.79 x 103.14 um | unchanged |
| starting utilization | 52% | 51.9% at floorplan, 58.6% routed | |
| design area | | 7,753 um2 of cells and 1,592 um2 of macros | unchanged |
| Vt shares | SLVT at most 25%, RVT at least 30% | RVT 87.6%, LVT 5.2%, SLVT 7.2% | RVT 97.6%, LVT 1.9%, SLVT 0.5% |
| leakage, Vt report at SS and TT | 0.97 and 0.80 mW after recovery (the specification's targets) | 1.1800 and 0.8307 mW | 0.8973 and 0.7848 mW |
| leakage, sign-off at TT with workload activity | 0.810 mW after recovery | 0.8483 mW | 0.7874 mW |
| power, workload | | 75.5 mW (estimate) | 75.4 mW (estimate) |
| static IR drop at the worst bump alignment | 3% per rail | 2.75% VDD, 2.36% VSS | 2.75% VDD, 2.36% VSS |
| router violations, DRC, LVS | none beyond a stock block's | 0 router violations, 0 DRC markers beyond the stock classes (16,873 stock markers), LVS 0 shorts and 0 opens | the same |
| frozen items of the ECO | unchanged | | ports, logic, clock tree, placement, pins, pin order, outline, M1 to M9 and V1 to V9: 0 changes |
| timing models against the block | 0.1 ps | | `make view-check` passes at SS and FF |
| scan chains | 16 core and 1 fabric, each flushed | 17 chains, 5,791 flops | the same on the ECO netlist |
| bench, coverage, mutants, faults | sign-off bars | every run passes on RTL and netlists; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants, the three survivors proved to change no output; seven review faults caught | |

The routed database is the flow's `6_final` after the Vt repair, which swapped one cell to a faster flavour for
the setup miss that routing left (-4.8 ps at SS before). The ECO made 3,740 swaps from SLVT to LVT and 5,544
from LVT to RVT on 6,271 cells in 57 minutes on 8 threads. No endpoint that started above the 10 ps guard ended
below it, and none below it lost slack, such as hold at FF at 2.9 ps (runs/lanes4_release.rst,
runs/lanes4_release_check.rst).

## Release 1.0

Release 1.0 is commit `3b3b7b7`. It holds the flow and RTL of run `lanes4_release` (commit `38b41a5`, RTL of
`e8b9296`), that run's record in `runs/signoff.csv` and its LEF, Liberty and SDC views in `views/`. `make
signoff` with its defaults in a clean clone of `3b3b7b7`, with an empty home folder, rebuilt the block, applied
the ECO, wrote and checked the views and ran both configurations and the own checks (run `lanes4_release_check`,
2 hours 42 minutes, exit status 0):

    SIGNOFF PASS banksia_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS banksia_rop_eco: 30 passed; not applicable: lock, antenna, levels, faults

The block's configuration with `--release` on the same build then gave SIGNOFF PASS with 29 checks. The ECO's run
applied the release bars. It compared every main figure with the record (21 of 21) and the
committed views with the built ones (5 of 5), held the frozen items (25 of 25) and met its goals (7 of 7).
`lock` had no lock to compare in the clone; `signoff lock` in the project passes. Nothing is pending. The
later commits change documents and run records only. The hand-off views are the database, GDS, netlist and SPEF
below, built by `make`, and the committed files in `views/` (doc/integration.rst).

## RTL freeze

The RTL is frozen at commit `e8b9296`. The outline is fixed with it: die 157.95 x 105.30 um (1.5:1,
16,632 um2), core 155.79 x 103.14 um, four rows of margin on every side. The floorplan script takes the die from
these figures, the sign-off goals hold its area and aspect ratio, and `make signoff` and CI run the floorplan
check. The bump array is modelled at 43.2 um pitch for each rail, five feed points a bump along its M9 strap,
and the static drop is signed off at each rail's worst alignment against the array (the specification, Power
grid).

## What is closed and what is open

Closed: the specification, the Python reference model, two Murphi protocol models, the RTL of every unit at full
size (frozen), the testbench, coverage, mutants and the review faults, constraints for both modes with the 60 ps
clock-path limit, the flow from synthesis to GDS with the frozen outline and a Vt repair of the routed database,
the leakage-recovery ECO, the hand-off views and their check, and the integration notes. `make signoff` from a
clean checkout of the release commit gave SIGNOFF PASS for the routed database and, with the release bars, for
the ECO's database (run `lanes4_release_check`). The floorplan check, reset simulation, scan shift simulation,
Vt report, leakage report and clock report pass on both databases, and `signoff/pending` is empty.

Open or not done:

- Hold at FF has 2.9 ps of slack, on a scan path from an input-stage port register straight into a lane-1 flop's
  scan input, captured 40 ps later on the lane's gated tree. It is met, with no margin for a later repair.
- The worst data slew after recovery is 316.5 ps against the 320 ps limit.
- The issue register and tile directory are placed east of the banks, against the floorplan table.
- Sign-off's DRC reads 36 of the die's 176 windows a draw. Its default draw and 25 more (`--seed` 1 to 25) on the
  release's ECO database passed and reached about 146 windows; 30 were never drawn, 16 of them mostly over a
  macro (runs/lanes4_release_check.rst).
- 167 of the clock tree's 596 dummy loads are LVT and SLVT inverters (6.1 uW of leakage at SS), which the tree
  builder takes from every flavour and the ECO, which swaps no clock-tree cell, leaves as they are.
- The ECO's batches halve after a miss and grow again one doubling at a time, so 1,722 of its 2,955 s of
  batches went to batches of one to 32 cells in `lanes4_release`.

Hand-off views of run `lanes4_release_check` (`build/views/`, SHA-256). The netlist was the same in the builds of
`lanes4_release` and `lanes4_release_check`; the GDS and SPEF carry dates, and the database had another checksum
in each build:

| view | SHA-256 |
|---|---|
| `banksia_rop.odb` | `249aae3d67da553f5f760704bd7277f28d1447752a2a4e0cfd82f8d4fcbb7ccb` |
| `banksia_rop.gds` | `620c303f906a68796cdff7977f4bcfd652b547bdf17c82290120899a366f0d83` |
| `banksia_rop.v` | `15c4203ac74521e6afd6c96df1a6c7d01bc34f4bca24d6b9d1c8c66a59d21a97` |
| `banksia_rop.spef` | `22df0cccf43c9f5979fa56831ff3e66f26d659173da6b677b181abbd8912ca5a` |

## Use

The project needs the sign-off command `signoff` and the installed tools: OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for the protocol models.

The test command, which CI runs:

    make -j3 check

It runs `signoff run signoff/banksia_rop.toml --only lock,design,bench,coverage,mutants`, the reference model's
tests, the flow through global placement with its placement and floorplan checks, and `signoff run --early` on
the globally placed database. Other targets:

| target | does |
|---|---|
| `make` (`make views`) | synthesis to the routed database, the Vt repair and the leakage-recovery ECO, then the hand-off views from the ECO's database in `build/views/`: database, GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | all of the above from a clean checkout, then side by side the whole `signoff run --record` of the routed database with the own checks below, and the ECO's sign-off with the release bars (`ECO_SIGNOFF_FLAGS=--record` writes its record instead) with `make view-check` and the ECO's own checks |
| `make repair` | swaps cells on setup misses and over-limit drivers of the routed database to a faster flavour, into `build/flow/repair/` |
| `make eco` | Vt swaps by slack on the repaired database, into `build/eco/` |
| `make post-route` | repair with an incremental route and its own extraction, for misses that a flavour change cannot mend, into `build/post_route/` |
| `make place`, `make cts`, `make route` | the flow up to a stage |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after either reset |
| `make scan-shift` | shifts a pattern through the 17 scan chains of the routed netlist |
| `make vt-report` | Vt shares, core utilization and leakage at SS and TT (`VT_ODB` selects the database) |
| `make clock-report` | clock slew at every tree pin, skew and insertion delay at TT, SS and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`); fails on any pin over 60 ps |
| `make view-check` | times each boundary arc of the SS and FF timing models against the routed netlist and SPEF; fails over 0.1 ps |
| `make views-commit` | copies the checked LEF, Liberty and SDC views into `views/` |
| `make unit-picture` | cells by unit with each unit's centroid, and a picture colored by unit (`UNIT_ODB`) |
| `make stage-report` | timing and Vt of one stage's database (`REPORT_STAGE`) |
| `make place-picture`, `make gds-picture` | placed and routed layout pictures |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates `tests/cases/blend_cases.hex` from the reference model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `banksia_rop` |
| `macros/` | models of the two register-file macros with the pins of their LEF |
| `tb/` | the self-checking testbench |
| `tests/cases/` | blend vectors, benches of the own checks (reset simulation, scan shift) and the mutant proofs |
| `tests/faults/` | design-review fixes undone, for the sign-off faults check |
| `model/` | Python reference model and vector generator; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration, the floorplan, macro, pin, grid, scan, clock-tree and view scripts |
| `scripts/` | the floorplan and scan check and the own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan, protocol models |
| `runs/` | run table, run records and layout pictures |
