.. ----------------------------------------------------------------------
.. dtu_coupling_run40.rst
.. Coupling-derated timing of release 1.3
.. ----------------------------------------------------------------------

=====================================
Run 40, Coupling-Derated Timing
=====================================

1. Result
=========

``make coupling-timing`` ran on run 40's sign-off extraction (release
1.3) in the release checkout, as an analysis and not a check. Setup is
timed at the slow corner with every coupling capacitor removed and twice
its value grounded on both of its nets, and hold at the fast corner with
every coupling capacitor removed (``runs/dtu_coupling_run38.rst`` gives
the method). The step of ``make signoff`` failed twice before it gave
every case (``runs/dtu_release_run40.rst``, Section 4), and its third run
took 335 s. Its summary is listed below, in ns, with the violating
endpoints before and after derating.

.. code-block:: text

   level      check  mode        plain    derated   change   viol   viol
   dtu_slice  setup  func        0.317     -1.647   -1.964      0     35
   dtu_slice  hold   func        0.053      0.006   -0.047      0      0
   dtu_top    setup  func        0.458     -0.748   -1.206      0     49
   dtu_top    hold   func        0.079     -0.060   -0.139      0      4
   flat       setup  func        0.317     -1.647   -1.964      0    206
   flat       hold   func        0.053     -0.060   -0.113      0      4
   dtu_slice  setup  shift      34.244     33.164   -1.080      0      0
   dtu_slice  hold   shift       0.053      0.006   -0.047      0      0
   dtu_top    setup  shift       2.132      1.024   -1.108      0      0
   dtu_top    hold   shift       0.079     -0.060   -0.139      0      4
   flat       setup  shift       1.436     -0.224   -1.660      0      8
   flat       hold   shift       0.053     -0.060   -0.113      0      4

The bound is wider than release 1.2's at the slice (-1.647 against
-1.557 ns) and narrower at the top (-0.748 against -0.904 ns). The
slice's worst derated path runs again from the FFT's register file to a
bank's write data (``u_fft.g_value[6].entry_im[4]`` to
``u_buffer.g_bank[1].pin_data[34]``). Its most coupled nets are listed
below, from ``build/coupling/paths``.

.. code-block:: text

    share  ground fF  coupling fF  net, neighbours (fF)
    82.4%      16.58        77.69  _23446_: _23442_ 39.8, u_buffer.g_bank[0].pin_data[46] 22.4, _15378_ 8.9
    77.2%      22.21        75.23  _23568_: net8979 38.7, net8980 34.4, _17799_ 1.3
    77.1%       3.28        11.05  _15341_: _23436_ 5.9, net9388 5.0, _15338_ 0.1
    73.6%       4.24        11.84  _15343_: clknet_3_3__leaf_u_fft.g_value[4].u_value_gate.gated_clk 7.4, net11638 2.2

At the top the most coupled nets are the slice clock trunk's, which run
beside the ``mdl_wdata`` and ``frame_data`` buses (60.6% on the south
repeater's output). The hold bound of -0.060 ns at the top lies on four
endpoints.

2. Weakness
===========

The negative slacks are listed as a weakness of release 1.3. A fix at
the cause would space or shield the nets above and the slice clock
trunk at the top with a non-default rule. It touches hundreds of
endpoints at the slice and was not made in this release. The bound
assumes every neighbour switching against the victim at the worst time,
with no timing windows, so it bounds the effect and does not predict it.
