.. ============================================================================
.. full_pass_routing.rst  Detailed routing of the full pass, second attempt
.. ============================================================================

===============================================================
Run record: detailed routing of the full pass, second attempt
===============================================================

This record follows the full-pass record (``runs/full_pass.rst``), whose
detailed routing was stopped with 41,374 violations after its first
iteration. The RTL is the frozen one of commit ede55d7 and the placement is
the full pass's ``3_place.odb``, unchanged. The pass again did not reach
GDS: detailed routing came down to 82 violations, all on the clock trunk,
then to 79, where it stopped converging, and it was stopped (section
Detailed routing).
There is therefore still no routed database, no GDS and no whole sign-off
run. Figures are at SS (WC) unless marked FF (BC); figures that rest on the
SRAM views, which are typical only, are estimates.

Clock tree and repair
=====================

``make grt`` ran the tree and repair stages again with the tree of commit
77dcaa0, in which each SRAM's own buffer is fed from the top net of the
registers around it. The stages gave the same result as the trial of that
tree on a copy of the same placement (full-pass record, section Repair):
setup repaired to 0.0 ps WNS at SS, hold repair closing 3,902 failing
endpoints (-85.8 ps worst) with 12,755 buffers to its 10 ps margin, and
-1.52 ps left on one endpoint after the last legalization::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -85.827 | -61660.734 | u_ring_store.g_pair[0].u_sram_lo.wdata[89]_reg/SI
        final |       0 |   12755 |            0 |    +2.3% |  10.001 |   0.000 | rd_data[235]_reg/SI
    WNS 0.0 ps, TNS 0.0 ps, 0 violating endpoints (setup, SS)
    worst slack min -1.52

The stages ran twice in this session, first with the trunk rule of double
width and then with the new rule (section Detailed routing); the rule does
not enter the placement estimates, and both runs ended with the figures
above and 149,278 standard cells. ``make metrics`` on the second run's
``4_cts.odb`` gave the trial's figures: skew at clk flops 136.4 ps (304.3 to
440.7 ps; limit 80 ps), insertion 440.7 ps at flops and 426.2 ps at SRAM
pins (estimate; limit 350 ps), cfg_clk skew 75.8 ps, hold buffers 4.69% of
cell area (12,755 buffers, 929.8 of 19,842 um2), SLVT 0.23% and utilization
56.65% (SS, placement estimates).

On the same ``4_cts.odb``, ``make scan-sim`` shifted all eight chains
intact (2,778 or 2,779 flops each, two lockup latches in chain 2, 57 s), and
``make reset-xcheck`` passed in both release orders (STATUS reads 3 after
each), as on the first tree's database. ``make idle-power`` was not run on
it (section Detailed routing).

Global routing
==============

Global routing now keeps 60% of M2 and 45% of M3 free (``flow/grt_layers.tcl``,
commit b5ab19f), since 26,935 of the first attempt's 41,374 violations were on
M2 and 10,042 on M3, among the pin stubs, while M4 to M7 carried under 23% of
their tracks. The placer keeps the flat quarter of ``flow/fastroute.tcl``.
Global routing had no overflow, and the long wires moved up, as the
following table shows (GRT-0096, tracks of demand, usage in percent of the
layer's resource)::

    Layer   first attempt (0.25 everywhere)   this attempt (M2 0.60, M3 0.45)
    M2      484,493   34.83%                   304,198   45.01%
    M3      723,054   38.56%                   554,883   43.45%
    M4      300,238   20.93%                   417,049   29.07%
    M5      363,955   22.69%                   499,291   31.12%
    M6      120,113    9.79%                   174,497   14.22%
    M7       90,485    6.90%                   133,555   10.19%
    total             23.55%, 1.451 m                   27.67%, 1.454 m

The stage took 17 minutes (1,023 s) at 8 threads and peaked at 4.1 GB. No
new congestion picture was drawn: the picture script routes the database
again with the flat adjustments of ``flow/fastroute.tcl``, not those of
``flow/grt_layers.tcl``, so it would not show this route;
``runs/congestion_full_pass.png`` is the first attempt's. After the trunk
rule was changed, the stage ran again and gave the same demand on every
layer and the same 1.454 m of wire (1,218 s).

Detailed routing
================

Detailed routing ran at 12 threads (``FLOW_ROUTE_THREADS``, commit b5ab19f)
with the machine to itself, the global route's guides as above and an end
iteration of 64. A gate-level Verilator build that had been started beside
it was stopped when free memory ran out in the first iteration. Pin access
took 8 minutes. The iterations are given in the following table (excerpt of
the log in ``runs/full_pass_routing_log.txt``).

========= ============ =========== ==========
Iteration Elapsed      Violations  Peak (GB)
========= ============ =========== ==========
0         44.5 min     31,600      43.9
1         59.0 min     2,762       45.0
2         25.1 min     1,459       45.0
3         8.9 min      156         45.0
4         2.1 min      98          45.0
5         7.3 min      82          47.4
6         7.3 min      79          47.4
7         7.1 min      79          47.4
========= ============ =========== ==========

Against the first attempt, the first iteration took 44.5 minutes at 12
threads instead of 61 to 80 at 8, and 7.9 hours of processor time instead
of 9.7, and left 31,600 violations instead of 41,374; the M2 wire fell from
239 to 167 mm and M2 to M3 vias from 911,000 to 798,000.

After the fifth iteration every violation was on a net of the clock trunk,
which carried a non-default rule of double width (0.048 um on M4 and M5)
and double spacing: 78 Rect Only and 4 Metal Spacing markers, on
``clk_root_net`` (17), ``clkt_c_drive_net`` (15), ``clkt_upper_net_3`` (15),
``clkt_upper_net_2`` (13, one of them against VSS), ``clkt_upper_net_4``
(9), ``clk_repeater_net`` (4), and ``clk``, ``clkt_i_drive_net`` and
``clkt_upper_net_1`` (3 each). The sixth and the seventh iteration each
left 79 (75 Rect Only on M4 and M5, 4 Metal Spacing), at 7 minutes each. With the markers unchanged, the
remaining 56 iterations would have taken about six and a half hours, so the
run was stopped in its eighth iteration, 2 hours 52 minutes after it began.
The router writes no database before its end, so nothing of the run was
kept but its log and the report of the fifth iteration.

ASAP7's width tables (technology LEF, ``LEF58_WIDTHTABLE``) allow 0.024,
0.12, 0.216 um and so on for M4 and M5, so 0.048 um is no legal width there,
and M2 to M7 carry the Rect Only rule (``LEF58_RECTONLY``). The tree stage's trunk
rule now keeps the layers' own width and doubles only the spacing, as the
tree builder's own rule for the configuration clock does
(``flow/cts_tree.tcl``, commit fe3eb8e).

Test of the trunk rule
======================

``scripts/trunk_route_test.tcl`` routes the nets with a non-default rule
alone: on a copy of this attempt's ``5_1_grt.odb`` (double-width trunk rule)
it removes every other signal net with its guides and runs the detailed
router for up to five iterations. It kept 21 nets (the 11 trunk nets and
the configuration clock's tree, whose rule from the tree builder already has
the layers' width and double spacing) and removed 152,245. It was run with
the rule as built (``as_built``) and with every layer of the rule at the
layer's own width (``own_width``), both at 3 threads; both were stopped in
their second iteration, to free the machine, and ``own_width`` was run again
at 12 threads to its end. The results are given in the following table.

=============== ======= =========================================== ==========
Rule            Threads Violations after each iteration             Time
=============== ======= =========================================== ==========
as_built        3       209 (103 Rect Only on M4, 40 on M5,         28.5 min
                        39 Metal Spacing), then stopped             (first)
own_width       3       20 (no Rect Only), then stopped             29.0 min
                                                                    (first)
own_width       12      20, 2, 0                                    18.3 min
=============== ======= =========================================== ==========

With the rule at the layers' width the nets with a rule route clean in
three iterations; as built, the first iteration leaves the Rect Only markers
that the whole design's routing did not clear. The test shows the rule
alone, not among the other nets, so the whole design's routing with it is
still to be seen.

The tree, repair and global-routing stages were then run again with the new
rule (``make grt``), so that the next detailed routing starts from them.

Routed-timing ECO stage
=======================

The route stage now ends with the project's own ECO stage
(``flow/route_eco.tcl``, commit 3945680, flow notes, Routing), which takes the place of
ORFS's fill-cell step: it extracts the routed wires, reports setup at SS and
hold at FF, repairs what misses on the routed database with the unchanged
cells locked, routes the changed nets again, and places the filler cells.
It has not yet run on a routed database. Two runs on copies outside the
build folder tried its parts:

* on the trunk test's routed database it stopped in the SDC: removing the
  nets there had removed their ports (``scan_en``), so that database serves
  only as a test of the rule;
* on this attempt's ``5_1_grt.odb`` as its input it stopped at the
  extraction, which found no routed wire (RCX-0107) and wrote no SPEF, so
  that the stage failed rather than go on without parasitics; a copy of the
  stage with placement estimates in place of the extraction, and the ECO
  off (``FLOW_ECO=0``), then wrote its report, kept the misses in it,
  placed 211,332 filler cells, passed its supply check and wrote its
  database. Its slacks are not figures of the design, since the copy's
  estimates lacked the flow's clock-wire setting.

The repair branch itself (repair, locked legalization, wire removal,
incremental global and detailed routing) has not been run.

What limits this pass
=====================

* Detailed routing takes about two and a half hours to its last violations
  at 12 threads and 45 to 47 GB. With the trunk rule legal it may converge;
  that, the final database, GDS and the whole sign-off need a session that
  starts with it.
* The clock tree misses its skew and insertion targets, as in the full-pass
  record.
