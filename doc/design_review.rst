.. ============================================================================
.. design_review.rst  Review findings of the Zermatt-CLP plan
.. ============================================================================

==============================
Zermatt-CLP design review
==============================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below was shown with a
concrete failing case and the plan was corrected. A second reading of the
plan against the requirements gave findings R12 to R16, which were settled
in the specification before the RTL was written. Findings R17 to R19 concern
the coarse clock gating of every unit and store, and were settled in the
specification (section 5.1) before its RTL. A reader who had no part in the
specification then worked its departures from the plan through, with
findings R20 to R22. The last column names the
test or run that covers each finding, and section 2 gives its status.

1. Findings
===========

The findings are listed in the following table.

===== ========================================================= ======== ============================================================= ==========================================================
Id    Failing case                                              Severity Fix                                                           Covered by
===== ========================================================= ======== ============================================================= ==========================================================
R1    Six register stages in the read path put the data on      high     Five stages: request, address beside the macro group, macro,  ``FIGURE rd_latency_max`` in every bench run (each read is
      the pins in cycle 6, against the 5-cycle requirement.              merge after the group mux, output. The local read register    checked at exactly 5 cycles); routed timing report of the
                                                                         is removed.                                                   macro-to-merge stage.
R2    A registered ``tri_ready`` lets a triangle leave only     high     ``tri_ready`` drives the output register's load enable and    ``tri_interval_milli`` of the workload run; random
      every second cycle.                                                the pop of a two-entry output skid buffer directly.           ``tri_ready`` stalls in runs random_a and random_b.
R3    Culled triangles and triangles clipped to nothing get no  high     Retire keeps one entry per input triangle; entries with no    Bench run culled_strip (600 culled vertices, triangles
      ``tri_done``, so nothing is freed and intake deadlocks.            output retire at the head. The nine-slot reservation is a     clipped to nothing, then traffic that must complete).
                                                                         count whose unused part returns when the polygon is known.
R4    At L = 4 the 96 operations fill exactly 24 cycles, and a  medium   Operands fetched ahead into a buffer, a write buffer for each ``clip_interval_milli`` of the workload run, with setup
      read of a clip macro in a write cycle stalls the lanes.            clip macro, b0 computed outside the lanes, one continuous     reading every beat of each new vertex.
                                                                         stream of operations across vertices.
R5    With the ring full, index 10 of a freed vertex and of its high     A 9-bit classification tail advanced by ``prim_free``; an     Bench run ring_full, every reference and every read
      successor look alike, so old outcodes and data are used.           index counts as written only between that tail and the write  beat checked against the model.
                                                                         pointer.
R6    A gated flop keeps a stale value through reset because    high     The synchronized reset forces every clock gate open and has   Gate-level runs from random and all-ones starts (sign-off
      its clock gate's enable flop was cleared first.                    priority over every load enable.                              gatesim); the four-state reset simulation.
R7    Ports complete a transfer in the first cycle of reset.    medium   Handshake flops are cleared from the synchronizer's earlier   Bench run core_reset checks that no handshake output is
                                                                         stage; ``prim_free``, ``tri_done`` and ``rd_valid`` are       high from the third cycle after ``rst_n`` falls, and an
                                                                         ignored in reset.                                             access in the first cycle after reset.
R8    Registers in the core domain hold ``reg_ack`` low for a   medium   Guard band and plane enables live in the ``cfg_clk`` domain   Bench runs regs, core_reset and cfg_reset, each with an
      whole core reset and lose the configuration.                       and are copied into core shadow registers after every write   access in the first cycle after the reset.
                                                                         and every core reset; counters read 0 during a core reset.
R9    SRAM clock pins 80 ps late against their drivers need     high     Each SRAM clock pin hangs on the register tree beside the     Hold-buffer share script and SRAM clock-pin skew report on
      seven hold buffers per input, 13 to 15% of cell area.              registers that drive it; the HB delay cells are freed.        the routed database (next pass: clock tree not built yet).
R10   The channel of a fakeram7_64x256 pair carries 1,042 pins  medium   Channels of about 30 um beside 64x256 pairs and 12 um beside  Global route with no overflow and the congestion map in
      through a 15 um mouth, 108% of its tracks.                         256x128 pairs, registers and hold buffers at the mouth.       the run records.
R11   The unit estimates summed to 55,000 cells at L = 4, not   medium   L is set within 2 to 6 from the first synthesis count, and    The first synthesis record in runs/, with the count at the
      50,000, so the core and L were sized wrongly.                      the outline from the measured area.                           chosen L and at its neighbours.
R12   Clip slots taken in finishing order but freed in input    high     New vertices take slots in input-triangle order: triangles    Bench run slot_order (a six-plane triangle before a
      order let a later triangle overwrite a vertex that setup           complete the clip engine in input order, and the k-th new     one-plane one, ``tri_done`` held back, slots wrapping);
      has not read yet.                                                  vertex after reset takes slot k mod 64.                       clip engine unit test.
R13   ``prim_free`` moves the classification tail past the      high     A triangle waits until ``prim_free`` is at most the count of  Bench run prim_early (a leftover vertex, the next draw's
      write pointer, and unwritten vertices count as written.            written vertices past the tail, so no tail passes the write   triangle sent before it is written).
                                                                         pointer.
R14   A guard-band change applies to clipping at once but not   medium   Extents and enables change only while the block is idle       Bench run regs (IDLE bit, acknowledge after the copy,
      to outcodes already in the ring, so shared edges split.            (STATUS.IDLE), and a write is acknowledged once the core      traffic with the new guard band).
                                                                         holds the new value.
R15   A one-beat clip write buffer overflows under legal        medium   A producer stalls while its write buffer is full; a slot is   Bench run slot_order (attribute-major read bursts);
      attribute-major reads and loses a beat.                            marked written only when all five macros have taken it.       interpolator and store unit tests with refused writes.
R16   A configuration reset during a shadow copy blocks intake  medium   The core holds a copy request until a complete copy loads,    Bench run cfg_reset (a core reset followed by a
      or loads a mix of old and new extents.                             and the copy is taken from a transfer register that           configuration reset during the copy); register unit test.
                                                                         ``cfg_rst_n`` does not clear.
R17   In the sustained phase the vertices are resident and the  high     Each store has a gate of its own over its macro clock pins    Bench runs ring_readback (ring filled, core idle, every
      intake gate is closed. A ring macro clocked under the              and input registers, opened by the registered requests of     beat read back), wake_read and late_triangle (a triangle
      intake gate never samples setup's read address, and cycle          every unit that uses it (``u_ring_cg``, ``u_cstore_cg``). The after its vertices with the classifier gated).
      5 returns a stale word with ``rd_data_valid`` high. The            outcode table has its own gate, opened by intake's position
      outcode table, written by intake but gated with the                write.
      classifier, loses its write.
R18   A unit gate cloned at each tap of the H-tree adds a cell  medium   A gate clone takes the place of the tap buffer, so gated      The flow's clock scripts at the tree stage and on the
      to the clock path of its flops, against the 350 ps                 flops, ungated flops and SRAM clock pins keep the same count  routed database (insertion and skew at flops and SRAM
      insertion target that the rebuilt full pass already                of stages.                                                    clock pins).
      misses at 407.7 ps.
R19   Intake, clip store, clip engine and interpolator are idle high     Every unit and store is gated from a valid registered one     Idle-power run on the routed database; bench runs
      in both phases of the idle ratio, so gating them lowers            stage ahead, the west pin and skid registers from their pin   wake_vertex, wake_triangle, wake_read and wake_reg (an
      the sustained power as well, and the 15% limit is still            valids. At most 0.674 mW of clock power keeps running in      access in the first cycle after a long idle),
      missed while the tree above the gates and the ungated              idle.                                                         credits_gated (``tri_done`` and ``prim_free`` while units
      flops keep running.                                                                                                              are gated) and gate_churn (traffic across a gate's close
                                                                                                                                       and reopen).
R20   The 0.674 mW idle budget was taken from the old tree's    high     The idle-power run reports the clock network of the routed    Idle-power run on the routed database, with the clock
      2.640 mW and is not split. A model of the H-tree gives             tree by part (trunk and H-tree, gate clones, ungated          power by part against the budget.
      about 0.56 mW for trunk and H buffers alone, and each              branch), and the split is checked against the budget.
      unit-gate clone at a tap adds about 2.7 uW of clock-pin
      power, so the budget can be used up above the gates.
R21   Each SRAM's clock buffer hangs from the tap of its clock  medium   Each SRAM pin is reported against the mean clock arrival at   The project's clock scripts on the routed database (SRAM
      pin's region, while its input registers sit in other               the registers that drive its inputs, against the 20 ps of     pins against their input registers); hold repair's count
      regions, so the macro sees the tap-to-tap skew (up to              the plan.                                                     at SRAM inputs.
      82 ps at the tree stage) instead of about 20 ps.
R22   ``tri_ready`` reaches an inferred clock gate's enable,    low      The interface states it, and the pin is timed at that gate's  Sign-off slack on ``tri_ready`` at the gate's clock pin.
      which the interface denied.                                        clock pin.
===== ========================================================= ======== ============================================================= ==========================================================

2. Status
=========

The status of each finding's test or run is given in the following table.
The bench runs are those of the sign-off bench check on the RTL at L = 2,
where all twelve runs pass.

======== ================================================================================
Finding  Status
======== ================================================================================
R1       bench: every read at exactly 5 cycles; macro-to-merge stage at +364.7 ps
         setup slack at SS on the full pass's repaired tree, placement
         estimates (scripts/report_paths.tcl, runs/full_pass_paths.txt); the
         routed report waits for a routed database
R2       bench: tri_interval_milli 1000 with tri_ready high, random stalls in random_a/b
R3       bench run culled_strip passes
R4       bench: clip_interval_milli 48000 at L = 2, exactly 96/L cycles per vertex
R5       bench run ring_full passes
R6       four-state reset simulation: passes in both release orders on 1_synth.v
         and on the rebuilt full pass's routed 6_final.odb (flow of 828ab77);
         sign-off gatesim passes all twelve runs from three random starts and
         from all ones on the synthesized and the routed netlist, with the
         testbench's 50 ps input delay (runs/full_pass_closure.rst)
R7       bench run core_reset passes
R8       bench runs regs, core_reset and cfg_reset pass
R9       full pass (run record): each SRAM has its own clock buffer, a leaf of the
         own tree; SRAM pins at up to 468.5 ps against flops at up to 452.0 ps
         (estimate); hold repair left 1,415 SRAM-input misses of 1,683 after
         14,462 buffers (5.28% of cell area); the tree of 77dcaa0 feeds them
         one stage earlier, and its repair closed hold on the same placement
         with 12,755 buffers (4.69%), to -1.52 ps on one endpoint; its routing
         was stopped (runs/full_pass_routing.rst); in the rebuilt full pass, the
         routed SRAM pins reach 377.3 ps against flops at 407.7 ps (estimate),
         and routed hold misses at SRAM data inputs by up to 13.1 ps at FF
         before the ECO (runs/full_pass_closure.rst); open
R10      full pass: global route without overflow (23.55% usage, M2 34.8%, M3
         38.6%), congestion map runs/congestion_full_pass.png; detailed routing
         left 41,374 violations after its first iteration, most on M2 and M3;
         with M2 and M3 kept freer at global route (routing 2, no overflow,
         M2 45.0%, M3 43.5%) it came to 82 after its fifth iteration, all on
         the clock trunk (runs/full_pass_routing.rst); with the trunk at the
         layers' width the rebuilt full pass routed with no violation in 52
         minutes; congestion map of its global route
         runs/congestion_full_pass_routed.png (runs/full_pass_closure.rst);
         closed
R11      synthesis sizing record: 100,330 cells at L = 2, 106,916 at 3, 114,255 at 4
R12      bench run slot_order passes; clip engine unit runs check slot order
R13      bench run prim_early passes
R14      bench run regs passes
R15      bench run slot_order passes with attribute-major read bursts
R16      bench run cfg_reset passes; register unit bench covers both resets alone
R17      tb/run_bench.sh: ring_readback, wake_read and late_triangle pass on the
         gated RTL (22 of 22 runs); they stand in the sign-off's extra bench,
         which counts for coverage and mutants but not for the bench check
R18      the H-tree with the ten unit gates cloned at 57 taps (150 gates
         and clones; 491 clones with the inferred gates' split clones)
         has every sink at depth 7; at the tree stage, on placement estimates,
         skew 82.4 ps and insertion 384.1 ps at flops and at SRAM pins, over
         the 80 and 350 ps targets (runs/gated_pass.rst); routed, on the
         current layout's final database after the clock Vt swaps (its
         SPEF, SS), skew 78.0 ps, the latest flop at 339.8 ps and the SRAM
         pins at 338.3 ps (fix-pass run record, section 10); closed
R19      bench runs wake_vertex, wake_triangle, wake_reg, credits_gated and
         gate_churn pass on the gated RTL (tb/run_bench.sh); idle power
         18.90% on the gated pass's repaired tree (runs/gated_pass.rst); open
R20      the idle-power run on the gated pass's repaired tree gives
         18.90%, with 1.37 mW of idle clock power against the 0.674 mW budget
         (runs/gated_pass.rst); the idle-power run now reports the split
         (scripts/idle_breakdown.tcl): on the repaired tree of the closure
         run's RTL and flow, on placement estimates, the feed and H levels
         take 1.118 mW (0.875 mW of it the third level), the ungated branch
         0.340 mW and the gates' clock pins 0.123 mW of the 1.5898 mW in
         idle (runs/idle_breakdown.rst); on the current layout's routed final
         database (its SPEF), 19.81% with 1.396 mW of idle clock tree
         (fix-pass run record, section 10); open
R21      the clock script reports each SRAM pin against its input registers:
         47.5 ps on the rebuilt full pass's routed database, 32.3 ps on the
         gated pass's tree (placement estimates); open
R22      interface corrected; no sign-off run on the gated RTL yet; open
======== ================================================================================
