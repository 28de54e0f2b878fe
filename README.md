# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes.

![placed layout](runs/lanes4_lookup/placed.png)

The picture is the placed layout of run `lanes4_lookup` (queue macros west, tile banks in the centre, M9 straps in
blue). The design is not signed off: it has been taken through detailed placement only.

## Targets and results

Figures come from the RTL and scripts of commit `01d8614`, in run `lanes4_lookup` (runs/) and in the sign-off
run of the function checks on that commit, unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 | bench `workload` |
| fixed latency, cycles | 14 at four lanes | 13 | bench `workload` |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4) | first synthesis, `lanes8_place` |
| cells | about 50,000 (ceiling 100,000) | 48,010 placed | `lanes4_lookup` |
| core clock setup WNS at SS, placed | within 5% of 943 ps (-47 ps) | +3.6 ps (TNS 0), ideal clocks | `lanes4_lookup` |
| hold at SS and FF | met | not judged before clock trees | |
| die and core outline, 1.5:1 | fixed at RTL freeze | die 157.95 x 105.30 um, core 155.79 x 103.14 um (not yet frozen) | `lanes4_lookup` |
| starting utilization | 52% | 51.9% at floorplan, 54% placed | `lanes4_lookup` |
| design area (cells and macros) | | 8,654 um2 placed | `lanes4_lookup` |
| Vt shares after placement | SLVT at most 25%, RVT at least 30% after recovery | RVT 87.1%, LVT 5.0%, SLVT 8.0% | `lanes4_lookup` |
| static IR drop | 3% per rail | not analysed | |
| leakage | recorded before and after recovery | 1.14 mW at SS, 0.83 mW at TT, placed | `make vt-report` on `lanes4_lookup` |
| bench, coverage, mutants | sign-off bars | 11 runs pass; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants | `signoff run --only lock,design,bench,coverage,mutants` |

## What is closed and what is open

Closed: the specification, the Python reference model, two Murphi protocol models, the RTL of every unit at full
size, the testbench (every run passes), coverage and mutants, constraints for both modes, and the flow through
floorplan, power grid, scan flop swap and placement, with the CI checks on the globally placed database.

Own checks: the four-state reset simulation passes; the Vt report passes on the placed database (SLVT 8.0%,
RVT 87.1%, leakage 1.14 mW at SS and 0.83 mW at TT, macros by their typical view).

Open, each listed in `signoff/pending` (the one list of open items, bench misses included): scan chain stitching, clock trees, routing, GDS, power and static drop,
the whole sign-off run in both modes, the hand-off views, and leakage recovery. `make` builds the placed
database only, not yet the hand-off views.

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
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make place-report place-picture` | placed timing report and layout picture |
| `make model` | the two Murphi models (outside CI) |
| `make vectors` | regenerates `tb/vectors/blend_cases.hex` from the reference model |
| `make reset-xcheck` | four-state Icarus simulation: no control output unknown after either reset |
| `make vt-report` | Vt shares, core utilization and leakage at SS and TT (`VT_ODB` selects the database) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `banksia_rop` |
| `macros/` | models of the two register-file macros with the pins of their LEF |
| `tb/` | the self-checking testbench and its vectors |
| `model/` | Python reference model and vector generator; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and the floorplan, macro, pin, grid, scan and placement scripts |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, verification plan, protocol models |
| `runs/` | run table, run records and layout pictures |
