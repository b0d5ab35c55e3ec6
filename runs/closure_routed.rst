.. ============================================================================
.. closure_routed.rst  Closure run of the gated RTL: crossings, clock slew and pin slew
.. ============================================================================

=====================================================
Run record: closure run of the gated pass (f5dd303)
=====================================================

This record continues the gated routed pass (``runs/gated_routed.rst``),
whose RTL, synthesis, floorplan and placement it keeps (commit 7d38568
through ``3_place.odb``; the stamps of those stages were unchanged). From
the clock tree on, the stages ran again with the flow of f5dd303, on 8
threads (detailed routing on 12), with the routed ECO on, and the design went
through the whole sign-off. Setup is at SS (WC) and hold at FF (BC). Figures
that rest on the SRAM views, which are typical only, are estimates.

1 What changed, and why
=======================

The gated routed pass's sign-off failed crossings and left clocks and
electrical open. Each fix is at the cause that the sign-off line named.

================================ ============================================ ==============================================
Change                           Cause                                        Fix
================================ ============================================ ==============================================
No segment ends on a             ``u_cfg_rst_sync.stage_meta_reg`` fed        in the tree repair's leaf ordering, each segment
synchronizer's first stage       ``scan_lockup_2_cfg_clk`` and its second     before a lockup latch or the scan output whose
                                 stage (crossings): the ordering kept a first last flop is a first stage gets the segment's
                                 stage off a chain's end only                 last other flop moved to its end
Configuration gates split        clock slew 89.66 ps at TT at 28 flops        each cfg_clk gate gets a clone for each compact
                                 (limit 60 ps), behind two ICGx5 gates over   group of at most 24 flops within 40 um, sized for
                                 33 and 39 flops                              it, before the builder runs
Slew repair in the routed ECO    two D pins at 0.3277 ns over 0.32 ns at SS,  the ECO also runs when the extracted slew comes
                                 behind a BUFx3 placed 157 um from them       within 5% of a limit, and repair_design with 10%
                                                                              margins goes first
================================ ============================================ ==============================================

Before the run, ``sta::max_slew_check_slack_limit`` was read on the gated
routed pass's ``6_final.odb`` with its SPEF and both corners loaded, in the
flow's environment: -0.0239, with the same two pins at 327.66 and
327.38 ps that sign-off had reported.

2 Clock tree
============

The stage split the two cfg_clk gates into two gates and two clones
("flow: 2 cfg_clk clock gates split and sized, 2 clones"). The core tree is
unchanged. ``make metrics`` on ``4_cts.odb`` (placement estimates, SS)
gave the figures of the following table.

============================== ============ ============ =========
Figure                         Gated routed This run     Limit
============================== ============ ============ =========
Skew at clk flops              76.9 ps      76.9 ps      80 ps
Insertion at clk flops         375.9 ps     375.9 ps     350 ps
Insertion at SRAM pins         381.7 ps     381.7 ps     350 ps
Skew at cfg_clk flops          30.6 ps      25.3 ps      80 ps
Insertion at cfg_clk flops     -            131.8 ps     350 ps
Hold buffers                   12,498       12,472       -
Hold after the tree repair     +10.0 ps     +6.1 ps      -
============================== ============ ============ =========

The tree repair reordered the chains with 1,643 joins between leaf nets,
took setup from -94.5 ps to +22.8 ps (4,080 resizes, 177 buffers) and
hold to +6.1 ps with 12,472 buffers.

3 Global route
==============

Global routing had no overflow (27.99% of tracks). Setup read -37.2 ps
before the repair, +9.9 ps after it (1,174 resizes, 125 buffers, 495 hold
buffers, largest legalization move 64.6 um) and -4.5 ps after incremental
routing, with hold at +3.3 ps. The stage took 1,747 s.

4 Detailed routing
==================

Detailed routing on 12 threads took 2,882 s with a peak of 46.3 GB. The
first iteration left 32,418 violations and the seventh none. On the routed
wires, extracted in a session of their own, the ECO stage read::

    eco: routed: worst slack max 32.3; tns max 0.0; worst slack min -12.2; tns min -43.9; 0 setup and 12 hold endpoints below 0
    max slew: worst slack -0.0247 of the limit

5 Routed ECO
============

The ECO ran by default on ``5_2_route.odb``, for the hold misses and the
slew. ``repair_design`` found 8 slew misses under its 10% margin and
inserted 12 buffers on 8 nets; the hold repair found 572 endpoints under
the 10 ps margin and inserted 593 buffers (the gated routed pass closed 574
with 58: both ran with the EST-0027 warning that new nets take wire-load
models, and only the extraction after the ECO is taken as the result).
Legalization moved 605 cells by at most 20.7 um. The wires of 14,013 nets
were destroyed, 13,422 of them beside changed cells, and detailed routing
went from 17,266 violations after its first iteration to none after its
fifth, with no DRT-1231 stop. The stage took 3,132 s. The report after it
reads::

    eco: after the ECO: worst slack max 31.9; tns max 0.0; worst slack min 8.1; tns min 0.0; 0 setup and 0 hold endpoints below 0
    max slew after the ECO: worst slack 0.1018 of the limit

The final stage took 405 s and the GDS merge 21 s; ``make views`` took
452 s. The abstract LEF came out unchanged; the three timing models
changed and were copied to ``views/`` with ``make views-update``.

6 Routed clock and cell figures
===============================

``make metrics`` was run on the routed database after the ECO (its
``6_final.odb`` with its SPEF, SS, no derates). The figures are given in the
following table.

============================== ============ ============ =========== ======
Figure                         Gated routed This run     Limit       Result
============================== ============ ============ =========== ======
Skew at clk flops              90.5 ps      89.7 ps      80 ps       miss
Insertion at clk flops         348.0 ps     347.6 ps     350 ps      met
Insertion at SRAM pins         358.8 ps     359.0 ps     350 ps      miss (estimate)
Skew at cfg_clk flops          33.6 ps      20.7 ps      80 ps       met
SRAM pin against its inputs    44.6 ps      44.7 ps      about 20    (reported)
Hold buffers, area             4.76%        4.95%        10%         met
SLVT cells                     3.51%        3.51%        35%         met
Utilization                    56.75%       56.81%       75%         met
============================== ============ ============ =========== ======

The gated routed pass's figures were read before its ECO, these after it;
the ECO adds hold and slew buffers on data pins alone. The flops arrive at
257.9 to 347.6 ps and the cfg_clk flops at 100.6 to 121.4 ps. The layout
of the routed database is shown below (``make flow-images-routed``,
``6_final.odb``), with the global router's usage in
``congestion_closure.png``.

.. image:: routed_closure_small.png

7 Gate-level checks and idle power
==================================

On the routed database after the ECO, ``make scan-sim`` passed all eight
chains (3,026 shift cycles a chain at 100 MHz, 21 s; chains of 2,770, 2,770
and six of 2,769 flops, two lockups in chain 2), and ``make reset-xcheck``
passed with both resets released at their minimum together. ``make
idle-power`` (typical corner, SPEF, SRAM macros excluded, estimate) gave
1.897 mW idle against 9.872 mW sustained, 19.22% against the limit of 15%,
the same ratio as the gated routed pass's: the fixes of this run touch
neither the core clock's tree nor its gates. Its build took 1,010 s and its
workload run 827 s.

8 Views
=======

``make views`` and ``make views-update`` wrote the models of this database
into ``views/``; the abstract was unchanged. ``make check-views`` passed at
SS and FF: the LEF's size, 689 signal pins, the supply pins and
obstructions; 1,040 setup, hold and clock-to-output figures within 1% or
0.5 ps of the block (worst difference 0.001 ps); every budgeted port within
its budget. The tightest ports are ``rd_valid`` for setup at SS (145.6 ps
of slack) and ``reg_wdata[22]`` for hold at FF (19.8 ps). The model's clk
insertion is 234.1 to 345.2 ps at SS, the block's registers 239.1 to
319.1 ps (mean 287.6 ps, without the clock port's driving cell).

9 Sign-off
==========

After ``make views`` and ``make views-update``, the whole sign-off ran on
the GDS of the ECO. The first run (``-j 11``) reported crossings, clocks and
electrical as failing, but on their stale pending rows alone, with every
item passing, for example::

    FAIL  crossings    7 of 8 items passed, 918 s
            fail pending/*: nothing fails under the pending row zermatt_clp:crossings: remove the row

The three rows were removed, that run was stopped before its last checks,
and the sign-off ran again from the start (``signoff run
signoff/zermatt_clp.toml -j 12 --record --out build/signoff/full``):

    PASS  faults       4 of 4 items passed, 2160 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zermatt_clp: 30 passed; not applicable: frozen, antenna, levels, record

Crossings passed 7 of 7 items, clocks 16 of 16, electrical 13 of 13 and slack
36 of 36. lvs, drc, equiv, rtl, gatesim, ir (VDD 0.99%, VSS 1.10%), power,
routing, coverage, mutants and the rebuilt views passed too. The worst
setup path at SS is the interpolator FMA's ``s1_product[83]`` from lane 0's
``in_a[2]`` at +31.9 ps. The worst hold path at FF is from ``scan_in[3]``
at +1.2 ps. Both are in ``closure_paths.txt``.

10 What was not run
===================

- ``make check-views-fault`` was not run again on the new views.
- The CI run with the source checks beside the flow has not been timed.
- ``make signoff`` from a clean checkout was not run: this run reused the
  build folder's stages up to placement, whose inputs had not changed.
- The release was not run, since the project's own misses (clock skew,
  SRAM insertion, idle power) stay in ``signoff/pending``.
