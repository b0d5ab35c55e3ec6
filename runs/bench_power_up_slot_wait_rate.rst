.. ============================================================================
.. bench_power_up_slot_wait_rate.rst  Power-up, slot counter and clip-rate tests
.. ============================================================================

=====================================================
Run record: power-up, slot counters and clip rate
=====================================================

The testbench has three new tests, each written from the interface
specification. ``power_up`` starts the block from random state with both
resets low from time 0 (section 2). ``slot_wait`` and ``slot_hold`` check
``SLOT_WAIT`` against the slot rule of section 6 and the register map of
section 8.2. ``clip_rate`` measures the clip-vertex rate of section 10 and
of the design specification, section 1. The bench ran on bc84573 with the
tests added (branch ``bench-tests``) and on the RTL of 17a8185 with the same
bench and cases, built from a scratch copy. The RTL was not changed.

1. Tests
========

The runs are listed in the following table. All of them are in the second
``[[extra_bench]]`` of the sign-off configuration and in the list of
``tb/run_bench.sh``, since ``design.json`` already holds twelve runs.

================================================ ===========================================================
Run                                              Check
================================================ ===========================================================
``power_up``, ``+order=core_first``, seeds       ``rst_n`` low for 12 clk edges and ``cfg_rst_n`` for 9
23, 25, 27                                       cfg_clk edges from time 0, the core released first.
                                                 ``vtx_ready`` must stay low and ``prim_ready`` must rise
                                                 while ``cfg_rst_n`` is low
``power_up``, ``+order=cfg_first``, seeds        ``cfg_rst_n`` released after 9 cfg_clk edges, ``rst_n``
24, 26, 28                                       12 clk edges later
``slot_wait``                                    six clipped triangles of eight new vertices each, at the
                                                 reset ``GUARD`` and ``PLANE_EN``, each sent once its three
                                                 vertices are in. ``SLOT_PEAK`` must not exceed 54 and
                                                 ``SLOT_WAIT`` must read 0
``slot_hold``                                    seven such triangles hold 56 slots with every ``tri_done``
                                                 held, and the eighth is sent once their outputs are out.
                                                 ``SLOT_WAIT`` is read half-way through a hold and after it,
                                                 for holds of 3,000 and 70,000 cycles, and after each core
                                                 reset
``clip_rate``, ``+kind=one_plane``,              the 120 vertices of 40 triangles written first, then 120
``two_planes``, ``four_planes``                  triangles over them back to back, each crossing one plane
                                                 (two new vertices), two planes, or four or more
================================================ ===========================================================

Every power-up run asks for Verilator's random initial values itself
(``+verilator+rand+reset+2 +verilator+seed+N``, N equal to ``+seed``). After
``vtx_ready`` rises, the registers must read their reset values, three
vertices and one triangle across the right plane are sent, and every beat of
the three ring vertices and the two clip vertices is read back against the
reference model. ``slot_wait``, ``slot_hold`` and ``clip_rate`` keep
``tri_ready`` high, make no reads and pulse each ``tri_done`` 1 to 4 cycles
after its output (``slot_hold`` releases its held dones one per cycle). The
cases come from ``tests/gen_cases.py``, which regenerates the existing ones
byte for byte.

``slot_hold`` takes the start of the wait as the cycle in which the eighth
triangle is taken at the pins, and its end as the cycle in which the last
``tri_done`` of the first triangle is sampled. ``SLOT_WAIT`` must lie within
16 cycles of that count, which covers the classifier's stages and retire's
latency, and saturates at 65,535 on the long hold. The first hold read 3,045
against a count of 3,044, and the long one 65,535.

``clip_rate`` divides the cycles from the first output of the fifth triangle
to the first output of the last one by the new vertices of the triangles
after the fifth, prints it as ``FIGURE clip_rate_<kind>_milli``, and fails
when it exceeds 96/L cycles. ``tb/run_rate.sh`` builds the bench with ``L``
set in a copy of the top file, because Verilator's ``-G`` reaches only the
testbench, runs the three kinds at each lane count given (2, 4 and 6 by
default), prints ``MISS clip_rate <L> <kind> <figure>`` for every miss and
exits 1 on any.

2. Results on 17a8185 and bc84573
=================================

The results of the new runs on both commits are given in the following
table.

========================== ========================================================== ======
Run                        17a8185                                                    bc84573
========================== ========================================================== ======
power_up core_first s23    FAIL, unique case in ``zclp_clip_stream.sv:832`` at time 0 PASS
power_up cfg_first s24     FAIL, unique case at line 832 at time 0                    PASS
power_up core_first s25    FAIL, assertion at ``zclp_clip_stream.sv:739``             PASS
power_up cfg_first s26     FAIL, unique case at line 832 at time 0                    PASS
power_up core_first s27    FAIL, unique case at line 832 at time 0                    PASS
power_up cfg_first s28     FAIL, unique case at line 832 at time 0                    PASS
slot_wait                  FAIL, ``SLOT_WAIT`` 452 with ``SLOT_PEAK`` 54              PASS
slot_hold                  FAIL, ``SLOT_WAIT`` 2,202 half-way, 1,485 to 1,539 allowed PASS
clip_rate, three kinds     PASS at L = 2 (48.0), misses at L = 4 and 6 as on bc84573  PASS
========================== ========================================================== ======

On 17a8185 the power-up runs stop on the first lines below. Of the seeds 22
to 45, all but 22 and 31 fail, since the power-up values decide whether a
check fires, and the runs use six of the failing seeds. Seed 43 stops in the
allocator, the others in the clip stream::

    %Error: zclp_clip_stream.sv:832: Assertion failed in zermatt_clp_tb.dut.u_clip_engine.u_stream: unique case, but multiple matches found for '1'h1'
    %Error: zclp_clip_stream.sv:739: Assertion failed in zermatt_clp_tb.dut.u_clip_engine.u_stream: 'assert' failed.
    %Error: zclp_allocator.sv:69: Assertion failed in zermatt_clp_tb.dut.u_allocator: 'assert' failed.

The slot runs fail on the count of cycles in which the clip engine's input
queue was full, which 17a8185 adds to ``SLOT_WAIT``::

    BENCH FAIL scenario slot_wait, SLOT_PEAK: SLOT_WAIT is 452, so SLOT_PEAK must exceed 55, actual 54
    BENCH FAIL scenario slot_hold, SLOT_WAIT during the hold: expected 1485 to 1539, actual 2202

On bc84573 the same runs end::

    scenario slot_wait passed: 36 output triangles, 0 reads checked, vertex port blocked 0 cycles, CLIP_COUNT 6, SLOT_PEAK 54, SLOT_WAIT 0, 3201 cycles
    slot_hold: SLOT_WAIT 3045 after the hold, expected 3028 to 3060
    slot_hold: SLOT_WAIT 65535 after the hold, expected 65535 to 65535

The 22 earlier runs were repeated on bc84573 from three random initial
states each (Verilator seeds 101, 202 and 303), and all 66 passed. With the
tests added, ``tb/run_bench.sh --random 3`` passed all 99 runs in 38.7 s.
On 17a8185, ``tb/run_bench.sh --random 1`` failed 30 of its 33 runs, all
but ``random_a``, ``regs`` and ``wake_vertex``.

3. Clip-vertex rate
===================

``tb/run_rate.sh`` gave the figures in the following table, in cycles per
new vertex on bc84573.

=== ===== ============ ============ =============
L   96/L  one plane    two planes   four or more
=== ===== ============ ============ =============
2   48.0  48.0         48.0         48.0
4   24.0  24.0         24.0         33.3 (miss)
6   16.0  21.9 (miss)  19.8 (miss)  33.5 (miss)
=== ===== ============ ============ =============

The runner ended with these lines and exit status 1::

    MISS clip_rate 4 four_planes 33.322
    MISS clip_rate 6 one_plane 21.917
    MISS clip_rate 6 two_planes 19.782
    MISS clip_rate 6 four_planes 33.505

On 17a8185 the runner at L = 4 and 6 gave the same four misses with the same
figures, also with exit status 1.

At L = 4 the clip path keeps the rate while each triangle crosses one or two
planes but not with four or more, and at L = 6 it misses for every kind.
The test is left failing at these lane counts, and the L = 2 runs, which
meet the rate, are the ones that sign-off runs. Each build took about
4 minutes on 4 jobs.

4. Sign-off
===========

``signoff run signoff/zermatt_clp.toml --only lock,design,bench -j 4`` on
bc84573 with the tests ended as follows, with the lock check not applicable
since this clone has no lock file to compare::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 163 s
    SIGNOFF PARTIAL zermatt_clp (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, gatesim, ...

The bench check runs the twelve runs of ``design.json`` only, so the new runs
are exercised by sign-off's coverage and mutant checks, which run the
``[[extra_bench]]`` lists. ``--only design,coverage -j 4`` ran all 33 runs,
each of the eleven new ones ending ``BENCH PASS``, in 405 s::

    PASS  coverage     3 of 3 items passed, 405 s
    pass lines 99.243 % (at least 90), 1967 of 1982 covered
    pass branches 98.87 % (at least 90), 875 of 885 covered

``--only mutants -j 4`` passed as well (``PASS  mutants  2 of 2 items
passed, 1043 s``), with every run passing with no mutant on. Two of its
survivors are lost resets of valid flops (``u_interp.u_weight.flag_valid``
and ``u_clip_engine.u_stream.u_fma_a.valid_q``), which the power-up runs do
not catch either.

``tb/run_bench.sh`` ran all 33 runs in 10.5 s, of which the new ones take
2.3 s, with ``slot_hold`` the longest at 1.0 s (82,537 cycles).

5. Not checked
==============

Sign-off's netlist runs take the twelve runs of ``design.json`` from random
starts, not the ``[[extra_bench]]`` lists, and were not run, since no
netlist was built. The 12 runs passed from random starts on the RTL
(section 2).
