.. ============================================================================
.. idle_breakdown.rst  Where the idle clock power goes, by stage and subtree
.. ============================================================================

=============================================
Idle clock power by stage and gated subtree
=============================================

The idle-power target (at most 15% of sustained power) is missed at 19.22%
on the closure run's routed database (``closure_routed.rst``). The
specification's budget (section 5.1.5) leaves at most 0.674 mW of clock
power running in idle. This record gives the breakdown that the budget is
checked against, from ``make idle-power`` with the new breakdown report
(``scripts/idle_breakdown.tcl``, commit ec0e984), and the change that it
points to. No design change was made or run here.

1 Runs
======

The databases are those of a clean-checkout ``make signoff`` of the closure
run's RTL and flow from an empty build folder, stopped in detailed routing
(``clean_rebuild.rst``). Its
stages up to global routing gave the closure run's figures again: 1,643
joins between leaf nets in the tree repair, setup -94.5 ps before it and
hold +6.14 ps after it, and at global route setup -4.45 ps and hold
+3.26 ps.

``scripts/idle_power.sh`` was run on copies of the tree stage's databases,
each with the SDC of its stage, without SPEF (placement estimates), at the
typical corner, SRAM macros excluded (an estimate, since the macros have
typical-only views):

* ``4_1_cts.odb``: the built and balanced tree, before the tree repair (no
  hold buffers). Build 2,488 s, workload run 1,510 s, whole script
  88.6 min, beside other runs.
* ``4_cts.odb``: the same after the tree repair (section 3).

2 The built tree
================

On ``4_1_cts.odb`` the standard cells take 1.488 mW in idle and 9.142 mW
sustained, 16.27% (a miss). The core clock tree (the cells traced from the
``clk`` port through buffers and gates) takes 1.0115 mW in idle, against
the budget of 0.674 mW; the ``report_power`` clock group is 1.03 mW, with
the configuration clock's tree. Its stages are given in the following
table ("free": no clock gate above the cell; "gated": below one).

===== ========================= ======= ========= ============= ============
Stage Cells                     Count   Idle (mW) Sustained (mW) Idle share
===== ========================= ======= ========= ============= ============
1-4   feed, H1 and H2 buffers   8       0.126     0.126         12%
5     H3 buffers, one a tap     57      0.564     0.564         56%
6     tap buffers, ungated      14      0.138     0.138         14%
6     unit gates and clones     150     0.060     0.357         6%
7     leaf buffers, ungated     40      0.116     0.116         12%
7     leaf buffers, gated       536     0.002     0.184         0%
7     inferred gates            718     0.006     0.329         1%
Total                           1,523   1.0115    1.8135        100%
===== ========================= ======= ========= ============= ============

The 225 ungated sinks' own clock pins take 0.245 mW more in idle. Below the
unit gates nothing switches in idle: the gated leaf buffers and inferred
gates take 0.008 mW and the 21,805 gated flops 0.061 mW, all of it
leakage.

The unit gates do their work: below them nothing switches. What keeps
running is the tree above them. The third H level alone takes 0.564 mW,
because it has one SLVT buffer for each of the 57 taps (48 BUFx8, 8 BUFx24,
one BUFx10), each driving its tap's gate clones and tap buffer over about
100 um of net. The ungated branch (14 tap buffers, 40 leaf buffers) takes
0.254 mW for 225 flops, since it reaches into 14 taps.

Of the 57 H3 buffers, 43 have no ungated sink below them (0.332 mW in
idle) and 14 have (0.231 mW), read from the same activity
(``scripts/analysis/h3_split.tcl`` on the idle window's pin activity).

The flow's count of 491 gate clones ("flow: clk H-tree, ... 491 gate
clones") includes the inferred gates' clones from their split into groups
of at most 24 flops. The ten unit gates and their tap clones are 150
cells; earlier records call all 491 unit-gate clones.

3 After the tree repair
=======================

The same run on ``4_cts.odb`` had not ended when this record was written.

4 What the breakdown points to
==============================

The next attempt on the idle-power miss moves a gate above the third H
level. A core gate, a clock gate whose enable is the OR of the ten unit
gates' enables (and whose test enable is theirs), drives the unit gates in
the RTL, so that it is open whenever any of them is; it is an RTL change to
the specification's section 5.1 and needs its own review and bench runs
before its flow run. In the tree, each tap's H3 buffer is split in two at
the same point: a clone of the core gate drives the tap's unit-gate clones,
and, only at the 14 taps that hold ungated sinks, a small buffer drives the
tap's ungated tap buffer. Every sink keeps its stage count (review finding
R18), since the clone takes the place of a buffer.

In idle every unit gate is closed, so the core gate's clones close too.
What still runs at the H3 stage is 57 gate clock pins (the 150 unit gates
take 0.060 mW, about 0.4 uW each; gates sized for an H3 buffer's load, up
to ICGx8DC with 2.5 times the clock-pin energy, take up to about 1 uW) and
14 buffers that each drive one tap buffer instead of a tap's whole load.
From the 0.564 mW of the H3 stage that leaves roughly 0.06 to 0.10 mW, a
saving of about 0.46 to 0.50 mW. On the closure run's routed figures
(1.897 mW idle, 9.872 mW sustained; at least 0.49 mW must go to reach 15%,
since the sustained power falls by as much where units idle in both
phases) that lands at about 14.6 to 15.1%, at the limit. The ungated
branch (0.254 mW) and the ungated sinks' pins (0.245 mW) are the next
reserve: gathering the ungated flops under fewer taps shortens the branch.

A simpler form, gating only the H3 buffers of the 43 taps that hold no
ungated sink, would save 0.332 mW less the new gates' pins, about 0.28 to
0.31 mW, and would not reach the limit alone.

5 What-if on the tree-stage database
====================================

``scripts/analysis/core_gate_estimate.tcl`` makes the change of section 4
in memory on ``4_1_cts.odb`` and times power again with the idle window's
pin activity. Each H3 buffer's unit-gate clock pins go to a new clock gate
at its place (55 buffers have such pins); the buffer is removed where
nothing else remains (45) and kept as a BUFx4 (SLVT) for the other sinks
(12). In idle every unit gate's output is quiet for the whole window (their
nets carry no toggle in the idle SAIF), so their OR is 0: the new gates'
enables are wired to one unit gate's enable, and their outputs and the unit
gates' clock pins are annotated as quiet. The figures are given in the
following table (typical corner, placement estimates, SRAM macros excluded).

=================================== ============= =============== ===========
Case                                Idle (mW)     Clock group     New gates
=================================== ============= =============== ===========
Built tree (section 2)              1.488         1.03 mW         -
Core-gate clones ICGx5              0.978         0.518 mW        0.018 mW
Core-gate clones ICGx8DC            1.073         0.613 mW        0.028 mW
=================================== ============= =============== ===========

The saving is 0.42 to 0.51 mW in idle, as section 4 estimated; the larger
gate costs more mostly in the switching of the H2 nets that its 6.2 fF
clock pins load. In the sustained phase the core gate is open whenever any
unit is, which was taken as always. This run could not time it: the new
gates' outputs kept no activity from the written annotation, so the
sustained figure (8.587 mW) lacks their switching, and it is not used.
Taking the sustained power as unchanged (9.142 mW on this database, 9.872
on the routed one), the ratio would fall from 16.27% to 10.7 to 11.7% at the
tree stage, and on the closure run's routed figures to about 14.0 to 15.0%.
The effect on skew and insertion (the new gates are slower than the SLVT
H3 buffers that they replace) was not timed. This is an estimate for the
next attempt, not an attempt: the RTL, the tree builder and the flow are
unchanged.
