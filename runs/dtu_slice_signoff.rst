.. ----------------------------------------------------------------------
.. dtu_slice_signoff.rst
.. Slice runs 14 and 15 and their sign-off
.. ----------------------------------------------------------------------

=====================================
Slice Sign-off, Runs 14 and 15
=====================================

1. Runs
=======

Run 12's sign-off (``runs/dtu_slice_route.rst``) failed gate-level
simulation, DRC, one fast hold path and the A_DOUT load of one bank. The
fixes below went in, and ``make slice-final`` rebuilt the slice from
synthesis (run 14), then again from the new ECO stage onward (run 15).
``signoff run signoff/dtu_slice.toml -j 8`` was run on run 15. Each flow
stage ran on 4 threads and detailed routing on 8.

2. Cause and Fix
================

2.1 Gate-level simulation
-------------------------

Sign-off runs the top-level bench with the slice netlists from all-ones
and random start states. Three causes were found by running the RTL bench
in Verilator with ``--x-initial unique`` and the same start states; none
was in the slice layout.

- The bench started with both resets already low, so an asynchronous
  clear whose net started low never saw an edge, and a register behind a
  closed clock gate was never cleared. Assertions then fired at the first
  clock edge (``a_slices_in_step`` at 4 ns in every run with seed 3). The
  resets now start high for two ``clk_reg`` cycles and fall at 100.5 ns,
  and assertions are off until then.
- The reset stages of ``reset_distribution`` were cleared through the
  synchronizer's output, so a stage that started low was not cleared at
  all. Every stage is now cleared from ``rst_dsp_n`` itself, and only the
  release passes through the synchronizer.
- Run ``delay_jump`` read table rows that its case never wrote and that a
  zeroed SRAM model had hidden. The cases now write every row that the
  evaluator reads, and the specification states that the table is
  undefined at power-up.

All nine bench runs then passed from zero, all-ones and five random start
states (63 runs).

2.2 DRC
-------

The banks stood 0.32 um apart, and NBL.c, NBL.d and NW.b1 want 3.2 um
between their wells. They now stand 9.6 um apart.

2.3 A_DOUT load
---------------

The placer had gathered bank 1's capture flops in the middle of its pin
field, so A_DOUT[57] drove a buffer 200 um away (64.1 fF). Each capture
flop is now placed in the row under its own pin and held there while the
rest settles:

.. code-block:: text

   place: 128 capture flops under their pins

2.4 Hold after extraction
-------------------------

Run 14 routed with no violation, but read hold misses after extraction on
scan paths that global routing had put at +0.097 ns:

.. code-block:: text

   final: slow min worst -0.027 ns, total negative -0.027 ns
   final: fast min worst -0.054 ns, total negative -0.083 ns

The new stage ``eco.tcl`` extracts the routed database, repairs hold on
that SPEF with a margin of 0.04 ns, and routes again only the nets whose
pins changed or moved. The ECO tried in run 12 had stopped with DRT-1010
(non-orthogonal wires), because extraction rewrites the wires it reads;
the extraction now runs in a session of its own. Run 15:

.. code-block:: text

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 24 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.

3. Results
==========

The runs are compared below. Timing is the flow's final report on
extracted parasitics in mode func; the last rows are sign-off's.

=============================== ================ ================ ================
Figure                          Run 12           Run 14           Run 15
=============================== ================ ================ ================
Setup WNS at placement          --               +0.172 ns        same
Setup / hold at global route    -0.153 / +0.100  +0.025 / +0.097  same
Router violations, final        0                0                0
Setup WNS, slow                 +0.527 ns        +0.176 ns        +0.176 ns
Hold WNS, slow                  +0.068 ns        -0.027 ns        +0.145 ns
Hold WNS, fast                  +0.011 ns        -0.054 ns        +0.023 ns
Cells (without fillers)         33,366           --               33,813
Utilization                     58.3%            --               58.4%
Sign-off setup / hold           +0.527 / -0.005  --               +0.176 / +0.023
Sign-off A_DOUT load            64.1 fF          --               pass
Sign-off DRC                    10 markers       --               pass
Sign-off gate-level runs        0 of 18          --               pass
=============================== ================ ================ ================

The sign-off run took 52 min on 8 jobs and passed every check. Its
verdict failed only on the pending rows of the checks that now pass
(``nothing fails under the pending row``) and on the missing record:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3102 s
           fail pending/*: nothing fails under the pending row dtu_slice:drc: remove the row
   SIGNOFF FAIL dtu_slice (not signed off): 24 passed; failed: gatesim, drc, slack, electrical; open: record
   figures: bench_frame_cycles=18 synth_cells=35454 power_mw=20.193 setup_slack_ns=0.17563 hold_slack_ns=0.02251

Those rows were removed, and a whole run with ``--record`` (6 jobs, 60 min)
followed on commit ``0ac40f5`` with the same databases. It passed, and its
figures are in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

4. Not Checked
==============

Utilization grew from 55.9% at placement to 58.4% after the tree, repair
and hold buffers, against 56%; the floorplan script allows 3 points. The
stricter antenna deck passed on the slice GDS of run 12 (10 markers at a
ratio of 202.9, below 220) and was not run on run 15's.
