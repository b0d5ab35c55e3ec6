.. ============================================================================
.. flow_placement.rst  First run of the full RTL through placement
.. ============================================================================

===============================
Run record: flow to placement
===============================

The RTL of commit 065a880 with the working-tree edits of 09:02 (a frozen copy,
``build/flow_rtl/rtl_0902``) was run through ``make place`` with
``FLOW_RTL`` set to that copy, in ``build/flow_final`` and copied to
``build/flow``. Timing is at SS (0.63 V, 100 C) with the functional
constraints, 5% derates (10% on the macros), 35 ps of setup uncertainty and
ideal clocks. Scan flops and clock gates are in; the chains are not stitched.

1. Synthesis
============

Synthesis gave 113,786 logic cells (buffers and ties aside), 24,121
registers and clock gates, 6,826 buffers and 37,407 um2 with the macros. The
count by top-level unit is given in the following table.

=================== =========== ========= ======= =========
Unit                Logic cells Registers Buffers Area um2
=================== =========== ========= ======= =========
u_interp            48,548      9,038     3,045   6,899
u_clip_engine       24,911      5,259     1,102   4,262
u_outcode_table     11,993      2,056     1,192   1,573
u_intake            9,334       1,583     523     1,294
u_clip_store        6,910       2,583     193     8,810
u_ring_store        3,566       1,234     97      13,251
u_read_port         2,849       522       309     415
u_order             1,981       773       159     351
u_retire            1,562       585       108     273
u_regs              888         259       41      131
u_classifier        647         161       38      95
(top)               420         45        10      32
u_allocator         154         15        8       19
reset syncs, gates  23          8         1       4
=================== =========== ========= ======= =========

The macro areas are in the units that hold them. The planned figure is about
50,000 cells; the locked ceiling is 100,000, which sign-off allows 1.5 times
in the synthesized netlist.

2. Floorplan
============

The standard cells measured 16,189 um2 (8,800 planned), so the core came to
267.84 x 267.84 um (230 x 255 planned) at 52.1% from synthesis. After the
scan swap and the taps the check reads 54.9%, and 55.3% after placement. The
macro rows fit the width, so the ring position macros stand in the rows as
planned. ``check-floorplan`` passes on ``2_floorplan.odb`` and
``3_place.odb``, and fails on the copy with ``rd_data[0]`` on the west edge,
as it must.

3. Timing
=========

Setup repair at SS (sizing, buffering and 240 swaps to SLVT, 0.2% of the
cells) closed all but seven endpoints inside the FP32 FMAs of the
interpolator. The figures after each step are given in the following table.

======================= ========= ========== ============ =========
Step                    WNS ps    TNS ps     Failing ends SLVT
======================= ========= ========== ============ =========
Global placement        -213.6    -7,812.9   135          0
Repair                  +0.4      0          0            0.2%
Detailed placement      -3.5      -10.1      7            0.2%
======================= ========= ========== ============ =========

After global placement the failing endpoints fall into three units, as the
following table gives. All are inside one unit.

=================== ========= ========= =========
Unit                Endpoints Worst ps  TNS ps
=================== ========= ========= =========
u_interp            102       -213.6    -6,333.8
u_clip_engine       27        -88.4     -1,065.8
u_intake            6         -98.5     -413.3
=================== ========= ========= =========

The worst path after detailed placement runs from
``u_interp.g_lane[0].u_lane.u_fma.s1_product[2]_reg`` to
``s2_sum[74]_reg`` of the same FMA, the 76-bit sum of product and addend.

4. Synthesis script
===================

An earlier copy of the RTL (08:13) was placed with both ORFS ABC scripts.
The results after detailed placement are given in the following table.

=============== ========== ========== ============ ====== ==========
ABC script      GP WNS ps  WNS ps     TNS ps       Ends   SLVT
=============== ========== ========== ============ ====== ==========
area (chosen)   -107       -2.6       -7.5         8      0.4%
speed           -204       -3.4       -25.5        23     1.1%
=============== ========== ========== ============ ====== ==========

5. Run times
============

The run times on 8 threads are given in the following table.

======================= ======
Stage                   Time s
======================= ======
Synthesis               200
Cell count              34
Floorplan               8
Power grid              135
Scan swap               29
Global placement        678
Repair                  93
Detailed placement      191
======================= ======

A first placement that let repair resize the scan flops spent 2,207 s in
global placement and did not finish repair; the flops now keep their size.

6. Open items
=============

- The chains are not stitched, each scan input takes its own flop's output,
  and ``scan_out`` is still tied low in the RTL.
- The shift-mode SDC gives the functional ports their functional budgets on
  the test clock, since the constrained check wants a delay on every port.
  The locked limits give budgets for the functional mode only, so the sdc
  check needs the ``[[timing.port]]`` entries of mode ``shift`` that the
  sign-off configuration now has. With them, the early run on this
  ``3_place.odb`` passes lock, placement, constrained, exceptions and sdc
  (SIGNOFF PARTIAL); without them it fails sdc in shift only.
- No clock tree, hold repair, global route or FF corner yet. Global
  placement ended with a routing overflow near 100 in its own estimate.
- The power grid has M7 straps (5% of the M7 tracks), since M6 and M8 both
  run east-west and cannot meet by vias alone.
