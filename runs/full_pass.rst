.. ============================================================================
.. full_pass.rst  Full pass of the design from RTL to detailed routing
.. ============================================================================

=================================================
Run record: full pass, RTL to detailed routing
=================================================

The design was built with ``make place`` and ``make grt`` in ``build/flow``
at 8 threads, every stage from synthesis on run again since its inputs had
changed, from the RTL of commit ede55d7
and the flow of commit d5aef3c, and detailed routing was then started with
``make route``. The pass did not reach GDS: detailed routing was stopped
during its second iteration, when it could no longer end within the session
(section Routing). There is therefore no routed database, no GDS and no
whole sign-off run of this pass; the checks that were run, and on which
database, are listed below. Figures are at SS (WC) unless marked FF (BC).
Figures that rest on the SRAM views, which are typical only, are estimates.
The second routing attempt of this pass, from the same placement, is
recorded in ``runs/full_pass_routing.rst``.

RTL change of this pass
=======================

The four-state reset check of the first pass failed with each reset held for
its minimum of seven cycles of its own clock: the core left reset before the
configuration reset had taken effect and sampled the configuration side's
undefined copy acknowledge, so ``vtx_ready`` stayed unknown. In silicon the
same order could load an undefined ``GUARD`` and ``PLANE_EN``. ``cfg_rst_n``
now also enters a two-flop synchronizer on ``clk`` in the register bridge,
and the core starts no copy while it is low (interface specification,
section 2). On the synthesized netlist and on the tree's database both
release orders pass::

    ---- release minimum: PASS
      rst_n released at 8.232 ns
      cfg_rst_n released at 36.313 ns
      STATUS reads 00000003
    ---- release together: PASS
    reset_xcheck: PASS, release minimum together

The bench's runs pass on the changed RTL, coverage is unchanged (98% of lines
and branches), and the mutant run keeps its six survivors of the run at
cf29092. signoff ``--early`` on the placed database then failed the shift
mode's constraints, because the new synchronizer left ``cfg_rst_n`` timed
against the test clock with hold cut; the shift SDC now bounds the pin to
the first stages of both its synchronizers, and the early run passes.

Synthesis and placement
=======================

Synthesis gave 134,715 cells and 37,533 um2 with the macros. After placement
there were 134,885 standard cells, with setup at -20.6 ps WNS and -256.3 ps
TNS (50 endpoints, all inside the FMA pipelines of the interpolator and the
clip engine), ideal clocks, SS.

Clock tree
==========

The core clock's tree is the project's own (flow notes, Clock tree). On
``4_1_cts.odb`` the own metric script gave the following figures
(``make metrics``, SS, placement estimates, no derates):

================================ ================= ================= ===========
Figure                           second tree       this pass         limit
                                 (stock builder)   (own builder)
================================ ================= ================= ===========
buffers in the clk tree          6,121             1,283 and 178
                                                   gate clones
flop arrivals                    496.0 to 672.5 ps 304.9 to 450.3 ps
skew at clk flops                176.5 ps          145.4 ps          80 ps
insertion, worst flop            672.5 ps          450.3 ps          350 ps
insertion, SRAM pin (estimate)   679.5 ps          469.3 ps          350 ps
skew at cfg_clk flops            25.5 ps           20.8 ps           80 ps
================================ ================= ================= ===========

Every flop is now reached through the same count of cells, but the stages
are long: on the latest path of the tree on the second tree's database, the
trunk from the clock pin to the spine buffer took 79 ps over 140 um, the
BUFx24 drive buffer of the clip engine's gate took 67 ps to reach a top buffer
148 um away, and each of the top, mid and leaf stages 40 to 60 ps. The spread
between branches comes from those wire lengths, not from the count of cells.
Two ideas were tried on the second tree's database and dropped: sizing the
drivers of flops toward the median arrival moved the latest flops by nothing,
since their lateness is set above the leaves, and padding early branches with
buffers, measured at the fast corner, left the skew at 148 ps.

Repair
======

The repair stage read the SDC again on the built tree, repaired setup at SS
to 0.0 ps WNS (from -48.0 ps), and ran hold repair at both corners with the
scan enable's case analysis lifted. Hold repair inserted 14,462 buffers and
stopped at its count (RSZ-0060) with misses left: -51.8 ps worst and
-17.0 ns total at FF, on placement estimates, 150,996 standard cells. A
count of the 1,683 endpoints that still failed, by the units of their start
and end points (``scripts/report_paths.tcl`` at FF, excerpt in
``runs/full_pass_paths.txt``), is given in the following table.

===================================== ========= ============
Start unit to end unit                Endpoints Worst (ps)
===================================== ========= ============
u_clip_store to its SRAMs             789       -22.4
u_ring_store to its SRAMs             511       -50.9
u_clip_engine to the clip SRAMs       115       -18.5
top-level flops to u_clip_store       87        -11.0
top-level flops to u_order            31        -19.0
all others                            150       -51.8
===================================== ========= ============

Of the misses, 1,415 (84%) are SRAM inputs, which need 50 ps of hold, and
whose own clock buffers sat one stage below the mid nets of their tree.
The tree was therefore changed (commit 77dcaa0): each SRAM's own
buffer, now a BUFx8, is fed from the top net of the registers around it, one
stage ahead of them. The tree and repair stages were run again with it on
the same placed database (``build/flow_sram``, a copy of the full pass's
``3_place.odb``). Hold repair then found 3,902 failing endpoints (-85.8 ps
worst, -61.7 ns total), against 4,203 on the first tree, and closed them all
with 12,755 buffers, to its 10 ps margin::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -85.827 | -61660.734 | u_ring_store.g_pair[0].u_sram_lo.wdata[89]_reg/SI
        final |       0 |   12755 |            0 |    +2.3% |  10.001 |   0.000 | rd_data[235]_reg/SI

The stage's last report gave setup at 0.0 ps WNS at SS and hold at -1.5 ps
on one endpoint, after the last legalization. ``make metrics`` on that
database gave skew at clk flops of 136.4 ps (304.3 to 440.7 ps), insertion
of 440.7 ps at flops and 426.2 ps at SRAM pins (estimate), hold buffers of
4.69% of cell area (12,755), SLVT 0.23% and utilization 56.65%. That
database was not routed; the detailed routing of this pass ran on the first
tree.

The configuration clock's tree has two inferred clock gates that the tree
builder leaves unbuffered when it is given that clock's net alone: one ICGx1
drives 38 flops, with a 160 ps slew at their clock pins (FF, placement
estimate). The same change sizes such gates for their flops, which moved
the configuration clock's skew from 23.0 to 75.8 ps, within its 80 ps.

The worst setup path of the macro-to-merge stage (design review finding R1)
has 364.7 ps of slack at SS on the repaired tree (placement estimates, same
excerpt): the macro's 239.8 ps clock-to-output, then 445.6 ps of buffers
and the group mux into ``u_read_port.merge_data[28]_reg``, with the macro
clocked 72 ps after that register.

Routing
=======

Global routing had no overflow, with 23.55% of the tracks in use (M2 34.8%,
M3 38.6%, M4 20.9%, M5 22.7%, M6 9.8%, M7 6.9%) and 1.451 m of wire. The
congestion map is ``runs/congestion_full_pass.png``, the Routing Congestion
heat map of the OpenROAD GUI after ``5_1_grt.odb`` was routed again with the
flow's layer settings, drawn by the congestion view of
``scripts/flow_images.tcl`` (the second picture of
``make flow-images-routed``, whose first picture needs the final database). ASAP7 has no antenna
diode cell, so the global router's antenna repair did nothing
(GRT-0246).

Detailed routing ran twice with the machine to itself, at 8 threads, after
a 24 GB swap file had been added to the machine's 47 GB (by hand, outside
the repository). The first run's first iteration took 61 minutes and peaked
at 43.7 GB (the first pass had been killed by the system at 30% of it, with
other runs beside it); it ended with 41,374 violations::

    [INFO DRT-0199]   Number of violations = 41374.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    306      0    188      0     25      0      2      0
    EOL                  0   1880      0    425      0    178      0     17      0      5      0      0
    Metal Spacing      110    874      0   2075      0    572      0    197      0      6      0      4
    Recheck             38   8630      0   5053      0    936      0    141      0     15      0      1
    Rect Only            0      0      0      0      0    150      0     85      0      0      0      0
    Short                0   3644    133   1050     25    199     31     97      6     58      0      1
    eolKeepOut           0  11907      0   1439      0    781      0     75      0     15      0      0
    Total wire length = 1209454 um.
    Total number of vias = 1553806.

Its second iteration reached 10% in 7 minutes, on course for about 70
minutes, and the stages after it (fill, final report, GDS, sign-off) would
not have ended within the session, so it was stopped. The second run was
given an end iteration of 1 (``FLOW_ROUTE_ITERATIONS``), to stop after the
first iteration and take its dirty result to GDS; its first iteration took
80 minutes, ended with the same 41,374 violations, and the router then began
its second iteration all the same, so it was stopped too. Most violations are
end-of-line keep-outs, spacing and shorts on M2 and M3, where the cells' pins
are reached; M2 and M3 carried 34.8% and 38.6% of their tracks at global
route.


Sign-off
========

With no routed database, no whole sign-off run was made, and
``runs/signoff.csv`` is not written. These checks were run:

* ``--only lock,design,bench,coverage,mutants`` on the RTL of ede55d7: pass,
  with 16 of 16 bench items, coverage of 98.3% of lines and 97.9% of
  branches, and the mutant bars met with six survivors (README).
* ``--early`` on ``3_place.odb``, after the shift-mode change: lock,
  placement, constrained, exceptions and sdc pass.
* ``-D stage=4_cts --only lock,size,structure,crossings`` on ``4_cts.odb``:
  size passes (134,700 synthesized cells); structure and crossings pass but
  for their pending rows, under which nothing fails on that database.

The crossings run took the new synchronizer of ``cfg_rst_n`` under its reset
entry, and the structure run found no fault in the 178 cloned clock gates or
the eight scan outputs. Both stand in ``signoff/pending`` for the final
database, which does not exist yet.

The project's own scripts
=========================

Run on the repaired tree's database (``4_cts.odb``), with placement
estimates, since there is no routed one:

* ``make scan-sim``: all eight chains shift 256 or 257 bits back intact,
  with the expected length and inversion (86 s).
* ``make reset-xcheck``: no control output is unknown, with each reset held
  for its minimum and with both released together.
* ``make metrics``: skew at clk flops 148.7 ps (303.3 to 452.0 ps; limit
  80 ps); insertion 452.0 ps at flops and 468.5 ps at SRAM pins (estimate;
  limit 350 ps); cfg_clk skew 23.0 ps and insertion 219.0 ps; hold buffers
  5.28% of cell area (14,462 buffers; limit 10%); SLVT 0.23% of cells (342 of
  150,998; limit 35%); utilization 56.82% (cells, taps and macros over the
  core).
* ``make idle-power``: started on this database; its figure is not in this
  record (the first pass's tree gave 30.75%, estimate).

Each script was seen to fail on a bad input on the first pass's databases
(first-pass record): the metric scripts on a database without a tree and
with tight limits, the shift simulation with the wrong polarity and length,
the reset check when judged before release and with one flop's reset taken
away, and the idle-power script at a limit below its figure. None of them
was run on a routed database, since there is none.

What limits this pass
=====================

* Detailed routing: the first iteration takes 61 to 80 minutes and 44 GB
  and leaves 41,374 violations, most of them at the pins on M2 and M3. A
  converged route needs the machine to itself for several hours, and a route
  with fewer violations to start from; both are for the next pass.
* Clock tree: every flop is reached through the same count of cells, but
  the spread between branches comes from the wire lengths of the upper
  stages across the 270 um die from a pin on its south edge. The stock
  builder (212.5 and 176.5 ps), the own builder (145.4 ps) and sizing or
  padding on it (148 ps) are the three attempts so far; an H-tree of matched
  wire lengths, with the branch gates at its root, is the next.
* Hold: the tree of 77dcaa0 closes hold on placement estimates, to -1.5 ps
  on one endpoint, with 12,755 buffers (4.69% of cell area); it has not been
  routed, and routing moves hold.
* Size: 2.7 times the planned cells, which makes every stage long and
  detailed routing the longest.
