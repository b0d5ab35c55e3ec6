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
(``scripts/idle_breakdown.tcl``, commit ec0e984), the change that it points
to, and a what-if of that change made in memory. No design change was made
or run here.

1 Runs
======

The databases are those of a clean-checkout ``make signoff`` of the closure
run's RTL and flow from an empty build folder, stopped in detailed routing
(``clean_rebuild.rst``). Its stages up to global routing gave the closure
run's figures again: 1,643 joins between leaf nets in the tree repair,
setup -94.5 ps before it and hold +6.14 ps after it, and at global route
setup -4.45 ps and hold +3.26 ps.

``scripts/idle_power.sh`` was run on copies of two of its databases, each
with an SDC beside it, without SPEF (placement estimates), at the typical
corner, SRAM macros excluded (an estimate, since the macros have
typical-only views):

* ``4_cts.odb`` with its own SDC (propagated clocks): the tree after its
  repair, the database that the flow routes. Build 2,689 s; the whole
  script 80.5 min, beside other runs. This is the basis of the figures
  below.
* ``4_1_cts.odb``, the built and balanced tree before its repair, with the
  placement stage's SDC, in which the clocks are ideal (88.6 min). The
  tree's cells were then timed with ideal input slews, and internal power
  rises with input slew, so its clock figures are lower than with
  propagated clocks (section 4). It was run first, since it was ready
  first.

Excerpts of both runs' logs, with the what-if lines of section 4, are in
``idle_breakdown_4_cts.txt`` and ``idle_breakdown_4_1_cts.txt``.

The breakdown traces the tree from the ``clk`` port through buffers,
inverters and clock gates. "Free" cells have no clock gate above them;
"gated" cells lie below one.

2 The tree after its repair
===========================

On ``4_cts.odb`` the standard cells take 2.136 mW in idle and 10.098 mW
sustained, 21.15% (a miss; the gated pass's tree stage gave 18.90%, with
1.868 mW idle, on the flow of 7d38568, and the difference was not traced).
The core clock tree takes 1.5898 mW in idle, against the budget of
0.674 mW; the ``report_power`` clock group is 1.61 mW, with the
configuration clock's tree. Its stages are given in the following table.

===== ========================= ======= ========= ============== ==========
Stage Cells                     Count   Idle (mW) Sustained (mW) Idle share
===== ========================= ======= ========= ============== ==========
1-4   feed, H1 and H2 buffers   8       0.243     0.243          15%
5     H3 buffers, one a tap     57      0.875     0.875          55%
6     tap buffers, ungated      14      0.195     0.195          12%
6     unit gates and clones     150     0.123     0.523          8%
7     leaf buffers, ungated     40      0.145     0.145          9%
7     leaf buffers, gated       536     0.002     0.208          0%
7     inferred gates            718     0.007     0.463          0%
Total                           1,523   1.5898    2.6525         100%
===== ========================= ======= ========= ============== ==========

The 225 ungated sinks' own clock pins take 0.241 mW more in idle. Below the
unit gates nothing switches in idle: the gated leaf buffers and inferred
gates take 0.009 mW and the 21,805 gated flops 0.061 mW, all of it
leakage.

The unit gates do their work; what keeps running is the tree above them.
The third H level alone takes 0.875 mW, because it has one SLVT buffer for
each of the 57 taps (48 BUFx8, 8 BUFx24, one BUFx10), each driving its
tap's gate clones and tap buffer over about 100 um of net. The ungated
branch (14 tap buffers and 40 leaf buffers) takes 0.340 mW for 225 flops,
since it reaches into 14 taps. Of the 57 H3 buffers, 43 have no ungated
sink below them (0.534 mW in idle) and 14 have (0.342 mW), read from the
same activity (``scripts/analysis/h3_split.tcl``).

The flow's count of 491 gate clones ("flow: clk H-tree, ... 491 gate
clones") includes the inferred gates' clones from their split into groups
of at most 24 flops. The ten unit gates and their tap clones are 150
cells; earlier records call all 491 unit-gate clones.

3 What the breakdown points to
==============================

The next attempt on the idle-power miss moves a gate above the third H
level. A core gate, a clock gate whose enable is the OR of the ten unit
gates' enables (and whose test enable is theirs), drives the unit gates in
the RTL, so that it is open whenever any of them is; it is an RTL change to
the specification's section 5.1 and needs its own review and bench runs
before its flow run. In the tree, each tap's H3 buffer is split in two at
the same point: a clone of the core gate drives the tap's unit-gate clones,
and, only at the taps that also hold other sinks, a small buffer drives
those. Every sink keeps its stage count (review finding R18), since the
clone takes the place of a buffer. In idle every unit gate is closed, so
the core gate's clones close too, and of the H3 stage only the new gates'
clock pins and the small buffers keep running. The ungated branch
(0.340 mW) and the ungated sinks' pins (0.241 mW) are the next reserve:
gathering the ungated flops under fewer taps shortens the branch.

A simpler form, gating only the H3 buffers of the 43 taps that hold no
ungated sink, would stop 0.534 mW less the new gates' clock pins.

4 What-if on the tree-stage databases
=====================================

``scripts/analysis/core_gate_estimate.tcl`` makes the change of section 3
in memory and times power again with the idle window's pin activity. Each
H3 buffer's unit-gate clock pins go to a new clock gate at its place (55
buffers have such pins); the buffer is removed where nothing else remains
(45) and kept as a BUFx4 (SLVT) for the other sinks (12). In idle every
unit gate's output is quiet for the whole window (their nets carry no
toggle in the idle SAIF), so their OR is 0: the new gates' enables are
wired to one unit gate's enable, and their outputs and the unit gates'
clock pins are annotated as quiet. The figures are given in the following
table (typical corner, placement estimates, SRAM macros excluded).

=============================== ========= ============ ========= ==========
Case                            Idle (mW) Clock group  New gates Saving
=============================== ========= ============ ========= ==========
``4_cts``, as built             2.136     1.61 mW      -         -
``4_cts``, clones ICGx5         1.334     0.81 mW      0.055 mW  0.80 mW
``4_cts``, clones ICGx8DC       1.609     1.08 mW      0.198 mW  0.53 mW
``4_1_cts``, as built           1.488     1.03 mW      -         -
``4_1_cts``, clones ICGx5       0.978     0.52 mW      0.018 mW  0.51 mW
``4_1_cts``, clones ICGx8DC     1.073     0.61 mW      0.028 mW  0.42 mW
=============================== ========= ============ ========= ==========

The larger gate costs more in its own clock pin and in the switching of
the H2 nets that its 6.2 fF clock pins load. In the sustained phase the core
gate is open whenever any unit is, which was taken as always. This method
could not time that window: the new gates' outputs kept no activity from
the written annotation, so the sustained figure lacked their switching and
is not used. Taking the sustained power as unchanged (10.098 mW on
``4_cts``), the ratio there would fall from 21.15% to 13.2% with ICGx5
clones and to 15.9% with ICGx8DC. Scaled by the routed database's idle
power over the tree stage's (1.897 over 2.136 mW), the savings would take
the closure run's 19.22% to about 12.0% and 14.5%. The effect on skew and
insertion (the new gates are LVT and slower than the SLVT H3 buffers that
they replace, and an ICGx5 drives less than a BUFx8) was not timed. This
is an estimate for the next attempt, not an attempt: the RTL, the tree
builder and the flow are unchanged.

5 Insertion cost of the core-gate clones
========================================

The same change was made again on ``4_cts.odb`` by
``scripts/analysis/core_gate_tree.tcl`` (55 clones, 12 H3 buffers kept as
BUFx4 in SLVT), written out and timed by ``make metrics`` (SS, placement
estimates), with no rebalancing or legalization. The figures are given in
the following table; the log lines are in ``core_gate_tree_4_cts.txt``.

===================== ========= ================ ============== ==========
Clone master          Skew (ps) Latest flop (ps) SRAM pins (ps) Added (ps)
===================== ========= ================ ============== ==========
as built (H3 buffers) 76.9      375.9            381.7          -
ICGx5, SLVT           95.1      397.9            401.9          22.0
ICGx8DC, SLVT         106.3     407.9            403.0          32.0
ICGx5, LVT            107.6     410.6            416.4          34.7
===================== ========= ================ ============== ==========

An ICGx5 in SLVT costs least, since the larger gate's clock pin loads the
H2 nets more. The tree-stage figures read about 28 ps above the routed
ones (375.9 against 347.6 ps at the latest flop on the closure run), so the
smaller clone would put the routed flops at about 370 ps, against the
350 ps limit that they now meet, before the level is balanced again.
