.. ============================================================================
.. gated_routed.rst  Gated RTL routed to GDS and signed off
.. ============================================================================

==========================================
Run record: the gated pass routed to GDS
==========================================

This record continues the gated pass (``runs/gated_pass.rst``), whose RTL,
synthesis, floorplan and placement it keeps (commit 7d38568 through
``3_place.odb``). From the clock tree on, the stages ran again with the
fixes below, on 8 threads (detailed routing on 12), and the design was taken
to the GDS and through the sign-off run. Setup is at SS (WC) and hold at FF
(BC). Figures that rest on the SRAM views, which are typical only, are
estimates.

1 What changed, and why
=======================

The changes are given in the following table, each with the report that
called for it.

================================ ============================================ ==============================================
Change                           Cause                                        Fix
================================ ============================================ ==============================================
Scan chains traced in the        the chain file held only its header after a  the tree repair traces the eight chains from
database                         stopped run, so the gated pass's tree        the scan inputs and fails unless it finds all
                                 repair reordered no chain and its hold       eight
                                 repair met the buffer bound (14,430, hold
                                 -25.7 ps)
Hold-buffer bound                14,430 buffers took 5.3% of the cell area    14% of the instances
A third-level buffer per tap     the third H level spread by 50 ps under the  each tap has its own third-level buffer at the
                                 clones of four taps                          level's point
Configuration gates sized first  cfg_clk skew 100.1 ps: the builder balanced  the two gates are sized before the builder
                                 against the gates' synthesized ICGx1         runs
Tree repair setup margin         setup +10 ps on placement estimates read     40 ps
                                 -61.4 ps at global route
Global-route legalization reach  DPL-0036 on two long-wire buffers in a       the tree stage's reach (1000 sites, 300 rows)
                                 channel after the repair
================================ ============================================ ==============================================

The first global route of this run, with the first two changes alone, ended
its repair at setup +10.0 ps (from -61.4 ps, 2,280 resizes, 224 buffers)
and hold +10.0 ps (575 buffers), and then stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire40066
    [INFO DPL-0035]  wire40057
    [ERROR DPL-0036] Detailed placement failed.

The tree changes were tried from the same placement beside it, and the
stage ran again with all of them.

2 Clock tree
============

``make metrics``' clock script on ``4_cts.odb`` (placement estimates, SS,
no derates) gave the figures of the following table.

============================== ============ ============ ============ =========
Figure                         Gated pass   Chains fixed This run     Limit
============================== ============ ============ ============ =========
Skew at clk flops              82.4 ps      83.2 ps      76.9 ps      80 ps
Insertion at clk flops         384.1 ps     384.9 ps     375.9 ps     350 ps
Insertion at SRAM pins         384.1 ps     384.1 ps     381.7 ps     350 ps
Skew at cfg_clk flops          100.2 ps     100.1 ps     30.6 ps      80 ps
SRAM pin against its inputs    32.3 ps      32.2 ps      37.9 ps      about 20
Hold buffers                   14,430       12,721       12,498       -
Hold after the tree repair     -25.7 ps     +10.0 ps     +10.0 ps     -
============================== ============ ============ ============ =========

"Chains fixed" is the first run of this record, with the old tree. The
stage balancing read 253.9 to 298.2 ps at the 57 third-level buffers,
279.6 to 349.9 ps at the tap drivers and 315.8 to 405.0 ps at the leaf
cells, against 259.5 to 309.9, 289.5 to 373.1 and 320.0 to 409.5 ps with
one buffer over four taps. The tap level's load still sets the insertion
delay.

The configuration clock was tried alone on ``3_place.odb`` with the stock
builder. With the gates at ICGx1 it added five delay buffers and its flops
arrived at 213.8 to 277.0 ps. With the delay buffers removed they arrived at
127.2 to 281.1 ps, and with the gates sized first the builder added none
and they arrived at 127.2 to 162.3 ps.

3 Global route
==============

Global routing had no overflow (27.99% of tracks, M2 45.15%, M3 42.90%).
The timing at its stages is given in the following table.

=============================================== ============ ============ ===========
Point                                           Setup WNS    Setup TNS    Hold WNS
=============================================== ============ ============ ===========
Tree repair, placement estimates (old tree)     +10.1 ps     0            +10.0 ps
Global-route estimates, before repair           -61.4 ps     -12.50 ns    -11.7 ps
Tree repair, placement estimates (this run)     +22.8 ps     0            +10.0 ps
Global-route estimates, before repair           -37.2 ps     -2.08 ns     -10.6 ps
After the repair (1,174 resizes, 125 buffers,   +9.9 ps      0            +10.0 ps
506 hold buffers)
After incremental routing                       -3.8 ps      -3.8 ps      +2.7 ps
=============================================== ============ ============ ===========

The worst path before repair on the old tree was the interpolator FMA's
``s1_product`` to ``s2_sum``, 1,163 ps of data through 28 cells, launched
through a tap clone at 385.9 ps and captured at 335.2 ps.

4 Detailed routing
==================

Detailed routing on 12 threads took 2,887 s (48 minutes) with a peak of
44.2 GB. The first iteration left 32,693 violations, and the sixth, on the
stubborn tiles, left none. On the routed wires, extracted in a session of
their own, the ECO stage read::

    eco: routed: worst slack max 25.4; tns max 0.0; worst slack min -14.2; tns min -53.6; 0 setup and 12 hold endpoints below 0

Extraction thus gave setup back: -3.8 ps on global-route estimates, +25.4 ps
extracted. The hold misses are at FF with ``scan_en`` free, the worst at
``u_ring_store.g_pos[1].u_sram.u_macro/wd_in[32]``.

5 Routed ECO
============

The ECO ran by default (``FLOW_ECO=1``) on ``5_2_route.odb``. Its hold
repair found 574 endpoints under the 10 ps margin and closed them with 58
buffers. Legalization, with every unchanged cell locked and two clear sites
beside each new cell, moved 566 cells by at most 20.6 um. The wires of
12,541 nets were destroyed, 12,560 of them counted beside changed cells, and
detailed routing went from 15,130 violations after its first iteration to
none after its fifth, with no DRT-1231 stop. The stage took 2,650 s. The
report after it reads::

    eco: after the ECO: worst slack max 25.9; tns max 0.0; worst slack min 5.7; tns min 0.0; 0 setup and 0 hold endpoints below 0

This is the fifth attempt at a routed fix and the first to end clean. It
reached routing with setup met and twelve hold misses, where the earlier
attempts started from a database that missed setup by 22 ps.

6 Routed clock figures
======================

``make metrics`` was run on the routed database before the ECO (its
``6_final.odb`` with its SPEF, SS, no derates), since the ECO adds hold
buffers on data pins alone. The figures are given in the following table.

============================== ============ ============ =========== ======
Figure                         Rebuilt pass This run     Limit       Result
============================== ============ ============ =========== ======
Skew at clk flops              127.6 ps     90.5 ps      80 ps       miss
Insertion at clk flops         407.7 ps     348.0 ps     350 ps      met
Insertion at SRAM pins         377.3 ps     358.8 ps     350 ps      miss (estimate)
Skew at cfg_clk flops          76.0 ps      33.6 ps      80 ps       met
SRAM pin against its inputs    47.5 ps      44.6 ps      about 20    (reported)
Hold buffers, area             4.69%        4.76%        10%         met
SLVT cells                     0.27%        3.51%        35%         met
Utilization                    -            56.75%       75%         met
============================== ============ ============ =========== ======

The flops arrive at 257.5 to 348.0 ps. The earliest is a write-data register
of ``g_pair[0]``'s high macro, and the latest are the ring position macros'
write-data registers. Routed, the tree came 28 ps faster at its latest sink
than the placement estimate gave, but 13.6 ps wider. The SRAM pins of the
clip store's attribute macros arrive up to 44.6 ps before the mean of their
input registers, and those of the ring position macros up to 30.1 ps after.

7 Gate-level checks and idle power
==================================

On the routed database before the ECO, ``make scan-sim`` passed all eight
chains (3,026 shift cycles a chain at 100 MHz, 27 s) and ``make
reset-xcheck`` passed with both resets released at their minimum together.
``make idle-power`` gave the figures of the following table (typical
corner, SPEF, SRAM macros excluded, estimate).

=============================== ============== ============== ==============
Figure                          Rebuilt pass   Gated, 4_cts   This run
=============================== ============== ============== ==============
Idle, standard cells            3.284 mW       1.868 mW       1.897 mW
Idle, clock network             2.640 mW       1.37 mW        1.36 mW
Sustained, standard cells       10.752 mW      9.880 mW       9.869 mW
Idle over sustained             30.54%         18.90%         19.22% (miss)
=============================== ============== ============== ==============

The idle clock network is twice the 0.674 mW that the specification allows
(section 5.1.5): the H-tree, the clones' clock pins and the ungated branch
keep running. Moving the unit gates up the tree is the step that remains.

8 Sign-off
==========

After ``make views`` and ``make views-update``, the whole sign-off ran on
the GDS of the ECO (``signoff run signoff/zermatt_clp.toml -j 12 --record
--out build/signoff/full``, flow of 92152e8) and ended::

    SIGNOFF FAIL zermatt_clp (not signed off): 26 passed; failed: crossings, slack; open: clocks, electrical; not applicable: frozen, antenna, levels, record

slack failed only on its stale pending row ("nothing fails under the
pending row zermatt_clp:slack: remove the row"): setup and hold pass in both
modes at every corner, and the row is removed. The other misses are given
in the following table.

=========== ======================================================== ==============================================
Check       Line                                                     Cause
=========== ======================================================== ==============================================
crossings   ``u_cfg_rst_sync.stage_meta_reg`` feeds                  the leaf ordering of the chains keeps a
            ``scan_lockup_2_cfg_clk`` and its second stage           synchronizer's first stage off a chain's end,
                                                                     but not off the flop before a lockup latch
clocks      slew 89.66 ps at TT at 28 of 22,156 pins, the worst at   a configuration-clock gate driving its flops
            ``u_regs.u_bridge.transfer_plane_en[1]_reg/CLK``         directly
electrical  slew 0.3277 ns at 2 pins over 0.32 ns (SS),              not repaired; 305 pins on the rebuilt pass
            ``u_clip_store.attr_buffer_data[3][49]_reg/D``
=========== ======================================================== ==============================================

lvs, drc, equiv, rtl, gatesim, ir, power, routing, the four faults and the
rebuilt views pass. ``make check-views`` passed at SS and FF on the new
views. The layout of the routed database is shown below (``make
flow-images-routed``, ``6_final.odb``), with the global router's usage in
``congestion_gated.png``.

.. image:: routed_gated_small.png

9 What was not run
==================

The metrics, scan-shift, reset and idle-power runs read the routed
database before the ECO, not after it. The three misses of section 8 were
found by the sign-off run at the end of the session and have not been
fixed or run again. The release was not run, since the design is not
signed off.
