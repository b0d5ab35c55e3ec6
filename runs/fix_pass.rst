.. ============================================================================
.. fix_pass.rst  Layout of the RTL after the power-up, slot and rate fixes
.. ============================================================================

====================
Run record: fix pass
====================

The fix pass lays out the RTL of 4dce067 from synthesis with the flow of
the clean run (``runs/clean_rebuild.rst``), whose stage scripts and
settings are unchanged. Its RTL differs from the clean run's in three
places, each with failing bench runs as its reason: the clip stream's
plane select and the clocked checks after a random power-up, ``SLOT_WAIT``
(both bc84573, ``runs/bench_power_up_slot_wait_rate.rst``), and the clip
engines by lane count (4dce067, ``runs/clip_rate.rst``). At L = 2 the last
change is sequentially equivalent to bc84573 (``scripts/equiv_l2.sh``), but
it synthesizes to 198 more cells, so the block is laid out again rather
than signed off on an older layout. The functional SDC changed only in a
comment.

The run is ``make gds`` on a build folder that started empty, at the flow's
fixed thread counts (8, and 12 for detailed routing). It ran in one session
as far as global routing, and the later stages resume from the saved
databases on the content stamps.

1. An earlier start
===================

The same run was first started on the RTL of bc84573, before the clip
engines by lane count were ready. It reached detailed routing and was
stopped there, since a layout of that RTL would not be the one that
``make signoff`` builds from the final RTL. Its figures are given beside
the fix pass's below, as a second sample of the same flow on nearly the
same netlist.

2. Figures by stage
===================

Setup is at SS on placement estimates up to the clock tree and on global
routes after it, before and after each stage's repair. The stages are
given in the following table.

============================== ============== =================== ==================
Stage                          Figure         Fix pass (4dce067)  Earlier start
                                                                  (bc84573)
============================== ============== =================== ==================
synthesis                      cells          134,668             134,470
placement, after repair        setup WNS      -21.1 ps            -11.8 ps
clock tree, after repair       setup WNS      -1.1 ps             0.0 ps
clock tree, after repair       hold WNS       +5.9 ps             +6.9 ps
global route, before repair    setup WNS      -50.5 ps            -42.2 ps
global route, after repair     setup WNS      -30.2 ps            -8.5 ps
global route, after rerouting  setup WNS      -40.0 ps            -14.2 ps
global route, after rerouting  hold WNS       -0.4 ps             -2.1 ps
global route                   overflow       0 (28.22% used)     0 (28.70% used)
stage times                    through global 8,241 s             7,788 s
                               route
============================== ============== =================== ==================

The worst setup endpoint after the global-route repair is in the intake
FMA (``u_intake.u_fma.s2_sum``), as it was at the tree stage. The fix pass
ends global routing further from closure than the earlier start and than
the clean run (-4.5 ps), although its netlist differs only in the clip
engine's top-level wiring. In the clean, closure and core-gate runs the
extracted wires read about 30 ps more setup slack than the global routes,
which would leave about -10 ps here for the routed ECO. The paths after
global routing have not been read yet, and detailed routing should start
only once they have, with whatever fix they call for.

3. Not yet run
==============

Detailed routing, the routed ECO, the final stage, the hand-off views,
``make signoff`` with the project's own checks, and the routed rtl check
of the narrowed constant-register entry (``runs/rtl_retimed.rst``) are
still to run. Until then every layout figure of the README is the clean
run's, of the earlier RTL.
