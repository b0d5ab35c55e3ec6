.. ============================================================================
.. clean_rebuild.rst  Clean-checkout rebuild, testbench compile time and CI
.. ============================================================================

=====================================================
Clean-checkout rebuild, testbench build time and CI
=====================================================

The machine of this run started with an empty build folder, so every result
had to be built again from the committed files. This record gives the
clean-checkout ``make signoff`` that was started, why it was stopped, the
testbench change that shortened the source checks, and the measured CI run.

1 Clean-checkout make signoff
=============================

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` was started from a clean
clone of aafd2f3 (the closure run's commit) with an empty build folder. The
clone was fast-forwarded at the start of the tree repair stage to f8d8aa2, which changes only
the testbench (section 2), so that the sign-off would use it; no file that
the flow reads differs between the two. The stages' times were as follows,
beside the closure run's where that run built the stage.

============================ =========== =============
Stage                        This run    Closure run
============================ =========== =============
Synthesis                    343 s       (not rebuilt)
Floorplan, grid, scan swap   304 s       (not rebuilt)
Global placement             1,196 s     (not rebuilt)
Resize, stitch, detailed     503 s       (not rebuilt)
Tree (4_1_cts)               1,213 s     599 s
Tree repair (4_cts)          1,259 s     677 s
Global route and repair      3,521 s     1,747 s
============================ =========== =============

The figures came out as the closure run's: 1,643 joins between leaf nets in
the tree repair, setup -94.5 ps before it and hold +6.14 ps after it, and
after the global-route repair and incremental routing setup -4.45 ps, hold
+3.26 ps, no overflow at 27.99% of tracks. The tree and global-route stages
took about twice the closure run's time. Other jobs ran beside them (the
source checks of section 2 and the idle-power run on the tree stage,
``idle_breakdown.rst``), and global routing used 14,690 s of CPU at 429% on
average, so the share of the machine and the share of those jobs in the
difference were not separated.

At that rate detailed routing, the ECO and the sign-off would have ended
beyond the time available, so the run was stopped four minutes into detailed
routing, and the machine was given to the CI measurement and the idle-power
breakdown. ``make signoff`` from a clean checkout has therefore not yet run
to its end; the closure run's sign-off (SIGNOFF PASS) reused the unchanged
stages up to placement.

2 Testbench build time
======================

The source checks (``signoff run --only lock,design,bench,coverage,mutants
-j 6``) were timed on this machine beside the flow. The bench check took
2,565 s and coverage 2,781 s. In the bench's build, one C++ file
(24.8 MB) held one function of 341,518 lines, the coroutine of the
testbench's main block: Verilator inlines a module's tasks into the process
that calls them, and every test was called from that block. Its compilation
at -O1 took 21 minutes, and each coverage and mutant build compiled it
again.

Each test now runs in an initial block of its own, started by the main
block once the plusargs are read (commit f8d8aa2). The largest function is
51,746 lines, and the bench's C++ compilation took 142 s on 4 jobs. All
twenty-two runs printed the same lines as before, compared run by run
between the two builds; only the line number of ``$finish`` differs. An
unknown test name still ends in ``BENCH FAIL``. Marking the tasks
``no_inline_task`` was tried first and is refused by Verilator for tasks
that use the module's variables (IMPURE).

With the change the same source checks took 12 min 4 s: bench 262 s,
coverage 279 s, mutants 722 s, with the same survivors (3, 90, 95 and 102)
and percentages as the README gives.

3 CI run
========

``.ci/run`` was run on a clean clone of ec0e984 with an empty HOME and a
minimal environment (``env -i`` with PATH, HOME, FLOW_HOME and PDK_ROOT). It
ended ``CI PASS`` in 3,402 s. An idle-power run (``idle_breakdown.rst``:
Verilator's build at 4 jobs, then its simulations) ran beside it for its
whole length, so the time is that of a loaded machine. Its parts were as
follows.

=============================================== =========================
Part                                            Time
=============================================== =========================
Model and FP32 unit tests                       about 2 s
Source checks, in the background (-j 6)         about 15 min: bench 396 s,
                                                coverage 393 s, mutants
                                                865 s, design 11 s
Synthesis                                       390 s
Floorplan, power grid, scan swap                382 s
Global placement                                1,384 s
Resize, stitching, detailed placement           725 s
Floorplan check, its fault, signoff --early     about 10 min (early 192 s)
Total                                           3,402 s
=============================================== =========================

``lock`` reports N/A there, since a clean clone has no sign-off lock beside
it to compare. The flow through placement binds; the source checks are no
longer on the critical path.

The early sign-off now runs in the background beside the two floorplan
checks, which share one log name and so run one after the other (commit
adf969a). On the same placed build, with the flow and source checks
left out, that part took 5 min 11 s and passed; with the early sign-off
replaced by a command that fails, the script ended with "CI FAIL: signoff
--early ended with status 3" and status 1.

A second CI run, on a clean clone of 77a52be with an empty HOME and nothing
else running on the machine, ended ``CI PASS`` in 3,201 s. The source
checks ended after about 13 minutes (bench 311 s, coverage 311 s, mutants
808 s); the flow through placement took 2,812 s (synthesis 324 s, floorplan,
grid and scan swap 306 s, global placement 1,490 s, resize, stitching and
detailed placement 692 s); the floorplan check, its fault and the early
sign-off beside them took about 6.5 minutes (early 235 s). Global placement
took longer here than on the loaded run, so its time varies by some
minutes from run to run at the same thread count.

4 Clean-checkout make signoff, continued
========================================

The build folder of section 1 was still on the machine at the start of the
next session. ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` was started
from a clean clone of 43f0f5e with that folder; the content stamps of every
stage up to global routing matched, so it began at detailed routing.

Detailed routing on 12 threads took 7,372 s, with a peak of 45.6 GB
(46.7 GB for the whole process). It left 32,521 violations after its first
iteration and none after its seventh, against 32,418 and none on the
closure run. On the routed wires the ECO read::

    eco: routed: worst slack max 29.8; tns max 0.0; worst slack min -12.2; tns min -44.7; 0 setup and 12 hold endpoints below 0

against +32.3 ps, -12.2 ps and -43.9 ps on the closure run, so the route is
close to the closure run's but not the same.

The routed ECO was then killed by the kernel for want of memory. In one
session with the repair's timing data and parasitics, its detailed routing
on 12 threads peaked at 47.4 GB in its first iteration and was killed at
47.3 GB in its second, with nothing else running::

    elapsed time = 00:06:03, memory = 47344.73 (MB).
    bash: line 1: 23262 Killed   /usr/local/bin/openroad -exit -no_init -threads 12 ... route_eco.tcl

The ECO is now two stages (commit 7bbf09f). ``flow/route_eco.tcl`` extracts,
repairs, legalizes, destroys the wires of the changed nets, runs the
incremental global route and writes ``5_2_eco_grt.odb``, with a marker when
it changed cells. ``flow/route_eco_route.tcl`` reads that database in a
session of its own, fails if any net to be routed has no guide in it, and
routes, extracts, reports and fills on 8 threads (``FLOW_ECO_THREADS``,
part of the ECO's stamp). The route stage's stamp did not change, so the
run was started again from the routed database.

The repair stage took 393 s: the slew check read 0.0087 of the limit, so
slew repair ran first, then hold repair, and 603 cells were new, resized or
moved (605 on the closure run), with the wires of 13,931 nets destroyed,
13,341 of them beside changed cells. The routing stage found a guide for
every net to route. Its first iteration left 17,990 violations, the same
count as in the killed run, at 42.1 GB, and its second ran at 42.8 GB.
The iterations left 17,990, 899, 318, 1 and 0 violations, with a peak of
44.6 GB, and the stage took 7,656 s. The report after it reads::

    eco: after the ECO: worst slack max 30.0; tns max 0.0; worst slack min 7.5; tns min 0.0; 0 setup and 0 hold endpoints below 0
    max slew after the ECO: worst slack 0.1012 of the limit

against +31.9 ps, +8.1 ps and 0.1018 on the closure run. The final stage
was running when the session's time ran out, so the GDS, the views and the
sign-off of this run were not reached, and their figures are not yet
compared with the README's.

5 Clean-checkout make signoff, to its end
=========================================

In the third session the clone was brought to 0eafe69, whose flow is that
of 7bbf09f. The final stage's database and report of the second session
had been cut off, so ``6_1_fill`` and ``6_final`` were removed and the run
was started again with ``make signoff SIGNOFF_FLAGS="-j 8 --record"``. The
stamps of every stage through the ECO matched, so it ran the final stage,
the GDS and the views. The sign-off run then failed only the rebuilt check,
on the three timing models::

    FAIL  rebuilt      1 of 4 items passed, 2 s
            fail views/zermatt_clp_SS.lib: 42 entries differ from build/flow/views/zermatt_clp_SS.lib: zermatt_clp/tri_done/timing/rise_constraint/values (104.46082 against 105.85219), ...

The committed models were those of the closure run, and this run's route
differs a little from that one (section 4), so ``tri_done``'s setup and
hold arcs moved by about 1.1%, over the check's 1%. The abstract matched.
The run was stopped, ``make views-update`` copied this run's models into
``views/`` (commit 96f7c8f), and ``make signoff`` was run again on the same
build folder from that commit. It rebuilt the views from the same database
and ran the whole sign-off on 8 jobs in 90 min 18 s. Its summary reads::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 1656 s
    PASS  gatesim      24 of 24 items passed, 2346 s
    PASS  drc          3 of 3 items passed, 3297 s
    PASS  routing      6 of 6 items passed, 3907 s
    PASS  faults       4 of 4 items passed, 466 s
    SIGNOFF PASS zermatt_clp: 29 passed; not applicable: lock, frozen, antenna, levels, record

The clone stood outside the project's folder, where the locked limits are
not beside it, so the run reported ``N/A lock``. ``signoff run
signoff/zermatt_clp.toml --only lock`` in the working checkout, on the same
configuration, passed (2 of 2 items). The whole summary is in
``clean_rebuild_signoff.txt``, and ``signoff.csv`` is this run's record.

``make metrics`` on this run's ``6_final.odb`` with its SPEF (SS) gave the
figures of the following table, against the closure run's.

============================== ============== ============== ==========
Figure                         Closure run    Clean checkout Limit
============================== ============== ============== ==========
Skew at clk flops              89.7 ps        89.8 ps        80 ps
Latest clk flop                347.6 ps       347.6 ps       350 ps
Latest SRAM clock pin          359.0 ps       358.9 ps       350 ps
Skew at cfg_clk flops          20.7 ps        20.7 ps        80 ps
Hold buffers                   4.95%, 13,560  4.95%, 13,561  10%
SLVT cells                     3.51%          3.51%, 5,259   35%
Utilization                    56.82%         56.81%         75%
Setup, sign-off record         +31.9 ps       +30.0 ps       0
Hold, sign-off record          +1.2 ps        +2.0 ps        0
============================== ============== ============== ==========

Every figure is within 2 ps or one cell of the closure run's, and the same
three own-script misses remain (clock skew, SRAM pin insertion and, from
the closure run, idle power). The idle-power run on this database is given
in section 6.

6 Idle power of the clean-checkout run
======================================

``make idle-power`` on this run's ``6_final.odb`` with its SPEF (typical
corner, SRAM macros excluded, an estimate) gave the closure run's figures
again. The workload passes on the routed netlist in 1,437 s, and the run
reads::

    power: idle       total 4.4753 mW  macros 2.5780 mW  standard cells 1.8973 mW
    breakdown idle: core clock tree total 1.3358 mW in 1523 cells, of which clock gates 0.0908 mW
    FIGURE idle_power_ratio_pct 19.22 FAIL (limit 15%)

with 9.871 mW sustained (closure run: 1.897 mW, 9.872 mW and 19.22%). The
log lines are in ``clean_rebuild_idle_power.txt``.
