.. ============================================================================
.. views_check.rst  Hand-off views of the rebuilt full pass and their check
.. ============================================================================

==========================================
View check of the rebuilt full pass
==========================================

The run is ``make views``, ``make check-views`` and ``make check-views-fault``
on the routed database of the rebuilt full pass (``6_final.odb`` and its
SPEF, RTL of ede55d7, flow of 828ab77), with the view scripts of 7818c4b. The
views took about 6 minutes at 4 threads and the check about 5. The database
was used as it stands, and no stage of the flow was run again.

1. Cause and fix
================

The first timing models did not match the block. Their clock-to-output arcs
were 27.6 ps (SS) and 12.3 ps (FF) above the routed database's, while setup
and hold matched. Runs of the database with and without the constraints'
10 fF port load showed the difference to be that load: write_timing_model
keeps it in the clock-to-output arcs although it sets port loads aside, and
the arcs then add the table's own load on top. The models are now written
from the functional constraints without ``set_driving_cell`` and without
``set_load``. The driving cell had been left out already, since it would add
the clock port's buffer (about 25 ps) to every arc.

The check first compared the resets' setup arcs with register checks that
the block does not have. ``rst_n`` and ``cfg_rst_n`` reach only
synchronizers under max-delay exceptions, so they are now listed as not
compared.

The comparison before and after the fix is given in the following table.

========================= ================== ================
Figure                    Before             After
========================= ================== ================
prim_ready at SS, model   578.50 ps          550.90 ps
prim_ready at SS, block   550.90 ps          550.90 ps
Figures off by over 1%    328 at each corner 0
Worst difference          27.6 ps            0.001 ps
========================= ================== ================

2. Results
==========

Every check of the committed LEF and the SS and FF models passed::

    ok    LEF size 274.320 x 274.320 um equals the die
    ok    689 signal pins checked against the database and the pin plan
    ok    supply pin VDD, power, 25 shapes on M9
    ok    supply pin VSS, ground, 25 shapes on M9
    ok    obstructions on M1 to M9
    ok    every signal pin of the LEF is in the Liberty model with its direction
    ok    1040 setup, hold and clock-to-output figures within 1% or 0.5 ps of the block, worst difference -0.001 ps
    ok    every budgeted port within its budget at SS
    ok    clk insertion 255.2 to 392.8 ps in the model; registers of the block 260.2 to 381.4 ps, mean 314.7 ps (22103)
    ok    cfg_clk insertion 92.5 to 174.3 ps in the model; registers of the block 95.4 to 199.6 ps, mean 133.2 ps (130)
    check_views: PASS at SS for views/zermatt_clp.lef and views/zermatt_clp_SS.lib
    ok    1040 setup, hold and clock-to-output figures within 1% or 0.5 ps of the block, worst difference 0.001 ps
    ok    every budgeted port within its budget at FF
    ok    clk insertion 162.4 to 260.3 ps in the model; registers of the block 165.5 to 252.4 ps, mean 205.4 ps (22103)
    ok    cfg_clk insertion 56.4 to 106.5 ps in the model; registers of the block 57.8 to 108.4 ps, mean 81.8 ps (130)
    check_views: PASS at FF for views/zermatt_clp.lef and views/zermatt_clp_FF.lib

The tightest budgeted ports at SS, with the model's figure referred to the
mean register arrival, are given in the following table.

========= ================ ========= ========= =========
Figure    Port             Value     Limit     Slack
========= ================ ========= ========= =========
setup     ``vtx_valid``    431.2 ps  671.0 ps  239.8 ps
setup     ``tri_ready``    318.9 ps  611.0 ps  292.1 ps
output    ``tri_ref1[4]``  336.1 ps  611.0 ps  274.9 ps
output    ``vtx_ready``    346.4 ps  671.0 ps  324.6 ps
hold      ``rd_beat[0]``   -49.0 ps  0.0 ps    49.0 ps
hold (FF) ``rd_beat[0]``   -26.2 ps  0.0 ps    26.2 ps
========= ================ ========= ========= =========

The check must fail on bad views, and it did on each of the three planted in
``check-views-fault``::

    FAIL  pin rd_data[0] is on the west edge on M6, planned east on M4 or M6
    check-views-fault: the check fails on the pin_on_west_edge fault, as it must
    FAIL  LEF size 275.400 x 274.320 um, the die is 274.320 x 274.320 um
    check-views-fault: the check fails on the lef_size fault, as it must
    FAIL  setup at rd_valid is -133.28 ps in the model and -138.28 ps in the block
    check-views-fault: the check fails on the setup_margin fault, as it must

The sign-off rebuilt check (``signoff run --only rebuilt,faults``) found the
committed LEF equal to the built one and no Liberty entry of the three models
outside 1% or 0.5 ps.

3. Not checked
==============

The models carry no minimum clock-to-output, so output hold is not modelled.
The budget check leaves out derates, which the parent applies. The ``cfg_clk``
model states a latest insertion of 174.3 ps at SS while the latest register
of the block is at 199.6 ps, which the check reports without judging. The
netlists, SPEF, GDS and SDC views are written and checked for presence only.

4. Fault entries
================

The three fault entries of the sign-off configuration were run with
``signoff run signoff/zermatt_clp.toml --only rebuilt,faults -j 1`` on the
same build (613 s). Each was planted in a copy of the project and failed the
project's own check, which passed on a clean copy::

    PASS  faults       3 of 3 items passed, 613 s
            pass pin_on_wrong_edge: the command exited with 2 and printed 'pin rd_data[0] is on the west edge, planned east'
            pass scan_flops_swapped: the command exited with 2 and printed 'order differs from the chain list'
            pass reg_ack_without_reset: the command exited with 2 and printed 'reg_ack is x'

Two of the faults first went uncaught. The scan shift simulation passed two
flops of chain 1 that had traded places, since the chain kept its length and
polarity. The simulation now compares each chain's order in the netlist with
the stitcher's chain list, and all eight chains of the routed database still
pass. The four-state reset check passed the ready flops of the skid buffers
(``vtx_ready``, ``prim_ready``) without their reset, because their next state
comes from reset logic and settles during the reset. The entry now takes the
reset from ``reg_ack`` and the register port's state, which then stay
unknown after the reset. The fault for a branch clock gate that opens a cycle
late stands commented in the configuration until the gating RTL is in.

3. Views of the gated routed pass
=================================

``make views``, ``make views-update`` and ``make check-views`` were run on
the gated routed pass's database after its ECO (flow of 92152e8), and the
check passed at SS and FF on the committed views::

    check_views: PASS at SS for /work/main/views/zermatt_clp.lef and /work/main/views/zermatt_clp_SS.lib
    check_views: PASS at FF for /work/main/views/zermatt_clp.lef and /work/main/views/zermatt_clp_FF.lib

``make check-views-fault`` was not run again on these views.

4. Views of the clean-checkout run
==================================

``make check-views`` and ``make check-views-fault`` were run on the views of
the clean-checkout run (``clean_rebuild.rst``, section 5, commit 96f7c8f),
from its routed database after the ECO. The check passed at SS and FF::

    ok    1040 setup, hold and clock-to-output figures within 1% or 0.5 ps of the block, worst difference 0.001 ps
    ok    clk insertion 234.0 to 345.1 ps in the model; registers of the block 239.0 to 319.1 ps, mean 287.6 ps (22030)
    check_views: PASS at SS for /var/cache/zsign/views/zermatt_clp.lef and /var/cache/zsign/views/zermatt_clp_SS.lib
    check_views: PASS at FF for /var/cache/zsign/views/zermatt_clp.lef and /var/cache/zsign/views/zermatt_clp_FF.lib

The fault run then failed on its own third fault: the check passed the
planted ``setup_margin`` model. The planter added 5 ps to the rise value of
``rd_valid``'s setup arc alone, from 57.85 to 62.85 ps, while the check
compares the larger of rise and fall, which on these models is the fall
value of 65.58 ps, so the figure under test did not change. On the earlier
models the rise value was the larger. The planter now adds 5 ps to both
values (``scripts/views_fault.py``), and all three faults fail as they
must::

    FAIL  pin rd_data[0] is on the west edge on M6, planned east on M4 or M6
    FAIL  LEF size 275.400 x 274.320 um, the die is 274.320 x 274.320 um
    FAIL  setup at rd_valid is 70.58 ps in the model and 65.58 ps in the block
