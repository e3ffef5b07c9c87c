.. ----------------------------------------------------------------------
.. dtu_signoff_run22.rst
.. Run 22: make signoff with the bench run long_run
.. ----------------------------------------------------------------------

=====================================
Run 22, Sign-off with Ten Bench Runs
=====================================

1. Cause
========

Run 19 left six slice mutants alive, and none of them was studied at the
time. Two could be reached by a longer run: the requantizer's compare
against the lower threshold with bit 0 of the rotated value stuck at 1,
and the frames-written flag never set. The first differs only on a value
of exactly -T-1 with T odd, and every case used an even threshold. The
second differs only after the 10-bit write count wraps at frame 1024,
and the longest case ran 985 frames. The bench run ``long_run`` (1,159
frames, threshold 47, a slice 0 tone in the second half) was added for
them, and the others were explained in ``doc/verification.rst``
(Section 5).

2. Run
======

Run 22 is ``make signoff`` on commit ``21bfa55`` in a fresh clone with an
empty build folder. It took 1 h 49 min on 15 cores. The RTL, constraints
and flow are those of run 19, and the slice and top netlists came out
identical to run 19's. The steps and their verdicts, from
``build/signoff_logs/summary.txt``, are listed below.

================ ======== =====================================================
Step             Verdict  Figures
================ ======== =====================================================
slice-final      pass     slice flow, views, GDS and floorplan check
slice-signoff    pass     SIGNOFF PASS dtu_slice: 28 passed
top-final        pass     top flow and GDS with the slice GDS
top-signoff      pass     SIGNOFF PASS dtu_top: 30 passed
scan-shift       pass     47 chains, each length measured and compared
four-state       pass     no unknown cycle on either clock, no assertion failure
top-floorplan    pass     spacing, channels, pins, slices, slice_pins
strict-antenna   pass     no marker on the top GDS
flat-func-slow   pass     setup +0.175 ns, hold +0.145 ns
flat-func-fast   pass     setup +3.113 ns, hold +0.022 ns
flat-shift-slow  pass     setup +1.926 ns, hold +0.145 ns
flat-shift-fast  pass     setup +5.971 ns, hold +0.022 ns
ir-shares        pass     VDD 0.137%, VSS 0.650% of 3% (slice 0.024%, top 0.627%)
================ ======== =====================================================

.. code-block:: text

   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Result
=========

Every figure that ``--record`` wrote to ``runs/signoff.csv`` equals run
19's. The bench and mutant figures are listed below.

=============================== ================ ================
Figure                          Run 19           Run 22
=============================== ================ ================
Bench runs                      9                10
Slice mutants caught            26 of 30         27 of 30
Slice control mutants caught    18 of 20         19 of 20
Top mutants caught              26 of 30         26 of 30
Top control mutants caught      18 of 20         18 of 20
Slice lines / branches covered  98.1% / 94.0%    98.1% / 94.0%
Top lines / branches covered    98.9% / 96.4%    98.9% / 96.4%
=============================== ================ ================

The top's draw holds no mutant that ``long_run`` reaches, so its figures
did not move. The ten survivors left (four in the slice's draw, six in
the top's) are listed with their reasons in ``doc/verification.rst``.
Coverage did not change, so ``long_run`` reaches no line or branch that
the other runs miss. Among the 14 lines and 15 branches that the slice
leaves uncovered are the interpolator's saturation branches, which no
8-bit input reaches (``doc/verification.rst``, Section 5). The rest of
the list was not studied in this run.
