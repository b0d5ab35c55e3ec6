# Zermatt-CLP

Zermatt-CLP is the guard-band clipper and clip-vertex buffer that sits
between primitive assembly and triangle setup in a GPU raster engine. It is
one flat ASAP7 block, `zermatt_clp`, at 850 MHz, with 20 SRAM macros. Vertices
are written into a ring of 256 entries, triangles inside the guard band pass
by reference at one per cycle, and the few that cross it are clipped
(Sutherland-Hodgman over the crossed planes) into a buffer of 64 clip slots.
Setup reads any vertex through a 256-bit port with a latency of five cycles.

![Placed design, second tree pass](runs/placement_second_tree_small.png)

The design is **not signed off**. The full RTL passes its testbench at L = 2
with 98% line and branch coverage, and the block is placed on its designed
floorplan with eight stitched scan chains. The first pass through the clock
tree and routing is recorded in `runs/first_pass.rst`: its clock tree misses
the skew and insertion targets by a wide margin, and hold repair stops short.
The open items of sign-off stand in `signoff/pending`.

## Targets and results

Each figure names the run that gave it and the commit it ran on. The run
records are in `runs/`. "First pass" is the run of `runs/first_pass.rst`
(placement of commit 7e7e1af); "second tree" is the same flow at commit
58afc3c, taken to the clock tree only.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 pass | `signoff --only bench` | b65feb5 |
| Coverage of the RTL | 90% of lines and branches | 98.3% of lines, 97.9% of branches | `signoff --only coverage` | b65feb5 |
| Early sign-off on the placed database | constraints, exceptions, taps | lock, placement, constrained, exceptions, sdc pass | `signoff --early` | b997c01 |
| Unclipped triangle interval | <= 1000 milli-cycles | 1000 | bench, workload | b65feb5 |
| Clip-vertex interval at L = 2 | <= 96000/L = 48000 | 48000 | bench, workload | b65feb5 |
| Read-port latency | <= 5 cycles | 5 | every bench run | b65feb5 |
| FMA lanes L | 2 to 6, nearest 50,000 cells | 2 | synthesis sizing | 96c2502 |
| Standard cells | about 50,000 (estimate) | 105,649 after synthesis in the first pass, 134,812 with the enable muxes of the second tree (miss) | synthesis | 7e7e1af, 58afc3c |
| Mutants caught | 26 of 30, 14 of 20 | bars met, six survivors listed below | `signoff --only mutants` (CI run) | cf29092 |
| Setup WNS at SS after placement | >= -59 ps | -26.9 ps (first pass), -11.1 ps (second tree) | placement | 7e7e1af, 58afc3c |
| Core utilization at floorplan | 52% | 52% by construction; 55.0% after placement | second tree | 58afc3c |
| Height over width | 1.0 to 1.25 | 1.000 (270.00 um square core) | second tree | 58afc3c |
| Skew at core flops | <= 80 ps | 212.5 ps at SS, placement estimate (miss); 176.5 ps in the second tree | first pass, second tree, `make metrics` on `4_cts.odb` | 7e7e1af, 58afc3c |
| Insertion delay, every flop and SRAM pin | <= 350 ps | 774 ps at flops, 807 ps at SRAM pins (estimate) (miss); 672.5 and 679.5 ps in the second tree | first pass, second tree | 7e7e1af, 58afc3c |
| Hold buffers | < 10% of cell area | 4.8% (12,230 buffers) with hold still failing by up to 143 ps; 5.3% with up to 97 ps left in the second tree | first pass, second tree, `make metrics` | 7e7e1af, 58afc3c |
| SLVT share | <= 35% of cells | 1.1% | first pass, `make metrics` | 7e7e1af |
| Global routing | no overflow | no overflow, 25% of tracks used | first pass | 7e7e1af |
| Idle power over sustained power | <= 15% | 30.75% (miss, estimate: tree database, placement wires, typical corner) | first pass, `make idle-power` on `4_cts.odb` | 33b0ede |
| Static IR drop | <= 2% per rail | not measured (no routed database yet) | | |

## What is closed and what is open

Closed: ports, clocks, memories, the interface specification, the bit-exact
reference model, the full RTL with unit tests, the testbench (all twelve runs
pass) with coverage and mutants in CI, constraints for both modes, and the
flow with its own floorplan, power grid, scan swap and stitching, clock-tree
and repair stages, and the project's own metric scripts.

Open:

* The block is about twice the planned 50,000 cells at every L, because each
  FP32 FMA maps to about 7,200 cells and the interpolator keeps about 5,000
  flops of operands and partial sums (synthesis sizing record). Keeping load
  enables on the clip-engine and interpolator flops, so that no clock gate
  sits under their branch gates, added 29,000 cells.
* Clock tree: skew and insertion miss their targets (first-pass record). The
  tree builder balances ungated flops against the deepest gated ones with
  chains of delay buffers, and the branch gates sit at the leaves of the top
  tree, not near its root. An own trunk with the two branch gates at the root
  is the next step.
* Reset order: the four-state reset check fails when `rst_n` is released
  before `cfg_rst_n` has taken effect, because the core samples `copy_ack`
  through a synchronizer without reset (first-pass record). The
  specification needs a release-order rule, or the bridge a fix.
* Idle power is 30.75% of the sustained figure (limit 15%), mostly the clock
  tree (estimate).
* Hold: repair stops at its buffer count with misses left at SRAM inputs,
  which follow from the tree's skew.
* Mutant survivors that still need better tests (the CI run at cf29092):
  the divider's infinite-quotient flag (`zclp_fp_div.sv`, `s11_inf`), an
  interpolator output-busy bit cleared at reset (`out_busy[3]`), a clip-store
  ready term (`caw_beat[1]` in `caw_ready`), and three control terms in the
  FMA and the weight unit (`valid_q[0]` as the enable of `s2_special_sign`,
  and the reset of `flag_valid` and of `valid_q`). The busy terms of
  STATUS.IDLE (`block_idle`), a survivor of the run at 91bb91f, are now
  caught by the register run, which reads IDLE as 0 while triangles wait for
  their vertices.
* Branches that the bench cannot reach at the built sizes: interpolator paths
  for more lanes, skid pointers of depth-one buffers, the divider's infinite
  quotient (the clipper never divides by zero), and two defaults of full
  cases (coverage report).
* Detailed routing, the final database, GDS and the full sign-off run of this
  pass, and the gate-level checks on the routed netlist (scan shift, four-state
  reset, idle power).

## How to build and test

The test command is `make ci` (the continuous-integration run). It runs the
model's unit tests; `signoff run signoff/zermatt_clp.toml --only
lock,design,bench,coverage,mutants`; the flow through placement and scan
stitching (`make place`); the floorplan and scan check on the placed
database, and the same check on a copy with a pin moved to the wrong edge,
which must fail; and `signoff run --early` on the placed database.

Other targets: `make bench`, `make model-test`, `make fp-test`, `make cases`
(regenerates `tests/cases` from the model), `make synth`, `make floorplan`,
`make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds`,
`make views` (hand-off views), `make metrics` and `make metrics-fault`
(the project's own clock and cell figures, and the same scripts on bad
inputs), `make signoff-early` and `make signoff` (the whole sign-off on the
GDS). The flow notes are in `flow/README.md`.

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
