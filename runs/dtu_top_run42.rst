.. ----------------------------------------------------------------------
.. dtu_top_run42.rst
.. Run 42: the top with one control crossing
.. ----------------------------------------------------------------------

=====================================
Run 42, One Control Crossing
=====================================

1. Run
======

Run 42 is three builds of the top in the working folder, on the slice
views of run 41, for the repair that carries all eight control registers
on one crossing (``doc/design_review.rst`` Section 7). Each build ran the
top's flow from synthesis. The slice was not rebuilt, because its RTL and
flow are unchanged.

2. Pass A, Commit 5cc43e7
=========================

Global placement ended at -3.282 ns on the interval counter of the model
broadcast, and the status crossing's copy was timed as an ordinary path
between the clocks:

.. code-block:: text

   Startpoint: u_status_crossing.snapshot[152]$_DFF_P_
   Endpoint: u_status_crossing.target_data[152]$_DFF_PN0_
   Path Group: clk_reg
                                       -0.926   slack (VIOLATED)

The crossing's copy register had been renamed ``target_copy`` in the RTL,
and the constraints' crossing bound named only the new names. Synthesis
keeps the port's name, ``target_data``, where the port is the register
alone, as in the status crossing, so its 262 copy bits lost their bound.
The constraints now list ``target_data``, ``target_copy`` and
``g_held.held_copy``, and OpenSTA on the synthesized top shows every path
between the clocks in the path delay group. None of the sign-off's early
checks had reported the loss, because the other names still matched. The
pass was stopped in detailed routing.

3. Pass B, Commit 5cc43e7 with the Constraints Fixed
====================================================

The status crossing was bounded again, but the interval counter still
failed. It is a 32-bit ripple incrementer, which the area-driven mapping
gives about 60 gate levels, and this placement spread it over 530 by 166
um against 300 by 113 um in run 41:

.. code-block:: text

   Startpoint: u_model_broadcast.interval_count[0]$_DFF_PN0_
   Endpoint: u_model_broadcast.interval_count[31]$_DFF_PN0_
   Path Group: clk_dsp
                                       -1.194   slack (VIOLATED)
   Startpoint: u_model_evaluator.u_multiplier.product[34]$_DFF_P_
   Endpoint: u_model_evaluator.rho_value[31]$_DFFE_PP_
                                       -0.556   slack (VIOLATED)

Both figures are from global routing after its repair. The routed design
read -0.727 ns at the slow corner, and the pass was stopped in the ECO
stage. The interval counter, and the q and rho adders after the product
register, now use ``prefix_adder``, as the frame count already did. The
same commit (``fcbbacb``) moves the crossing's ``clk_dsp`` side to the
table's DSP reset, a fix of the review (row W2).

4. Pass C, Commit fcbbacb
=========================

The figures of the flow's stages are listed below, at the slow corner
for setup and the fast corner for hold.

============== ======== ======== ========================================================
Stage          Setup    Hold     Worst path
============== ======== ======== ========================================================
Placement      +0.058   --       after repair; -1.306 ns on ``u_value`` before it
Clock tree     -0.852   --       ``pkt_ready`` to an output merge clock gate
Global route   -0.122   +0.050   ``u_model_evaluator.u_value[30]``, a ripple subtractor
Routed, ECO    +0.345   -0.102   hold repaired in the fix stage
Final          +0.345   +0.057   21,932 cells, 372,694 um2
============== ======== ======== ========================================================

Pass C closed in the flow with more setup margin than run 41 (+0.227 ns).
The subtractor ``u_value = frame_value - table_word`` is still a ripple
carry, and it was the worst path at global routing. It was left as it
is, because the flow closed it, and it stands as a risk of a later
placement.
