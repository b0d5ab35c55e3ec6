# Zermatt-CLP

Zermatt-CLP is the guard-band clipper and clip-vertex buffer that sits
between primitive assembly and triangle setup in a GPU raster engine. It is
one flat ASAP7 block, `zermatt_clp`, at 850 MHz, with 20 SRAM macros. Vertices
are written into a ring of 256 entries, triangles inside the guard band pass
by reference at one per cycle, and the few that cross it are clipped
(Sutherland-Hodgman over the crossed planes) into a buffer of 64 clip slots.
Setup reads any vertex through a 256-bit port with a latency of five cycles.

![Routed design of the current RTL, clean checkout](runs/routed_clean_current_small.png)

The current RTL (that of 5006f78) was laid out from a clean clone in a
build folder that started empty, and `make signoff` on that build ends the
whole sign-off run with **SIGNOFF PASS** (30 passed; setup +32.5 ps at SS,
hold +0.3 ps at FF; `runs/signoff.csv` from `--record`; fix-pass run
record, section 10). make resumed the build on its content stamps in a
second session. The project's own checks, which `make signoff` runs after
the sign-off command, leave one target miss, idle power (19.81% of
sustained against 15%), listed in `signoff/pending`, so the design is not
yet signed off as the requirements define it. The core clock's skew is
78.0 ps against 80 ps, and the insertion 339.8 ps at the latest clk flop
and 338.3 ps at the SRAM clock pins (an estimate) against 350 ps, after the
Vt stage's 70 clock-tree swaps (85.3, 347.1 and 346.6 ps before them).

Three defects found after the clean run of the frozen RTL changed the RTL
(commits bc84573 and 4dce067, section RTL freeze): the clip stream's checks
fired on a legal power-up from random state, `SLOT_WAIT` counted waits for
the clip engine as waits for slots, and above L = 2 the clip path missed its
rate of 96/L cycles a new vertex. The last change synthesizes to other cells
at L = 2, so the block was laid out again from synthesis (fix pass,
`runs/fix_pass.rst`). A later change above L = 2 (5006f78, passes that start
once their inputs are written) is proven sequentially equivalent to 4dce067
at L = 2; the layout above is of that RTL.

The fix pass (RTL of 4dce067) found the flow's remaining differences from
sign-off. Its first sign-off run missed hold by 1.6 ps at FF on one address
pin of two ring position SRAMs, where the flow read +17.8 ps: the flow's
sessions had read the SPEF once without naming a corner, and read once for
each corner the same path reads as sign-off does. The ECO now reads it so,
and a last stage swaps cells of the clock tree for their SLVT twins, with no
wire changed, picked from timing (hold at SRAM inputs, then the clock
targets). That database also ended **SIGNOFF PASS** (hold +2.5 ps, setup
+0.4 ps), run by the sign-off command and `make` targets on a kept build
folder.

## RTL freeze

The RTL is frozen at commit ede55d7, the last change that the pass called
for: the core starts no configuration copy while `cfg_rst_n` is low, from the
four-state reset check, which failed with each reset held for its minimum
(full-pass record). The core is 270.00 um square (72,900 um2); cells and
macros take 54.9% of it after placement and 56.82% after the tree and repair
(full pass). A later RTL change needs a reason from a report, a review
finding or a failing test. The coarse clock gating of every unit and store
(specification, section 5.1) is such a change, made for the idle-power miss
and review findings R17 to R19. All twenty-two bench runs pass on it, and
its flow run was routed and signed off (gated routed pass). Figures marked
"rebuilt" are from the frozen RTL.

Three later changes have failing bench runs as their reason
(`runs/bench_power_up_slot_wait_rate.rst`, `runs/clip_rate.rst`).

| Commit | Change | Failing runs before it |
|---|---|---|
| bc84573 | Clocked checks start after the first reset, and the clip stream's plane select is a plain case with a clocked one-hot check, since `st[]` has no reset and the core reset is itself random for three edges after power-up. `SLOT_WAIT` counts a clipped triangle only while its slot reservation is refused. | `power_up` (six seeds, both release orders), `slot_wait`, `slot_hold`; 16 of the 22 older runs from a random start |
| 4dce067 | (L + 1) / 2 clip engines above L = 2, which take clipped triangles in turn and keep commits and results in input order, and reservations returned when the final polygon is known. At L = 2 the RTL is sequentially equivalent to bc84573 (`scripts/equiv_l2.sh`). | `clip_rate` at L = 4 and L = 6 (`tb/run_rate.sh`) |
| 5006f78 | Above L = 2, a clip pass starts once every vertex that it reads is written, and a triangle's reservation above a bound on its final polygon returns when the pass before its final one ends. At L = 2 the RTL is sequentially equivalent to 4dce067 (`scripts/equiv_l2.sh`). | `clip_rate_case` on `rate_four_b` to `rate_four_d` and `rate_wide_a` to `rate_wide_d` at L = 6 (`tb/run_rate.sh`) |

## Targets and results

Each figure names the run that gave it and the commit it ran on. The run
records are in `runs/`; the run table is `runs/runs.rst`. "Full pass" is the
run of `runs/full_pass.rst` (RTL of ede55d7, flow of d5aef3c); "routing 2" is
its second routing attempt, `runs/full_pass_routing.rst` (same RTL and
placement, tree of 77dcaa0, flow of b5ab19f); "first pass" and "second tree"
are the runs of `runs/first_pass.rst` (7e7e1af, 58afc3c). "Rebuilt" is the
full pass built again from RTL to GDS, `runs/full_pass_closure.rst` (RTL of
ede55d7, testbench of 8dd34ae, flow of 828ab77 with the ECO off). "Gated" is
`runs/gated_pass.rst`, the gated RTL with the H-tree and closure fixes, from
RTL to global route (7d38568). "Gated routed" is `runs/gated_routed.rst`, the
same RTL and placement from the clock tree on with its fixes, routed, with
the ECO, and signed off (92152e8). "Closure" is `runs/closure_routed.rst`,
the same RTL and placement from the clock tree on with the fixes for the
gated routed pass's crossings, clock-slew and pin-slew misses, routed, with
the ECO, and signed off (f5dd303). "Clean" is the closure run's RTL and
flow built again from a clean checkout by `make signoff` with the routed ECO
in two stages, `runs/clean_rebuild.rst` (flow of 7bbf09f, views of
96f7c8f). "Fix pass" is `runs/fix_pass.rst`, the RTL of 4dce067 laid out
from synthesis with the routed ECO, the clean-up of its routing violations
and a hold ECO by Vt swap (flow of 03752f1), then the Vt swaps picked from
timing, for hold and the clock targets (flow of 2d1e555). "Current" (the fix
rebuild of the run table) is the RTL of 5006f78 laid out from a clean clone with the flow of 34e5db0, in a
build folder that started empty, and signed off there by `make signoff`
with the views of 874f33a (fix-pass run record, section 10).
Figures after placement are on placement estimates at SS unless marked.

| Target (specification) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 pass (16 of 16 items); gatesim 24 of 24 on the synthesized and routed netlists | current, sign-off | 874f33a |
| Coverage of the RTL | 90% of lines and branches | 99.3% of lines, 98.9% of branches with every extra run; the design's own twelve runs alone 98.4% and 98.0% | current, sign-off | 874f33a |
| Mutants caught | 85% of all, 70% of control | 29 of 30 (96.7%, one set aside, one proved equivalent by the tool), 17 of 20 (85%, two proved equivalent by the tool); the design's own bench alone 90.0% and 80.0%; four survivors (the divider's infinity flag, the ring store's busy and two reset-synchronizer conditions), shown equivalent below | current, sign-off | 874f33a |
| Early sign-off on the placed database | constraints, exceptions, taps | lock, placement, constrained, exceptions, sdc pass | `signoff --early`, full pass | a7320ef |
| Unclipped triangle interval | <= 1000 milli-cycles | 1000 | bench, workload | ede55d7 |
| Clip-vertex interval at L = 2 | <= 96000/L = 48000 | 48000 | bench, workload | ede55d7 |
| Clip-vertex interval at L = 2 to 6, one, two and four or more planes | 96 N / L cycles for N new vertices, rounded up to a whole cycle | met at every L from 2 to 6 on the three `clip_rate` kinds and the ten `clip_rate_case` scenarios (65 of 65 runs) | `scripts/check_rate.sh 2 3 4 5 6` (clip-rate run record, section Windows in whole cycles) | RTL of 5006f78, bench of 9828ab0 |
| Read-port latency | <= 5 cycles | 5 | every bench run | ede55d7 |
| FMA lanes L | 2 to 6, nearest 50,000 cells | 2 | synthesis sizing | 96c2502 |
| Standard cells | about 50,000 (estimate) | 134,447 after synthesis, 148,292 on the final database (miss; sign-off `size` passes) | current, sign-off | 874f33a |
| Setup WNS at SS after placement | >= -59 ps | -20.6 ps (ideal clocks) | full pass | d5aef3c |
| Core utilization at floorplan | 52% | 52% by construction; 54.9% after placement, 56.82% after the tree (full pass); 56.64% of cells, taps and macros on the final database | full pass; current, `make metrics` | d5aef3c, 874f33a |
| Height over width | 1.0 to 1.25 | 1.000 (270.00 um square core) | full pass | d5aef3c |
| Skew at core flops | <= 80 ps | 78.0 ps on the final database after the Vt stage's clock swaps (its SPEF, SS; 22,029 flops, 261.8 to 339.8 ps); 85.3 ps before them; the fix pass read 78.0 ps after its own swaps | current, `make metrics` | 874f33a |
| Insertion delay, every flop and SRAM pin | <= 350 ps | 339.8 ps at the latest clk flop, 338.3 ps at the SRAM pins (estimate) on the final database after the clock swaps; 347.1 and 346.6 ps before them; the fix pass read 347.2 and 339.4 ps | current, `make metrics` | 874f33a |
| Hold buffers | < 10% of cell area | 4.55% (12,379 buffers, 902.4 um2) | current, `make metrics` | 874f33a |
| SLVT share | <= 35% of cells | 3.68% (5,455 of 148,292) | current, `make metrics` | 874f33a |
| Setup WNS after the tree and repair | >= 0 | 0.0 ps | full pass, routing 2 | 77dcaa0 |
| Routed timing | setup >= 0 at SS, hold >= 0 at FF | pass in func and shift at every corner (sign-off `slack`, 36 of 36 items): setup +32.5 ps at SS, hold +0.3 ps at FF (the clip engine's output stage, `walk_tags[9]` to `walk_tags[7]`); the flow's Vt stage, parasitics read for each corner, reads +32.45 and +0.29 ps; the fix pass read +0.4 and +2.5 ps | current, sign-off | 874f33a |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, from `make signoff` on a build from a clean clone (sign-off command 60 min on 10 jobs, after `make views`); the fix pass's database passed too, by the sign-off command alone (2d1e555), and the clean run's, 29 checks (96f7c8f) | current, `make signoff` | 874f33a |
| Shift-mode hold with the new shift SDC | >= 0 | +36.4 ps at SS, no output-hold miss, on the rebuilt pass's routed database (own timing run, not the sign-off) | gated record, section 2 | 12e64b8 |
| Timing at global route | setup >= 0, hold >= 0 | setup -4.5 ps at one endpoint, hold +3.3 ps after the global-route repair and incremental routing | closure | f5dd303 |
| Global routing | no overflow | no overflow, 27.67% of tracks used (M2 45.0%, M3 43.5%) | routing 2 | b5ab19f |
| Detailed routing | no violation | 0 violations after 7 passes (93.8 min at 12 threads, 45.3 GB); the routed ECO's routing 0 after 4 passes (84.2 min at 8 threads, 44.8 GB), so the clean-up stage had nothing to route | current, `make gds` | 34e5db0 |
| Idle power over sustained power | <= 15% | 30.54% (miss, estimate: typical corner, SRAM macros excluded; 3.284 mW idle, 10.752 mW sustained, clock network 2.64 mW of the idle figure) | rebuilt, `make idle-power` on `6_final.odb` | 828ab77 |
| Idle power over sustained power, gated RTL | <= 15% | 19.81% (miss, estimate: routed SPEF, typical corner, SRAM macros excluded; 1.963 mW idle, 9.907 mW sustained, 1.396 mW of it the idle clock tree) on the final database after the clock Vt swaps; the fix pass gave 19.35% and the clean run 19.22% | current, `make idle-power` on `6_final.odb` | 874f33a |
| Idle power, attempt 3 (not on main) | <= 15% | 13.81% routed before the ECO (estimate: routed SPEF, typical corner, SRAM macros excluded; 1.371 mW idle, 9.928 mW sustained), with skew 104.1 ps, the latest flop at 373.2 ps and the SRAM pins at 360.1 ps on the same wires; 14.85% at the tree stage | core gate 3 routed, `make idle-power` and `make metrics` on `5_2_route.odb` | 5c3aabf |
| Static IR drop | <= 2% per rail | 0.99% (6.94 mV) on VDD, 1.10% (7.71 mV) on VSS, static, over the 25 M9 pin shapes of each rail | current, sign-off `ir` | 874f33a |
| Scan shift through every chain | all eight pass | all eight pass on the final database (3,026 shift cycles a chain) | current, `make scan-sim` | 874f33a |
| No control output unknown after reset | both release orders | pass on the final database | current, `make reset-xcheck` | 874f33a |

## What is closed and what is open

Closed: ports, clocks, memories, the interface specification, the bit-exact
reference model, the full RTL with unit tests (frozen), the testbench (all
twelve runs pass) with coverage and mutants in CI, constraints for both
modes, and the flow from RTL to GDS with its own floorplan, power grid,
scan swap and stitching, own clock tree, repair stages and metric scripts.
Detailed routing ends clean, and the whole sign-off run passes on the
current RTL laid out from a clean clone, through `make signoff` (SIGNOFF
PASS, fix-pass run record, section 10), as it did on the fix pass's final
database, the closure run and its clean rebuild. The hand-off views (`make
views`: GDS, netlists, SPEF, both SDCs, the abstract LEF and timing models at
SS, TT and FF) are built from the current layout's final database. Their check
(`make check-views`) passes on them, and it failed on three planted bad views
on the rebuilt pass (`runs/views_check.rst`), and
`doc/integration.rst` gives what chip integration needs. Four `[[fault]]`
entries plant a swapped pair of scan flops, a pin on the wrong edge, a
control output without reset and a read-port gate that opens one cycle late,
and each fails its check (the last: `wake_read` and 18 other bench runs).

Open:

* Clock tree: the targets are met on the current layout only after the Vt
  stage's 70 clock swaps (skew 78.0 ps, 339.8 ps at the latest flop), with
  2.0 ps of margin on skew, which the stage aims at. Before them it read
  85.3 and 347.1 ps (the fix pass: 82.5 and 351.6 ps, met after 6 swaps),
  after five attempts on the tree itself (stock builder, own builder,
  sizing and padding, H-tree, a third-level buffer per tap); the tap
  level's unequal loads of the unit gates' 150 cells (gates and tap
  clones) set the spread. A new layout may need more swaps than a path's
  SLVT twins can give.
* Hold at FF is met by 0.3 ps on the current layout (sign-off and the
  flow agree), on a register-to-register path of the clip engine's output
  stage. The routed ECO repairs hold only where it misses, so a path this
  close is left as it is.
* Idle power: 19.81% of sustained on the current layout's final database,
  against 15% (19.35% on the fix pass, 19.22% on the closure run). The idle clock network (1.36 mW on the gated routed pass) is twice the 0.674 mW that the specification
  allows, because the unit gates sit at the taps below the H-tree (review
  finding R20). The idle-power run now splits the tree's power by stage and
  gated subtree (`runs/idle_breakdown.rst`): on the repaired tree of the
  closure run's RTL and flow (placement estimates), 1.5898 mW runs in idle,
  0.875 mW of it in the third H level's 57 tap buffers, 0.243 mW in the
  feed and first two H levels, 0.340 mW in the ungated branch and 0.123 mW
  in the unit gates' clock pins; below the gates nothing switches. The
  second attempt, a core gate over the unit gates (enable: the OR of
  theirs) cloned in place of each tap's H3 buffer, was specified, reviewed
  and run to the tree stage on the branch `core-gate-attempt` (8c19a11,
  `runs/core_gate_attempt.rst`). Made in memory it had saved 0.80 mW of
  idle power with ICGx5 clones, but the built tree put the latest flop
  26 ps later (403.8 ps) and skew 20 ps wider (97.7 ps) at the tree stage,
  which would turn the flops' met insertion into a miss; its tree repair
  stopped on the scan stitching, so it has no idle figure, and it is not
  adopted. The third attempt (5c3aabf, same record) keeps the core gate over
  the seven core-side gates only, leaves the three port-facing gates
  (intake, classifier, read port) on `clk` so that no pin reaches the core
  enable, and fixes the stitching. At the tree stage it meets the target,
  14.85% of sustained (1.511 mW idle, placement estimates), with the
  workload passing on its netlist. Routed through detailed routing (no
  ECO yet) it meets the target at 13.81% (1.371 mW idle, 9.928 mW
  sustained), with skew 104.1 ps, the latest flop at 373.2 ps and the SRAM
  pins at 360.1 ps (main: 89.8, 347.6 and 358.9 ps). It trades the idle
  miss for a wider insertion and skew miss, two misses in place of three.
  It was not adopted before its ECO and sign-off had run, and its branch
  is not kept in this repository: its changes are
  `runs/core_gate_attempt.patch` and `runs/core_gate_attempt3.patch`. The
  fix pass lays out main's tree. Three attempts have been run on
  this target.
* With the parasitics read for each corner, the flow's routed timing was
  compared with sign-off's at the worst setup and hold endpoints only (on
  the current layout the Vt stage's +32.45 and +0.29 ps against sign-off's
  +32.452 and +0.289 ps; on the fix pass +0.35 and +2.46 ps against
  +0.351 and +2.457 ps); no wider comparison was made.
* The current layout took two sessions to build from an empty folder;
  its detailed routing (8,137 s) and the routed ECO's routing (7,269 s)
  each peak near 45 GB, so nothing else may run beside them.
* The scan stitching once could put a synchronizer first stage alone ahead
  of the first lockup latch of the chain that takes the `cfg_clk` flops,
  which stops the tree stage's reordering (seen on the branch
  `core-gate-attempt`). The stitching now leads with the first flop that is
  no first stage, as on the branch, which leaves main's chains as they
  were. The floorplan check fails a first stage ahead of either lockup,
  and `make check-floorplan-fault` shows it on a planted copy. The end of
  the `cfg_clk` segment has no such guard in the stitching, so a first
  stage there would fail that check at placement (runs/scan_lockup_check.rst).
* The block is 2.7 times the planned 50,000 cells, because each FP32 FMA
  maps to about 7,200 cells and the interpolator keeps about 5,000 flops of
  operands and partial sums (synthesis sizing record), and keeping load
  enables on the clip-engine and interpolator flops added 29,000 cells;
  returning those flops to inferred clock gates under the unit gates has not
  been tried.
* Detailed placement may still move a cell by up to 300 um; the largest move
  in the gated pass was 69.7 um, an SRAM leaf buffer pushed out of its
  channel's blockage, and 64.6 um in the closure run's global-route repair.
* Four mutant survivors that the sign-off's prover leaves undecided, which
  are equivalent at the ports by the arguments of the section Mutant
  survivors. No test can catch them, so they stay in the mutant run's
  figures.
* Branches that the bench cannot reach at the built sizes: interpolator paths
  for more lanes, skid pointers of depth-one buffers, the divider's infinite
  quotient (the clipper never divides by zero), and two defaults of full
  cases (coverage report).

## Release 1.0

Release 1.0 has not been made, because the design is not signed off.
`signoff run signoff/zermatt_clp.toml --release` was not run, since
`signoff/pending` still holds the project's own miss, idle power, with its
best figure above. The release
candidate is the current RTL and flow, as built from a clean clone (the
current run, fix-pass run record, section 10). Its `make signoff` ran from
an empty build folder over two sessions, resuming on the content stamps,
and ends SIGNOFF PASS from commit 874f33a, with the own checks' one listed
miss. Detailed routing takes 8,137 s and the routed ECO's routing 7,269 s on
this machine, at up to 45.3 GB, so nothing else may run beside those stages.

- **Views:** `views/` holds the current layout's abstract and timing models
  at SS, TT and FF, from its final database after the clock Vt swaps (`make
  views`, then `make views-update`, commit 874f33a).
- **View check:** `make check-views` passes on those views at SS and FF
  (`runs/fix_pass.rst`, section 10), and `make check-views-fault` failed on
  each of its three planted bad views on the rebuilt pass
  (`runs/views_check.rst`, section 4).
- **Views that are built, not committed:** the GDS, the netlists, the SPEF
  and both SDCs come from `make views` on the routed database, after
  `make gds`.

What is closed and what is open is listed in the section above.

## Mutant survivors

The mutant run of c3d30f1 on the gated RTL (`signoff run
signoff/zermatt_clp.toml --only lock,design,bench,mutants`) passes with
four survivors, mutants 3, 90, 95 and 102. Its log ends as follows.

```
PASS  mutants      2 of 2 items passed, 873 s
        note: all: set aside by rule, without proof, and redrawn: 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: all: 90.0% by the design's own bench alone, which is what binds at a release
        note: survivor 3 (all): rtl/zclp_fp_div.sv:240: u_clip_engine.u_stream.u_div.s11_inf stuck at 0
        note: control: 80.0% by the design's own bench alone, which is what binds at a release
        note: survivor 90 (control): rtl/zclp_ring_store.sv:239: '|rp_sel_out' inverted, in the logic of u_ring_store.busy
        note: survivor 95 (control): rtl/zclp_interp_weight.sv:75: u_rst_sync.stage_last stuck at 1 as the condition of 'flag_valid <= '0;', in the logic of u_interp.u_weight.flag_valid
        note: survivor 102 (control): rtl/zclp_fp_fma.sv:45: u_rst_sync.stage_last stuck at 1 as the condition of 'valid_q <= '0;', in the logic of u_clip_engine.u_stream.u_fma_a.valid_q
SIGNOFF PARTIAL zermatt_clp (not signed off): 4 passed; not run: coverage, gatesim, ...
```

Its report gives the two items as "96.667 % (at least 85), 29 of 30 caught
(1 others proved equivalent, 1 set aside)" and "85 % (at least 70), 17 of 20
caught (2 others proved equivalent)".

Mutants 95 and 102 are the survivors 94 and 101 of the earlier run of
a84b0ac, drawn under new numbers, and mutant 90 is new with the unit clock
gates. The run of a84b0ac kept three of the six survivors of the rebuilt
pass's run, and the other three are caught by the runs of the extra bench.
The outcome of each is given in the following table, where mutants 6, 16
and 93 carry the numbers of the rebuilt pass's run.

| Mutant | Change | Outcome |
|---|---|---|
| 6 | `u_interp.out_busy[3]` inverted in its clear arm | caught by `read_pressure` |
| 16 | `caw_beat[1]` stuck at 0 in `caw_ready` | caught by `read_pressure` |
| 93 | `u_fma_b.valid_q[0]` stuck at 0 as the load enable of `s2_special_sign` | caught by `signed_zero` |
| 3 | `u_clip_engine.u_stream.u_div.s11_inf` stuck at 0 | equivalent, below |
| 95 | the reset of `u_interp.u_weight.flag_valid` lost | equivalent, below |
| 102 | the reset of `u_clip_engine.u_stream.u_fma_a.valid_q` lost | equivalent, below |
| 90 | `\|rp_sel_out` inverted in the busy term of the ring store's gate enable | equivalent, below |

Mutant 3. The flag decides the result only when the NaN flag is clear, that
is for an infinite dividend over a finite divisor or a finite non-zero
dividend over zero. The clip engine divides only as `t = DIV(d_A, den)` with
`den = FMA(d_B, -1, d_A)`, where `d_A` is inside (zero or positive, never
NaN) and `d_B` is outside (negative or NaN). An infinite `d_A` makes `den`
infinite or NaN, so the quotient is NaN. A negative `d_B` is at most
-2^-126, since smaller results flush to zero and zero is inside, so the exact
`den` is at least 2^-126 and rounds to a normal number or to infinity, never
to zero. A NaN `d_B` gives a NaN `den`. The divider's unit test (`make
fp-test`) holds the finite-over-zero and infinite-over-finite vectors that
the block cannot produce.

Mutants 95 and 102. Both registers are the valid shift registers beside a
pipeline whose stages load on their own valid bit, and both are fed from a
flop that the reset clears (`in_valid` of the weight unit, `fma_a_go`). A
bit left over from before the reset behaves as an operation with undefined
operands. It sits at its own position and moves one stage per cycle, as a
real operation does, so it never loads a stage that holds a real
operation. Its only other effects are the output flag of a phantom step
(`flag_pipe`), which is read together with the weight FMA's own `out_valid`,
and `out_valid` of `u_fma_a`, which only assertions read, because the clip
stream takes its results on a fixed schedule. With the seven reset cycles
that the interface specification (section 2) requires, both registers are
also empty when the reset ends.

Mutant 90. With the term inverted, the ring store's gate is open in every
cycle in which no read select is out, and while one is out only the macro
enables, `ra_valid_q` and `rp_sel_q` hold it open. The extra open cycles load
nothing: with no request, and every macro enable, valid and select flop of
the store clear, each flop keeps its value and no macro is enabled, so this
part of the mutant only costs clock power. The gate can close early in one
case alone, the cycle after a read's data has left its macro (`rp_sel_out`
set, `rp_sel_q` clear, no macro enabled). The select and the group mux's data
then stay until the next request of any unit opens the gate, and that edge
loads the clear `rp_sel_q` into `rp_sel_out` before any macro is enabled
again. A later ring read therefore has its own select in `rp_sel_out` in
cycle 3, since its `rp_sel_q` holds the gate open for the edge before
(specification, sections 4 and 5.1.1). The held data reaches only the read
port's merge register, which takes the ring store's mux in cycle 3 of a ring
read alone, and the fetches of the clip engine and the interpolator read
their macros directly (`pos_rd_xyzw`, `ra_rd_data`). No output can change.
The mutant does break the rule that no gate closes over a pending change
(specification, section 5.1.3), but the only change that it delays is the
clearing of a select that nothing reads.

The same was simulated on a scratch copy of the RTL, outside the
repository, with a monitor that flags a cycle in which `rp_sel_out` differs
from the `rp_sel_q` of the cycle before and writes every core-clock and
register-port output at each change. All twenty-two bench runs pass with
and without the mutant. Without it the monitor flags no cycle. With it, it
flags 112,807 cycles in 5,375 closings, in every run except `read_pressure`,
`slot_order` and `wake_reg`. The gate reopened on a ring read of the read
port in 4,261 closings, and on the other units' requests in all but one of
the rest (in cycles with a position write 41, an attribute write 263, a
position read 203 and an attribute read 784 times). The last closing of
`workload` lasted to the end of the run. In 5,065 of the flagged cycles the
read port merged a slot read, and in none a ring read. The 97,971 output
changes of the twenty-two runs are the same in both, in order and in time.

## How to build and test

The test command is `make ci` (the continuous-integration run). It runs the
model's unit tests; the gate of the project's own checks on made-up reports
(`make signoff-gate-fault`); `signoff run signoff/zermatt_clp.toml --only
lock,design,bench,coverage,mutants`; the flow through placement and scan
stitching (`make place`); the floorplan and scan check on the placed
database, and the same check on a copy with a pin moved to the wrong edge,
which must fail; and `signoff run --early` on the placed database. On a
clean clone with an empty HOME it took 1,980 s for commit 2f0867c; with the
ten runs of the extra bench added to its coverage and mutant runs, the CI
run of commit 6323b08 took 3,843 s. Since f5dd303 the source checks run in
the background beside the flow through placement (6 cores for them, the
flow's 8 threads), and the stop that landed aafd2f3 reported 3,057 s for
its CI run. The testbench then took 21 minutes to compile, once for the
bench and again for each coverage and mutant build; with one process a test
it compiles in about 2 (commit f8d8aa2). On a clean clone of ec0e984 with
an empty HOME, on this project's 15-core machine with an idle-power run
beside it, CI took 3,402 s: the source checks ended after about 15 minutes,
and the flow through placement, which binds, took 2,881 s (global placement
1,384 s of it). Since then `signoff run --early` runs beside the two
floorplan checks. On a clean clone of 77a52be with an empty HOME and
nothing else running, CI took 3,201 s: the source checks ended after about
13 minutes, the flow through placement took 2,812 s (global placement
1,490 s), and the checks after it about 6.5 minutes. The flow through
placement is what CI must run, so CI stays well past 20 minutes
(`runs/clean_rebuild.rst`).

The bench's twelve sign-off runs are listed in `design.json`, the most that
the sign-off takes there. The runs after idle phases (`wake_vertex`,
`wake_triangle`, `wake_read`, `wake_reg`, `ring_readback`, `late_triangle`,
`credits_gated`, `gate_churn`), `read_pressure` and `signed_zero` are the
same bench listed again as `[[extra_bench]]` in `signoff/zermatt_clp.toml`,
so they count for coverage and mutants but not for the bench check, gatesim
or a release. A second `[[extra_bench]]` holds the power-up runs from random
state in both reset orders (`power_up`), the slot counter runs (`slot_wait`,
`slot_hold`) and the clip-vertex rate at the built lane count (`clip_rate`,
three kinds). The `clip_rate_case` runs measure the same rate on the ten
scenarios of the clip-rate run record (`+test=clip_rate_case +case=NAME`,
`rate_one` to `rate_four_d` and `rate_wide_a` to `rate_wide_d`) and are not
in the sign-off configuration. The bench is compiled with the RTL's
assertions, so any of them fails a run.
`tb/run_bench.sh` runs all forty-three at L = 2, `tb/run_bench.sh L` builds
the bench at lane count L instead, and `--random N` repeats each run from N
random initial states. `tb/run_rate.sh [L ...]` builds the bench at each lane
count given (2, 4 and 6 by default) and runs the three `clip_rate` kinds and
the ten `clip_rate_case` scenarios, printing one line per run and
`MISS clip_rate L NAME FIGURE` for each miss, and exits 1 on any miss.
The bench judges each window: N new vertices meet the rate when the window
spans at most 96 N / L cycles rounded up to a whole cycle (interface
specification, section 10). Every run meets it at every L from 2 to 6.
CI runs it at L = 2, 4, 5 and 6 through `scripts/check_rate.sh`, which
passes only when no run misses or fails; its `fault` mode runs
`two_planes` at L = 5, whose window spans exactly its bound, with one cycle
added (`+rate_span_add=1`), and must see it fail as a miss.

Other targets: `make bench`, `make model-test`, `make fp-test`, `make cases`
(regenerates `tests/cases` from the model), `make synth`, `make floorplan`,
`make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds`,
`make views` (hand-off views from the routed database, which it does not
rebuild), `make views-update` (copies the abstract and the timing models into
`views/`), `make check-views` and `make check-views-fault` (the abstract and
the models against the routed database, and the same check on bad views;
`doc/integration.rst` describes the views), `make metrics` and `make metrics-fault`
(the project's own clock and cell figures, and the same scripts on bad
inputs), `make scan-sim`, `make reset-xcheck` and `make idle-power` (the
gate-level checks, each with a `-fault` target), `make flow-images` and
`make flow-images-routed` (pictures), `make signoff-early`, and `make own-checks`
(the metrics and the three gate-level checks on an existing routed build,
then their gate). `make signoff` builds the flow to the GDS with the ECO,
writes the views, runs the whole sign-off and then the own checks on
`6_final.odb` and its SPEF. It fails if the sign-off command fails, or if a
miss of the own checks has no row in `signoff/pending` or a row there is
stale (flow notes, section 12). `FLOW_ROUTE_ITERATIONS` sets the detailed
router's end iteration, `FLOW_ROUTE_THREADS` its threads (12), and
`FLOW_ECO=0` turns the routed-timing ECO off, which is on by default. `ZCLP_GATE_THREADS` sets the build jobs of the gate-level testbench (4), which may be raised when nothing large runs beside it. `scripts/report_paths.tcl` gives the path excerpts of
the run records. The flow notes are in `flow/README.md`. Detailed routing
needs about 47 GB at 12 threads, with nothing else running.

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
| `scripts/` | floorplan check, cell counts, metrics, gate-level checks, the own checks' gate, pictures and CI |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, integration guide and design review |
| `views/` | committed hand-off views: the abstract LEF and the timing models at SS, TT and FF, written by `make views` |
| `runs/` | run table, run records, pictures and report excerpts |
