.. ============================================================================
.. core_gate_attempt.rst  Idle-power attempt: a core gate above the unit gates
.. ============================================================================

==========================================================
Idle-power attempt: a core gate at the third H level
==========================================================

The idle-power target (idle at most 15% of sustained power) is missed at
19.22% on the closure run's routed database. The breakdown of the repaired
tree (``idle_breakdown.rst``) puts 0.875 mW of the 1.5898 mW of clock tree
that runs in idle on the third H level, above the unit gates. This record
gives the second attempt on the target: a core gate above the unit and
store gates, cloned at the third H level. It was specified, reviewed and
run from RTL to the tree stage on its own branch (``core-gate-attempt``,
commits 2644c43 and 8c19a11), and is not part of the design on main. Its
changes to the RTL, the flow and the specification are in
``core_gate_attempt.patch``.

1 The change
============

In the RTL (``rtl/zermatt_clp.sv``) a core gate ``u_core_cg`` is clocked by
``clk``, its enable is the OR of the ten unit and store gates' enables, and
its test enable is ``scan_en``; each unit and store gate is clocked by its
output. While the core gate is closed its output is low, so each unit
latch is transparent and follows its own enable, and at the edge that the
core gate passes every open unit gate passes its own. Provided that each
clone of the core gate meets its enable's setup and hold, every unit's
gated clock is the same edge for edge as before.

In the tree builder (``flow/cts_tree.tcl``, ``flow/clock_build.tcl``) the
third H level drives each tap from two cells at the level's point: a clone
of the core gate for the tap's unit-gate clones and, where the tap also
holds ungated sinks, an H buffer for its ungated tap drivers. The clone
takes the place of the buffer, so every sink keeps its stage count. The
clones are SLVT, as the H-tree buffers whose place they take, and their
balancing family is ICGx3 to ICGx5, the largest that the idle estimate
allows; the kept H buffers may be balanced down to BUFx4.

All 22 bench runs pass on the changed RTL (``tb/run_bench.sh``, 0 of 22
failed), with the workload figures unchanged (1000, 48000 and 5).

2 Review
========

A reader who had no part in the change reviewed it against the
requirements, the plan and the specification. The findings are given in
the following table.

==== ==================================================== ======== ================================================
Id   Failing case                                         Severity Status in this attempt
==== ==================================================== ======== ================================================
C1   The clone is slower than the SLVT buffer that it     high     timed in memory (section 3) and at the tree
     replaces, so insertion at the flops rises about 22            stage (section 4)
     ps, over the 350 ps limit that they now meet and
     over the 330 ps budget of the specification.
C2   The core enable reaches every clone one H3 stage     high     read at the tree stage after the repair (section
     earlier than the unit gates' clones see the edge,             4)
     and ``vtx_valid``, ``prim_valid`` and ``rd_valid``
     are in it. A late enable drops the first edge after
     idle, and the pin register misses its beat.
C3   The idle estimate was made with ICGx5 clones and     medium   the clone family is capped at ICGx5 and the kept
     BUFx4 kept buffers, while the builder's first                 buffers may go to BUFx4 (commit 8c19a11)
     families reached ICGx8DC and stopped at BUFx8.
C4   The specification stated the equivalence without its medium   the condition is stated, and sign-off timing
     condition on the enable timing, and the bench is              checks it
     zero-delay.
C5   A mutant that drops one term of the core OR is seen  low      bench check on the branch (e0372d9, section
     only if a run has that enable alone high.                     6.4); not in sign-off's bench build
C6   Stale text in the specification and the estimate     low      corrected on the branch
     record.
==== ==================================================== ======== ================================================

In a small Icarus run of the old and new gate structures side by side, the
reviewer found no difference over 4,500 cycles of random enables, reset and
scan shift with zero delays, and 941 lost unit edges once the core clone's
enable was made to arrive after its edge, which is the failing case of C2.

3 Timing in memory
==================

Before the flow run, the change was made in memory on the clean rebuild's
repaired tree (``scripts/analysis/core_gate_tree.tcl``, section 5 of
``idle_breakdown.rst``): with ICGx5 SLVT clones and no rebalancing, skew
rose from 76.9 to 95.1 ps and the latest flop from 375.9 to 397.9 ps (SS,
placement estimates). On the same database ``rd_valid`` reaches its nearest
read-gate clone with 37.4 ps of slack (``u_read_cg.u_icg_tap_7_3_0``,
through an OR5x1 of 71.7 ps and four wire buffers), so a path from the pin
to a core clone, one H3 stage earlier and across the core, cannot meet
without repair.

4 Tree stage
============

The branch's flow ran from synthesis to the tree stage on 8 threads, at
low priority beside the clean-checkout sign-off run (``clean_rebuild.rst``,
section 4); two of its stages were stopped by the memory guard of that run
and started again. The builder printed::

    flow: clock sinks of clk: 22053 pins at depth 7
    flow: clk H-tree, 636 buffers and inverters, 57 taps, 543 gate clones
    flow: balancing depth 4: 70 cells, 253.5..339.9 ps before, 253.5..339.9 ps expected
    flow: balancing depth 5: 172 cells, 291.9..391.7 ps before, 296.0..391.8 ps expected
    flow: balancing depth 6: 1307 cells, 315.8..426.0 ps before, 321.4..423.9 ps expected

Every sink is at the same depth, so the clones add no stage. At the third
level, 55 core clones and 15 H buffers, the spread of 86 ps could not be
narrowed: the clones over the fullest taps are the slowest cells of the
level even at their largest allowed size (ICGx5), and the balancer picks
sizes but adds no delay. ``make metrics`` on the built and balanced tree
(``4_1_cts.odb``, SS, placement estimates) gave the figures of the
following table, against the same stage of the clean rebuild.

============================== ============= ============== =========
Figure                         Clean rebuild Core gate      Limit
============================== ============= ============== =========
Skew at clk flops              77.2 ps       97.7 ps        80 ps
Latest clk flop                377.7 ps      403.8 ps       350 ps
Latest SRAM clock pin          385.7 ps      397.6 ps       350 ps
SRAM pin against its inputs    38.6 ps       32.8 ps        about 20
============================== ============= ============== =========

The clones cost 26 ps at the latest flop and 20 ps of skew, as the
in-memory estimate had said (22 ps), and both figures miss by more than
before.

The tree repair then stopped before any repair, in its scan reordering::

    FLOW-ERROR: scan chain 2: segment of 1 holds only synchronizer first stages

The stitching at placement had left, on the new netlist's placement, a
segment of chain 2 between two lockup latches that holds a single
synchronizer first stage, which the reordering must not leave at a
segment's end (crossings check). This is a limit of the scan stitching,
not of the gate, and it stopped the attempt short of the repaired tree: the
enable paths to the core clones (finding C2) were not timed after repair,
and the idle-power run was not made, so the attempt has no idle figure.

5 Result
========

The attempt is not adopted. The core gate at the third H level adds a
stage's worth of gate delay that the tree cannot win back: at the tree
stage the latest flop is 26 ps later and skew 20 ps wider, so the flops'
insertion, which the closure run meets by 2.4 ps on routed wires, would be
missed, and skew and the SRAM insertion would be missed by more. The
in-memory estimate of its saving (0.80 mW of 2.136 mW in idle with ICGx5
clones) stands unmeasured on a built tree. What limits it is that the
unit gates' clones at each tap load the clone with up to ten ICGx8DC clock
pins, and that the pin valids sit in the core enable. A next form would
keep the port-facing registers of intake, the classifier and the read port
on gates of their own outside the core gate, so that its enable holds only
registered terms, and would size the unit clones for their own loads so
that a core clone drives less; it would also need the scan stitching to
keep a lone synchronizer first stage off a segment's end.

6 Attempt 3: the port-facing gates beside the core gate
=======================================================

The third attempt keeps the core gate at the third H level and changes what
lies below it, after the two limits that section 5 names. It was run from
RTL to the repaired tree on the same branch (commits 9d427a2 and 5c3aabf),
and its changes against the second attempt are in
``core_gate_attempt3.patch``.

* RTL: the core gate's enable is the OR of the seven core-side enables
  (outcode table, order and retire, ring store, clip store, clip engine,
  interpolator, interpolator fetch). The gates of intake, the classifier
  and the read port, whose enables hold ``vtx_valid``, ``prim_valid`` and
  ``rd_valid``, are clocked by ``clk`` beside it, so no pin reaches the
  core enable.
* Tree builder: those three gates' clones hang on the third level's H
  buffers with the ungated tap drivers. A unit-gate clone over at most
  eight leaf items starts as an ICGx5 (2.13 fF at its clock pin) in place of
  an ICGx8DC (5.75 fF), so that a core clone drives less.
* Scan stitching: the chain that takes the ``cfg_clk`` flops starts with
  one ``clk`` flop ahead of its first lockup latch, and that flop is now
  the first of the walk that is no synchronizer first stage. The second
  attempt had stopped on a lone first stage there.

All 22 bench runs pass on the changed RTL (``tb/run_bench.sh``, 4 min).

6.1 Review
----------

A reader who had no part in the change reviewed it against the
requirements, the specification and this run's logs. The findings are
given in the following table.

==== ==================================================== ======== ================================================
Id   Failing case                                         Severity Status
==== ==================================================== ======== ================================================
D1   The third level still spreads by 69 ps that the      high     measured (section 6.2); the reason the attempt
     balancer cannot narrow, so the latest flop stays at           is not adopted
     403.8 ps at the tree stage, as in attempt 2.
D2   The specification's idle estimate was made with all  medium   measured by the idle-power run (section 6.3)
     ten gates below the core gate. With the port-facing
     clones on H buffers, 29 H buffers stay at the third
     level (15 in attempt 2), about 0.17 mW more in idle.
D3   Paths between a tap's core-side and port-facing      low      closed by the tree repair (setup 0.0 ps, hold
     branches cross a new spread (outcode table to the             +5.2 ps, 14,290 hold buffers); not timed on
     classifier, read port and intake into the stores).            routed wires
D4   The tap level is balanced after the third level and  low      counted on ``4_cts.odb``: of the 130 core-side
     may return a small clone to ICGx8DC, so the core              unit clones 74 stay ICGx5, 17 end as
     clone is sized for loads that later grow.                     ICGx5p33DC, 29 as ICGx6p67DC and 10 as ICGx8DC
D5   The specification called the core enable's terms     low      corrected (branch 5c3aabf); its setup at the
     registered; ``pos_wr_req`` and ``ord_valid`` are              core clones timed (section 6.2)
     logic on flops, about ten levels deep.
D6   The equivalence condition should name the unit       low      bench check and run ``late_empty`` on the branch
     clones' enable hold against the core clone's later            (e0372d9, section 6.4); the enable hold is the
     output, and C5 still stands.                                  clones' hold arc in timing, not run in sign-off
                                                                   on the branch
D7   The stitching keeps a first stage off the lead       low      the floorplan check fails a first stage ahead of
     position, but the floorplan check does not look for           a lockup, shown on a planted copy, and the
     a first stage ahead of a lockup.                              stitching guards both lockups (main 00cca7d,
                                                                   ``scan_lockup_check.rst``)
D8   Stale text in the interface specification.           low      corrected (branch 5c3aabf)
==== ==================================================== ======== ================================================

The reviewer traced the core enable in the RTL and in the synthesized
netlist with Yosys and found no input port in its cone; ``tri_done``,
``prim_free`` and the register port reach no gate enable.

6.2 Tree stage
--------------

The builder printed::

    flow: core gate u_core_cg.u_icg, unit gates u_clip_cg.u_icg, u_cstore_cg.u_icg, u_fetch_cg.u_icg, u_interp_cg.u_icg, u_order_cg.u_icg, u_outcode_cg.u_icg, u_ring_cg.u_icg
    flow: port-facing gates on the ungated clock u_class_cg.u_icg, u_intake_cg.u_icg, u_read_cg.u_icg
    flow: clock sinks of clk: 22053 pins at depth 7
    flow: clk H-tree, 644 buffers and inverters, 56 taps, 545 gate clones
    flow: balancing depth 4: 83 cells, 254.0..323.5 ps before, 254.0..323.5 ps expected
    flow: balancing depth 5: 172 cells, 293.2..367.6 ps before, 293.2..369.7 ps expected
    flow: scan chains in leaf order, 1686 joins between leaf nets

The scan reordering passed, and the tree repair met setup (WNS 0.0 ps at SS
after it, from -88.9 ps) and hold (+5.2 ps, 14,290 hold buffers). At the
third level the spread is 69 ps against 86 ps in attempt 2, and again the
balancer could not narrow it. ``make metrics`` gave the figures of the
following table (SS, placement estimates).

============================== ============= ========= ========= ========= =========
Figure                         Clean rebuild Attempt 2 Attempt 3 Attempt 3 Limit
                               (4_cts)       (4_1_cts) (4_1_cts) (4_cts)
============================== ============= ========= ========= ========= =========
Skew at clk flops              76.9 ps       97.7 ps   91.9 ps   91.2 ps   80 ps
Latest clk flop                375.9 ps      403.8 ps  403.8 ps  402.3 ps  350 ps
Latest SRAM clock pin          381.7 ps      397.6 ps  394.5 ps  393.3 ps  350 ps
Hold buffers                   \-            \-        \-        5.22%     10%
============================== ============= ========= ========= ========= =========

The core enable meets its setup at every core clone with at least 134.6 ps
of slack, through the ring store's enable logic and six wire buffers
(``u_intake.wr_slot[1]_reg`` to ``u_core_cg.u_icg_h3_5_1/ENA``), and
``rd_valid`` reaches its worst read-gate clone with 67.8 ps (``report_checks``
to the gates' enable pins on ``4_cts.odb``, SS, placement estimates). So the pin
valids no longer bind the core gate (finding C2 of attempt 2).

6.3 Idle power at the tree stage
--------------------------------

``make idle-power`` ran on the repaired tree (``4_cts.odb`` with its SDC,
no SPEF, typical corner, SRAM macros excluded, an estimate). The workload
passes on this netlist, with the core gate and its clones in it, in
1,341 s. The run reads::

    FIGURE idle_power_mw 1.511
    FIGURE sustained_power_mw 10.175
    FIGURE idle_power_ratio_pct 14.85 ok (limit 15%)

Its breakdown is given in the following table, against the same stage of
the clean rebuild (``idle_breakdown.rst``, section 2). The log lines are in
``core_gate_attempt3_idle_power.txt``.

================================= ============= =========
Idle figure (mW)                  Clean rebuild Attempt 3
================================= ============= =========
Feed, H1 and H2 buffers           0.243         0.273
Third level, H buffers            0.875         0.228
Third level, core gate and clones \-            0.126
Ungated tap buffers               0.195         0.191
Port-facing gates' clones         \-            0.013
Unit gates and clones, all        0.123         \-
Unit gates and clones, core side  \-            0.001
Leaf level, ungated               0.145         0.139
Core clock tree                   1.590         0.976
Standard cells in idle            2.136         1.511
Sustained                         10.098        10.175
Idle over sustained               21.15%        14.85%
================================= ============= =========

The third level's 29 H buffers and the 54 core-gate cells take 0.354 mW in
idle against 0.875 mW, and the unit-gate clones below the core gate stop.
The core clock tree still runs 0.976 mW, over the specification's budget of
0.674 mW, but with the sustained figure the ratio meets the target by
0.15 point at this stage. The routed figures of the clean rebuild read
about 11% below its tree stage in idle (1.897 against 2.136 mW), so the
margin is expected to grow on routed wires; that was not run.

6.4 Bench check of the core enable
----------------------------------

The branch's testbench (e0372d9) checks every gate below the core gate:
outside scan shift, a run fails when a unit gate's enable was high before a
``clk`` edge and its gated clock gave no rising edge there. Each run prints
the cycles in which one term alone of the seven was high. A new run,
``late_empty``, sends the triangles of ``clip_empty`` one at a time after
idle, so that the clip engine's enable is alone while a pass ends on a
triangle that retired empty. All 23 runs pass. The cycles alone over the 23
runs are given in the following table, with the runs that failed when the
term was dropped from ``core_clk_en`` in a scratch copy of the RTL.

======== ============= =========================== ===========================
Term     Cycles alone  Runs failed, check built in Runs failed, sign-off build
======== ============= =========================== ===========================
order    101,524       23 of 23                    23 of 23
ring     12,642        23 of 23                    21 of 23
cstore   15            core_reset, smoke           none
clip     2,088         late_empty                  none
outcode  0             none                        not run
interp   0             none                        not run
fetch    0             none                        not run
======== ============= =========================== ===========================

The outcode table's enable is ``rst | pos_wr_req``, both terms of the ring
store's enable. The fetch unit is busy only for a job that the interpolator
has taken and not finished, so ``fetch_busy`` implies ``interp_busy``. The
interpolator's job comes from a clipped triangle that stays in the order
queue until its last clip-store beat is written, so the interpolator's
enable implies the order enable. Dropping any of these three terms
changes no clock edge, and no run gave a cycle against the three
implications. Sign-off's bench may not name nets inside the block, so the
check is built only by ``tb/run_bench.sh``, and a sign-off mutant that
drops the clip or clip-store term would survive sign-off's runs. Why the
port checks of ``smoke`` and ``core_reset`` miss the lost clip-store edges
was not traced. The record of these runs is ``core_gate_terms.rst`` on the
branch.

6.5 Routed
----------

Attempt 3 was taken from its repaired tree through global routing with
repair and detailed routing on the branch (5c3aabf), with the flow's
settings and thread counts. The routed ECO was not run: the ECO stage ran
until it had extracted the routed wires and reported their timing, and was
then stopped, so that the idle-power run could follow at once, since the
two do not fit beside each other in this machine's memory. The ECO repairs
data-path timing and slew, so the clock figures below are expected to hold
after it, which was not measured. The run's own lines are in
``core_gate_attempt3_routed.txt``.

* Global routing: setup -61.9 ps before its repair and -4.3 ps after it (TNS
  -11.6 ps), hold +1.7 ps, no overflow, 4,565 s. The clean rebuild read
  -37.2 and +9.9 ps there.
* Detailed routing: 0 violations after its guide-tile iterations, 7,496 s at
  12 threads, 47.5 GB at its peak (the machine has 47 GB).
* Extracted wires, before the ECO: setup +27.9 ps, hold -10.0 ps at 19
  endpoints (TNS -75.6 ps). The clean rebuild read +29.8 ps and -12.2 ps at
  12 endpoints at the same point, and its ECO closed them.

``make metrics`` on ``5_2_route.odb`` with its SPEF gave the figures of the
following table, beside the clean rebuild's after its ECO.

============================== ============= ================ =========
Figure                         Clean rebuild Attempt 3        Limit
                               (6_final)     (5_2_route)
============================== ============= ================ =========
Skew at clk flops              89.8 ps       104.1 ps         80 ps
Latest clk flop                347.6 ps      373.2 ps         350 ps
Latest SRAM clock pin          358.9 ps      360.1 ps         350 ps
Skew at cfg_clk flops          20.7 ps       19.2 ps          80 ps
SRAM input offset              44.8 ps       47.6 ps          about 20 ps
Hold buffers                   4.95%         5.36% (no ECO)   10%
SLVT cells                     3.51%         2.99%            35%
Utilization                    56.81%        56.88%           75%
Idle over sustained power      19.22%        13.81%           15%
============================== ============= ================ =========

``make idle-power`` ran on ``5_2_route.odb`` with its SPEF and the SDC of
global routing, which detailed routing leaves unchanged (typical corner,
SRAM macros excluded, an estimate). The workload passes on the routed
netlist. It reads::

    FIGURE idle_clock_tree_mw 0.8159
    FIGURE idle_power_mw 1.371
    FIGURE sustained_power_mw 9.928
    FIGURE idle_power_ratio_pct 13.81 ok (limit 15%)

On routed wires the idle figure falls from 1.511 to 1.371 mW and the core
clock tree from 0.976 to 0.816 mW, as on the clean rebuild, so the target
is met with 1.19 points to spare. The tree that runs in idle is the feed
and the first two H levels (0.231 mW), the third level's 29 H buffers and
54 core clones (0.243 mW) and the ungated branch below them (0.336 mW with
the port-facing gates' clones). The core clock tree is still over the
specification's budget of 0.674 mW.

The same wires put the latest clk flop at 373.2 ps, 23.2 ps over the
insertion limit, which main meets at 347.6 ps, and skew at 104.1 ps against
89.8 ps. The SRAM clock pins move by 1.2 ps only (360.1 against 358.9 ps),
so the insertion target, which main misses at the SRAM pins, is missed by
more, and no target that main meets is newly missed except the flops'
share of insertion.

6.6 Result
----------

Attempt 3 meets the idle-power target on routed wires, at 13.81% of
sustained power, with the workload passing on its netlist. Its cost is the
flops' insertion delay: the latest flop is at 373.2 ps, 23.2 ps over the
limit, and skew is 104.1 ps, against 347.6 and 89.8 ps on main. The SRAM
pins' insertion, missed on main, stays within 1.2 ps of main's figure.
With it the design misses two targets (skew and insertion) instead of
three, the two by more. What limits its insertion is the third level's
spread of 69 ps, which the balancer, choosing among masters, cannot narrow,
because a core clone over the fullest taps is the slowest cell of the level
at its largest allowed size.

Attempt 3 is therefore the form that main is to take. The branch now holds
main's flow, checks and records as well (merge f1fac36), and every input of
its stages through detailed routing is byte for byte that of this run, so
that the routed build can be reused. Its routed ECO, final stage, sign-off,
views and the project's scripts on the final database remain to be run
before main takes it; main keeps its current tree until then.
