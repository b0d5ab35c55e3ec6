# Zermatt-CLP

Zermatt-CLP is the guard-band clipper and clip-vertex buffer that sits
between primitive assembly and triangle setup in a GPU raster engine. It is
one flat ASAP7 block, `zermatt_clp`, at 850 MHz, with 20 SRAM macros. Vertices
are written into a ring of 256 entries, triangles inside the guard band pass
by reference at one per cycle, and the few that cross it are clipped
(Sutherland-Hodgman over the crossed planes) into a buffer of 64 clip slots.
Setup reads any vertex through a 256-bit port with a latency of five cycles.

![Placed trial](runs/placement_small.png)

The design is **not signed off**. This is the placed trial: the full RTL passes
its testbench at L = 2, and the block is placed on its designed floorplan. The
clock tree, routing, GDS and the full sign-off run belong to the next pass.

## Targets and results

Each figure names the run that gave it and the commit it ran on. The run
records are in `runs/`.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 pass | `signoff --only bench` | b997c01 |
| Early sign-off on the placed database | constraints, exceptions, taps | lock, placement, constrained, exceptions, sdc pass | `signoff --early` | b997c01 |
| Unclipped triangle interval | <= 1000 milli-cycles | 1000 | bench, workload | b997c01 |
| Clip-vertex interval at L = 2 | <= 96000/L = 48000 | 48000 | bench, workload | b997c01 |
| Read-port latency | <= 5 cycles | 5 | every bench run | b997c01 |
| FMA lanes L | 2 to 6, nearest 50,000 cells | 2 | synthesis sizing | 96c2502 |
| Standard cells | about 50,000 (estimate) | 100,330 logic cells at L = 2 (miss) | synthesis sizing | 96c2502 |
| Mutants caught | 26 of 30, 14 of 20 | bars met, 7 survivors listed below | `signoff --only mutants` (CI run) | 91bb91f |
| Setup WNS at SS after placement | >= -59 ps | -5.5 ps (TNS -22.3 ps) | placed trial, L = 2 | b997c01 |
| Core utilization at floorplan | 52% | 52.1% (55.2% after placement) | placed trial, L = 2 | b997c01 |
| Height over width | 1.0 to 1.25 | 1.000 (261.36 um square core) | placed trial, L = 2 | b997c01 |
| Skew at core flops | <= 80 ps | not measured (no clock tree yet) | | |
| Insertion delay, every flop and SRAM pin | <= 350 ps | not measured (no clock tree yet) | | |
| Hold buffers | < 10% of cell area | not measured (no hold repair yet) | | |
| Idle power over sustained power | <= 15% | not measured (no routed netlist) | | |
| SLVT share | <= 35% of cells | 0.3% after placement (final figure needs the routed design) | placed trial, L = 2 | b997c01 |
| Static IR drop | <= 2% per rail | not measured (no routed design) | | |

## What is closed and what is open

Closed in this trial: ports, clocks, memories, the interface specification,
the bit-exact reference model, the full RTL with unit tests, the testbench
(all twelve runs pass), mutants in CI, constraints for both modes, and the
flow through placement with its own floorplan, power grid and scan swap
scripts.

Open:

* The block is about twice the planned 50,000 cells at every L, because each
  FP32 FMA maps to about 7,200 cells and the interpolator keeps about 5,000
  flops of operands and partial sums (synthesis sizing record). A smaller FMA
  and a smaller operand buffer are the next area work.
* Mutant survivors that still need better tests (the CI run at 91bb91f):
  the divider's infinite-quotient flag (`zclp_fp_div.sv`, `s11_inf`), an
  interpolator output-busy bit cleared at reset (`out_busy[3]`), a clip-store
  ready term (`caw_beat[1]` in `caw_ready`), and three control terms in the
  FMA and the weight unit (`valid_q[0]` as the enable of `s2_special_sign`, and the
  reset of `flag_valid` and of `valid_q`).
* Scan chains are not stitched yet (flops are swapped to scan flops), so the
  scan shift simulation has not run.
* Clock tree, routing, extraction and every target that needs them (skew,
  insertion, hold buffers, idle power, IR drop, DRC, LVS).
* The findings R9 and R10 of the design review need the clock tree and global
  route.

## How to build and test

The test command is `make ci` (the continuous-integration run). It runs the
model's unit tests; `signoff run signoff/zermatt_clp.toml --only
lock,design,bench,mutants`; the flow through placement (`make place`); the
floorplan and scan check on the placed database, and the same check on a copy
with a pin moved to the wrong edge, which must fail; and `signoff run
--early` on the placed database.

Other targets: `make bench`, `make model-test`, `make fp-test`, `make cases`
(regenerates `tests/cases` from the model), `make synth`, `make floorplan`,
`make place`, `make signoff-early`.

Tools: OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator 5, Python 3.11, and the machine's `signoff`
command. **`signoff` is a tool this project needs**: it is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. `build/` is scratch
and is not committed.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `zermatt_clp.sv` at the top |
| `sim/models/` | behavioural models of the four SRAM macros, for simulation only |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact Python reference of the FP32 arithmetic and of the block |
| `tests/` | test cases (`tests/cases/`, generated by `tests/gen_cases.py`) and unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, synthesis script and the project's Tcl stages |
| `scripts/` | floorplan check, cell counts, pictures and CI |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records, pictures and report excerpts |
