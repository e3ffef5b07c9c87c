.. ----------------------------------------------------------------------
.. dtu_release_run40.rst
.. Run 40: make signoff and make handoff of release 1.3
.. ----------------------------------------------------------------------

=====================================
Run 40, Release 1.3
=====================================

1. Run
======

Run 40 is ``make signoff`` on commit ``e19fb7f`` in a fresh clone with
an empty build folder, started at 17:03 and ended after 9,354 s (2 h 36 min).
``signoff run signoff/NAME.toml --release`` on both levels, ``make
metal-trial`` with its sign-off, and ``make handoff HANDOFF_RUN=40`` with
``make handoff-self-test`` followed in the same checkout. Each release
run wrote into ``build/release/NAME``.

Two earlier passes in fresh clones stopped at the slice. The first, on
commit ``ccc9b85``, routed the slice and failed its floorplan check at
59.2% utilization against 59%, because the tree builder had put 360
``sg13g2_buf_16`` root buffers on the 55 gated nets
(``runs/dtu_power_fixes.rst``). Its slice stages up to global route gave
run 39's figures to the last digit. The second, on commit ``3ca73c7``
with ``sg13g2_buf_8`` as the root buffer, stopped at the slice's tree
stage, where a balance cell was to be placed beside a tree buffer that
the builder had left outside the core:

.. code-block:: text

   [ERROR RSZ-0086] metersToDbu(-0.00010055699974611798) cannot convert negative distances
   Error: cts.tcl, 120 RSZ-0086

Commit ``e19fb7f`` keeps the location of a new balance cell inside the
core. The tree stage of that commit was run on the second pass's
placement before run 40 reached it, and it balanced the flops to 3.136
to 3.508 ns at the slow corner with a worst clock pin slew of 0.145 ns.

2. Steps
========

The summary of ``make signoff`` is listed below.

.. code-block:: text

   long-frame-count -> pass
   slice-final      -> pass
   slice-signoff    -> FAIL
   top-final        -> pass
   scan-shift       -> pass
   four-state       -> pass
   top-floorplan    -> pass
   strict-antenna   -> pass
   top-signoff      -> FAIL
   flat-shift-slow  -> pass
   flat-func-slow   -> pass
   flat-shift-fast  -> pass
   flat-func-fast   -> pass
   ir-shares        -> pass
   clock-fast       -> pass
   clock-slow       -> pass
   cell-kinds       -> pass
   grid-em-dtu_top  -> pass
   grid-em-dtu_slice -> pass
   power-target     -> pass
   power-split      -> pass
   coupling-timing  -> FAIL

The slice's sign-off failed one check, and the top's failed only the
check that reads the slice's verdict:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 21 s
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   SIGNOFF FAIL dtu_slice (not signed off): 28 passed; failed: structure
   FAIL  levels       0 of 1 items passed, 0 s
         fail dtu_slice: build/signoff/dtu_slice/report.json says FAIL
   SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: levels

Release 1.3 opens the slice's clock gates on ``scan_en`` alone, so
nothing inside the slice reads ``scan_mode``, and the port stays so that
the slice's LEF and RTL match the top's wiring. Commit ``ef36218`` lists
it under ``[[allow]]`` with that reason. It changes only the slice's
sign-off configuration and the run table, so no stage key changed. The
checkout was brought to that commit and the slice's sign-off was run
again with ``--record`` on the same databases:

.. code-block:: text

   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its folder took the place of the failed one, and the top was then judged
by ``--release``, which runs every check of the level, the level check
among them (Section 4). The top's normal sign-off, which also ran the
kit's six extra DRC decks (2,385 s), was not run again: every other
check of it passed.

3. Figures
==========

The figures of run 40 are listed below beside run 38's.

================================ ============== ==============
Figure                           Run 38         Run 40
================================ ============== ==============
Setup, slice, slow (sign-off)    +0.219 ns      +0.317 ns
Hold, slice, fast (sign-off)     +0.062 ns      +0.053 ns
Setup, top, slow (sign-off)      +0.348 ns      +0.458 ns
Hold, top, fast (sign-off)       +0.073 ns      +0.079 ns
Flat setup, func, slow           +0.220 ns      +0.317 ns
Flat hold, func, fast            +0.062 ns      +0.053 ns
Clock spread, top, slow          0.294 ns       0.229 ns
Clock spread, slices, slow       0.284 ns       0.289 ns
Clock spread, block, slow        0.356 ns       0.350 ns
Power, slice                     19.98 mW       15.36 mW
Power, block                     88.76 mW       67.29 mW
Static IR drop, top VSS          0.098%         0.608%
Placed cells, slice              34,220         33,980
Placed cells, top                21,963         21,788
Slice utilization, routed        58.8%          58.6%
Grid EM, worst                   18.2%          18.8%
================================ ============== ==============

The top's VSS drop is back near run 29's 0.614%. The buffer of
``smp_valid`` (``input148``) was placed on one of the four Metal1 rails
of the west strip that join the grid only in the east column, as in run
29 (``runs/dtu_top_ir_change.rst``). It stays within the top's share of
1.0%.

4. Release Bars and Hand-off
============================

``signoff run --release`` passed on both levels, after the slice's folder
had been replaced by its second run. The slice's ran in 27 min at four
jobs and the top's in 30 min at six, both beside other runs. Neither
includes the kit's extra DRC rules, which it leaves out above 10,000
cells, and both normal sign-off runs ran them.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_RUN=40`` and ``make handoff-self-test`` took
5 min together and passed (HANDOFF PASS in ten sessions, top func setup
+0.458 ns slow and hold +0.079 ns fast; self-test 7 of 7). The checksums
are in the releases document, Section 5.

The coupling analysis step of ``make signoff`` failed. Its slice cases
read the slice's sign-off folder while that folder was being replaced,
and when run again they stopped on the slice's ``scan_mode`` port, which
nothing reads and which has no parasitics, as a loaded driver. The
analysis now counts such a port with the idle drivers (commits after
``ef36218``), and its third run gave every case (``runs/dtu_coupling_run40.rst``).

5. Not Checked
==============

The top's normal sign-off was not run again after the slice's
configuration was corrected, as Section 2 says. The coupling-derated
estimate is an analysis and not a check (``runs/dtu_coupling_run40.rst``).
