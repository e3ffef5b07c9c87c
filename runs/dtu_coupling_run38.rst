.. ----------------------------------------------------------------------
.. dtu_coupling_run38.rst
.. Run 38: timing with coupling capacitance derated
.. ----------------------------------------------------------------------

=====================================
Run 38, Coupling-Derated Timing
=====================================

1. Method
=========

OpenSTA has no signal-integrity analysis, and the sign-off counts every
coupling capacitor once to ground. This run bounds crosstalk on the
release 1.2 extraction (run 38) by regrounding the coupling capacitance
of the sign-off's own SPEFs. It is an estimate and not a sign-off check.

Setup is timed at the slow corner with every coupling capacitor C
between nodes a and b removed and 2C added to ground at a and at b,
which is the Miller bound of both neighbours switching against the
victim. Hold is timed at the fast corner with every coupling capacitor
removed, the bound of both switching with it. Each bound is timed beside
the plain extraction, at three scopes:

- the slice alone with its own constraints,
- the top alone with the slice's timing views,
- the flat block, the top's netlist with the four slice netlists and each
  copy's SPEF, with the setup of the flat timing script.

Every session reads the final netlists of the sign-off run, the
constraints of the mode (functional and shift), the platform's Liberty
and the sign-off's analysis settings: propagated clocks, 5% OCV, the
uncertainties of the constraints (0.25 ns setup, 0.05 ns hold), on-chip
variation analysis, and recovery, removal and gated-clock checks.
``make coupling-timing`` runs the whole analysis. The OpenRCX extraction
lists each of the 261,202 slice and 199,373 top coupling capacitors in
both of its nets, with equal values, so no capacitor lost a side.

The table below gives the capacitance in each SPEF's own unit, which is
1.12 pF at the slow corner.

========= ============ ============= =====================
SPEF      Ground       Coupling      Ground after doubling
========= ============ ============= =====================
dtu_slice 145.722      48.053        337.936
dtu_top   163.718      56.922        391.405
========= ============ ============= =====================

2. Results
==========

The worst slack of each case is given below in ns, before (plain SPEF)
and after derating, with the number of endpoints of negative slack.

========= ====== ===== ======== ======== ======== ============ ============
Scope     Check  Mode  Plain    Derated  Change   Violating,   Violating,
                                                  plain        derated
========= ====== ===== ======== ======== ======== ============ ============
dtu_slice setup  func  +0.219   -1.557   -1.776   0            186
dtu_slice hold   func  +0.062   -0.005   -0.067   0            2
dtu_top   setup  func  +0.353   -0.904   -1.257   0            16
dtu_top   hold   func  +0.073   +0.035   -0.038   0            0
flat      setup  func  +0.220   -1.557   -1.777   0            771
flat      hold   func  +0.062   -0.006   -0.068   0            8
dtu_slice setup  shift +34.214  +33.212  -1.002   0            0
dtu_slice hold   shift +0.062   -0.005   -0.067   0            2
dtu_top   setup  shift +1.923   +0.841   -1.082   0            0
dtu_top   hold   shift +0.073   +0.035   -0.038   0            0
flat      setup  shift +1.650   -0.003   -1.653   0            2
flat      hold   shift +0.062   -0.006   -0.068   0            8
========= ====== ===== ======== ======== ======== ============ ============

The plain figures are those of the sign-off: slice setup +0.219 ns and
hold +0.062 ns, top hold +0.073 ns and shift setup +1.923 ns, flat
functional setup +0.220 ns and hold +0.062 ns. Only the top's functional
setup differs, +0.353 ns against +0.348 ns on the same endpoint
(``u_output_merge.above_limit``, from ``pkt_ready``). The sign-off reads
the database and this analysis the netlist, and the 5 ps were not traced.
The flat functional setup count of 771 is the slice's 186 in each of the
four copies, the top's 16 and 11 more, which were not listed one by one.

The whole target took 370 s on 4 threads (6 min 15 s of wall time with
make): 24 sta sessions of one thread each, four SPEF deratings with their
checks and the nets reports.

3. Worst Paths
==============

3.1 Slice setup
---------------

The worst path runs from ``u_fft.value_im[22]`` to
``u_buffer.g_bank[1].pin_data[35]`` (+0.826 ns plain, -1.557 ns
derated). Four stages with small drivers on long, coupled wires give
1.77 ns of the 2.84 ns that the arrival gains:

.. code-block:: text

   stage                       driver           plain   derated  net       coupling share
   _48797_/Y                   sg13g2_nor3_1    1.465   2.291    _24605_   66.8% (44.9 of 67.3 fF)
   place7389/X                 sg13g2_buf_1     0.781   1.120    net7389   53.7% (86.2 of 160.5 fF)
   _40214_/Y                   sg13g2_nor2_1    0.642   0.945    _17606_   63.2% (30.8 of 48.8 fF)
   _40222_/Y                   sg13g2_a21oi_1   0.714   1.014    _17614_   62.7% (42.5 of 67.9 fF)

``_24605_`` and ``_17606_`` share 23.0 fF, so they couple two stages of
the same path, which switch at different times. ``_17614_`` shares 24.8 fF with ``u_fft.value_im[22]``,
the path's own startpoint net, and ``net7389`` 41.5 fF with ``net9618``.
The second worst path, ``u_interpolator.h0[7]`` to
``u_interpolator.scaled[10]``, goes from +0.318 ns to -1.489 ns, and the
third to fifth are further ``pin_data`` bits from the same FFT output
and ``u_fft.held_operand_im[14]``, the sign-off's own worst endpoint.

3.2 Top setup
-------------

The worst path is the evaluator's adder from
``u_model_evaluator.u_multiplier.product[33]`` to ``q_value[31]``
(+0.411 ns plain, -0.904 ns derated), followed by ``rho_value[31]`` at
-0.604 ns. The arrival gains 1.75 ns and the required time 0.44 ns. The
data path gains in small steps along the carry chain (``_24839_`` +0.108 ns, ``_24821_`` +0.074 ns, nets ``_06582_``,
``_06564_`` and ``_06555_`` at 52% to 61% coupling). The top's clock
delay cell ``top_clock_delay_0`` gains 0.138 ns on launch and 0.125 ns on
capture, so the clock adds little. The fifth worst endpoint is an entry
clock gate of ``u_output_merge``, from ``pkt_ready`` (-0.243 ns).

3.3 Flat shift setup
--------------------

Two recovery checks miss, by 3 ps and 2 ps, from ``rst_dsp_n`` to the
``RESET_B`` pins of ``u_slice1/u_buffer.g_bank[1].captured[62]`` and
``captured[59]``. They pass at both levels alone, where the slice's
reset pins are timed against the budgets of the slice's constraints.

3.4 Hold
--------

The slice misses by 5 ps at ``u_rotator.phase[66]``, whose scan input
comes from ``u_rotator.lookup_active`` (+0.104 ns plain), and by 1 ps at
``u_rotator.phase[16]``, from ``u_control.holdoff[0]``. The data
arrival falls by 0.213 ns and the capture clock by 0.103 ns, because the
launch clock and data nets carry more coupling than the capture branch
of ``u_rotator.pipeline_clk``. The flat count of 8 is these two in each
copy. The top keeps +0.035 ns.

4. Fix at the Cause
===================

The layout flow was not changed. The setup misses need both of a net's
neighbours switching against it in the same window, so they bound the
loss and do not predict it. The smallest fix at the cause of each worst
path is a non-default rule with twice the default spacing on its few
heavily coupled nets, which halves their coupling and brings the
driver's load back near its grounded value:

- slice: ``_24605_``, ``_17606_``, ``_17614_`` and ``net7389`` (the first
  two can also be routed apart, as they belong to the same path),
- top: the evaluator's carry nets ``_06582_``, ``_06564_`` and
  ``_06555_``.

With 186 failing endpoints in the slice, spacing a handful of nets
clears the worst paths but not the bound as a whole. Closing the bound
everywhere would need the rule on every net above about 50% coupling, or
a timing-driven router with crosstalk estimates, and was not tried. The
hold misses are not fixed by spacing, which moves them towards the
zero-coupling case. They are 5 ps inside the ECO's 0.08 ns hold margin on
plain parasitics, and a hold delay cell on the two scan inputs of
``u_rotator.phase`` would cover them.

5. Checks of the Method
=======================

``coupling_derate.py --self-test`` derates a small SPEF and judges the
result. It refuses four bad derated files (a capacitor listed once and
grounded on one side only, the source passed as the result, one node
1 fF short, the last net cut off) and four bad sources (listings that
disagree, a coupling between two foreign nodes, an unparsed line, a net
without ``*END``). With the derating replaced by a per-net one that
grounds each listing on its own node only, the self-test failed:

.. code-block:: text

   double: check fails a correct derating: node *3:1 of net *3: 0.002 against 0.01 expected
   zero: check fails a correct derating: node *11:A of net *1: 0.004 against 0.002 expected
   derating accepts a bad source: listings that disagree
   COUPLING DERATE SELF-TEST FAIL

Every derated SPEF of the run is compared node by node with its source,
and the totals must agree. The same comparison on the slice's plain SPEF
given as its own derating failed, as it should (exit 1):

.. code-block:: text

   net *1 keeps 21 coupling entries
   net *1 totals 0.00682147 but its entries add to 0.00420976
   66880 more faults
   COUPLING DERATE FAIL Each sta session fails when a loaded driver lacks
parasitics. The unannotated drivers are spare cells, the revision ties
and, at the top, the status outputs of slices 1 to 3, which drive no
load.

6. Not Checked
==============

No aggressor timing windows, slews or noise were computed, so neither
bound is a crosstalk delay figure. The typical corner and the clock nets'
own coupling in the clock-skew budgets were not analyzed separately.
The 5 ps between this analysis and the sign-off on the top's functional
setup were not traced. The figures are those of release 1.2 (run 38),
and the target reads build/ by default, so it reruns on the next
release's databases.
