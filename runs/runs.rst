.. ============================================================================
.. runs.rst  Table of flow and sign-off runs
.. ============================================================================

==========
Run table
==========

Each run that decided something is listed below, with its record where there
is one. WNS and TNS are setup at SS, hold is at SS and FF, and area is the
standard-cell area (macros add 21,219 um2). A dash means that the stage was
not reached. The runs are listed in the following table.

====================== ======== ============ ======== ======== ===== ======== === ============ =======================
Run                    Commit   Stage        WNS (ps) TNS (ps) Hold  Overflow DRC Area (um2)   Record
====================== ======== ============ ======== ======== ===== ======== === ============ =======================
synthesis, L = 2, 3, 4 96c2502  synthesis    -        -        -     -        -   14,467 (L=2) synthesis_sizing.rst
placed trial, L = 4    (none)   placement    -106.5   -7,324   -     -        -   not kept     (no record; superseded)
placed trial, L = 4    065a880+ placement    -3.5     -10.1    -     -        -   16,189       flow_placement.rst
placed trial, L = 2    b997c01  placement    -5.5     -22.3    -     -        -   16,509       placement_L2.rst
first pass             7e7e1af  global route -9.2     -44.2    -143  0        -   18,438       first_pass.rst
second tree            58afc3c  clock tree   0.0      0.0      -97   -        -   20,795       first_pass.rst
full pass              d5aef3c  detailed     0.0      0.0      -52   0        41k 19,968       full_pass.rst
                                route
routing 2              b5ab19f  detailed     0.0      0.0      -1.5  0        79  19,842       full_pass_routing.rst
                                route
routed                 fbf04e8  GDS          -6.0     -11.1    -13.7 0        0   (see record) full_pass_routed.rst
rebuilt                828ab77  GDS          -22.0    -34.9    -13.1 0        0   (see record) full_pass_closure.rst
gated                  7d38568  global route -24.1    -3,855   -7.6  0        -   (see record) gated_pass.rst
gated routed           92152e8  GDS          +25.9    0        +5.7  0        0   (see record) gated_routed.rst
closure                f5dd303  GDS          +31.9    0        +8.1  0        0   (see record) closure_routed.rst
clean rebuild          aafd2f3  global route -4.5     -4.5     +3.3  0        -   (see record) clean_rebuild.rst
clean, signed off      96f7c8f  sign-off     +30.0    0        +2.0  0        0   19,959       clean_rebuild.rst
core gate              8c19a11  clock tree   -        -        -     -        -   (see record) core_gate_attempt.rst
core gate 3            5c3aabf  clock tree   0.0      0.0      +5.2  -        -   (see record) core_gate_attempt.rst
core gate 3 routed     5c3aabf  detailed     +27.9    0        -10.0 0        0   (see record) core_gate_attempt.rst
                                route
fix pass, first start  bc84573  global route -14.2    -        -2.1  0        -   (see record) fix_pass.rst
fix pass               4dce067  global route -40.0    -        -0.4  0        -   (see record) fix_pass.rst
fix pass routed        4dce067  routed ECO   +0.3     0        +4.0  0        904 (see record) fix_pass.rst
fix pass clean-up      beefc67  routed ECO   +0.4     0        +4.1  0        0   (see record) fix_pass.rst
fix pass, sign-off 1   70e6798  sign-off     +0.4     0        -1.6  0        0   (see record) fix_pass.rst
fix pass, sign-off 2   03752f1  sign-off     +0.4     0        +2.5  0        0   (see record) fix_pass.rst
fix pass, clock swaps  2d1e555  routed ECO   +0.4     -        +2.5  0        0   (see record) fix_pass.rst
fix pass, sign-off 3   2d1e555  sign-off     +0.4     0        +2.5  0        0   (see record) fix_pass.rst
fix pass, sign-off 4   2d1e555  sign-off     +0.4     0        +2.5  0        0   (see record) fix_pass.rst
fix rebuild            607c339  global route -14.7    -173.0   +3.9  0        -   (see record) fix_pass.rst
fix rebuild routed     607c339  detailed     -        -        -     0        0   (see record) fix_pass.rst
                                route
fix rebuild ECO        34e5db0  routed ECO   +32.5    0        +0.3  0        0   (see record) fix_pass.rst
fix rebuild sign-off   874f33a  sign-off     +32.5    0        +0.3  0        0   19,838       fix_pass.rst
====================== ======== ============ ======== ======== ===== ======== === ============ =======================

Core gate 3 routed is the third idle-power attempt through detailed routing on its branch; its WNS and hold are on extracted wires before the ECO, which was not run.
Fix pass is the RTL of 4dce067 laid out again from synthesis with the clean run's flow, and its first start the same on the RTL of bc84573, stopped in detailed routing; their WNS and hold are on global routes after the repair and rerouting, and their TNS was not read. Its clean-up row is the routed database after the clean-up of the ECO's routing violations, on extracted wires, and its first two sign-off rows are the sign-off command's worst setup at SS and hold at FF on the final database before and after the Vt swap; their commits are those of the checkout that ran them, the RTL being that of 4dce067 or proven equivalent to it at L = 2. Its clock-swaps row is the Vt stage's own report after its swaps, with the parasitics read for each corner; sign-off 3 ran on that database from ``make signoff`` with the RTL named in ``FLOW_RTL`` and failed only ``faults``, since that variable reached the planted fault's own synthesis, and sign-off 4 is the same database run by the sign-off command alone, which passed. The fix rebuild is the current RTL laid out from a clean checkout with the flow of 607c339; its rows are global routing after the repair, detailed routing before the ECO, the routed ECO after its routing (extracted wires, parasitics read for each corner), and ``make signoff`` on that build with the sign-off record's worst setup at SS and hold at FF (SIGNOFF PASS, 30 passed, 60 min on 10 jobs).

Gated routed is the gated pass from the clock tree on, with the fixes of its record, routed and signed off (SIGNOFF FAIL on crossings, clocks and electrical); its WNS and hold are the ECO's on extracted wires.

Core gate is the second idle-power attempt, a core gate over the unit
gates cloned at the third H level, on its own branch, from RTL to the built
tree (skew 97.7 ps, latest flop 403.8 ps at placement estimates); its tree
repair stopped on the scan stitching, and it is not adopted.

Core gate 3 is the third idle-power attempt, the core gate over the seven
core-side gates with the port-facing gates beside it, on the same branch,
from RTL to the repaired tree: idle power 14.85% of sustained, met at
placement estimates, with skew 91.2 ps and the latest flop at 402.3 ps. It
was not routed and is not on main.

Clean, signed off is the same ``make signoff`` resumed on the kept build
folder to its end, with the views rebuilt from its routed database: SIGNOFF
PASS in 90 min on 8 jobs; its WNS and hold are the sign-off record's.

Clean rebuild is ``make signoff`` of the closure run's commit from a clean
checkout and an empty build folder, stopped in detailed routing for want of
time; up to global routing it gave the closure run's figures again (27.99%
of tracks, no overflow). Its tree-stage databases gave the idle-power
breakdown of ``idle_breakdown.rst``.

Closure is the gated pass from the clock tree on again, with the fixes for the gated routed pass's crossings, clock-slew and pin-slew misses, routed and signed off (SIGNOFF PASS, with the project's own misses of clock skew, SRAM insertion and idle power still pending); its WNS and hold are the ECO's on extracted wires.

Gated is the RTL with a clock gate for every unit and store, the H-tree and
the closure fixes, from RTL to global route; its setup and hold figures are
those of the global-route repair on global-route estimates, which was
stopped while hold repair added buffers with no gain.

Rebuilt is the full pass built again from RTL to GDS with the repair margins
of 828ab77 and the ECO off; its WNS, TNS and hold are on extracted wires
(5_eco.txt), and its DRC column the detailed router's last count. The
sign-off deck and lvs pass on its GDS.

Routed is the full pass's third routing attempt (trunk rule of fe3eb8e,
flow of fbf04e8): its WNS, TNS and hold are on extracted wires before fill,
with the ECO off, and its DRC column the detailed router's last count.

Routing 2 is the full pass's second routing attempt (same RTL and placement,
tree of 77dcaa0, flow of b5ab19f): its setup and hold figures are those of
the repaired tree on placement estimates, and its DRC column the violations
that the router left after its sixth and seventh iterations, all on the clock
trunk, when it was stopped in its eighth.

In the full pass (RTL of ede55d7, flow of d5aef3c), detailed routing was
stopped in its second iteration, after its first had left 41,374
violations (the DRC column); its setup and hold figures are those of the
repaired tree, on placement estimates, and its area that of the repaired
tree. In the first pass, detailed routing was killed for want of memory, so its
last figures are those of the repaired tree (setup and hold) and of global
routing (overflow). The second tree was taken to the repaired tree only. Their
standard-cell areas are from the repaired tree, with the hold buffers.

The L = 4 placement was the first run of the whole design, before L was
chosen, on the RTL as it stood in  the work tree before it was committed. Its 212 violating endpoints were inside the FMA pipelines of the
interpolator, the clip engine and intake, with the earlier six-stage FMA; it
is kept in the table because it showed that the FMA pipelines set the clock.
The second L = 4 run used a frozen copy of commit 065a880 with the working
tree's FP units and clip-engine edits of that time (marked 065a880+), and set
up the flow's settings; the L = 2 run repeats it on the committed RTL.
