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
C5   A mutant that drops one term of the core OR is seen  low      open, with no bench assertion at the gates and
     only if a run has that enable alone high.                     no planted fault of this kind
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
