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
engine's top-level wiring.

The two worst paths of the stage's report before its repair (the global
route log, read in full for these two) are both inside one FMA, from one
pipeline register to the next:

- ``u_intake.u_fma.s1_product[90]`` to ``s2_sum[74]``, -50.1 ps: 1,128 ps
  of logic (the adder's carry chain, 40 cells, no long wire), and the
  capture flop clocked 66 ps before the launch flop on the global routes.
  The two hang on different third-level taps and unit-gate clones
  (``u_icg_tap_2_3_0`` and ``_clone_8`` against ``u_icg_tap_1_3_0`` and
  ``_clone_2``), and the launch side's gate clone alone takes 66.8 ps
  against 50.3 ps.
- ``u_interp.u_weight.u_fma.s2_sum[75]`` to ``s3_mant[22]``, -50.5 ps:
  1,145 ps of logic, with both flops behind the same unit gate and two
  leaf buffers of 62.4 and 43.9 ps.

Neither is a wire or placement fault that a new placement would mend: the
logic of both stages fills the cycle less the 35 ps of uncertainty, and
the spread of the unit-gate clones and leaf buffers, which the routed ECO
resizes, decides the sign. In the clean, closure and core-gate runs the
extracted wires read about 30 ps more setup slack than the global routes.
Detailed routing was therefore started on this database, and the last
misses are left to the routed ECO.

3. Detailed routing
===================

Detailed routing ran in the next session from the saved global-route
database (the content stamps of every earlier stage matched), on 12
threads. The router's passes left 32,332, 2,860, 1,424, 21, 3 and 3
violations, and its stubborn-tiles pass 0. The router took 6,674 s of the
stage's 6,775 s, with a peak of 46,820 MB (47,944,256 KB for the whole
process, against the machine's 47 GB, with nothing else running). Antenna
checks after it found no net or pin violation.

4. Routed ECO
=============

On the extracted routed wires, before the ECO, the repair stage reads::

    eco: routed: worst slack max -3.4; tns max -3.4; worst slack min -13.7; tns min -181.1; 1 setup and 29 hold endpoints below 0

so the extracted wires gained 36.6 ps of setup over the global routes
(-40.0 ps), as in the earlier runs. The one setup miss is the intake FMA's
``s2_sum[74]`` of section 2; two pin swaps took it to +1.9 ps. Hold repair
at FF with its 10 ps margin took the worst hold endpoint from -13.7 ps
(an SRAM write-data pin of ``u_clip_engine.u_poly_xy``) to +10.0 ps. The
slew check read 0.0506 of the limit, outside the 5% that starts slew
repair. 615 cells were new, resized or moved, and the wires of 14,597 nets
were destroyed for the ECO's routing.

The ECO's routing runs on 8 threads in a session of its own. Its first run
left 17,762 violations after its first pass (39.6 min, 44.1 GB) and 904
after its second (44.7 min, 44.4 GB), and stopped two minutes into its
third on ``DRT-1231``, a pin without an access point
(``u_outcode_table.table_q[59][4]_reg/SE``), on a net that the ECO had not
touched. The stage script then destroys the wires of every net on a cell
within 2 um of that pin and starts the router again, as it is written to
do up to three times. The second run took 17 min for pin access and left
18,739, 1,818, 1,309, 907 and 904 violations after its first five passes
(45.3, 58.2, 7.7, 2.9 and 0.5 min). Every later pass, up to the 64th, took
no time and left the same 904: 361 recheck markers, 238 end-of-line
keep-outs, 111 metal spacings, 102 shorts, 51 cut spacings and 41
end-of-line spacings, spread over the core (``5_eco_drc.rpt``). The first
run's second pass had also ended at 904, so whether the router of the
second run still held the first run's markers was not found out. The stage
script checks only that no net is left open, so it went on: on the
extracted wires after the ECO it reads::

    eco: after the ECO: worst slack max 0.3; tns max 0.0; worst slack min 4.0; tns min 0.0; 0 setup and 0 hold endpoints below 0
    max slew after the ECO: worst slack 0.0568 of the limit

and it filled the core (211,740 filler cells) and wrote ``5_3_fillcell.odb``
after 14,622 s.

A database with 904 routing violations would fail sign-off's DRC, and the
ECO's stage script had checked only for open nets. A new stage,
``flow/route_eco_clean.tcl``, now follows it (commit beefc67). It read the
904 violations from ``5_eco_drc.rpt``, removed the fillers, destroyed the
wires of the 467 signal nets that the violations name or that sit on a cell
that one names (leaf clock nets among them), and routed them again on
8 threads in a new session. The router's passes left 4,687, 569, 174, 1, 1
and 0 violations. The first two passes went over the whole core (43.0 and
46.6 min), and routing took 95.6 min after 15.9 min of pin access, with a
peak of 43.3 GB. The stage fails on any violation left.

In that session, after routing, the extracted wires read::

    eco: after the clean-up: worst slack max -23.5; tns max -169.8; worst slack min -256.8; tns min -72394.6; 11 setup and 430 hold endpoints below 0

A fresh OpenROAD session on the same database and SPEF read setup +0.4 ps
and hold +4.1 ps, with every worst path sane. The routing session had
removed 211,740 filler cells and rerouted clock nets under a loaded timing
graph, and which of these left its timing stale was not found out. The
extraction, timing report and refill were therefore moved to a stage of
their own, ``flow/route_eco_clean_fill.tcl``. The routed database of the
first version was kept for it, since the split changed nothing before its
``write_db`` but the constraints that the router does not read, and the
first version's lines were taken out of ``5_eco.txt`` (its output is kept
as ``5_4_clean_route.log``). The new stage reads::

    routing violations after the clean-up: 0
    eco: after the clean-up: worst slack max 0.4; tns max 0.0; worst slack min 4.1; tns min 0.0; 0 setup and 0 hold endpoints below 0
    max slew after the clean-up: worst slack 0.0440 of the limit

The table below gives the routed timing at each step on extracted wires.

============================== ============ ============ ================
Step                           Setup WNS    Hold WNS     Slew, share of
                               (SS)         (FF)         the limit left
============================== ============ ============ ================
detailed routing               -3.4 ps      -13.7 ps     0.0506
ECO, routed (904 violations)   +0.3 ps      +4.0 ps      0.0568
clean-up, routed (0)           +0.4 ps      +4.1 ps      0.0440
============================== ============ ============ ================

5. Not yet run
==============

Clearing the ECO's routing violations, the final stage, the hand-off views,
``make signoff`` with the project's own checks, and the routed rtl check
of the narrowed constant-register entry (``runs/rtl_retimed.rst``) are
still to run. Until then every layout figure of the README is the clean
run's, of the earlier RTL.

On the routed database before the ECO (``5_2_route.odb``), the scan shift
of chain 1 (``scripts/scan_shift_sim.sh --chain 1``: 3,026 shift cycles,
pass) and the four-state reset check (``scripts/reset_xcheck.sh``, both
release orders, pass) ran and printed their FIGURE lines, their first run
since those lines were added. They are not sign-off figures, since that
database is before the ECO.
