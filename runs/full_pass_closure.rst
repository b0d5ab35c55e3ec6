.. ============================================================================
.. full_pass_closure.rst  Full pass rebuilt, routed ECO and whole sign-off
.. ============================================================================

=====================================================
Run record: the full pass rebuilt and signed off once
=====================================================

This record follows the routed record (``runs/full_pass_routed.rst``). The
build folder of that run was lost with its machine, so ``make`` rebuilt every
stage from the committed files: the RTL of ede55d7, the testbench of
8dd34ae and the flow of 828ab77 up to detailed routing, with the routed ECO
of f295817 to 943047b. Figures are at SS (WC) for setup and FF (BC) for hold.
Figures that rest on the SRAM views, which are typical only, are estimates.

1 Stages and run times
======================

The stage times of ``times.txt`` are given in the following table, for 8
threads and for 12 in detailed routing, with the machine shared with short
checks.

============================ ========== ==========================================
Stage                        Time       Result
============================ ========== ==========================================
Synthesis                    114 s      134,715 cells, as before
Floorplan, grid, scan swap   115 s
Global placement             493 s
Repair, stitching, legalize  295 s
Clock tree                   63 s
Tree repair                  418 s      setup +10.1 ps (margin 10), hold -1.52 ps
Global route                 451 s      no overflow
Detailed route               3,148 s    0 violations after 7 iterations, 43.7 GB
Fill, without the ECO        281 s
Final report                 380 s
GDS merge                    17 s
============================ ========== ==========================================

Detailed routing left 30,716, 2,439, 1,229, 26, 2, 2 and 0 violations, in
52 minutes where the routed record's took 1 hour 51 minutes. The wire is
1.196 m (M2 164 mm, M3 326, M4 249, M5 281, M6 99, M7 77) with 1,409,575
vias (excerpt in ``runs/full_pass_closure_log.txt``). A first start of this
routing was lost when the shell that ran it was restarted.

2 Repair margins
================

The routed record measured setup at -6.0 ps and hold at -13.7 ps on extracted
wires after a tree repair to margins of 0 and 10 ps. The tree repair now
repairs setup to 10 ps (828ab77): 188 resizes and 81 buffers took it from
-42.7 ps to +10.1 ps on placement estimates. A hold margin of 25 ps was tried
and left before routing. It put 25,765 endpoints under the margin, reached
the buffer cap of 14,464 and left hold at -62.7 ps, where 10 ps put 3,902
under it and closed them with 12,755 buffers. Hold stays at 10 ps.

On the extracted routed wires the margins did not carry over (``5_eco.txt``)::

    eco: routed: worst slack max -22.0; tns max -34.9; worst slack min -13.1;
    tns min -29.1; 2 setup and 7 hold endpoints below 0

Setup misses at two endpoints in the interpolator's FMA
(``u_interp.g_lane[0].u_lane.u_fma.s1_product[26]_reg``), by 22 ps, where
the routed record missed at four by 6 ps. Hold misses at seven, the worst at
an SRAM data input (``u_ring_store.g_pair[1].u_sram_hi.u_macro/wd_in[104]``).

3 Routed ECO
============

OpenRCX extraction rewrites the routed wires of every net that it extracts
and drops the patches that the detailed router placed. A routed gcd showed it:
a database saved after extraction in the same session had lost all 498 patch
rectangles, and its GDS broke V1.M2.EN.2 319 times, M3.S.6 16 times and
M2.S.6 3 times, where the same database streamed before extraction broke none
of them. A detailed routing run after extraction reported checkConnectivity
breaks on 51 of 441 nets with no edit at all. Both were seen on the full
design in the routed record: 5,970 breaks and a crash in the ECO's routing,
and 51,088 V1.M2.EN.2 markers in the GDS, whose database had been filled in
the session that extracted it. The stage now extracts in an OpenROAD session
of its own and reads the SPEF (f295817).

The ECO was then tried three times on the routed database:

======= ========================================= ===========================================
Attempt Flow                                      End
======= ========================================= ===========================================
1       f295817, setup repair with buffering       RSZ-0074: no global routes for a net that
                                                   a buffering move needed
2       acc07ea, setup repair by sizing alone      setup +0.73 ps (9 resizes), hold +10.0 ps
                                                   (17 buffers); routing stopped with DRT-1231
                                                   on an untouched flop's SE pin
3       943047b, nets beside changed cells routed  the same pin without access after
        again, retry on a named pin                20 minutes
======= ========================================= ===========================================

The pin (``u_interp.u_fetch.entry_data[9][225]_reg/SE``) keeps no access
point once a new cell stands beside it, so freeing its wires does not help.
The GDS was therefore built with the ECO off (``FLOW_ECO=0``), and the setup
and hold misses above remain in the design.

4 Gate-level checks and metrics
===============================

``make metrics`` on ``6_final.odb`` with its SPEF gave the following
(``runs/full_pass_closure_metrics.txt``).

========================== ============ ========= ======
Figure                     Value        Limit     Result
========================== ============ ========= ======
Skew at clk flops          127.6 ps     80 ps     miss
Insertion at clk flops     407.7 ps     350 ps    miss
Insertion at SRAM pins     377.3 ps     350 ps    miss (estimate)
Skew at cfg_clk flops      76.0 ps      80 ps     met
Hold buffers               4.69%        10%       met
SLVT cells                 0.27%        35%       met
Utilization                56.65%       75%       met
========================== ============ ========= ======

``make scan-sim`` shifted all eight chains intact (2,779 flops in seven,
2,778 in one, two lockup latches in chain 2) and ``make reset-xcheck``
passed in both release orders on ``6_final.odb``
(``runs/full_pass_closure_gate_checks.txt``).

5 Gate-level simulation
=======================

The earlier sign-off run failed the synthesized netlist's simulations (a
register acknowledge without a request at 88.8 ns, and a wrong register
read), while the netlist from the database passed. A trace of the
synthesized netlist in Verilator showed ``reg_ack`` rising in the same
``cfg_clk`` edge as ``reg_req``, which the testbench had driven with a
nonblocking assignment on that edge. Under the standard's scheduling a flop
does not see such a change until the next edge, and the RTL and the other
netlist did not. The testbench now drives every input of the block through a
50 ps delay (8dd34ae). With that delay, ``signoff --only gatesim`` passed all
24 runs on the synthesized and the scan-inserted netlist, and the bench,
coverage and mutants pass on the RTL as before.

6 Sign-off
==========

``make signoff FLOW_ECO=0 SIGNOFF_FLAGS="-j 12 --record"`` ran the whole
sign-off on the GDS in both modes at every corner. Its results are given in
the following table. Checks that failed only because their old pending row
had nothing left to fail are counted as passing, and their rows have left
the list.

============ ======== =========================================================
Check        Result   Figure or miss
============ ======== =========================================================
lock         pass
design       pass
bench        pass     16 of 16 items
coverage     pass
mutants      pass
gatesim      pass     24 of 24 runs, synthesized and routed netlists
size         pass
equiv        pass
structure    pass
crossings    pass
placement    pass
grid         pass
power        pass
ir           pass     static drop 0.997% on VDD, 1.111% on VSS (7.78 mV)
drc          pass     157 of 784 windows; 81,265 markers in 16 rules that
                      stock blocks break too, not judged
lvs          pass
macros       pass
corners      pass
parasitics   pass
sdc          pass
constrained  pass
exceptions   pass
antenna      N/A      the kit has no antenna rules
slack        open     setup -22.0 ps at 2 endpoints (func, SS); hold -15.5 ps
                      (func, SS), -13.2 ps (func, FF); shift-mode hold -187 ps
                      at 46 endpoints, output hold -100 ps at 32
clocks       open     clock slew 87.9 ps at 70 pins (TT, limit 60 ps); port
                      skew 59.0 ps at one register (limit 58.8 ps)
electrical   open     slew over 0.32 ns at 305 pins, up to 1.046 ns at cloned
                      clock gates' SE pins on one TIELO cell; two scan_in
                      ports unbuffered
rtl          open     4,612 of 20,240 registers and 1,102 of 3,049 macro inputs
                      not proved equal to the RTL
routing      pass     nets with a non-default rule held to the LEF's spacing
goals        pass
levels       N/A      no hardened block
faults       N/A      no project fault listed
record       written  21 figures in runs/signoff.csv
============ ======== =========================================================

A second whole run on the same GDS, after the pending list was brought up
to date, ended SIGNOFF OPEN: 25 checks pass, record among them (23 of 23
figures within 2% of ``runs/signoff.csv``), and rtl, slack, clocks and
electrical are open (``runs/full_pass_closure_signoff.txt``).

The drc and lvs results answer the routed record's misses: the 51,088
V1.M2.EN.2 and the corner-spacing markers, and the 12 wires missing from the
GDS, went with the extraction that no longer runs in the saving session.

The rtl check pairs registers by name first. Synthesis names the registers
of an unpacked array that is not inferred as a memory by one flat index, for
example ``u_clip_store.attr_wdata_q[0][1000]`` for a bit of
``attr_wdata_q[1:4]``, and 2,466 RTL registers found no partner, so what
they feed was not proved. equiv (the routed netlist against the synthesized
one) and gatesim pass. Two registers are reported as different,
``u_clip_engine.region_reading`` and ``u_interp.bank_user[0]``, and whether
that follows from their unpaired inputs was not found.

In shift mode, the shift SDC times the data paths of the ``cfg_clk`` to
``clk`` transfer registers, which func mode does not, and misses hold there
by up to 187 ps. The electrical misses come from synthesis, which ties the
SE pins of all clock gates to one TIELO cell (``hilomap -singleton``), and
from scan ports that were added after port buffering. Each needs a new
placement, so they are listed and not repaired in this pass.

7 Pictures
==========

The routed layout is ``runs/routed_full_pass.png``. The congestion map
(``runs/congestion_full_pass_routed.png``) comes from a global route that
``make flow-images-routed`` runs again on ``5_1_grt.odb`` with the flow's
layer settings, not from the detailed route.

8 What limits this pass
=======================

* The routed ECO stops on DRT-1231 beside its new cells, so setup and hold
  misses on extracted wires remain.
* The clock tree misses skew (127.6 ps) and insertion (407.7 ps) because of
  the upper stages' wire lengths across the die.
* Idle power is 30.54% of the sustained unclipped figure (limit 15%,
  estimate, typical corner, SRAM macros excluded): 3.284 mW against 10.752
  mW, and the clock network takes 2.64 mW of the idle figure
  (``runs/full_pass_closure_idle_power.txt``).
