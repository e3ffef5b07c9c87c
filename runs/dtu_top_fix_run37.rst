.. ----------------------------------------------------------------------
.. dtu_top_fix_run37.rst
.. Run 37: top setup miss on the evaluator's adders
.. ----------------------------------------------------------------------

=====================================
Run 37, Top Setup on the Evaluator
=====================================

1. Cause
========

Run 36's top missed setup by 0.182 ns at the slow corner on
``u_model_evaluator.q_value[31]`` and ``rho_value[31]``, the two 32-bit
adders that add ``c1_value`` to the multiplier's product. Run 36's
record put the miss on the lifted clock balance. That reading was
wrong. The routed extraction read the miss before the ECO balanced
anything:

.. code-block:: text

   routed, extracted         setup WNS  setup TNS   hold WNS   hold TNS
   slow                         -0.158     -0.291     -0.288     -0.333

Run 29, with the same adders, read +0.363 ns at the same point. Both
runs place the adder's carry chain over about 500 um of the column, and
their clock arrivals at launch and capture differ by the same 0.35 ns.
The difference is the data path. On run 36's worst path 14 of the
carry nets carry an ``sg13g2_buf_4`` that the placement stage's repair
left there, against 3 in run 29, and the data path took 7.856 ns
against 7.089 ns. Each repeater costs about 0.2 ns, where the
``sg13g2_nand3_1`` in front of it can drive its two loads itself once
the chain is legalized:

.. code-block:: text

   0.011    0.187    0.201    5.591 v _24707_/Y (sg13g2_nand3_1)
   0.014    0.046    0.199    5.790 v place4636/X (sg13g2_buf_4)
   0.013    0.111    0.109    5.899 ^ _24812_/Y (sg13g2_nand3_1)

The buffers come from global placement, which keeps its timing-driven
repair. Run 36's global placement ended 6% longer in wire than run 29's
(its netlist differs from run 29's by the revision field) and read -0.272 ns on the
evaluator against +0.391 ns. Placement's setup repair then added 86
buffers and the removal of rebuffer chains took out 81, but the repair
of the global placement stayed.

2. Trials
=========

Both trials ran on copies of run 36's top databases, with the scripts
of the working tree, as far as a fresh extraction of the fix stage's
result. Timing is the flow's, on that extraction.

======================================= ============ ============ ======================================
Trial                                   Setup, slow  Hold, fast   Result
======================================= ============ ============ ======================================
Run 36 as built                         -0.164 ns    -0.014 ns    fix stage's repair gained nothing
Capture clocks delayed in the ECO       0.000 ns     +0.077 ns    rho_value's clock 0.124 ns after every
                                                                  other top register, spread 0.438 ns
Repeaters removed in the fix stage      +0.403 ns    +0.076 ns    23 buffers removed, 97 nets rerouted
======================================= ============ ============ ======================================

The first trial gave each failing capture register a delay chain of its
own, kept within 0.40 ns of the top's earliest register on the ECO's
estimate. It delayed ``rho_value[31]`` by 0.194 ns and ``q_value[31]``
by 0.105 ns, and the extraction after the ECO read +0.021 ns. The top's registers then spread over 0.438 ns, against the
budget of 0.42 ns, and the routed slack was 0.000 ns. It was dropped.

The second trial removes, in the fix stage, every buffer on a path
short of 0.10 ns of setup, except clock buffers and port buffers. It
removed 23 on the two adders' fan-in, repair added 27 hold buffers, and
the router rerouted 97 nets with no antenna left. ``q_value[31]`` then
read +0.43 ns, and the worst endpoint was ``u_output_merge.above_limit``
at +0.40 ns. The only design-rule entry on the result is the fanout of
11 at ``u_model_table.g_bank[1].captured[15]``, which run 36 had too. The
fix stage of commit ``f6eac47`` is this trial. Its run on run 36's ECO
layout gave the same figures.

3. Not Checked
==============

The trials were not signed off. The sign-off's reading of the same
layout was 0.018 ns worse than the flow's in run 36. The clean build of
the release runs the stage in order.
