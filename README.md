# Banksia-ROP

Banksia-ROP is the multisample output merger of one render-backend slice of a desktop GPU. It takes coarse
pixels from the shader export, converts their FP16 color to RGBA8, blends it into four resident 8x8 tiles of
4x samples held in six register-file macros, keeps per-tile clear state and per-pixel all-samples-equal bits,
and moves whole tiles to and from the L2 slice. It is implemented flat in ASAP7 at 943 ps (SS, 0.63 V, 100 C)
with four blend lanes.

![routed layout](runs/lanes4_routed/routed.png)

The picture is the routed layout of run `lanes4_routed` (queue macros west, tile banks in the centre). The
design is not signed off: its first full pass to GDS leaves a few misses, listed below.

## Targets and results

Placed figures come from run `lanes4_lookup` on the RTL and scripts of commit `01d8614`, routed figures from
run `lanes4_routed` (runs/) on the same RTL with the scripts of commit `c14a3c8` and from the sign-off run on
that database. Each row names its run.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles per coarse pixel at four lanes | 16 / LANES = 4 | 4 | bench `workload` |
| fixed latency, cycles | 14 at four lanes | 13 | bench `workload` |
| lanes | 4 or 8, nearest 50,000 cells | 4 (82,304 cells at 8, 48,944 at 4) | first synthesis, `lanes8_place` |
| cells | about 50,000 (ceiling 100,000) | 48,010 placed, 52,866 routed | `lanes4_lookup`, `lanes4_routed` |
| setup WNS at SS | met (placed: within 47 ps) | +3.6 ps placed (ideal clocks), +4.5 ps routed, TNS 0 | `lanes4_lookup`, sign-off `lanes4_routed` |
| hold at SS and FF | met | -4.8 ps at FF (6 endpoints), -0.7 ps at TT, met at SS | sign-off `lanes4_routed` |
| clock-pin slew at TT | 60 ps | 49.5 ps | sign-off `lanes4_routed` |
| port registers against the mean clock arrival | 5% of the period | 50.3 ps on one register of 738 (limit 47.2 ps) | sign-off `lanes4_routed` |
| die and core outline, 1.5:1 | fixed at RTL freeze | die 157.95 x 105.30 um, core 155.79 x 103.14 um (not yet frozen) | `lanes4_lookup` |
| starting utilization | 52% | 51.9% at floorplan, 54% placed, 57.4% routed | `lanes4_lookup`, `lanes4_routed` |
| design area (cells and macros) | | 9,220 um2 routed | `lanes4_routed` |
| Vt shares | SLVT at most 25%, RVT at least 30% after recovery | RVT 87.5%, LVT 4.9%, SLVT 7.7% routed | `make vt-report` on `lanes4_routed` |
| leakage | recorded before and after recovery | 1.18 mW at SS, 0.83 mW at TT (macros 0.77 mW by their typical view) | `make vt-report` on `lanes4_routed` |
| power, workload | | 75.1 mW (estimate: macros by their typical view and stated power) | sign-off `lanes4_routed` |
| static IR drop | 3% per rail | 2.64% | sign-off `lanes4_routed` |
| router violations, DRC, LVS | none | 0 router violations; 65 DRC markers of M7.W.2; LVS clean | sign-off `lanes4_routed` |
| bench, coverage, mutants | sign-off bars | 11 runs pass; 99.7% lines, 99.3% branches; 28 of 30 and 19 of 20 mutants | `signoff run --only lock,design,bench,coverage,mutants` |

## What is closed and what is open

Closed: the specification, the Python reference model, two Murphi protocol models, the RTL of every unit at full
size, the testbench (every run passes), coverage and mutants, constraints for both modes, and the flow from
synthesis to GDS: floorplan, power grid, scan insertion and stitching, placement, clock trees, routing and fill,
with the CI checks on the globally placed database. On the routed database, equivalence with the synthesized
netlist and the RTL, crossings, structure, gate-level simulation, placement, grid, routing, power, static drop
and LVS pass.

Own checks: the four-state reset simulation passes; the Vt report passes on the routed database.

Open, each listed with its figure in `signoff/pending` (the one list of open items, bench misses included):
hold at FF and TT by a few picoseconds, slew at one node of one lane, one port register's skew, and the M7 width
rule at the grid's via stacks. Not yet done: the scan shift simulation, repair in shift mode, the hand-off views
(`make` builds the GDS but not yet LEF and Liberty), the frozen outline and feed-point model, and leakage
recovery. The design is not signed off.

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
| `make` (`make finish`) | synthesis to routed database and GDS in `build/flow/` (stages `place`, `cts`, `global-route`, `route` on the way) |
| `make place` | synthesis, floorplan and placement |
| `make clock-report` | clock-pin slew, skew and latency at TT, SS and FF |
| `make signoff` | everything to GDS, the whole `signoff run` and the own checks (written, not yet run from a clean checkout) |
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
