# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes.

![routed layout](runs/lanes4_closure/routed.png)

The picture is the routed layout of run `lanes4_closure` (queue macros west, tile banks in the centre, M8 and
M9 straps hatched). The sign-off command passes on it in both modes at SS, TT and FF (SIGNOFF PASS). The
project's own clock report still finds two register clock pins at 62.8 ps at SS, so the design is not yet
signed off, and the leakage-recovery ECO has not yet run on this database.

## Targets and results

Unless a row says otherwise, the figures come from run `lanes4_closure`: `make signoff` in a clean clone of
commit `ada6312`, continued in that checkout from the clock-tree stage at commit `1242581` and from detailed
routing at commit `fe16e7e` (the RTL of commit `e8b9296`), with the sign-off command's run on that database
(`runs/signoff.csv`). Timing is with the extracted parasitics, 5% OCV and 10% on the
macros. Figures that rest on a macro path or on the macros' power are estimates, because the macros have a
typical view only.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 | bench `workload` |
| fixed latency, cycles | 14 at four lanes | 13 | bench `workload` |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4) | first synthesis, `lanes8_place` |
| cells | about 50,000 | 55,821 placed standard cells | `lanes4_closure` |
| setup WNS and TNS at SS | met | +13.6 ps, TNS 0 (both modes) | `lanes4_closure` |
| hold WNS and TNS at SS | met | +31.6 ps, TNS 0 | `lanes4_closure` |
| hold WNS and TNS at FF | met | +6.0 ps, TNS 0 (TT +17.0 ps) | `lanes4_closure` |
| clock-tree slew at every pin, SS, TT, FF, both modes | 60 ps | sign-off: no pin over at any corner; own report: 62.8 ps at SS (2 register clock pins), 47.5 ps at TT, 43.3 ps at FF | `lanes4_closure` |
| port registers against the mean clock arrival | 5% of the period (47.2 ps) | 30.9 ps at SS | `lanes4_closure` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | `lanes4_closure` |
| die outline | 16,631 to 16,633 um2, aspect 1.49 to 1.51 | die 157.95 x 105.30 um (16,632.1 um2, 1.50), core 155.79 x 103.14 um | `lanes4_closure` |
| starting utilization | 52% | 51.9% at floorplan, 58.7% routed | `lanes4_lookup`, `lanes4_closure` |
| design area | | 7,764 um2 of cells and 1,592 um2 of macros | `lanes4_closure` |
| Vt shares | SLVT at most 25%, RVT at least 30% after recovery | before recovery RVT 87.7%, LVT 5.2%, SLVT 7.1%; the ECO on `lanes4_signoff` gave 97.2%, 2.2%, 0.6% | `make vt-report` on `lanes4_closure`; ECO record |
| leakage | recorded before and after recovery | before recovery 1.18 mW at SS, 0.83 mW at TT (macros 0.77 mW by their typical view); the ECO on `lanes4_signoff` took 1.19 to 0.91 mW at SS, 0.83 to 0.79 mW at TT | `make vt-report` on `lanes4_closure`; ECO record |
| power, workload | | 75.5 mW (estimate: macros by their typical view and stated power) | `lanes4_closure` |
| static IR drop at the worst bump alignment | 3% per rail | 2.75% VDD, 2.36% VSS | `lanes4_closure` |
| router violations, DRC, LVS | none beyond a stock block's | 0 router violations; 0 DRC markers beyond the stock classes (16,847 stock markers); LVS 0 shorts and 0 opens | `lanes4_closure` |
| scan chains | 16 core and 1 fabric, each flushed | 17 chains, 5,791 flops | `make scan-shift` on `lanes4_closure` |
| bench, coverage, mutants, faults | sign-off bars | every run passes on RTL and netlists; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants, the three survivors proved to change no output; seven review faults caught | `lanes4_closure` |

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
clock-path limit, and the flow from synthesis to GDS with the frozen outline. `make signoff` gave SIGNOFF PASS in
both modes at SS, TT and FF (run `lanes4_closure`). The port registers sit within the 5% window with 16 ps to
spare, and the scan inputs meet hold by four buffers placed at stitching. The static drop is within 3% at the
worst of the eight bump alignments that the 32 slices meet, with M8 straps at 5.4 um. The timing models carry the
earliest arcs (FF) and the latest (SS) with their derates, and `make view-check` passes on them. The floorplan
check, reset simulation, scan shift simulation and Vt report pass.

Open, in `signoff/pending`: the own clock report reads two register clock pins of one lane-3 leaf at 62.8 ps at
SS with the flow's SPEF, where sign-off's own extraction reads every clock pin within 60 ps. Also open: a
post-route repair stage (the one tried damaged the routing and was removed); the leakage-recovery ECO, which
exists (`make eco`, `signoff/banksia_rop_eco.toml`) and passed its sign-off on `lanes4_signoff` but has not run
on this database; the views committed under `views/` with their rebuilt entries; release 1.0. The issue register
and tile directory are placed east of the banks, against the floorplan table. The design is not signed off.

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
| `make` (`make views`) | synthesis to the routed database and GDS in `build/flow/`, then the hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | everything to GDS and the views, the whole `signoff run --record`, the own checks below, then the leakage-recovery ECO with its own sign-off and checks |
| `make eco` | Vt swaps by slack on the routed database, into `build/eco/` |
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
