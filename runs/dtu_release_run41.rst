.. ----------------------------------------------------------------------
.. dtu_release_run41.rst
.. Run 41: make signoff and make handoff of release 1.4
.. ----------------------------------------------------------------------

=====================================
Run 41, Release 1.4
=====================================

1. Run
======

Run 41 is ``make signoff`` on commit ``978d193`` in a fresh clone with
an empty build folder, started at 04:00 and ended after 5,381 s (1 h 30
min). ``signoff run signoff/NAME.toml --release`` on both levels and
``make handoff HANDOFF_RUN=41`` with ``make handoff-self-test`` followed
in the same checkout. Each release run wrote into ``build/release/NAME``.

The release repairs the top's RTL: the register port's running flag is
cleared by the DSP reset at once, the row command crosses on a crossing
of its own that only the host reset clears, a request held at edge 3
ends its access, the evaluator and the table's command logic take each
reset at a ``clk_dsp`` edge, and the crossings' far sides reset busy
(``doc/design_review.rst`` Section 6). The slice's RTL and flow are those
of release 1.3.

A first pass on commit ``af2b6ca`` was stopped in the slice's ECO stage,
because the four-state run of the repaired RTL had failed on the working
copy:

.. code-block:: text

   FOUR-STATE FAIL word d46c28bc of slice 0 while D = 508 is not all zero samples at 61342.0 ns
   FOUR-STATE FAIL 125 checks, 0 assertions

The run drove its first epoch one ``clk_dsp`` cycle after the acknowledge
of the MODEL_ENABLE write. The epoch was sampled at 60,009 ns, and
MODEL_ENABLE was in force at ``clk_dsp`` at 60,192 ns, within the
specification's 6.5 ``clk_reg`` cycles (Section 4.2), so the record with
D = 508 never started. With the row command on its own crossing the table
writes end at another phase of the crossings, and release 1.3 had passed
only on its phase. Commit ``978d193`` makes the run wait seven
``clk_reg`` edges before the epoch, and run 41 started on it.

2. Steps
========

The summary of ``make signoff`` is listed below. Every step passed.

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
   flat-func-fast   -> pass
   flat-shift-slow  -> pass
   flat-func-slow   -> pass
   flat-shift-fast  -> pass
   ir-shares        -> pass
   clock-slow       -> pass
   clock-fast       -> pass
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

The slice's stages up to the hold ECO have the keys of the working
build's, and its placed cell area (545,138 um2) is run 40's. The top's
global route repaired to the same slack as the working build's (+0.044
ns slow), and its sign-off slack equals the working build's.

Later commits change the host port bench (rules 4 to 7), the table macro
input check (the registers behind the flops at the pins), documents and
records, none of them an input of a flow stage. ``make host-port`` (56 of
56 runs) and ``make macro-inputs`` were run again on the release commit
and passed.

3. Figures
==========

The figures of run 41 are listed below beside run 40's.

================================ ============== ==============
Figure                           Run 40         Run 41
================================ ============== ==============
Setup, slice, slow (sign-off)    +0.317 ns      +0.317 ns
Hold, slice, fast (sign-off)     +0.053 ns      +0.053 ns
Setup, top, slow (sign-off)      +0.458 ns      +0.227 ns
Hold, top, fast (sign-off)       +0.079 ns      +0.083 ns
Flat setup, func, slow           +0.317 ns      +0.227 ns
Flat hold, func, fast            +0.053 ns      +0.053 ns
Flat setup, shift, slow          +1.436 ns      +1.729 ns
Clock spread, top, slow          0.229 ns       0.206 ns
Clock spread, slices, slow       0.289 ns       0.289 ns
Clock spread, block, slow        0.350 ns       0.437 ns
Power, slice                     15.36 mW       14.56 mW
Power, top's own with banks      5.84 mW        5.77 mW
Power, block                     67.29 mW       64.01 mW
Static IR drop, top VSS          0.608%         0.084%
Placed cells, slice              33,980         33,980
Placed cells, top                21,788         21,850
Top cell area                    369,410 um2    371,241 um2
Grid EM, worst                   18.8%          15.0%
Mutants, top, all and control    27/30, 19/20   27/30, 19/20
================================ ============== ==============

The top's worst setup path runs from ``pkt_ready`` to the clock gate of
an output merge entry, a port budget path that the repair does not
touch.

The power figures are averages over the bench's ``workload`` run, which
is longer now: 167.9 us against about 156 us, because its register
accesses take four ``clk_reg`` cycles and its table commands wait on the
crossings' phases. The sample traffic is the same, so the averages fall
while the energy of the run rises, from about 2,397 nJ to 2,445 nJ a
slice and from about 10,497 nJ to 10,748 nJ for the block (run 40's from
its average and the run's length of about 156 us, run 41's as the
sign-off reports it). The slice's layout is run 40's, and every unit of
its split falls by the same 5%. The lower power is therefore not a gain
of the repair.

The top's VSS drop is low again because no port buffer
landed on one of the four unjoined Metal1 rails of the west strip; the
rails are unchanged and stay a listed hazard.

With every coupling capacitance counted twice to ground, setup at the
slow corner reads -1.647 ns at the slice and flat and -0.708 ns at the
top, and hold -0.035 ns at the fast corner (``make coupling-timing``,
an analysis bound and not a sign-off; run 40: -1.647, -0.748 and
-0.060 ns).

4. Release Bars and Hand-off
============================

``signoff run --release`` passed on both levels, side by side at six
jobs each, in 11 min at the slice and 17 min at the top. Neither
includes the kit's extra DRC rules, which it leaves out above 10,000
cells, and both normal sign-off runs ran them.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff HANDOFF_RUN=41`` took 2 min 12 s and ``make
handoff-self-test`` 52 s, and both passed (HANDOFF PASS in ten sessions,
top func setup +0.227 ns slow and hold +0.083 ns fast; self-test 7 of
7). The slice's LEF, Liberty views and netlist have release 1.3's
checksums. The checksums are in the releases document, Section 5.

5. Not Checked
==============

The coupling-derated estimate is an analysis and not a check. The host
port bench and the table macro input check of the release commit are
newer than the run's (Section 2), and their runs on the release commit
stand in for the run's steps.
