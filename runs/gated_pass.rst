.. ============================================================================
.. gated_pass.rst  Coarse-gated RTL, H-tree and closure fixes, RTL to GDS
.. ============================================================================

===================================================================
Run record: the coarse-gated pass with the H-tree and closure fixes
===================================================================

This record follows the rebuilt full pass (``runs/full_pass_closure.rst``,
flow of 828ab77). It is one run from RTL to GDS on the RTL with a clock gate
for every unit and store (specification, section 5.1), the H-tree of
matched wire lengths, and the fixes to synthesis, scan, constraints and
repair listed below, all on one commit, so that the first run on the new RTL
carries all of them. Setup is at SS (WC) and hold at FF (BC). Figures that
rest on the SRAM views, which are typical only, are estimates.

1 What changed, and why
=======================

The changes are given in the following table, each with the report that
called for it.

================================ ============================================ ==============================================
Change                           Cause                                        Fix
================================ ============================================ ==============================================
Unit and store clock gates       idle power 30.54%, clock network 2.64 mW     ten ``zclp_clock_gate`` instances, enables one
                                 of 3.28 mW idle                              stage ahead (specification, section 5.1)
H-tree                           skew 127.6 ps, insertion 407.7 ps, spread    8 x 8 taps from the core centre, unit gates
                                 from the upper stages' wire lengths          cloned at each tap, every sink at depth 7
Register array names             rtl: 2,466 RTL registers without partner     arrays mapped to words before generic
                                 (``attr_wdata_q[0][1000]``)                  synthesis, ``-nofsm``, constant registers
                                                                              listed under ``[[retimed]]``
Tie cells                        one TIELO for the netlist                    one tie cell for each constant pin
``scan_en`` slew                 1.046 ns at cloned gates' SE pins            case analysis lifted before every slew repair
Scan port buffers                ``scan_in[5]``, ``scan_in[7]`` unbuffered    a dont-touch buffer at every scan port
Shift-mode clocks                hold -187 ps on the bridge words, output     a test clock for each clock port; the bridge
                                 hold -100 ps at ``reg_rdata``                words keep their bound without D hold
Global-route repair              setup -22.0 ps on extracted wires            repair on global-route parasitics, 10 ps margin
Routed ECO                       DRT-1231 in three attempts                   two clear sites beside new cells, wider retry
Frozen outline                   die-area goal of the locked limits           core fixed at 270.00 um (die 75,251.5 um2)
================================ ============================================ ==============================================

2 Checks made before the run
============================

The rtl check was run on the synthesized netlist of the frozen RTL with the
new synthesis script (``signoff run --only rtl -D stage=1_synth``). With the
arrays mapped to words, 4,612 differing registers fell to 150, all behind
22 RTL registers that synthesis removes because they hold a constant once
loaded (``fma_b_b``, the clip engine's -1.0 operand, and the bits it fixes)
and the recoded state of the register port. With ``-nofsm`` and those
registers listed, the check passed 7 of 8 items in 527 s, the eighth being
the stale pending row, with this note::

    note: not a full proof: 158 of 70466 compare points rest on 20000 random
    cycles (u_clip_engine.u_stream.u_div.s11_quot[24], ...)

On the gated RTL's synthesized netlist the same run (``--only rtl,equiv -D
stage=1_synth``, 7d38568) passed rtl with 7 of 7 items in 663 s, the unit
gates proved as enables, with 158 of 70,468 points on random runs, and
equiv with 6 of 6.

``u_clip_engine.region_reading`` and ``u_interp.bank_user[0]``, which the
rebuilt pass's run listed as differing, differed only through the unpaired
array registers, and no bench test was needed for them.

The shift constraints were timed on the rebuilt pass's routed database with
its SPEF at SS: hold +36.4 ps and no output-hold miss, where the sign-off run
had -187 ps at 46 endpoints and -100 ps at 32 ``reg_rdata`` outputs.

The global-route correlation was measured on the same database: the worst
setup slack read +9.9 ps on placement estimates, -22.3 ps (TNS -157.3 ps) on
global-route estimates and -22.0 ps (TNS -34.9 ps) extracted; at the worst
extracted endpoint, ``u_interp.g_lane[0].u_lane.u_fma.s1_product[26]_reg``,
the three read +9.9, -15.8 and -22.0 ps. The global-route repair therefore
carries a 10 ps setup margin (flow notes, section 8).

The routed ECO with two clear sites beside new cells was run on the rebuilt
pass's ``5_2_route.odb`` at 8 threads. Its repair was as before (9 resizes,
setup +0.731 ps; 17 hold buffers, hold +10.0 ps) and legalization moved no
cell more than 15.4 um. Detailed routing stopped again with DRT-1231 on
``u_interp.u_fetch.entry_data[9][225]_reg/SE`` after 19 minutes. That flop
abuts a NAND2 on its right, and its SE net (``net26529``, 57 pins on a
``scan_en`` branch) was rerouted because a hold buffer came within a micron.
After the retry freed the net, the router passed that pin but left 27,494,
11,188 and 28,160 violations after its first three iterations and stopped
once more with DRT-1231 on ``u_clip_engine.u_stream.u_fma_a.s1_product[116]_reg/SI``.
It was stopped after 60 minutes at 41 GB. The router computes access points
around the wires that stay, so the retry now also frees every net on the
cells within two microns of a named pin, leaf clock nets too. The ECO is the
fourth attempt at a routed fix, and the main remedy is to reach routing with
timing met, through the global-route repair.

3 Stages and run times
======================

The stages ran from an empty build folder on 8 threads, with short checks
beside them. Their times (``times.txt``) and results are given in the
following table.

============================ ========== ==============================================
Stage                        Time       Result
============================ ========== ==============================================
Synthesis                    198 s      134,741 cells, 37,531 um2 with the macros
Floorplan, grid, scan swap   153 s      core 270.00 um square, 52.1% at floorplan
Global placement             676 s
Repair, stitching, legalize  295 s      setup -30.6 ps, TNS -865.5 ps at 93 endpoints
Clock tree                   588 s      613 buffers, 57 taps, 491 unit-gate clones
Tree repair                  847 s      setup met, hold -25.94 ps after 14,430 buffers
Global route and repair      (stopped)  no overflow; see section 5
============================ ========== ==============================================

Two faults of the new scan-port buffers were found on the way and fixed
before the tree stage ran on the committed flow. ``global_connect`` passes
over dont-touch cells, so the sixteen port buffers lost their supplies
(``FLOW-ERROR: 32 supply pins unconnected``) until dont-touch was set after
it. The tree repair's chain reordering then stopped on the scan output
buffers (``ODB-0370``), which it now releases while it reconnects them. A
third fault stopped hold repair (``RSZ-3009 insert_buffer failed on
drvr_pin 'scan_in[3]'``) and left 9,553 endpoints unrepaired, so the nets
between the scan ports and their buffers are dont-touch as well.

4 Clock tree
============

The repaired tree's placement is shown below (``make flow-images``' script
on ``4_cts.odb``).

.. image:: placement_gated_small.png

The tree has seven cells from the port to every one of 22,053 clock pins: a
feed buffer beside the pin, the centre buffer, two bar buffers, four and
sixteen H buffers (SLVT, BUFx24 to BUFx12f), the tap drivers and the leaf
stage. At each of the 57 taps with sinks, each of the ten unit gates whose
sinks lie there has a clone, 491 in all, beside one plain buffer for the
ungated sinks. ``make metrics``' clock script on ``4_cts.odb`` (placement
estimates, SS, no derates) gave the figures of the following table.

============================== ============ ============ ========= ======
Figure                         Rebuilt pass This pass    Limit     Result
============================== ============ ============ ========= ======
Skew at clk flops              127.6 ps     82.4 ps      80 ps     miss
Insertion at clk flops         407.7 ps     384.1 ps     350 ps    miss
Insertion at SRAM pins         377.3 ps     384.1 ps     350 ps    miss (estimate)
SRAM pin against its inputs    47.5 ps      32.3 ps      about 20  (reported)
Skew at cfg_clk flops          76.0 ps      100.2 ps     80 ps     miss
Largest legalization move      44.5 um      69.7 um      -         -
============================== ============ ============ ========= ======

The rebuilt pass's column is on its routed database with its SPEF, this
pass's on placement estimates, which read about 40 ps of insertion short of
the routed figure in the rebuilt pass. The stage balancing of the tree
stage read 259.5 to 309.9 ps at the outputs of the third H level, 280.1 to
373.1 ps at the tap drivers and 320.0 to 409.5 ps at the leaf cells, before
the tree repair resized the leaves. With 491 clones in place of 58 on the
frozen RTL's netlist, the third H level drives up to about 36 gate clock
pins each (6.1 fF on ICGx8DC), so its spread of 50 ps sets most of the skew,
and the tap level its insertion. The cfg_clk tree of the stock builder
spread further than before (117.5 to 217.8 ps). The largest move is the leaf
buffer of ``g_pair[0]``'s SRAMs, pushed out of its channel's blockage to the
channel mouth.

The tree repair found 9,553 hold endpoints and reached its buffer cap
(RSZ-0060) at 14,430 buffers, with hold at -25.94 ps and TNS -10.16 ns on
placement estimates. The rebuilt pass closed hold there with 12,755.

5 Global route
==============

Global routing had no overflow (27.63% of tracks, M2 45.94%, M3 42.35%,
M4 29.43%, M5 30.55%). On its parasitics setup read -58.9 ps at 1,068
endpoints (TNS -17.9 ns), where the tree stage had read 0 on placement
estimates: the gated tree's leaf and gate nets lose more to routed wire than
the correlation of the rebuilt pass gave. Setup repair to the 10 ps margin
ended at -24.1 ps (TNS -3.86 ns) after 2,005 moves. Hold repair then found
3,592 endpoints, took TNS from about -10 ns to -82.4 ps in 1,330 iterations,
and kept adding buffers for 700 iterations more (3,957 in all) with the
worst at -7.6 ps on ``u_clip_engine.u_stream.ring_i_index[2]_reg/SI`` and
TNS unchanged. The stage was stopped there. ORFS's helper gives that hold
repair no buffer bound, so the flow's own hook (``flow/grt_repair.tcl``)
took its place, with hold buffers bounded at 2%, and the stage was run
again from the same ``4_cts.odb``. It read setup -51.0 ps (TNS -15.76 ns)
and hold -30.8 ps (TNS -10.40 ns) before repair, and its setup repair ended
at -22.4 ps at 557 endpoints (TNS -3.63 ns) after 2,705 resizes, 74 buffers
and 15 clones. Its hold repair had printed no iteration after 15 minutes
when it was stopped, to free the machine for the checks of this commit, so
this pass has no routed database.

6 Idle power
============

``make idle-power`` was run on the repaired tree (``4_cts.odb``), with wire
loads estimated from placement since no SPEF exists there. The workload run
passed on the gate-level netlist (158,703 cells) in 968 s, and the figures
are given in the following table (``runs/gated_pass_idle_power.txt``).

=============================== ============== ==============
Figure                          Rebuilt pass   Gated pass
=============================== ============== ==============
Idle, standard cells            3.284 mW       1.868 mW
Idle, clock network             2.640 mW       1.37 mW
Idle, sequential                0.486 mW       0.317 mW
Sustained, standard cells       10.752 mW      9.880 mW
Sustained, clock network        3.09 mW        2.45 mW
Idle over sustained             30.54%         18.90% (miss, limit 15%)
=============================== ============== ==============

The rebuilt pass's column is on its routed database with its SPEF, this
pass's on placement loads, so the two differ in parasitics too. The unit
gates took 1.27 mW off the idle clock network, but 1.37 mW still runs there
against the 0.674 mW that the specification allows (section 5.1.5), as
review finding R20 expected: the trunk and H-tree, the 491 clones' clock
pins and the ungated branch. With gates closed, the SRAM macros draw
2.58 mW in idle against 41.46 mW before, which the ratio leaves out. Moving
the unit gates up the tree (one gated subtree for each unit, not a clone at
each tap) and smaller clones are the next steps.

7 What was not run
==================

Detailed routing, the fill and final stages, the GDS, the scan-shift and
reset simulations and the whole sign-off run were not made on this pass.
The figures of the README for routed timing, IR drop, DRC and lvs stay
those of the rebuilt full pass, on the frozen RTL.
