.. ----------------------------------------------------------------------
.. dtu_top_clock.rst
.. Runs 23 to 26: the top's clock structure
.. ----------------------------------------------------------------------

=====================================
Runs 23 to 26, Top Clock Structure
=====================================

1. Cause
========

Until run 22 the four slice clock pins were sinks of the top's own tree,
and the tree builder balanced them to the insertion delay of the slice
view. It did so with chains of delay buffers on the top's earlier
branches (171 ``delaybuf_*`` cells), and sign-off judged only the skew
at the port registers. Measured on run 22's sign-off layout with
``scripts/clock_latency.tcl``, which was written for this change, the
top's own ``clk_dsp`` registers spread over 0.506 ns at the slow corner,
every ``clk_dsp`` register of the block over 1.211 ns, and the slices'
mean latencies lay 0.30 to 0.73 ns before the top's. The check fails on
that layout, which was its bad-input run:

.. code-block:: text

   CLOCK slow  clk_dsp top        2344   3.801   4.069   4.307   0.506   0.420 FAIL
   CLOCK slow  clk_dsp block     17868   3.096   3.671   4.307   1.211   0.810 FAIL
   CLOCK FAIL 2 budgets missed at the slow corner

2. Structure
============

The specification (Section 8.2) now plans the tree from the clock's
path. A slice branch of eight ``sg13g2_buf_8`` in a binary tree feeds
only the slice pins, with equal wire to each, and the top's own tree is
built without them. Early register groups get a delay cell each, and
delay stages at the top tree's root align the top's latest register with
the slices' latest (slice pin arrival plus the view's latest clock tree
path). ``flow/dtu_top/cts.tcl`` and ``clock.tcl`` hold the steps, and the
implementation notes (Section 2.7) list them.

Run 23 built it and routed clean, but its ECO read hold -0.035 ns and the
flow's final -0.005 ns, with STA-1652 on every inner node of the new
clock nets. The script had given each new net the name of its buffer, and
a SPEF reader takes ``NAME:N`` for a pin of the instance ``NAME``. Run 24
gave the nets names of their own and was otherwise the same. Run 25 is
``make signoff`` on that commit (``29245c6``) from a clean checkout.

3. Result
=========

At the clock tree the top's registers spread over 0.336 ns (estimated
parasitics). On the sign-off layout of run 25 they spread over 0.566 ns
at the slow corner, above the budget of 0.42 ns. The evaluator's 598
registers behind ``u_datapath_gate`` come out about 0.25 ns earlier than
the rest once routed, and some trimmed groups about 0.13 ns later than
every untrimmed register. The whole block and the slices are within
their budgets. The figures before and after are listed below.

========================================= ================ ================
Figure                                    Run 22           Run 25
========================================= ================ ================
Top registers, spread, slow               0.506 ns         0.566 ns
Top registers, spread, fast               0.293 ns         0.228 ns
Every clk_dsp register, spread, slow      1.211 ns         0.758 ns
Every clk_dsp register, spread, fast      0.483 ns         0.340 ns
Slice mean minus top mean, slow           -0.73 to -0.30   +0.18 to +0.24
Slice mean minus top mean, fast           -0.26 to -0.09   +0.08 to +0.10
Clock cells of the top                    1,000            945
Hold buffers of the top                   1,046            484
Top cells                                 22,163           21,538
Top ECO hold margin                       0.08 ns          0.08 ns
Top sign-off hold, fast                   +0.069 ns        +0.019 ns
Flat hold, func, fast                     +0.022 ns        +0.019 ns
========================================= ================ ================

The top's sign-off, which sees each slice as its Liberty model with a
lumped clock pin, and the flat timing with both netlists now read the
same hold slack at the fast corner (+0.019 ns in run 25), where run 22
read +0.069 ns against +0.022 ns. The lumped slice clock pin therefore no
longer hides a hold miss. The ECO keeps its 0.08 ns hold margin, and a
smaller margin was not tried. The slice branch reaches the four slice
pins within 0.06 ns of each other at the slow corner, and the top's
tree has 55 fewer clock buffers and less than half the hold buffers.

Run 26 made the trim again in the ECO on the extracted layout of run 24,
before the hold repair (a trial in the working build, not committed).
The flow's extraction then read a spread of 0.299 ns, but sign-off read
0.549 ns, the 178 new delay cells drove their groups at 285 ps of clock
slew against the 150 ps limit at the typical corner, and hold failed by
0.070 ns on ``u_slice3/frame_data[2]`` into the output merge. The trial
was dropped. The top's spread stands in ``signoff/pending`` with the
three structures tried and their figures.
