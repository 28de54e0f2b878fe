# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes.

![routed layout](runs/lanes4_signoff/routed.png)

The picture is the routed layout of run `lanes4_signoff` (queue macros west, tile banks in the centre, M8 and
M9 straps hatched). Every check of the sign-off command passes on it; the one open item is the project's own clock report, which finds tree pins (leaf-buffer inputs) over 60 ps of slew, so the design is not yet signed off.

## Targets and results

Unless a row says otherwise, the figures come from run `lanes4_signoff`: `make signoff` from a clean checkout
of commit `c49c965` (the RTL of commit `e8b9296`), with the sign-off command's run on that database. Timing
is with the extracted parasitics, 5% OCV and 10% on the macros. Figures that rest on a macro path or on the
macros' power are estimates, because the macros have a typical view only.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 | bench `workload` |
| fixed latency, cycles | 14 at four lanes | 13 | bench `workload` |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4) | first synthesis, `lanes8_place` |
| cells | about 50,000 (ceiling 100,000) | 55,299 placed standard cells | `lanes4_signoff` |
| setup WNS and TNS at SS | met | +4.8 ps, TNS 0 (both modes) | `lanes4_signoff` |
| hold WNS and TNS at SS | met | +35.0 ps, TNS 0 | `lanes4_signoff` |
| hold WNS and TNS at FF | met | +7.6 ps, TNS 0 (TT +19.9 ps) | `lanes4_signoff` |
| clock-pin slew at TT | 60 ps | 50.7 ps (sign-off); own report: 7 tree pins over 60 ps at TT, 24 at SS, worst 90.3 ps at TT at a leaf-buffer input | `lanes4_signoff` |
| port registers against the mean clock arrival | 5% of the period (47.2 ps) | 46.8 ps | `lanes4_signoff` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | `lanes4_signoff` |
| die and core outline, 1.5:1 | fixed at RTL freeze | die 157.95 x 105.30 um, core 155.79 x 103.14 um (frozen) | `lanes4_signoff` |
| starting utilization | 52% | 51.9% at floorplan, 58.5% routed | `lanes4_lookup`, `lanes4_signoff` |
| design area | | 7,734 um2 of cells and 1,592 um2 of macros | `lanes4_signoff` |
| Vt shares | SLVT at most 25%, RVT at least 30% after recovery | RVT 87.5%, LVT 5.1%, SLVT 7.5% (before recovery) | `make vt-report` on `lanes4_signoff` |
| leakage | recorded before and after recovery | 1.19 mW at SS, 0.83 mW at TT, macros 0.77 mW by their typical view (before recovery) | `make vt-report` on `lanes4_signoff` |
| power, workload | | 75.5 mW (estimate: macros by their typical view and stated power) | `lanes4_signoff` |
| static IR drop, bump model | 3% per rail | 2.51% VDD, 2.48% VSS | `lanes4_signoff` |
| router violations, DRC, LVS | none beyond a stock block's | 0 router violations; 0 DRC markers beyond the stock classes (15,003 stock markers); LVS 0 shorts and 0 opens | `lanes4_signoff` |
| scan chains | 16 core and 1 fabric, each flushed | 17 chains, 5,791 flops, every bit out as expected | `make scan-shift` on `lanes4_signoff` |
| bench, coverage, mutants | sign-off bars | 11 runs pass on RTL and both netlists; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants | `lanes4_signoff` |

## RTL freeze

The RTL is frozen at commit `e8b9296`. The outline is fixed with it: die 157.95 x 105.30 um (1.5:1), core
155.79 x 103.14 um, four rows of margin on every side. The bump model is fixed with the outline: bumps at
43.2 um pitch for each rail, a VDD bump at (73.08, 52.4) um over the tile banks, five feed points a bump along
its M9 strap (the specification, Power grid). The CI floorplan check fails on any other die.

## What is closed and what is open

Closed: the specification, the Python reference model, two Murphi protocol models, the RTL of every unit at full
size (frozen), the testbench (every run passes on the RTL and on both netlists), coverage and mutants in CI,
constraints for both modes, and the flow from synthesis to GDS and the hand-off views. `make signoff` from a clean
checkout rebuilt everything in 71 minutes, and the sign-off command's run on that database passed every check in
both modes at SS, TT and FF: equivalence, crossings, structure, gate-level simulation, placement, grid, routing,
setup and hold, clocks and port skew, slew, power, static drop, DRC and LVS (`runs/signoff.csv`). The own reset
simulation, scan shift simulation and Vt report pass.

Open, in `signoff/pending`: the own clock report reads 7 pins of the core tree over 60 ps at TT (90.3 ps at the
inputs of the leaf buffers under one level-4 buffer that also drives two macro clock buffers) and 24 at SS, so the
tree is not yet built to meet 60 ps at every pin at SS. The register and macro clock pins themselves are within
60 ps at TT. Not yet done: leakage recovery to the product's Vt mix and its sign-off. The timing models carry the
late clock-to-output only and no derates (the integration notes list their limits). The port-register window is met
with 0.3 ps to spare. The design is not signed off.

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
| `make signoff` | everything to GDS and the views, the whole `signoff run`, and the own checks below; about 67 minutes on 8 threads |
| `make place`, `make cts`, `make route` | the flow up to a stage |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after either reset |
| `make scan-shift` | shifts a pattern through the 17 scan chains of the routed netlist |
| `make vt-report` | Vt shares, core utilization and leakage at SS and TT (`VT_ODB` selects the database) |
| `make clock-report` | clock slew at every tree pin, skew and insertion delay at TT, SS and FF in both modes (`CLOCK_ODB`, `CLOCK_SPEF`) |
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
