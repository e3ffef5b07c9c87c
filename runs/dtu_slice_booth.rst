.. ----------------------------------------------------------------------
.. dtu_slice_booth.rst
.. Runs 20 and 21: slice synthesis with Booth recoding
.. ----------------------------------------------------------------------

=====================================
Runs 20 and 21, Booth Multipliers
=====================================

1. Cause
========

The slice has 33,813 routed cells against the planned 18,000 (run 19).
Its logic alone is 21,025 gates, and most of it is arithmetic: six
filter multipliers (16-bit coefficient by 8-bit sample), the three
Horner multipliers of the interpolator and the rotator's complex
multiplier. Yosys's ``booth`` pass replaces each ``$mul`` cell with a
radix-4 Booth multiplier, which has half the partial products. Runs 20
and 21 are the third attempt at the cell count, after TAPS 3 (run 4) and
ABC's speed script (run 5). They set ``SYNTH_ARGS = -booth`` in the
slice's synthesis settings and changed nothing else.

2. Runs
=======

Run 20 took the slice to detailed placement in a scratch build, and then
ran ``make signoff`` on commit ``32ea815`` in a fresh clone. Synthesis
gave 1,586 fewer logic cells (count without ABC's buffers, from
``flow/common/count.tcl``):

.. code-block:: text

   run 19   tie 2   buffer 2874   logic 21025   std cells 27794   412026.7 um2
   run 20   tie 2   buffer 2623   logic 19439   std cells 25957   396197.8 um2

The placed slice held 30,720 cells (54.9% utilization in the same
outline) and met setup at placement by +0.030 ns. Global route stopped
at the flow's own gate:

.. code-block:: text

   route: max slack at slow -0.589 ns, limit -0.20 ns
   Error: grt.tcl, 129 route: max at slow too far from closure to route

Every failing path ended in the FFT's register file
(``u_fft.held_operand_re`` to ``u_fft.value_re``). The pass had turned
the butterfly's constant product (operand times 181, the 1/sqrt(2)
twiddle) into a general Booth multiplier. Run 21 (commit ``f41cd67``)
wrote that product as shifts and adds, which a one-off SAT proof in Yosys
(not kept in the repository) showed equal to the product and which passed all nine bench runs. Global route
still stopped:

.. code-block:: text

   global route, before repair
   worst slack max -0.909
   route: max slack at slow -0.316 ns, limit -0.20 ns
   Error: grt.tcl, 129 route: max at slow too far from closure to route

The failing path is the same butterfly path. Its launch flop drives five
loads with 0.60 ns of clock to output, and the gated branch of the
launch clock arrives 0.34 ns after the capture branch, against 0.21 ns
in run 19. In run 19 the same path read -0.639 ns before repair and
+0.051 ns after it, so the path has no margin in either netlist, and the
smaller netlist placed it worse.

3. Result
=========

The figures of both attempts at global route are listed below.

=================== ============ ============ ============
Figure              Run 19       Run 20       Run 21
=================== ============ ============ ============
Booth recoding      no           yes          yes
FFT constant        product      Booth        shifts, adds
Logic cells         21,025       19,439       19,443
Placed cells        32,479       30,720       30,618
Utilization, placed 56.0%        54.9%        54.8%
Setup, placement    +0.172 ns    +0.030 ns    +0.009 ns
Setup, global route +0.025 ns    -0.589 ns    -0.316 ns
Cells, global route 33,801       not logged   32,271
=================== ============ ============ ============

Booth recoding saves about 1,800 cells a slice (5.4%), which leaves the
block at about 150,000 cells against 85,000, and it costs the slice its
timing on the FFT butterfly. Both commits were reverted, and the slice
stays as signed off in run 19. The cell count remains open in
``signoff/pending`` after three attempts. The run 20 global-route log
was lost when its build folder was cleared, so its cell count there is
not given.
