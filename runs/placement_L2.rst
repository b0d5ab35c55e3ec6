.. ============================================================================
.. placement_L2.rst  Placed trial at L = 2
.. ============================================================================

===============================
Run record: placed trial, L = 2
===============================

The RTL of commit b997c01 (L = 2) was taken through synthesis, floorplan,
power grid, scan flop swap, global placement, repair and detailed placement
with ``make place FLOW_BUILD=build/flow_main FLOW_THREADS=6``. Timing is
reported at SS (0.63 V, 100 C) with the functional SDC: 5% derates on cells
and nets, 10% on the typical-only SRAM views, 35 ps of setup uncertainty, scan
flops and clock gates in the netlist, and ideal clocks.

Floorplan
=========

The core is 261.36 um square (height over width 1.000), sized from the
synthesized area: 14,383 um2 of cells and 21,219 um2 of macros fill 52.1% of
it at the floorplan. After placement and repair the check reads 55.2%. The
macros sit in the two rows and the centre band of the plan, as the floorplan
picture (``floorplan.png``) and the placement picture (``placement.png``)
show: ring attribute macros in the west third of both rows, ring position
macros in the middle, clip attribute macros in the east third, and the three
polygon buffers and the clip position macro in the centre band beside the clip
engine.

The floorplan check (``scripts/check_floorplan.tcl``) passed on the placed
database. Its lines are kept in ``placement_L2_floorplan_check.txt``::

    ok    utilization 55.2% (cells 16509 um2, macros 21219 um2, core 68309 um2)
    ok    aspect ratio 1.000 (core 261.36 x 261.36 um)
    ok    macro plan checked for 20 macros
    ok    691 pins on their edges
    ok    no cell in 28 keep-outs
    ok    routing layers M7 for signals, M9 for supply
    ok    all 22229 flops are scan flops
    note  scan chains are not stitched yet

On a copy of the database with one east-edge pin moved to the west edge, the
same check failed (``make check-floorplan-fault``), as it must.

Timing
======

Global placement (timing-driven) ended at WNS -150 ps and TNS -10.7 ns.
Repair inserted 423 buffers for 232 slew violations and swapped 297 cells to
SLVT, and detailed placement followed. The result is given in the following
table.

============================== ============ ===========
Stage                          WNS (SS)     TNS (SS)
============================== ============ ===========
global placement               -150 ps      -10,746 ps
after repair and detailed      -5.5 ps      -22.3 ps
============================== ============ ===========

The target for this trial was WNS no worse than -59 ps, so it is met. The 13
violating endpoints are all inside FMA pipelines, grouped by unit in the
following lines of the report (``placement_L2_timing.txt``)::

    WNS -5.5 ps, TNS -22.3 ps, 13 violating endpoints (setup, SS)
    107493 standard cells, 320 SLVT (0.3%)

    from               to                 endpoints   worst_ps       tns_ps
    u_interp           u_interp                   9       -5.5        -19.5
    u_clip_engine      u_clip_engine              3       -1.7         -2.6
    u_intake           u_intake                   1       -0.3         -0.3

The worst path is the 76-bit sum stage of the interpolator's weight FMA
(``u_interp.u_weight.u_fma.s1_addend`` to ``s2_sum[68]``). SLVT cells are
0.3% of the cells.

Run times on six threads: synthesis 2 minutes, floorplan, power grid and scan
swap 3 minutes, global placement 9 minutes, repair and detailed placement
5 minutes.

Not run
=======

Hold is not judged before the clock tree. There is no global route yet, so no
overflow figure, and no DRC count. Scan chains are not stitched.
