.. ============================================================================
.. rtl_retimed.rst  Registers without a partner in the rtl check
.. ============================================================================

==============================================
Run record: the rtl check's constant registers
==============================================

Sign-off's ``rtl`` check pairs every register of the RTL with one of the
netlist. Synthesis removes register bits that hold one value once loaded,
and those have no partner, so the sign-off configuration lists them in a
``[[retimed]]`` entry. The entry used to name six whole registers
(``fma_b_b``, ``s1_exp`` and ``s2_exp`` of the clip engine's FMA B, the
``s1_product`` arrays of that FMA and of the weight FMA, and the divider's
``loop_state``) under the reason that they hold a constant after their
first load. That reason was false for most of their bits: ``s1_exp`` and
``s2_exp`` hold ``field_exp``, which is ``c_exp`` or ``a_exp + b_exp - 100``
and varies with the operands, and slice 5 of each ``s1_product`` is
``a_mant * 8`` when b is -1.0.

1. Runs
=======

Both runs read the synthesized netlist of the RTL of bc84573
(``1_synth.odb`` of the fix pass) with ``signoff run
signoff/zermatt_clp.toml --only lock,design,rtl -D stage=1_synth -j 2``.
The first ran without the entry, to learn which bits have no partner.

::

  FAIL  rtl          5 of 6 items passed, 435 s
        fail registers: 149 of 22680 registers' next states differ from the RTL: ...
        note: 22 registers of the RTL have no partner: u_clip_engine.u_stream.u_div.loop_state[9][51], ...
        note: every difference comes through those registers: ...

The 22 bits are the eight one bits of ``fma_b_b`` (the constant -1.0), bit
9 of ``s1_exp`` and ``s2_exp``, bit 26 of each ``s1_product``, and one bit
of each of the divider's ten loop stages. The 149 registers that differ
(``s1_addend``, ``s2_sum``, bits 8 to 0 of ``s1_exp`` and a few flags)
read those bits. The second run listed the 22 bits alone.

::

  PASS  rtl          7 of 7 items passed, 956 s
        note: not a full proof: 159 of 70495 compare points rest on 20000 random cycles (u_clip_engine.u_stream.u_div.s11_quot[23], ...)

2. Result
=========

The results are compared in the following table.

=============================== ====================== ========================
Entry                           Registers not compared Points on random cycles
=============================== ====================== ========================
six whole registers (before)    every bit of the six   not run on this netlist
the 22 bits (after)             22 bits                159 of 70,495
=============================== ====================== ========================

The 159 points are mostly the 149 registers that read the removed bits,
which the check cannot pair while the RTL's start state leaves ``fma_b_b``
free, and the points that its prover left undecided in the divider's quotient and
the interpolator lanes' tag pipes. The routed netlist of the fix pass has
not been checked yet, since that run has not reached its final stage.
