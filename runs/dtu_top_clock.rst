.. ----------------------------------------------------------------------
.. dtu_top_clock.rst
.. Runs 23 to 28: the top's clock structure
.. ----------------------------------------------------------------------

=====================================
Runs 23 to 28, Top Clock Structure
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

4. Balance on the Extracted Layout
==================================

Run 28 compared the latency of every top ``clk_dsp`` register of run 25
in three views of the same tree: the placement estimate, the global-route
estimate and the flow's extraction after detailed routing. The flow's
extraction agreed with the sign-off's within 8 ps for every register,
but neither estimate tracked it. Single branches came out 0.01 to
0.36 ns earlier than the placement estimate and 0.18 to 0.37 ns earlier
than the global-route estimate, with the gated branches (evaluator,
status crossing, output merge) furthest off. A trim sized on either
estimate therefore cannot hold a 0.42 ns budget, and the 39 leaf trim
cells of run 25 ended up to 0.13 ns after every untrimmed register.

.. code-block:: text

   group (run 25)                      registers  placement - extracted  global route - extracted
   u_model_evaluator.datapath_clk            592   +0.311 to +0.351 ns    +0.318 to +0.361 ns
   u_output_merge.merge_clk                  128   +0.253 to +0.290 ns    +0.291 to +0.334 ns
   clk_dsp_regs leaves (ungated)             454   +0.012 to +0.096 ns    +0.178 to +0.281 ns
   clock_trim cells (39 groups)              162   +0.022 to +0.361 ns    +0.195 to +0.353 ns

The leaf trim was taken out of the tree stage, and the clock fanout
split moved from the ECO to the tree stage, so that the tree is complete
before it is measured. The ECO now balances the top tree on the
extracted parasitics before hold repair (``balance_top_registers`` in
``flow/dtu_top/clock.tcl``). It walks the tree from the root and gives
each branch whose registers start more than 0.30 ns before the latest
one a chain of delay cells in front of that branch's clock cell input,
which centres the branch in the window where its own spread allows. A
chain drives one pin and stands beside it, so its wire is a few microns
and the delay measured in the ECO holds after routing. Run 28 rebuilt
the top from run 25's placement with these changes, and the ECO log
reads:

.. code-block:: text

   clock: 738 clock cells above 2344 registers, roots top_clock_delay_2/A
   clock: u_status_crossing.u_source_gate.u_cell/CLK   262 registers 3.688 to 3.875 ns, delayed 0.210 ns (fast 0.087 ns)
   clock: clkbuf_leaf_2_clk_dsp/A                      694 registers 3.601 to 3.893 ns, delayed 0.159 ns (fast 0.059 ns)
   clock: u_model_evaluator.u_datapath_gate.u_cell/CLK 598 registers 3.760 to 3.949 ns, delayed 0.133 ns (fast 0.050 ns)
   clock: clkbuf_leaf_6_clk_dsp/A                      160 registers 3.808 to 3.861 ns, delayed 0.140 ns (fast 0.056 ns)
   clock: balanced slow, top registers 3.859 to 4.142 ns, spread 0.283 ns
   clock: 5 balance cells

The ECO expected a spread of 0.283 ns, and ``scripts/clock_latency.tcl``
read 0.296 ns on the sign-off's extraction of the final layout, so the
prediction held within 13 ps. The sign-off's timing, clock and
electrical groups (``--only corners,parasitics,slack,clocks,electrical``)
passed on this layout, and the flat timing of both levels was run in
mode func at both corners with run 25's slice. The figures are listed
below. Latencies are from ``scripts/clock_latency.tcl`` on the sign-off's
SPEF, timing from the sign-off.

========================================= ================ ================
Figure                                    Run 25           Run 28
========================================= ================ ================
Top registers, spread, slow               0.566 ns         0.296 ns
Top registers, spread, fast               0.228 ns         0.129 ns
Every clk_dsp register, spread, slow      0.758 ns         0.650 ns
Every clk_dsp register, spread, fast      0.340 ns         0.299 ns
Slice mean minus top mean, slow           +0.18 to +0.24   +0.09 to +0.16
Slice mean minus top mean, fast           +0.08 to +0.10   +0.05 to +0.07
Trim or balance cells                     39               5
Clock cells of the top                    945              911
Hold buffers of the top                   484              343
Top ECO hold margin                       0.08 ns          0.08 ns
Top cells                                 21,538           21,313
Worst clock slew, typical                 149.4 ps         78.6 ps
Port skew, clk_dsp, slow                  0.31 ns          0.13 ns
Top sign-off setup, slow                  +0.294 ns        +0.243 ns
Top sign-off hold, fast                   +0.019 ns        +0.064 ns
Flat setup, func, slow                    +0.177 ns        +0.177 ns
Flat hold, func, fast                     +0.019 ns        +0.023 ns
========================================= ================ ================

The worst clock slew of run 25 was at a register behind a leaf trim cell
and is gone with those cells. The ECO keeps its 0.08 ns hold margin,
and a smaller one was not tried. The top's sign-off hold (+0.064 ns) is
now well above the flat figure, which is set by the slices' own paths. The flat figures are the slices' own paths
in both runs. Run 28 was built by hand in the working build from run
25's placement, and its sign-off ran only the groups named above, so it
decides the method and is not a sign-off.

Run 29, ``make signoff`` of commit ``0446e67`` from a clean checkout,
built the same layout: its ECO printed the same balance, the sign-off's
extraction read the same spread of 0.296 ns, and every check of the run
passed (``runs/dtu_release_run29.rst``).
