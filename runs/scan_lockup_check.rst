.. ============================================================================
.. scan_lockup_check.rst  First stage ahead of a lockup, check and fault
.. ============================================================================

=============================================
Synchronizer first stage ahead of a lockup
=============================================

The chain that takes the 129 ``cfg_clk`` flops passes two ``DLLx1`` lockup
latches. A synchronizer first stage right before either latch feeds the
latch's D as a second register, which sign-off's crossings check fails, and
the tree stage's scan reordering stops on it. The second core-gate attempt
(branch ``core-gate-attempt``, 8c19a11) met the case at the lead flop ahead of
``scan_lockup_2_clk``. Main's chains did not, but the stitching had no guard
and the floorplan check did not look for it.

1. Change
=========

``flow/scan_stitch.tcl`` now leads the chain with the first flop of its walk
that is no first stage, as on the branch. Where the walk's own first flop is
no first stage, as on main's netlist, the order is exactly the one of
before. The end of the ``cfg_clk`` segment, ahead of the second lockup, has
no such guard. A version that also moved the segment's last flop that is no
first stage to its end was run (section 3) and then taken back, so that the
stitching stays byte for byte the branch's, whose routed build can then be
reused without redoing the stages from the stitching on.

``scripts/check_floorplan.tcl`` fails any chain in which a synchronizer first
stage (``sync_meta`` or ``stage_meta``) is the last flop before a lockup
latch. ``make check-floorplan-fault`` plants the case on a copy of the
placed database (``scripts/flow_scan_fault.tcl``): the clk lockup latch takes
the output of a clk first stage on another chain, whose old successor takes
the latch's old input, so that both chains stay whole.

2. Runs
=======

Both runs read the clean-checkout run's placed database (``3_place.odb`` of
96f7c8f, runs/clean_rebuild.rst) with the check of this change. The check
passes on it, in 3 min 53 s::

    ok    all 22154 flops are scan flops
    ok    8 scan chains of 2770 2770 2769 2769 2769 2769 2769 2769 flops, lockups at clock changes, no first stage at a chain end or ahead of a lockup
    check_floorplan: pass for .../3_place.odb

On the planted copy it fails at the lockup, as it must::

    flow_scan_fault: u_rst_sync.stage_meta_reg now drives scan_lockup_2_clk (chains of scan_out[2] and scan_out[4])
    FAIL  scan_in[4]: a synchronizer's first stage, u_rst_sync.stage_meta_reg, drives the lockup latch scan_lockup_2_clk
    flow: check-floorplan failed on the first stage ahead of a lockup, as it must

A first try of the fault picked a first stage on the latch's own chain, and
the swap then closed part of that chain into a loop (``the chains hold
20707 elements, not all 22154 scan flops``), so the target, which looks for
the lockup's own message, failed. The script now takes a first stage on
another chain.

3. Main's chains
================

The stitching ran on the clean-checkout run's ``3_4_place_resized.odb``
(ORFS ``run`` target with ``flow/scan_stitch.tcl``, in a scratch work folder,
3 min 39 s), in the committed form and in the form with the segment-end
guard. For every scan flop, lockup latch and scan port buffer, the cell that
drives its scan input was listed from that run's ``3_5_scan_stitched.odb``
and from each new one. The lists of 22,172 entries are identical, so main's
chains and everything after the stitching stay as they were.
