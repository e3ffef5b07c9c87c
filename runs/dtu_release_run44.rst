.. ----------------------------------------------------------------------
.. dtu_release_run44.rst
.. Runs 43 and 44: make signoff and make handoff of release 1.5
.. ----------------------------------------------------------------------

=====================================
Runs 43 and 44, Release 1.5
=====================================

1. Run
======

Run 44 is ``make signoff`` on commit ``b4b1bd3`` in a fresh clone with
an empty build folder, started at 09:57 and ended after 5,538 s (1 h 32
min). ``signoff run signoff/NAME.toml --release`` on both levels and
``make handoff HANDOFF_RUN=44`` with ``make handoff-self-test`` followed
in the same checkout. Each release run wrote into ``build/release/NAME``.

The release carries all eight control registers on one crossing, so host
writes reach ``clk_dsp`` in the order written, and the crossing's
``clk_dsp`` side takes the table's DSP reset (``doc/design_review.rst``
Section 7). The top's working builds of the change are run 42
(``runs/dtu_top_run42.rst``). The slice's RTL and flow are those of
release 1.3.

2. Run 43
=========

Run 43 was ``make signoff`` on commit ``3b0bb3f`` in a fresh clone (1 h
31 min). Every flow stage passed, and so did both sign-offs except the
top's level check:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail dtu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: levels
   power: the top's figure is below four slices, so the two reports do not belong together
   POWER TARGET FAIL

The top's flow ended before the slice's sign-off, so the top's sign-off
started at once and judged the slice GDS before the slice's own verdict
existed. Without it the top's power and IR drop left the slices out
(5.86 mW, VDD 0.044%), and the power target step failed on that. Commit
``b4b1bd3`` makes the top's sign-off wait for the slice sign-off's line
in the summary, and run 44 started on it.

3. Steps
========

The summary of run 44's ``make signoff`` is listed below. Every step
passed.

.. code-block:: text

   long-frame-count -> pass
   macro-inputs     -> pass
   host-port        -> pass
   slice-final      -> pass
   slice-signoff    -> pass
   top-final        -> pass
   scan-shift       -> pass
   four-state       -> pass
   top-floorplan    -> pass
   top-signoff      -> pass
   strict-antenna   -> pass
   flat-func-slow   -> pass
   flat-shift-slow  -> pass
   flat-func-fast   -> pass
   flat-shift-fast  -> pass
   ir-shares        -> pass
   clock-fast       -> pass
   clock-slow       -> pass
   cell-kinds       -> pass
   grid-em-dtu_top  -> pass
   grid-em-dtu_slice -> pass
   power-target     -> pass
   power-split      -> pass
   coupling-timing  -> pass

Both sign-offs passed in the run, with the kit's six extra DRC decks:

.. code-block:: text

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's final netlist is byte for byte that of runs 41 and 43. The
top's is not the same in runs 43 and 44, whose flow inputs differ only
in the sign-off target of the Makefile: run 43 placed 21,909 top cells
and closed at +0.266 ns, run 44 21,934 cells at +0.292 ns, and the
working build of run 42 at +0.345 ns (flow figure). The cause of the
difference was not traced.

4. Figures
==========

The figures of run 44 are listed below beside run 41's.

================================ ============== ==============
Figure                           Run 41         Run 44
================================ ============== ==============
Setup, slice, slow (sign-off)    +0.317 ns      +0.317 ns
Hold, slice, fast (sign-off)     +0.053 ns      +0.053 ns
Setup, top, slow (sign-off)      +0.227 ns      +0.292 ns
Hold, top, fast (sign-off)       +0.083 ns      +0.076 ns
Flat setup, func, slow           +0.227 ns      +0.293 ns
Flat hold, func, fast            +0.053 ns      +0.053 ns
Flat setup, shift, slow          +1.729 ns      +1.703 ns
Clock spread, top, slow          0.206 ns       0.254 ns
Clock spread, slices, slow       0.289 ns       0.289 ns
Clock spread, block, slow        0.437 ns       0.372 ns
Slice mean minus top mean, slow  0.166-0.187 ns 0.034-0.105 ns
Power, slice                     14.56 mW       14.56 mW
Power, top's own with banks      5.77 mW        5.86 mW
Power, block                     64.01 mW       64.10 mW
Static IR drop, top VDD and VSS  0.093%, 0.084% 0.093%, 0.074%
Placed cells, slice              33,980         33,980
Placed cells, top                21,850         21,934
Top cell area                    371,241 um2    372,660 um2
Grid EM, worst                   15.0%          18.7% (top)
Mutants, top, all and control    27/30, 19/20   28/30, 19/20
Coverage, top, lines, branches   98.96%, 95.61% 98.96%, 95.63%
================================ ============== ==============

The workload run is 167.9 us long, as in run 41, and the block's energy
over it is 10,762 nJ against 10,748 nJ. The top's grid current density
rises to 18.7% of the LEF limit on a VSS Metal1 rail, below run 40's
18.8%.

With every coupling capacitance counted twice to ground, setup at the
slow corner reads -1.647 ns at the slice and flat and -0.957 ns at the
top, and hold +0.041 ns at the top's fast corner and +0.006 ns at the
slice's (``make coupling-timing``, an analysis bound and not a sign-off;
run 41: -1.647, -0.708 and -0.035 ns). The top's bound is 0.249 ns worse
than run 41's.

5. Release Bars and Hand-off
============================

``signoff run --release`` passed on both levels, the slice's during the
top's sign-off and the top's after it, at six jobs each, in 10 min at the
slice and 15 min at the top. Neither includes the kit's extra DRC rules,
which it leaves out above 10,000 cells, and both normal sign-off runs ran
them.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_RUN=44`` took 2 min 12 s and ``make
handoff-self-test`` 51 s, and both passed (HANDOFF PASS in ten sessions,
top func setup +0.298 ns slow and hold +0.077 ns fast; self-test 7 of
7). The slice's LEF, Liberty views and netlist have release 1.3's
checksums. The checksums are in the releases document, Section 5.

6. Not Checked
==============

The coupling-derated estimate is an analysis and not a check. The
difference between the top layouts of runs 43 and 44 was not traced.
