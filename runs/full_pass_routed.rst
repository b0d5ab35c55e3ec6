.. ============================================================================
.. full_pass_routed.rst  Detailed routing, ECO stage and GDS of the full pass
.. ============================================================================

==================================================================
Run record: detailed routing, ECO stage and GDS of the full pass
==================================================================

This record follows the second routing record (``runs/full_pass_routing.rst``).
The RTL is the frozen one of commit ede55d7, the placement the full pass's
``3_place.odb``, and the tree, repair and global route those of the trunk
rule at the layers' own width (commit fe3eb8e); the flow is that of commit
fbf04e8. For the first time the design reached a routed database, a final
database and a GDS. Figures are at SS (WC) for setup and FF (BC) for hold;
figures that rest on the SRAM views, which are typical only, are estimates.

Detailed routing
================

``make route`` started detailed routing from the kept ``5_1_grt.odb``, at 12
threads, with the machine to itself. It converged to no violation (excerpt in
``runs/full_pass_routed_log.txt``):

========= ============ ===========
Iteration Elapsed      Violations
========= ============ ===========
0         37.2 min     30,932
1         40.7 min     2,586
2         13.2 min     1,317
3         4.8 min      32
4         0.4 min      10
5         0.2 min      10
6         1.7 min      0
========= ============ ===========

Pin access took 9.6 minutes; the whole stage took 1 hour 51 minutes
(6,675 s in ``times.txt``) and peaked at 46.6 GB. The routed wire is
1.196 m (M2 164 mm, M3 327, M4 248, M5 282, M6 99, M7 76) with 1,410,202
vias. With the trunk rule at the layers' width, no Rect Only marker was left,
where the double-width rule had left 79 (second routing record).

Routed timing and the ECO stage
===============================

The ECO stage (``flow/route_eco.tcl``) extracted the routed wires (OpenRCX,
152,266 nets) and reported, with ``scan_en`` free (``5_eco.txt``)::

    eco: routed: worst slack max -6.0; tns max -11.1; worst slack min -13.7;
    tns min -93.7; 4 setup and 15 hold endpoints below 0

With the ECO on (``FLOW_ECO=1``), setup repair resized 53 cells (52 Vt
swaps) to +0.632 ps, and hold repair inserted 40 buffers to its 10 ps
margin (642 endpoints under the margin, worst -13.7 ps at an SRAM's
``wd_in[84]``). Legalization with the unchanged cells locked moved 693 cells
(max 15.3 um). The ECO's detailed routing then printed 5,970
"checkConnectivity break" and 553 "bp.y() >= ep.y()" errors in its first
iteration and the process ended in a segmentation fault (excerpt in
``runs/full_pass_eco_log.txt``). The cause is not yet found: far more nets
broke than the ECO's changed cells touch, so the incremental global route
or the wire removal left the routed database inconsistent. The repair
branch therefore does not work yet; this is a listed miss of the flow.

The stage was run again with the ECO off (``make gds FLOW_ECO=0``), which
keeps the misses above in its report, places the filler cells (211,332) and
writes ``5_3_fillcell.odb``. The final stage took 572 s and the GDS merge
31 s. The final report's supply analysis gave a worst drop of 41.2 mV
(average 3.8 mV) on VDD at its own sources (ORFS's report, not the
project's sources).

Gate-level checks
=================

On the routed ``6_final.odb``, ``make scan-sim`` shifted all eight chains
intact (2,779 flops each, two lockup latches in chain 2, 62 s), and
``make reset-xcheck`` passed in both release orders (excerpt in
``runs/full_pass_routed_gate_checks.txt``). ``make metrics`` on it,
with its SPEF, gave skew at clk flops 124.6 ps (280.3 to 404.9 ps; limit
80 ps), insertion 404.9 ps at flops and 374.7 ps at SRAM pins (estimate;
limit 350 ps), cfg_clk skew 76.0 ps, hold buffers 4.69%, SLVT 0.23% and
utilization 56.65% (``runs/full_pass_routed_metrics.txt``). ``make
idle-power`` was not run on it in this session.

Sign-off
========

``signoff run signoff/zermatt_clp.toml -j 12 --record`` was started on the
GDS. Among its first groups, lock, size, design, bench and coverage passed;
antenna, structure, grid, equiv, placement and crossings passed their checks
and failed only on their stale pending rows, which have left the list; gatesim
failed the synthesized netlist's workload and random_a simulations (a
register acknowledge without a request, and a wrong register read), whose
cause is not yet found. Later, mutants passed; power passed (its row has
left the list); lvs failed only on 12 database wires missing from the GDS
(M2); rtl found 4,611 of 20,239 registers' next states and 1,102 of 3,049
macro inputs different from the RTL; and drc failed on the same 12 wires and
on rules that the detailed router did not report: M2.S.6 (280) and M3.S.6
(1,966) corner-to-corner spacing, V1.M2.EN.2 enclosure (51,088) and V1.S.3
(11). The run was stopped by the end of the session before timing, ir and
the rest ended, so runs/signoff.csv was not recorded. Its other results are in ``signoff/pending`` and ``runs/signoff.csv`` where
the run ended before this record was written; where it did not, they are
still to be taken.

What limits this pass
=====================

* The routed design misses setup by 6.0 ps (4 endpoints) and hold by
  13.7 ps (15 endpoints) on extracted wires; the ECO that would repair
  them crashes in its detailed routing.
* The clock tree misses its skew and insertion targets (full-pass record).
