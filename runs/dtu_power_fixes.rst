.. ----------------------------------------------------------------------
.. dtu_power_fixes.rst
.. Workload power fixes judged at the clock tree stage
.. ----------------------------------------------------------------------

=====================================
Workload Power Fixes, Runs 39 and 40
=====================================

1. Causes
=========

Run 38's sign-off gave the block 88.76 mW at the typical corner on the
bench's ``workload`` run, 19.98 mW a slice and 8.83 mW of the top's own
(run record Power Split, Run 38). The three largest causes of power spent
for nothing were the slice flops on the ungated clock root (2.76 mW a
slice with their leaf buffers), the rotation of the slice's phase and
rate banks eight times a frame (1.57 mW a slice), and the top's counters
and holding words on its ungated root (4.2 mW with their buffers). The
banks were not a cause: each slice bank sees one write and 1.005 reads a
frame, which is what the frame writer and the interpolator need, at
76 pJ an access.

Every fix below was judged with ``make power-estimate`` on the tree
stage's database (``5_1_cts`` of the slice, ``6_cts`` of the top), with
the workload's gate-level activity and placement parasitics, before a
full run (run record Workload Power Estimate). The same estimate gives
20.09 mW for run 38's slice tree stage and 8.78 mW for the top's, against
19.98 mW and 8.83 mW at run 38's sign-off. Run 39 is the set of tree
stage trials below, in the main checkout and in copies of its databases.
Run 40 is the release run.

2. Slice
========

The RTL changes gave every group of registers a gate whose enable is its
own load condition (specification, Section 8.4). The largest was the
phase state: the eight phases now advance in place, one a cycle through
the shared adder, and the rates are clocked only at a commit, where both
banks used to rotate through eight positions a frame. The estimates are
listed below. The two leaf buffer trials ran on the first placement of
the RTL changes, and the others on one later placement of the same
logic, whose RTL differed only in how the per-entry registers were
written.

=================================================== ========= ========= ========= =====================
Tree stage                                          Total     Clock     Flops     Setup at the stage
=================================================== ========= ========= ========= =====================
Run 38 (release 1.2)                                20.09     5.90      7.88      +0.062 ns
RTL gating, the tree builder's insertion delay      17.30     6.18      5.01      -0.127 ns
As above, leaf buffers ``sg13g2_buf_4``             17.37     6.23      5.00      +0.012 ns
As above, leaf buffers ``sg13g2_buf_2``             not run   --        --        -0.157 ns
RTL gating, no insertion delay, no balance          15.43     4.28      5.00      -0.034 ns
RTL gating, builder's balance and own balance       17.30     6.19      5.01      +0.054 ns
RTL gating, no insertion delay, balance below gates 15.71     4.57      5.01      +0.092 ns
As above, own-net registers buffered and delayed    15.89     4.79      5.01      +0.064 ns
=================================================== ========= ========= ========= =====================

Figures are in mW. The gates raised the tree's own power at first: with
55 gates the tree builder balanced each gate's subtree with delay
buffers in front of the gate, on the ungated trunk, and 66
``sg13g2_buf_16`` there took 1.57 mW. Smaller leaf buffers saved
nothing and cost setup, and ``sg13g2_buf_2`` leaves spread the flops
over 0.94 ns. The tree is now built without insertion delay, and the
tree stage delays early branches itself, below their gates where every
register of the branch is gated (``flow/common/clock_balance.tcl``).
That left 42 ungated flops up to 0.9 ns early, because they hang on
trunk leaves beside a gate whose registers are late, and a chain in
front of the leaf could only move them as far as the gate's registers
allowed. Registers on a tree cell's own net now get an ``sg13g2_buf_4``
and a chain of their own, which cost 0.18 mW and put every flop within
3.156 to 3.517 ns at the slow corner, with the worst clock pin slew at
0.125 ns. The per-unit table below compares run 38 with the tree before
that last step (15.71 mW).

The saving by unit, from the per-instance tables of run 38's tree stage
and of the chosen one, is listed below in mW.

======================= ========= ========= =========
Group                   Run 38    Chosen    Change
======================= ========= ========= =========
Clock tree and gates    5.861     4.533     -1.327
Control flops           1.808     0.483     -1.325
Filter flops            1.691     1.226     -0.465
FFT flops               1.024     0.693     -0.330
Rotator flops           0.902     0.647     -0.256
Port register flops     0.391     0.140     -0.251
Requantizer flops       0.383     0.141     -0.242
Logic                   3.681     3.478     -0.203
Interpolator flops      1.398     1.391     -0.007
Repair buffers          1.412     1.403     -0.010
Hold buffers            0.023     0.056     +0.033
Banks                   1.229     1.229     0.000
Other flops             0.281     0.286     +0.004
Total                   20.085    15.706    -4.380
======================= ========= ========= =========

The first pass of run 40 routed this tree and stopped at the slice's
floorplan check: the routed slice held 549,213 um2 of cells, 59.2% of
its core against the check's 59%, where run 38 held 543,444 um2
(58.8%). The tree had grown by 11,086 um2, mostly in 360
``sg13g2_buf_16`` that the tree builder puts, as its root buffer, at the
root of every gated net and in its fanout stage (95 in run 38). The root
buffer is now ``sg13g2_buf_8``, as every other tree buffer already was,
and run 40 was started again from a clean checkout.

The interpolator was left as it was. Its pipeline runs in 16 of the 18
cycles of a frame, and its window is already clocked once a frame.

3. Top
======

The top's status counters, the broadcast's frame words, the output
queue and drop counter, the evaluator's shadow write port and the
table's address registers were given gates on their events. The top's
tree is built as before. The estimates at the tree stage are listed
below in mW.

======================= ========= ========= =========
Group                   Run 38    Gated     Change
======================= ========= ========= =========
Clock tree and gates    3.659     2.484     -1.176
Status counter flops    0.686     0.044     -0.642
Broadcast flops         0.545     0.076     -0.469
Output merge flops      0.826     0.403     -0.423
Evaluator flops         1.015     0.814     -0.201
Table flops             0.196     0.118     -0.077
Logic and buffers       0.914     0.910     -0.004
Other flops             0.217     0.217     0.000
Banks                   0.722     0.722     0.000
Total                   8.781     5.788     -2.993
======================= ========= ========= =========

4. Sign-off
===========

Run 40, the release run, gave the figures below at the sign-off's
typical corner on the same workload, against run 38. Each slice's figure
is its own run's, and the block's is the top's ``power_mw``, which adds
the four slices to the top's own cells and banks.

================================== ========= ========= =========
Figure (mW)                        Run 38    Run 40    Change
================================== ========= ========= =========
Slice, total                       19.98     15.36     -4.62
Slice, clock                       5.87      4.28      -1.59
Slice, sequential                  7.83      4.97      -2.86
Slice, combinational               5.05      4.88      -0.17
Slice, banks                       1.23      1.23      0.00
Slice, internal                    13.55     9.89      -3.66
Slice, switching                   6.43      5.46      -0.96
Top's own with its banks           8.83      5.84      -2.99
Block                              88.76     67.29     -21.47
================================== ========= ========= =========

The block is 24.2% below run 38, against the 10% that the target asks.
The full split of run 40 is in ``runs/dtu_power_run40_slice.txt`` and
``runs/dtu_power_run40_top.txt``, written by ``make power-split``. The tree stage's estimate of the slice (15.89 mW in run 39 with the
larger root buffers) came out 0.53 mW above the slice's sign-off.

5. Not Done
===========

``repair_timing -recover_power`` and sizing at the ECO were not tried,
because the gating alone took the estimate well below the target and the
slack that downsizing would spend is the margin of the slice's read path
and the FFT's butterfly. The interpolator's and rotator's pipelines keep
one gate each for all their stages. The top's tree keeps the tree
builder's insertion delay (79 ``delaybuf`` cells at 0.645 mW in run 38).
The estimate leaves out glitch power, as the sign-off does, and its
placement parasitics read 0.1 to 0.4 mW from the final figures.
