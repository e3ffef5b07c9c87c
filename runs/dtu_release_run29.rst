.. ----------------------------------------------------------------------
.. dtu_release_run29.rst
.. Run 29: make signoff and make handoff of release 1.1
.. ----------------------------------------------------------------------

=====================================
Run 29, Release 1.1
=====================================

1. Run
======

Run 29 is ``make signoff`` on commit ``0446e67`` in a fresh clone with an
empty build folder, followed by ``make handoff HANDOFF_RUN=29``, ``make
handoff-self-test`` and ``signoff run signoff/NAME.toml --release`` at
both levels in the same checkout. The sign-off took 1 h 50 min on 15
cores (21:55 to 23:45 by the machine's clock). It is the first run in
which the top's tree is balanced on the extracted layout in the ECO
(``runs/dtu_top_clock.rst``, Section 4). The steps and their verdicts,
from ``build/signoff_logs/summary.txt``, are listed below.

================ ======== ===========================================================
Step             Verdict  Figures
================ ======== ===========================================================
long-frame-count pass     FRAME_COUNT read back after 2^19 frames equals the model
slice-final      pass     slice flow, views, GDS and floorplan check
slice-signoff    pass     SIGNOFF PASS dtu_slice: 29 passed
top-final        pass     top flow and GDS with the slice GDS
top-signoff      pass     SIGNOFF PASS dtu_top: 30 passed
scan-shift       pass     47 chains through both final netlists
four-state       pass     no unknown control output after reset
top-floorplan    pass     spacing, channels, pins, slices, slice pins
strict-antenna   pass     no marker on the top GDS
flat-func-slow   pass     setup +0.177 ns, hold +0.146 ns
flat-func-fast   pass     setup +3.064 ns, hold +0.023 ns
flat-shift-slow  pass     setup +1.927 ns, hold +0.146 ns
flat-shift-fast  pass     setup +5.989 ns, hold +0.023 ns
ir-shares        pass     VDD 0.132%, VSS 0.637% of 3% (slice 0.024%, top 0.614%)
clock-slow       pass     top 0.296 ns, slices 0.564 ns, block 0.650 ns
clock-fast       pass     top 0.129 ns, slices 0.257 ns, block 0.299 ns
cell-kinds       pass     33,813 cells a slice, 21,313 at the top
================ ======== ===========================================================

.. code-block:: text

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   CLOCK slow  clk_dsp top        2344   3.462   3.633   3.758   0.296   0.420 pass
   CLOCK slow  clk_dsp block     17868   3.462   3.741   4.112   0.650   0.810 pass
   CLOCK PASS

``make signoff`` passed, so the block is signed off at commit
``0446e67``. The ECO of the run printed the same balance as run 28
(5 cells, expected spread 0.283 ns), and the sign-off's extraction read
0.296 ns.

2. Figures
==========

The sign-off figures of both levels are listed below beside run 25's.

================================ ============== ============================
Figure                           Run 25         Run 29
================================ ============== ============================
Slice setup, slow                +0.176 ns      +0.176 ns
Slice hold, fast                 +0.023 ns      +0.023 ns
Top setup, slow                  +0.294 ns      +0.243 ns
Top hold, fast                   +0.019 ns      +0.064 ns
Top port skew, clk_dsp, slow     0.31 ns        0.13 ns
Top clock slew, typical          149.4 ps       78.6 ps (150 ps limit)
Top register spread, slow        0.566 ns       0.296 ns (0.42 ns budget)
Top cells                        21,538         21,313
Top hold buffers                 484            343
Top power, workload              88.4 mW        88.3 mW
Slice power, workload            20.0 mW        20.0 mW
Slice coverage, lines, branches  98.1%, 96.8%   98.1%, 96.8%
Top coverage, lines, branches    98.9%, 98.3%   98.9%, 98.3%
Slice mutants, all and control   90%, 95%       90%, 95%
Top mutants, all and control     90%, 90%       90%, 90%
================================ ============== ============================

The slice's figures equal run 25's, because its flow did not change. The
top's setup margin fell by 0.051 ns, because the balanced registers are
launched later on some paths, and its hold margin rose, because the
trimmed groups of run 25 no longer clock their loads late. The top's
worst clock pin slew is now at a register of the status crossing and
has half of its limit to spare.

3. Hand-off and Release Bars
============================

``make handoff HANDOFF_RUN=29`` wrote every view with the sign-off's
SPEF, and its check read them alone in OpenSTA:

.. code-block:: text

   handoff_manifest: 19 views, run 29, commit 0446e67, 1 files changed since
   HANDOFF dtu_top func slow setup 0.247 ns hold 0.198 ns (13 s)
   HANDOFF dtu_top func fast setup 3.065 ns hold 0.064 ns (13 s)
   HANDOFF dtu_slice func fast setup 2.698 ns hold 0.023 ns (21 s)
   hand-off check: 10 sessions, 54 s
   HANDOFF PASS
   self-test: 7 of 7 as expected, 73 s
   HANDOFF SELF-TEST PASS

The one file changed since the commit is ``runs/signoff.csv``, which the
sign-off's ``--record`` had just rewritten with run 29's figures.

``signoff run signoff/NAME.toml --release`` followed at both levels in
the checkout of run 29, each with an output folder of its own, and named
no bar:

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Nothing else went unchecked in the run. The kit's extra DRC rules were
left out by the command at both levels, as its note says.
