.. ============================================================================
.. integration.rst  Zermatt-CLP hand-off views and integration rules
.. ============================================================================

=====================================
Zermatt-CLP integration guide
=====================================

Zermatt-CLP is delivered as one hard block, ``zermatt_clp``, for the raster
engines of the parent. This guide gives what the parent's floorplan, clock
tree, timing, power grid and test need from the block's views. The ports,
registers and behaviour are those of the interface specification, and the
architecture and budgets those of the design specification. Every figure
names the run that made it. Two runs are cited throughout, and both are on
the routed database of the closure run (gated RTL of 7d38568, flow of
f5dd303, run record of the closure run).

* **Sign-off run**: the whole sign-off run of the closure run's GDS
  (``signoff run signoff/zermatt_clp.toml -j 12 --record``).
* **View check**: ``make check-views`` on the committed views against that
  database.

The committed views are now those of the current RTL (that of 5006f78)
laid out from a clean clone, from its final database after its clock Vt
swaps (fix-pass run record, section 10). Its view check passes at SS and FF
(every signal pin, 1,040 setup, hold and clock-to-output figures within 1%
or 0.5 ps of the block, every budgeted port within its budget), and section
4.2 gives its clock figures and its sign-off run's. The other figures below
are the closure run's and were not all read again on later layouts.

1. Views
========

``make views`` writes every view from the routed database and rebuilds
nothing upstream. The abstract and the timing models are committed under
``views/``, and the sign-off run's rebuilt check compares them with freshly
built ones. The other views are built into ``build/flow/views`` and are not
committed. The views are listed in the following table.

=========================== ========= ======================================================
View                        Committed Content
=========================== ========= ======================================================
``zermatt_clp.gds``         no        merged GDS, the one that sign-off judges
``zermatt_clp.lef``         yes       abstract: outline, pins, obstructions, supply pins
``zermatt_clp_SS.lib``      yes       timing model at SS (0.63 V, 100 C)
``zermatt_clp_TT.lib``      yes       timing model at TT
``zermatt_clp_FF.lib``      yes       timing model at FF
``zermatt_clp.v``           no        routed netlist without supply pins
``zermatt_clp_pg.v``        no        routed netlist with supply pins
``zermatt_clp.spef``        no        parasitics of the routed database
``zermatt_clp_func.sdc``    no        functional constraints as read after the clock tree
``zermatt_clp_shift.sdc``   no        scan-shift constraints as read after the clock tree
=========================== ========= ======================================================

ASAP7 ships one set of extraction rules, so the one SPEF serves SS, TT and
FF. Each timing model is written in a session of its own corner, because
with several corners loaded the fast model takes the slow clock-to-output
and hides hold misses. The models are written with ideal input drive and no
port load, and without derates, so the parent adds its own driver, load and
derates once. Their setup and hold arcs are referred to the block's clock
pins and include the block's own clock insertion.

2. Outline
==========

The block is a rectangle with its origin at the lower left. The outline is
given in the following table.

=============================== ==================== ======================
Item                            Value                Source
=============================== ==================== ======================
Die (LEF ``SIZE``)              274.32 x 274.32 um   view check
Core                            270.00 x 270.00 um   design specification
Core margin on each side        2.16 um              flow configuration
Obstructions                    M1 to M9, whole die  view check
Pin depth                       0.24 um              view check
Pin width                       0.032 um             view check
=============================== ==================== ======================

The parent routes no signal over the block. The M9 supply pins lie inside
the M9 obstruction, and the parent's grid reaches them from M9 straps that
overlap them or from the layer above.

3. Pins
=======

3.1 Order by edge
-----------------

Every signal pin lies on the west, east or south edge, and the north edge
has none. On the west and east edges the pins are spread evenly over a span
and run from south to north in dictionary order of their names, bit 0
first. The spans in the table are those of the pin centres. On the south edge the core clock is at the middle, the register port,
``cfg_rst_n`` and ``cfg_clk`` lie west of it, and ``rst_n``, ``scan_en``
and the scan ports east of it. The edges are given in the following table.

====== ===== ================================================= ==================== =========
Edge   Pins  Order                                             Span                 Layers
====== ===== ================================================= ==================== =========
West   293   ``prim_free``, ``prim_idx0..2``, ``prim_ready``,  y = 88.3 to 186.0 um M4, M6
             ``prim_valid``, ``vtx_data[0..255]``,
             ``vtx_ready``, ``vtx_valid``
East   300   ``rd_beat``, ``rd_data[0..255]``,                 y = 4.6 to 269.7 um  M4, M6
             ``rd_data_valid``, ``rd_ref``, ``rd_valid``,
             ``tri_done``, ``tri_ready``, ``tri_ref0..2``,
             ``tri_valid``
South  96    west to east: ``reg_we``, ``reg_wdata[31..0]``,   x = 54.0 to 156.6 um M5
             ``reg_req``, ``reg_rdata[31..0]``,
             ``reg_addr[7..0]``, ``reg_ack``, ``cfg_rst_n``,
             ``cfg_clk``, ``clk``, ``rst_n``, ``scan_en``,
             ``scan_in[0..7]``, ``scan_out[0..7]``
====== ===== ================================================= ==================== =========

The west pins fill the band between the ring attribute macro rows, so that
primitive assembly meets the block's intake at its own edge.

3.2 Layers and pitches
----------------------

Pins alternate between the two layers of their edge, so that each layer
carries every other pin. The pitches are given in the following table. The
west and east pins are snapped to the layers' tracks, so single gaps vary
about the mean.

====== ========= ============== ============== ======================
Edge   Layers    Mean pitch     Gaps           Source
====== ========= ============== ============== ======================
West   M4, M6    0.335 um       0.284 to 0.388 view check
East   M4, M6    0.886 um       0.836 to 0.940 view check
South  M5        1.08 um        1.056 to 1.104 view check
====== ========= ============== ============== ======================

3.3 Supply pins
---------------

The supply pins are vertical M9 stripes over the height of the core. Each
rail has 25 stripes at a pitch of 10.8 um, and the VDD stripes lie 3.2 um
east of the VSS stripes. They are given in the following table.

====== ======== ======= ============== ======================= ======================
Pin    Use      Stripes Width          First stripe (x)        Source
====== ======== ======= ============== ======================= ======================
VSS    ground   25      1.6 um         4.06 to 5.66 um         view check
VDD    power    25      1.6 um         7.26 to 8.86 um         view check
====== ======== ======= ============== ======================= ======================

Both stripes run from y = 2.151 um to 272.169 um.

4. Clocks
=========

4.1 Entry points
----------------

Both clocks enter on the south edge on M5. The core clock's tree is the
project's own: a trunk from a buffer beside the pin to the middle of the
die, and an H-tree of three levels from there to 8 x 8 taps. The
configuration clock keeps the stock builder's tree over its flops beside the
register port, with its two clock gates split into clones of at most 24
flops. The entry points are given
in the following table.

=========== ======== ============ ============ ==========================
Clock       Period   Pin centre   Layer        Domain
=========== ======== ============ ============ ==========================
``clk``     1176 ps  x = 137.15   M5           core, 22,030 registers
``cfg_clk`` 5 ns     x = 136.09   M5           configuration, 126
=========== ======== ============ ============ ==========================

4.2 Insertion delay and spread
------------------------------

The port budgets of the block are set from the mean clock arrival at its
registers, so the parent's tree must deliver the clock to the block's pin
that much earlier than to its own registers next to the block. The register
arrivals of the view check carry no derate. The sign-off run's figures carry
the 5% derates of the constraints and are taken at the port registers, the
registers behind the pins. The figures are given in the following table.

================================= ========= ========= ========= ========= =============
Figure                            clk SS    clk FF    cfg SS    cfg FF    Run
================================= ========= ========= ========= ========= =============
Mean arrival, all registers       291.6 ps  204.3 ps  88.8 ps   54.7 ps   view check
Earliest register                 243.2 ps  175.1 ps  79.8 ps   49.0 ps   view check
Latest register                   315.2 ps  234.1 ps  97.7 ps   60.1 ps   view check
Model, min_clock_tree_path        238.2 ps  172.1 ps  78.3 ps   48.2 ps   view check
Model, max_clock_tree_path        326.3 ps  246.9 ps  101.1 ps  61.8 ps   view check
Mean arrival, derated             304.5 ps  210.8 ps  103.1 ps  61.8 ps   sign-off run
Port registers from that mean     32.5 ps   19.6 ps   8.9 ps    5.7 ps    sign-off run
================================= ========= ========= ========= ========= =============

The figures are those of the current layout's final database after its
clock Vt swaps (``make check-views`` and the sign-off run of ``make
signoff``, fix-pass run record, section 10). The model's clock-tree paths
include the SRAM clock pins, which the register figures leave out. The view
check's register figures leave out the clock port's driving cell, which the
block's own metrics keep: with it the core clock's flops arrive at 261.8 to
339.8 ps at SS, a skew of 78.0 ps against the target of 80 ps, and the SRAM
clock pins at up to 338.3 ps against 350 ps (estimate).

5. Timing
=========

5.1 Port budgets
----------------

The neighbouring blocks may use the budgets below of each period, counted
from the mean clock arrival at the block's registers, and drive each port
through a ``BUFx2_ASAP7_75t_L`` into 10 fF (design specification, section 8).
The minimum delay of every budgeted port is 0. The budgets are given in the
following table.

============================ =========== ========= ========= ==========================
Ports                        Clock       Budget    Block's   Neighbour
============================ =========== ========= ========= ==========================
``vtx_*``, ``prim_*``        ``clk``     470 ps    706 ps    primitive assembly, west
``tri_*``, ``rd_*``          ``clk``     530 ps    646 ps    triangle setup, east
``reg_*``                    ``cfg_clk`` 2500 ps   2500 ps   register host, south
``scan_in*``, ``scan_out*``  ``clk``     588 ps    588 ps    test, functional mode only
============================ =========== ========= ========= ==========================

In the shift mode the functional ports keep these budgets on the 100 MHz
test clock, and the scan ports get 2000 ps.

5.2 Model figures against the budgets
-------------------------------------

The view check refers each model figure to the mean register arrival and
compares it with the block's part of the period less 35 ps of setup
uncertainty. Setup and clock-to-output (at 10 fF) are judged at SS, hold at
SS and FF. Every budgeted port passes. The tightest ports are given in the
following table.

================= ========================== ========= ========= ========= ===========
Figure            Port                       Value     Limit     Slack     Run
================= ========================== ========= ========= ========= ===========
setup, west       ``vtx_valid``              473.0 ps  671 ps    198.0 ps  view check
setup, east       ``rd_valid``               465.4 ps  611 ps    145.6 ps  view check
setup, register   ``reg_addr[5]``            478.2 ps  2465 ps   1986.8 ps view check
output, west      ``vtx_ready``              238.9 ps  671 ps    432.1 ps  view check
output, east      ``tri_ref2[6]``            364.6 ps  611 ps    246.4 ps  view check
hold, FF, west    ``prim_idx0[6]``           -47.8 ps  0 ps      47.8 ps   view check
hold, FF, east    ``rd_ref[7]``              -48.2 ps  0 ps      48.2 ps   view check
hold, FF          ``reg_wdata[22]``          -19.8 ps  0 ps      19.8 ps   view check
================= ========================== ========= ========= ========= ===========

The models hold no minimum clock-to-output, so output hold at the parent is
judged on the block's own sign-off, whose slack check passes in both modes
at every corner.

5.3 Read port and credits
-------------------------

The read port has a fixed latency of five cycles (interface specification,
section 7). A request sampled at the edge that ends cycle 0 has its data on
``rd_data`` in cycle 5, whatever else the block is doing, and ``rd_valid``
has no ready. Setup must therefore sample ``rd_data`` at the fifth edge and
needs no handshake.

The block has two credit inputs. Their rules are given in the following
table.

============== ==============================================================
Input          Rule
============== ==============================================================
``tri_done``   one pulse of one cycle for each output triangle that setup has
               finished, in output order, never more pulses than triangles
               taken on ``tri_*``. References stay valid for reading as the
               interface specification, section 7, gives.
``prim_free``  with each triangle, the number of ring vertices, counted from
               the classification tail, that no later triangle references.
               The block holds a triangle until ``prim_free`` vertices have
               been written past the tail, so those vertices must be sent
               before any triangle that frees them can complete.
============== ==============================================================

6. Resets and registers
=======================

6.1 Reset order
---------------

At power-up both resets are low from the start, each for at least seven
cycles of its own clock, and they may be released in either order. Each
reset passes through a three-flop synchronizer on its own clock, and every
flop of the block has a synchronous reset. A reset of one domain alone does
the following.

============= ==================================================================
Reset alone   Effect
============= ==================================================================
``rst_n``     clears the ring, the clip buffer, every queue and the counters.
              The handshake outputs fall a cycle before the core enters reset,
              ``tri_done`` and ``rd_valid`` are ignored, and every vertex,
              triangle and reference is lost, so primitive assembly and setup
              must be reset with the core. The registers keep their values,
              and ``vtx_ready`` stays low after the reset until the core has
              copied ``GUARD`` and ``PLANE_EN``.
``cfg_rst_n`` returns the register port to idle and the registers to their reset
              values. The core keeps its last copy until the next write of
              ``GUARD`` or ``PLANE_EN`` or the next core reset, and starts no
              copy while ``cfg_rst_n`` is low.
============= ==================================================================

6.2 Register access
-------------------

The register port is a four-phase handshake on ``cfg_clk``. A write to
``GUARD`` or ``PLANE_EN`` is acknowledged only after the core has loaded the
new value, so ``reg_ack`` of such a write can take several cycles of both
clocks, and the next vertex to enter uses the new value. During a core reset
a write is acknowledged at once and loaded by the core's first copy. Software
must change ``GUARD`` and ``PLANE_EN`` only while ``STATUS.IDLE`` is 1 and no
vertex or triangle is being sent, since vertices already in the ring keep
outcodes of the old values.

7. Scan
=======

The block has eight scan chains, stitched by location after placement and
put in leaf order after the clock tree. In the shift mode ``scan_en`` is 1
and both clock pins carry the same 100 MHz test clock. Each ``SDFHx*`` flop
inverts the scan data, so a chain of odd length inverts. The 129 flops of
``cfg_clk`` lie in chain 2 between two ``DLLx1`` lockup latches
(``scan_lockup_2_clk`` and ``scan_lockup_2_cfg_clk``), each clocked by the
clock that launches into it. The chains are given in the following table,
from ``make scan-sim`` on the routed database, which also checks each
chain's order against the stitcher's chain list.

====== ================ ================= ======= ======== =========
Chain  Input            Output            Flops   Lockups  Polarity
====== ================ ================= ======= ======== =========
0      ``scan_in[0]``   ``scan_out[0]``   2,770   0        true
1      ``scan_in[1]``   ``scan_out[1]``   2,770   0        true
2      ``scan_in[2]``   ``scan_out[2]``   2,769   2        inverted
3      ``scan_in[3]``   ``scan_out[3]``   2,769   0        inverted
4      ``scan_in[4]``   ``scan_out[4]``   2,769   0        inverted
5      ``scan_in[5]``   ``scan_out[5]``   2,769   0        inverted
6      ``scan_in[6]``   ``scan_out[6]``   2,769   0        inverted
7      ``scan_in[7]``   ``scan_out[7]``   2,769   0        inverted
====== ================ ================= ======= ======== =========

The chain list with the order of every flop is the stitcher's report
``scan_chains.txt`` of the flow.

8. Power
========

The block's grid uses M1 and M2 rails, M5 and M6 straps, sparse M7 straps
and M8 and M9 straps, and it is fed only through the M9 supply pins of
section 3.3. The static IR drop was measured inside the block from those
pins, and it is given in the following table.

====== ============== ============== ============= ==============
Rail   Worst drop     Of 0.7 V       Limit         Run
====== ============== ============== ============= ==============
VDD    6.95 mV        0.99%          2% (14 mV)    sign-off run
VSS    7.73 mV        1.10%          2% (14 mV)    sign-off run
====== ============== ============== ============= ==============

The 2% limit holds from the block's pins inward. The parent's own drop up to
those pins adds to it, because drops in series add, so the parent's grid may
lose at most 2% less the block's figure at the pins (about 0.90% on VSS) for
the specification's limit to hold at the cells.

9. Estimates
============

Some figures rest on the SRAM abstracts, which carry a typical timing view
only and no power. They are listed in the following table.

================================ ===================================================
Figure                           Why it is an estimate
================================ ===================================================
Static IR drop (section 8)       the SRAM macros draw the specification's estimate of
                                 31.6 mW in all, not a characterised figure
SRAM clock pins in the model's   the SRAM clock arcs are typical at every corner
clock-tree paths (section 4.2)
Sign-off paths through SRAMs     typical view with a 10% derate, no port path of
                                 section 5 passes through a macro
Idle power, 19.81% of sustained  typical corner, SRAM macros left out (current
                                 layout, ``make idle-power``)
================================ ===================================================
