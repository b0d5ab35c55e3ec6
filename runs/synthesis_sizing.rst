.. ============================================================================
.. synthesis_sizing.rst  First synthesis and the choice of L
.. ============================================================================

===============================
Run record: synthesis sizing
===============================

The full RTL at commit 96c2502 was synthesized with the project's flow
(``make synth``, ORFS with ``flow/synth.tcl``, CORNER WC, LVT, no adder map,
clock gates inferred) at three lane counts, with ``VERILOG_TOP_PARAMS``
setting ``L``. The counts are ``logic_cells``, which leave out buffers and tie
cells, from ``scripts/flow_cell_count.tcl``. The counts are given in the
following table.

=== ============ ========= ======== ============== =============
L   logic cells  registers buffers  interpolator   cell area um2
=== ============ ========= ======== ============== =============
2   100,330      22,820    6,447    34,716         35,686
3   106,916      23,509    6,537    41,658         36,531
4   114,255      24,121    6,955    48,795         37,458
=== ============ ========= ======== ============== =============

The per-unit tables are in ``synth_cells_L2.txt``, ``synth_cells_L3.txt`` and
``synth_cells_L4.txt`` beside this record. The area column includes the
21,218 um2 of the 20 macros.

Decision
========

L is set to 2, the lane count nearest the planned 50,000 cells. Every lane
count misses the plan by a factor of two, so the plan's estimate and not the
choice of L is what is wrong:

* One FP32 FMA maps to about 7,200 cells and the divider to about 6,600. The
  block has L + 4 FMAs (intake, two in the clip engine, the interpolator's b0
  unit and its L lanes) and one divider, about 50,000 cells at L = 2.
* The interpolator's operand buffer (three vertices of 32 attributes),
  partial-sum queues and output beats hold about 5,000 flops whatever L is.
* The outcode table's three 256-entry read ports take about 10,700 cells.

At L = 2 the clip path produces one vertex every 48 cycles. The size is within
the sign-off ceiling of 100,000 planned cells (the synthesized netlist may hold
1.5 times that). Shrinking the FMA and the interpolator's buffers is listed as
open work in the README.
