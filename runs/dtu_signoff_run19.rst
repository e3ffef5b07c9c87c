.. ----------------------------------------------------------------------
.. dtu_signoff_run19.rst
.. Run 19: make signoff from a clean checkout
.. ----------------------------------------------------------------------

=====================================
Run 19, Sign-off of Both Levels
=====================================

1. Run
======

Run 19 is ``make signoff`` on commit ``27bbdcf`` in a fresh clone with
an empty build folder. It rebuilt the slice from synthesis to its views
and GDS, ran the slice's sign-off beside the top's flow, rebuilt the top
from synthesis to GDS with the slices inside, ran the top's sign-off
beside the top's own layout checks, and then flat timing and the IR-drop
shares. Both sign-off runs used ``--record``, and their figures are in
``runs/signoff.csv``. The run took 2 h 0 min on 15 cores. The slice and
top netlists came out identical to those of runs 15 and 18.

2. Results
==========

The steps and their verdicts, from ``build/signoff_logs/summary.txt``,
are listed below.

================ ======== =====================================================
Step             Verdict  Figures
================ ======== =====================================================
slice-final      pass     slice flow, views, GDS and floorplan check (40 min)
slice-signoff    pass     SIGNOFF PASS dtu_slice: 28 passed
top-final        pass     top flow and GDS with the slice GDS (45 min)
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

The sign-off figures of both levels are listed below.

=============================== ================ ================
Figure                          dtu_slice        dtu_top
=============================== ================ ================
Setup WNS, slow                 +0.176 ns        +0.371 ns
Hold WNS, fast                  +0.023 ns        +0.069 ns
Port skew                       0.32 ns          0.18 ns
Placed cells                    33,813           22,163
Utilization                     58.4%            83.8% (macros)
Power, sustained workload       20.2 mW          90.2 mW
Static IR drop, worst rail      0.024%           0.627%
DRC markers                     0                0
Lines / branches covered        98.1% / 94.0%    98.9% / 96.4%
Mutants caught (control)        86.7% (90.0%)    86.7% (90.0%)
=============================== ================ ================

.. code-block:: text

   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record checks are not applicable in a run that writes the record.
The slice and the banks are black boxes in the top's DRC and LVS; the
slice passed both on its own in the same run. The one item still open
is the cell count (``signoff/pending``), which no check of the sign-off
judges against the plan's estimate.
