.. ----------------------------------------------------------------------
.. dtu_release_run38.rst
.. Run 38: make signoff and make handoff of release 1.2
.. ----------------------------------------------------------------------

=====================================
Run 38, Release 1.2
=====================================

1. Run
======

Run 38 is ``make signoff`` on commit ``0a68155`` in a fresh clone with
an empty build folder, started at 10:06 and ended with every step passed
after 8,240 s (2 h 17 min). ``signoff run signoff/NAME.toml --release``
on both levels, ``make metal-trial`` with its sign-off, and ``make
handoff HANDOFF_RUN=38`` with ``make handoff-self-test`` followed in the
same checkout. Each release run wrote into ``build/release/NAME``.

A first pass on commit ``f6eac47`` stopped at the top's clock tree. The
commit had renamed the common procedure that removes a buffer stage
(``remove_buffer_stage``), and the top's tree script still called it
by the old name:

.. code-block:: text

   Error: cts.tcl, 146 invalid command name "remove_clock_stage"

Commit ``0a68155`` renamed the call, and the pass was started again in
a new clone. In the first pass's checkout the top's flow was then run on
that commit as a preview, from the stages it had already built. Its
routed extraction read -0.283 ns of setup against run 38's -0.158 ns,
although the placement was the same, and the fix stage removed 23
buffers and ended at +0.310 ns. The sign-off's timing groups on that
preview read +0.287 ns. The cause of the difference at global route was
not found.

2. Steps
========

The summary of ``make signoff`` is listed below.

.. code-block:: text

   long-frame-count -> pass
   slice-final      -> pass
   slice-signoff    -> pass
   top-final        -> pass
   scan-shift       -> pass
   four-state       -> pass
   top-floorplan    -> pass
   strict-antenna   -> pass
   top-signoff      -> pass
   flat-shift-fast  -> pass
   flat-func-slow   -> pass
   flat-func-fast   -> pass
   flat-shift-slow  -> pass
   ir-shares        -> pass
   clock-fast       -> pass
   clock-slow       -> pass
   cell-kinds       -> pass
   grid-em-dtu_top  -> pass
   grid-em-dtu_slice -> pass
   make signoff rc=0 elapsed=8240 s

Both sign-off runs passed with ``--record``, and each ran the kit's six
extra DRC decks (slice 2,572 s, top 1,828 s):

.. code-block:: text

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Top Fix Stage
================

The slice and the top's stages up to the ECO gave the figures of run 36
to the last digit, so the top met the same miss on its routed
extraction. The fix stage of run 37 then did as it had done on the
copies:

.. code-block:: text

   balanced, extracted       setup WNS  setup TNS   hold WNS   hold TNS
   slow                         -0.164     -0.297      0.160      0.000
   fast                          3.110      0.000     -0.014     -0.014
   fix: 23 buffers removed from failing paths
   [INFO RSZ-0032] Inserted 28 hold buffers.
   fix: 97 nets rerouted

   final, func.sdc           setup WNS  setup TNS   hold WNS   hold TNS
   slow                          0.403      0.000      0.207      0.000
   fast                          3.110      0.000      0.076      0.000

The top's figures are listed below beside run 36's.

================================ ============== ==============
Figure                           Run 36         Run 38
================================ ============== ==============
Setup, slow (sign-off)           -0.182 ns      +0.348 ns
Hold, fast (sign-off)            +0.073 ns      +0.073 ns
Flat setup, func, slow           -0.182 ns      +0.220 ns
Flat hold, func, fast            +0.062 ns      +0.062 ns
Clock spread, top, slow          0.293 ns       0.294 ns
Clock spread, block, slow        0.356 ns       0.356 ns
Placed cells                     21,987         21,963
Cell area                        372,957 um2    372,611 um2
Power, workload                  88.8 mW        88.8 mW
Static IR drop, VDD              0.114%         0.114%
================================ ============== ==============

The flat slow setup (+0.220 ns) is the slices' path, since the top's
own paths now read +0.348 ns. The slice's figures are those of run 36
(setup +0.219 ns, hold +0.062 ns, 34,220 cells, 19.98 mW).

4. Release Bars and Hand-off
============================

``signoff run --release`` passed on both levels. The slice's ran beside
the top's flow (25 min at three jobs). The top's first release run
started before the top's ``--record`` run had written its figures, so
its record check compared them with run 29's and failed:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
         fail cell_area_um2: 3.7261e+05, recorded as 3.6076e+05 (within 7.22e+03)
         fail wire_length_um: 1.7102e+06, recorded as 1.5344e+06 (within 3.07e+04)

Every other check of that run passed. Run again after the record was
written, it passed (21 min at six jobs). Neither release run includes
the kit's extra DRC rules, which it leaves out above 10,000 cells, and
both normal sign-off runs ran them.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_RUN=38`` took 205 s and its check read the views
alone in OpenSTA:

.. code-block:: text

   HANDOFF dtu_top func slow setup 0.345 ns hold 0.209 ns (12 s)
   HANDOFF dtu_top func fast setup 3.063 ns hold 0.073 ns (12 s)
   hand-off check: 10 sessions, 43 s, logs in /work/rel3/build/handoff.work/check
   HANDOFF PASS

``make handoff-self-test`` then gave ``self-test: 7 of 7 as expected``.
The checksums are listed in the release document.

5. Metal-Only Change Trial
==========================

The metal-only change stage was tried on run 38's top, in a trial
variant that is never released (``runs/dtu_top_metal_trial.rst``). It
moved the revision to 0x02 and made STATUS bit 1 read ``model_running &
model_enable`` with a spare NAND and inverter. The stage took 349 s,
added, removed and moved no base-layer cell, and rerouted 7 nets. Its
sign-off, with the release's database as the frozen start, passed 31
checks in 40 min: frozen, equivalence against the changed RTL, the bench
with the trial's cases, LVS, DRC with the six extra decks, and timing at
both corners (func setup +0.348 ns slow, hold +0.073 ns fast). Its
record check failed, because the trial had never been run with
``--record``. Run again with ``--record`` in the same checkout (29 min at eight jobs), it gave SIGNOFF PASS (31 checks) and wrote its rows to ``runs/signoff.csv``.
