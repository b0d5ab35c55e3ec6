.. ============================================================================
.. first_pass.rst  First pass of the full design through the clock tree and routing
.. ============================================================================

==============================================
Run record: first pass, scan, tree and routing
==============================================

The placed design of commit 7e7e1af (L = 2) was taken on through scan
stitching, the clock tree, SRAM clock buffers, chain reordering, setup and
hold repair at both corners, and global and detailed routing, with
``make gds`` in ``build/flow`` at 8 threads. Figures are at SS (WC) unless
marked FF (BC), with placement estimates up to the tree and the flow's own
clock-tree settings described in the flow notes (Clock tree). Figures that
rest on the SRAM views, which are typical only, are estimates.

Scan stitching
==============

The stitch stage made eight chains of 2,779 or 2,778 flops (22,229 in all;
22,100 on clk, 129 on cfg_clk). In its first form it put the cfg_clk flops at
the head of their chain, behind one lockup latch. After the tree, the path
from ``scan_in[2]`` into the first cfg_clk flop failed setup by 157 ps in the
functional mode, because the port's budget is taken from the core clock's
mean arrival and the flop sits on the configuration clock::

    0* | ... | -157.243 | -3313.4 | -8556.8 | 342 | u_regs.guard\[19\]_reg/SI

The cfg_clk flops now sit after the chain's first clk flop, between two
lockup latches, each on the clock that launches into it, so that the scan
ports only meet clk flops. The paths from the two latches get the crossings'
bound in the functional mode. The floorplan check traces all eight chains on
the placed database::

    ok    8 scan chains of 2779 2779 2779 2779 2779 2778 2778 2778 flops, lockups at clock changes, none ending on a first stage

Clock tree and SRAM clocks
==========================

The first tree hung each SRAM clock pin on the leaf net of the registers that
drive most of its inputs. Hold repair then found 16,442 failing endpoints,
the worst at an SRAM data input (-426 ps at
``u_ring_store.g_pair[0].u_sram_lo.u_macro/wd_in[4]``): one leaf buffer
drove four macros up to 100 um apart, so their clock came late. Each SRAM now
gets a BUFx4 of its own beside its clock pin, fed from the input net of the
nearest leaf buffer of its branch. Most of the other failing endpoints were
scan paths between flops of different leaf nets, so the chains are now put in
leaf order after the tree, which left 3,694 such joins. The results are given
in the following table.

============================================ =============== ===============
Figure (SS, placement estimates)             first tree      SRAM buffers,
                                                             leaf order
============================================ =============== ===============
hold endpoints failing (both corners)        16,442          6,512
worst hold slack                             -426 ps         -188 ps
hold buffers when repair stopped (RSZ-0060)  24,455 (20%)    12,230 (10%)
worst hold slack after repair                not reached     -143 ps
hold TNS after repair                        not reached     -139.5 ns
setup WNS after repair                       -157 ps         -9.2 ps
============================================ =============== ===============

Hold repair stops when its buffers reach the share of instances that the
stage allows, and the stage goes on with what is left. The remaining hold
misses are mostly at SRAM inputs, where the macros need 50 ps of hold against
a tree whose skew is over 200 ps.

The project's clock script (``make metrics``) gave these figures on the
repaired tree (``4_cts.odb``)::

    FIGURE skew_clk                    212.5 ps  FAIL  limit 80 ps  22100 flops, 561.2 to 773.8 ps, SS, placement estimate
    FIGURE insertion_flop_clk          773.8 ps  FAIL  limit 350 ps  u_order.u_queue.mem[2][28]_reg/CLK, SS, placement estimate
    FIGURE skew_cfg_clk                 15.0 ps  ok    limit 80 ps  129 flops, 162.1 to 177.2 ps, SS, placement estimate
    FIGURE insertion_flop_cfg_clk      177.2 ps  ok    limit 350 ps  u_regs.u_bridge.transfer_plane_en[0]_reg/CLK, SS, placement estimate
    FIGURE insertion_sram              806.9 ps  FAIL  limit 350 ps  estimate, 23 pins, u_clip_store.g_attr[4].u_sram.u_macro/clk, SS, placement estimate
    FIGURE hold_area                    4.84 %   ok    limit 10 %  12230 hold buffers (0 delay cells), 891.6 um2
    FIGURE slvt_cells                   1.08 %   ok    limit 35 %  1367 of 126796 cells
    FIGURE utilization                 58.38 %   ok    limit 75 %  cells, taps and macros over the core, fill excluded

The clock path of the latest flop shows the cause. From the port it passes
the 84 ps of the SDC's BUFx2 driver on the port's 26 fF, the root and three
levels of the tree, then fifteen delay buffers (about 350 ps) that the tree
builder added to balance the ungated flops against the deepest gated ones,
then a leaf buffer, a clock gate and its own small tree::

       2   25.8  167.5   83.6 1259.6 ^ clk (in)
       2    8.3   25.9   52.1 1311.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...
       1    1.8   11.2   25.5 1433.5 ^ delaybuf_147_clk/Y (BUFx12_ASAP7_75t_L)
     ...
       3    5.0   14.7   30.7 1767.7 ^ delaybuf_141_clk/Y (BUFx12_ASAP7_75t_L)
       4    5.7   17.4   27.8 1795.5 ^ clkbuf_leaf_41_clk/Y (BUFx8_ASAP7_75t_L)

The deepest gated flops sat in the clip engine and the interpolator, where
synthesis had put the registers' own inferred gates under the branch gates,
so that a second tree hung under each branch. Flops with two gates in their
path had 14 to 17 buffers, those with none 23. The specification gates those
two units only by their branch gates. The next pass therefore keeps load
enables (muxes) on the flops of the clip engine and the interpolator, and
moves the tree's first buffer beside the clock pin.

Routing layers
==============

The first global route of this pass reported ``Max routing layer: Pad``: the
project's floorplan stage had not set the routing layers, which ORFS sets in
its own floorplan step, so the database allowed signals on M8, M9 and the pad
layer, and the placer's routability model had seen those layers too. That run
was stopped. For this pass the layers were set before global routing (M2 to
M7, clocks M4 to M7, a quarter of each layer's tracks kept free). The
floorplan stage now sets them as well, and the floorplan check reads them
from the database; it fails on this pass's placed database::

    FAIL  the database lets signals route up to routing level 10, not M7

Global routing then ended without overflow after six extra iterations::

    M2             1266795        393103           31.03%             0 /  0 /  0
    M3             1710051        661865           38.70%             0 /  0 /  0
    M4             1313259        313581           23.88%             0 /  0 /  0
    M5             1484595        386099           26.01%             0 /  0 /  0
    M6             1147555        176370           15.37%             0 /  0 /  0
    M7             1232271        133828           10.86%             0 /  0 /  0
    Total          8154526       2064846           25.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1416328 um

Pin access took 18 minutes and global routing with its extra iterations 6,
25 minutes for the stage.

Detailed routing
================

Detailed routing started at 14:55 with 8 threads and was killed by the
system at 30% of its first iteration, 42 minutes into the stage, when the
machine ran out of memory. The router alone had reached 31 GB (10,257
violations open at that point), and a CI run, the second tree's repair and
two simulations were running beside it::

        Completing 30% with 10257 violations.
        elapsed time = 00:16:32, memory = 30013.25 (MB).
    Command terminated by signal 9
    Elapsed time: 42:04.07[h:]min:sec. CPU time: user 17755.69 sys 333.96 (716%). Peak memory: 31213768KB.

The first pass therefore has no routed database, GDS or sign-off run.
Detailed routing of this design needs the machine to itself: about 35 to
40 GB of the 47 GB.

Second tree
===========

The same flow at commit 58afc3c keeps load enables (muxes) on the clip-engine
and interpolator flops, so that only the two branch gates sit in their clock
paths, and moves the tree's first buffer beside the clock pin. It also sets
the routing layers in the floorplan, so its placement saw M2 to M7 only.
Synthesis gave 134,812 cells (105,649 in the first pass), and the core grew to
270.00 um square at 52%. It was taken to the repaired tree in
``build/flow_v2``. The results are given in the following table.

===================================== ================= =================
Figure (SS, placement estimates)      first pass        second tree
===================================== ================= =================
clock gates                           591               369
setup WNS after placement             -26.9 ps          -11.1 ps
setup WNS after the tree's repair     -9.2 ps           0.0 ps
hold endpoints failing before repair  6,512             5,141
hold buffers (share of cell area)     12,230 (4.8%)     14,961 (5.3%)
worst hold slack after repair         -143 ps           -97 ps
hold TNS after repair                 -139.5 ns         -12.1 ns
skew at clk flops                     212.5 ps          176.5 ps
insertion at clk flops                773.8 ps          672.5 ps
insertion at SRAM clock pins          806.9 ps          679.5 ps
===================================== ================= =================

Both trees miss the skew target (80 ps) and the insertion target (350 ps) by
a wide margin. In the second tree the clip engine's branch gate
(``u_clip_cg.u_icg``) is still reached at about 220 ps, at a leaf of the top
tree, and the tree builder again pads the ungated flops with delay buffers to
the depth of the gated branches. Meeting the targets needs the structure of
the specification: the two branch gates driven from the trunk near the root,
and the branches balanced by hand, not by the builder's delay chains. This is
open.

Not run in this pass: detailed routing to the end, fill, extraction, the GDS,
``make signoff``, the hand-off views, and the gate-level checks on a routed
netlist.

The placement of the second tree pass, with its stitched chains, is shown in
``placement_second_tree.png`` (drawn by ``scripts/flow_images.tcl`` from
``3_place.odb``). The logic fills the band between the macro rows and the
mouths of the channels; the polygon-buffer column and the clip position macro
stand in the band.

Gate-level scripts
==================

First versions of the scan shift simulation (``scripts/scan_shift_sim.sh``),
the four-state reset check (``scripts/reset_xcheck.sh``) and the idle-power
script (``scripts/idle_power.sh``) were written, with their netlist writer
(``scripts/gate_netlist.sh``) and test modules. On the first pass's repaired
tree (``4_cts.odb``), the scan shift simulation shifted chains 1 to 7 back
intact, with the expected length and inversion, and failed chain 0::

    scan_netlist: chain 0: net scan_out[0] has 2 drivers
    0         2779        0  inverted       256         117  FAIL

That is the fault that the sign-off structure check reported on the same
database: synthesis had left the eight scan outputs on a tie net named
``scan_out[0]``, which the netlist writer merged with the port. Stitching now
renames that net. The same script failed, as it must, when told to expect the
wrong polarity or one flop more on a chain. Chain 0 has not yet been rerun on a database stitched with that fix.

The four-state reset check (Icarus, every flop starting unknown, 400
cycles) checks ``vtx_ready``, ``prim_ready``, ``tri_valid``,
``rd_data_valid``, ``reg_ack`` and one STATUS read. It passes on
``1_synth.v`` and ``4_cts.odb`` when both resets are released together. It
fails on both when each reset is held for seven cycles of its own clock, so
that ``rst_n`` is released first: the core leaves reset before the
configuration side's reset has taken effect, samples ``copy_ack`` through a
synchronizer without reset, and its copy request stays unknown
(``vtx_ready`` unknown in 410 of 416 samples, STATUS ``0000000X``). In
silicon the same order could load a wrong GUARD or PLANE_EN. This is a design
miss: the specification needs a release-order rule, or the bridge a reset on
that path. The check fails, as it must, when it samples before release or
when one flop's input is forced unknown through reset.

The idle-power script ran the whole workload on the gate-level netlist of
``4_cts.odb`` (same figures as the RTL bench, every pin annotated) and read
power at the typical corner with placement wire estimates. These figures are
estimates::

    FIGURE idle_power_mw        3.756
    FIGURE sustained_power_mw   12.215
    FIGURE idle_power_ratio_pct 30.75   FAIL  limit 15%

The clock tree is 3.13 mW of the idle figure, so the miss comes from the tree
and the flops on ungated clocks. None of the three scripts has run on a
routed netlist.
