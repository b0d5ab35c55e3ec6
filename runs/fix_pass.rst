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

5. Final stage and first sign-off
=================================

The final stage (metal fill, final report, GDS) ran on the cleaned database
in 11 min, and ``make views`` wrote the hand-off views from it, which
``make views-update`` copied into ``views/`` (commit 650bc6b). The steps of
``make signoff`` then ran by their parts in the same build folder: the
sign-off command (``signoff run signoff/zermatt_clp.toml -j 8 --record``)
beside the project's own checks (``make metrics``, ``scan-sim``,
``reset-xcheck`` and ``idle-power`` on ``6_final.odb`` and its SPEF). The
RTL in the checkout was that of commit 70e6798, whose clip engines above
L = 2 differ from 4dce067 and are proven sequentially equivalent to it at
L = 2 (``runs/clip_rate.rst``); the sign-off's equivalence of that RTL
with the routed netlist passed.

The sign-off command ran for 92 min and passed every check but one::

    SIGNOFF FAIL zermatt_clp (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, levels, record
    FAIL  slack        34 of 36 items passed, 2292 s
            fail hold/func/FF: -0.001558 ns (at least 0), u_ring_store.g_pos[0].u_sram.addr[4]_reg/QN to u_ring_store.g_pos[3].u_sram.u_macro/addr_in[4]; 2 of 47889 endpoints miss, by 0.00308 ns in all
            fail hold/shift/FF: -0.001558 ns (at least 0), ...

Setup read +0.4 ps at SS, as the flow's clean-up stage had. The two
endpoints are ``addr_in[4]`` of the ring position SRAMs ``g_pos[3]`` and
``g_pos[2]`` (-1.6 and -1.5 ps), both fed through two hold buffers by one
address flop and both clocked by one tap's clock-gate clone
(``u_ring_cg.u_icg_tap_3_1_0``) and a leaf buffer each (``clkt_sram_552``
and ``clkt_sram_553``). On the same path the flow's own view at FF (its
SPEF, both corners loaded) reads +17.8 ps. The data path agrees within 13
ps, but sign-off's capture clock takes 51.9 ps through the gate clone
against the flow's 23.9 ps, which the library's table gives for its input
slew and load. Sign-off reads the sequential libraries with the clock
gates' ``when`` conditions removed, and its own SPEF. A session of the flow
with those libraries still read 23.9 ps through the clone and +8.5 ps at
the worst input of ``g_pos[3]``. Section 8 traces the gap to the flow's
own reading of the SPEF at FF.

6. Hold ECO by Vt swap
======================

Since the two misses are 1.6 ps, the capture clock of those two SRAMs was
moved earlier without touching a wire: ``flow/route_eco_vt.tcl`` swaps
each one's leaf clock buffer for its SLVT twin (BUFx5, same footprint,
pins and metal in the kit's LEF), in a stage between the clean-up and the
final stage (commit 03752f1). In the flow's session with sign-off's
libraries the swap moved the worst hold at the inputs of ``g_pos[2]`` and
``g_pos[3]`` from +7.6 and +8.5 ps to +11.6 and +12.4 ps, left setup into
them at 763 ps of slack, and left the paths out of them at 199 ps of hold
slack. The stage, the final stage and the views ran again, with the RTL of
4dce067 named to make, so that the synthesis stamp kept matching.

The whole sign-off then ran again on the swapped database
(``signoff run signoff/zermatt_clp.toml -j 10 --record``, 78 min),
with the views rebuilt from it and copied into ``views/``::

    SIGNOFF PASS zermatt_clp: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  slack        36 of 36 items passed, 1383 s

Hold at FF now reads +2.5 ps at ``g_pos[2]`` and ``g_pos[3]``, 4.1 ps more
than before the swap, as the flow's session had predicted; setup at SS
reads +0.4 ps, as before. The worst figures by mode and corner are given
in the following table, in ps, from the sign-off's timing reports.

====== ====== ============ ===========
Mode   Corner Setup WNS    Hold WNS
====== ====== ============ ===========
func   SS     +0.4         +21.5
func   TT     +235.7       +15.1
func   FF     +322.3       +2.5
shift  SS     +926.1       +21.5
shift  TT     +999.4       +15.1
shift  FF     +1,039.3     +2.5
====== ====== ============ ===========

The second run was started four minutes before the first had ended, in
the same output folder, which a run empties at its start. The first run's
log ran to its end (quoted in section 5). Its last checks were the faults
and the record, which the second run writes again at its own end.

7. Own checks
=============

The project's own checks on the final database gave the figures in the
following table, on ``6_final.odb`` and its SPEF after the Vt swap, except
idle power, which ran on the final database before it (the two swapped
buffers are its only difference). ``scripts/signoff_gate.py`` against
``signoff/pending`` ends ``signoff_gate: OPEN, misses pending under
clock_insertion, clock_skew, idle_power``. A dash marks a figure that the
clean run's record does not give.

================================ ============ ========== =============================
Figure                           Fix pass     Limit      Clean run (96f7c8f)
================================ ============ ========== =============================
skew at the clk flops            82.5 ps      80 ps      89.8 ps
latest clk flop                  351.6 ps     350 ps     347.6 ps
SRAM clock pins (estimate)       349.8 ps     350 ps     358.9 ps
hold buffers, share of area      4.86%        10%        4.95%
SLVT cells                       3.45%        35%        3.51%
utilization of the core          56.79%       75%        -
scan chains failing              0 of 8       0          0 of 8 (closure run)
four-state reset runs failing    0 of 2       0          0 of 2 (closure run)
idle over sustained power        19.35%       15%        19.22%
================================ ============ ========== =============================

On the routed database before the ECO (``5_2_route.odb``), the scan shift
of chain 1 (``scripts/scan_shift_sim.sh --chain 1``: 3,026 shift cycles,
pass) and the four-state reset check (``scripts/reset_xcheck.sh``, both
release orders, pass) had run first and printed their FIGURE lines, their
first run since those lines were added.

The layout picture ``runs/routed_fix_pass_small.png`` is the final report
stage's routing image (``final_routing.webp.png``) scaled to 550 pixels by
ImageMagick (``convert -resize 550x550 -colors 64``).

8. Parasitics at each corner, and clock targets by Vt swap
===========================================================

The flow's sessions after the routed ECO load both corners and read the
extracted SPEF once, without naming a corner (``eco_extract`` in
``flow/eco_util.tcl``). On the final database after the hold ECO, a session
of the flow that reads it so gives +21.7 ps of hold at FF on
``u_ring_store.g_pos[3]`` ``addr_in[4]``; the same session with one
``read_spef -corner`` for each corner gives +2.46 ps, the figure that
sign-off read (+2.5 ps, section 6). The gap of section 5 between the
flow's view and sign-off's was therefore the flow's own reading of the
parasitics at FF, not sign-off's delay calculation. ``eco_extract`` now
reads the SPEF once for each corner (commit 607c339); the layouts in this
record were made before that change.

The Vt-swap stage (``flow/route_eco_vt.tcl``, commit 2d1e555) was
rewritten to pick its cells from timing, with the parasitics read for each
corner, in place of two SRAM pins named by hand. An SRAM whose inputs have
less than 2 ps of hold slack at FF gets the driver of its clock pin
swapped, and a clk pin that arrives later at SS, without derates, than the
insertion limit less 2 ps or the earliest flop plus the skew limit less
2 ps gets its driver swapped. Each swap takes a buffer or clock gate to its
SLVT twin, with the same footprint, pins and metal, so no wire changes.

On ``5_4_clean.odb`` the stage made eight swaps in one round, and its log
(``5_eco.txt``) reads as follows.

::

  before the swaps: setup 0.35 ps at WC, hold -1.56 ps at BC
  Vt swap: clkt_sram_553, BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (hold -1.52 ps at BC into u_ring_store.g_pos[2].u_sram.u_macro/addr_in[4])
  Vt swap: clkt_sram_552, BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (hold -1.58 ps at BC into u_ring_store.g_pos[3].u_sram.u_macro/addr_in[4])
  hold rule: 2 swaps below a margin of 2.0 ps
  clock before the swaps: 22029 clk flops from 269.2 to 351.6 ps (skew 82.5 ps, latest u_clip_store.attr_buffer_data[3][25]_reg/CLK), latest SRAM clock pin 349.8 ps (u_clip_store.g_attr[3].u_sram.u_macro/clk)
  Vt swap: _239519_, ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL (round 1: 17 clk pins up to 350.0 ps, target 347.2 ps)
  Vt swap: _239519__clone_2, ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL (round 1: 16 clk pins up to 347.8 ps, target 347.2 ps)
  Vt swap: _239519__clone_3, ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL (round 1: 9 clk pins up to 347.9 ps, target 347.2 ps)
  Vt swap: _239809__clone_1, ICGx5_ASAP7_75t_L to ICGx5_ASAP7_75t_SL (round 1: 24 clk pins up to 349.6 ps, target 347.2 ps)
  Vt swap: _239809_, ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL (round 1: 24 clk pins up to 351.6 ps, target 347.2 ps)
  Vt swap: clkt_sram_226, BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (round 1: 1 clk pins up to 349.8 ps, target 347.2 ps)
  clock after round 1: 22029 clk flops from 269.2 to 347.2 ps (skew 78.0 ps, latest u_clip_store.attr_buffer_data[3][70]_reg/CLK), latest SRAM clock pin 339.4 ps (u_clip_store.u_sram_pos.u_macro/clk)
  clock rule: 6 swaps
  after the swaps: setup 0.35 ps at WC, hold 2.46 ps at BC

The hold rule picked the same two leaf buffers that section 6 named. The
clock rule picked the five clock-gate clones below the clip store's tap
gate ``u_cstore_cg.u_icg_tap_5_1_0``, which clock the attribute buffer and
write-data flops of ``g_attr[3]``, and the leaf buffer of that SRAM's clock
pin. Those clones took 70 to 73 ps from the tap gate's output to their own
at SS, each with 9 to 24 flops. A probe
session had predicted the same figures, and found the paths into and out
of those flops at 396 ps of setup and 12.0 ps of hold slack after the
swaps.

9. Final stage, sign-off and own checks after the swaps
=======================================================

The Vt stage took 6.5 min, and the final stage ran again on the swapped
database (9.4 min). ``make views`` wrote the views from it. Only the SS timing model changed, by 4.5 ps in
one table of its clk pin, and ``make views-update`` copied it into
``views/`` once a first ``make signoff`` had failed the sign-off's
``rebuilt`` check on it and been stopped. The next sign-off run after the
swaps was started by ``make signoff`` on the kept build folder, with the
RTL of 4dce067 named to make in ``FLOW_RTL`` so that the synthesis stamp
kept matching, as in section 6. It passed every check but ``faults``::

    SIGNOFF FAIL zermatt_clp (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
    FAIL  faults       3 of 4 items passed, 657 s
            fail reg_ack_without_reset: the command exited with 0 and did not print 'reg_ack is x'

make passes a variable set on its command line to every command it runs,
through ``MAKEFLAGS`` and the environment. The fault's own ``make synth``
in the sign-off's copy of the project therefore synthesized the unpatched
RTL of 4dce067 named by ``FLOW_RTL``, not the patched ``rtl/`` of the copy,
and the reset check passed on it. The patch applied and the build ran.
``make signoff`` now starts the sign-off command with every variable of
make's command line and ``MAKEFLAGS`` removed from its environment; this
was seen in ``make -n signoff FLOW_RTL=...`` only, and the fault has not
been run through ``make signoff`` since.

The sign-off command then ran alone from a shell on the same database
(``signoff run signoff/zermatt_clp.toml -j 10 --record``, 72 min) and
passed every check::

    SIGNOFF PASS zermatt_clp: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  slack        36 of 36 items passed, 1528 s
    PASS  faults       4 of 4 items passed, 622 s

Setup at SS reads +0.35 ps (``u_intake.u_fma.s2_sum[74]``) and hold at FF
+2.46 ps (``g_pos[3]`` ``addr_in[4]``), the figures of the Vt stage's own
report and of section 6; hold at SS and TT reads +21.5 and +15.1 ps, as
before. ``runs/signoff.csv`` holds its figures.

The project's own checks (``make signoff``'s second half, on ``6_final.odb``
and its SPEF) gave the figures in the following table, and
``scripts/signoff_gate.py`` against ``signoff/pending``, with the clock
rows removed, ends ``signoff_gate: OPEN, misses pending under idle_power``.

================================ ============ ============ ==========
Figure                           After swaps  Before       Limit
================================ ============ ============ ==========
skew at the clk flops            78.0 ps      82.5 ps      80 ps
latest clk flop                  347.2 ps     351.6 ps     350 ps
SRAM clock pins (estimate)       339.4 ps     349.8 ps     350 ps
skew at the cfg_clk flops        16.4 ps      16.4 ps      80 ps
hold buffers, share of area      4.86%        4.86%        10%
SLVT cells                       3.45%        3.45%        35%
                                 (5,172)      (5,166)
utilization of the core          56.79%       56.79%       75%
scan chains failing              0 of 8       0 of 8       0
four-state reset runs failing    0 of 2       0 of 2       0
idle over sustained power        19.35%       19.35%       15%
================================ ============ ============ ==========

Idle power reads 1.915 mW against 9.900 mW sustained, 1.350 mW of it the
idle clock tree, as before the swaps: the swapped cells sit below the unit
gates, which are shut in idle, and their added leakage does not show in
the third decimal. The "Before"
column is section 7's, taken before the hold swaps for idle power and
after them for the rest.

``make check-views`` on the committed views against this database passes
at SS and FF: every signal pin of the LEF is in the models, 1,040 setup,
hold and clock-to-output figures lie within 1% or 0.5 ps of the block's
(worst difference 0.001 ps), every budgeted port is within its budget, and
the model's clk insertion spans 245.5 to 333.6 ps at SS and 177.7 to 248.8
ps at FF. Its clock figures are in the integration guide, section 4.2.

The layout picture is unchanged, since no cell or wire moved.

10. A layout of the current RTL from a clean checkout
=====================================================

A clean clone of the project at commit 607c339 (the current RTL, proven
sequentially equivalent to 4dce067 at L = 2, and the flow with the
parasitics read for each corner) runs ``make gds`` in a build folder that
started empty, at the flow's fixed thread counts, so that later runs of make
resume it on the content stamps. It ran beside the sign-off runs of
section 9; its detailed routing was held with SIGSTOP while the last of
them ran, for memory, and then went on. The figures so far are given in
the following table.

========================= ============ ==================================
Stage                     Time         Figures
========================= ============ ==================================
Synthesis                 4.9 min      134,467 cells (4dce067: 134,668)
Floorplan and grid        4.2 min
Placement                 28.6 min
Clock tree and repair     34.7 min
Global route and repair   59.7 min     no overflow, 28.10% of tracks;
                                       setup -14.7 ps (TNS -173.0 ps),
                                       hold +3.9 ps (fix pass: -40.0
                                       and -0.4 ps)
Detailed routing          93.8 min     0 violations after 7 passes
                          routing      (32,225 after the first), peak
                                       45.3 GB at 12 threads
========================= ============ ==================================

The routing stage took 8,137 s in all, about 30 min of it held. The run
was stopped at the start of the routed ECO, which had written nothing, and
a later session resumed it with ``make gds`` from a checkout of the same
flow content (the content stamps matched, and make started at the ECO).
The stages after routing are given in the following table.

========================= ============ ==================================
Stage                     Time         Figures
========================= ============ ==================================
Routed ECO, repair        5.3 min      routed: setup +32.3 ps at SS,
                                       hold +0.3 ps at FF, no endpoint
                                       below 0; 5 slew misses repaired
                                       (6 buffers, 1 resize); wires of
                                       296 nets destroyed
Routed ECO, routing       121.2 min    84.2 min of detailed routing:
and extraction                         525 violations after the first
                                       pass, 39, 12, then 0; peak
                                       44.8 GB at 8 threads; after it
                                       setup +32.5 ps, hold +0.3 ps
Clean-up                  0.4 min      no violation, database unchanged
Clean-up extraction       4.1 min      see below
Vt swaps                  7.0 min      no hold swap; 70 clock swaps
Final stage and GDS       11.4 min
========================= ============ ==================================

With no violation left, the clean-up's fill session wrote no
``5_4_clean.spef``, and the Vt stage stopped for want of it. That session
now extracts the database whether or not the clean-up routed
(``flow/route_eco_clean_fill.tcl``), and make resumed from it.

The Vt stage found no SRAM input with less than 2 ps of hold at FF. Before
its swaps the 22,029 clk flops spanned 261.8 to 347.1 ps at SS (skew
85.3 ps) and the latest SRAM clock pin read 346.6 ps. Its clock rule
swapped 66 clock gates and clones, three SRAM leaf buffers and one
register leaf buffer to their SLVT twins in three rounds (60, 9 and 1), which left the flops at 261.8 to 339.8 ps
(skew 78.0 ps) and the SRAM pins at up to 338.3 ps; setup (+32.45 ps) and
hold (+0.29 ps) did not change. On the fix pass's layout the same rule
took 6 swaps.

``make views`` (11.5 min) wrote the views from the final database and
``make views-update`` copied them into ``views/``; ``make check-views``
passes on them at SS and FF (1,040 figures within 1% or 0.5 ps, worst
difference 0.001 ps; model clk insertion 238.2 to 326.3 ps at SS and
172.1 to 246.9 ps at FF). ``make signoff SIGNOFF_FLAGS="-j 10 --record"``
then ran on this build folder.

The sign-off command ran for 60 min on 10 jobs and passed every check::

    SIGNOFF PASS zermatt_clp: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1473 s
    PASS  faults       4 of 4 items passed, 574 s

``faults`` now passes through ``make signoff`` as well, with the planted
reg_ack fault's synthesis run in the sign-off's own copy of the project
(section 9). Setup at SS reads +32.5 ps and hold at FF +0.3 ps, on
``u_clip_engine.u_output.walk_tags[9]`` to ``walk_tags[7]``, in func and
shift alike; hold at SS and TT reads +6.8 and +6.4 ps. These are the Vt
stage's figures (+32.45 and +0.29 ps) to within 0.01 ps. Static IR drop
reads 0.99% on VDD and 1.10% on VSS, coverage 99.3% of lines and 98.9% of
branches, and mutants 29 of 30 and 17 of 20 (90.0% and 80.0% by the
design's own bench alone). ``runs/signoff.csv`` holds its figures.

The project's own checks (``make signoff``'s second half, on ``6_final.odb``
and its SPEF) gave the figures in the following table, and
``scripts/signoff_gate.py`` against ``signoff/pending`` ends
``signoff_gate: OPEN, misses pending under idle_power``.

================================ ============ ============ ==========
Figure                           Current      Fix pass     Limit
================================ ============ ============ ==========
skew at the clk flops            78.0 ps      78.0 ps      80 ps
latest clk flop                  339.8 ps     347.2 ps     350 ps
SRAM clock pins (estimate)       338.3 ps     339.4 ps     350 ps
skew at the cfg_clk flops        19.8 ps      16.4 ps      80 ps
hold buffers, share of area      4.55%        4.86%        10%
SLVT cells                       3.68%        3.45%        35%
                                 (5,455)      (5,172)
utilization of the core          56.64%       56.79%       75%
scan chains failing              0 of 8       0 of 8       0
four-state reset runs failing    0 of 2       0 of 2       0
idle over sustained power        19.81%       19.35%       15%
================================ ============ ============ ==========

Idle power reads 1.963 mW against 9.907 mW sustained, 1.396 mW of it the idle
clock tree (fix pass: 1.915, 9.900 and 1.350 mW). The idle clock tree thus
reads 0.046 mW more than on the fix pass, on a different layout with 70
clock cells swapped to SLVT against eight; which of the two accounts for it
was not traced.

The ECO's report is kept as ``runs/fix_rebuild_eco.txt`` and the check
lines of the sign-off run and the gate's table as
``runs/fix_rebuild_signoff.txt``. The layout picture
``runs/routed_clean_current_small.png`` is this run's final routing image,
scaled as in section 7.
