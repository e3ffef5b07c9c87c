.. ----------------------------------------------------------------------
.. dtu_top_run16.rst
.. Top run 16: upright banks, prefix adders, route to GDS
.. ----------------------------------------------------------------------

=====================================
Top Run 16
=====================================

1. Run
======

Run 16 rebuilt the top from synthesis with ``make top-grt``, then
``make top-route top-final top-gds``, on the views of the signed-off
slice (run 15). Each stage ran on 4 threads and detailed routing on 8.
Trials of the same flow on the views of run 12, in a scratch folder,
found the problems below one at a time; each fix went into the committed
scripts or RTL before the next trial. The layout at global route is
shown in ``dtu_top_grt.png``.

2. Cause and Fix
================

2.1 Banks
---------

In run 9 both banks stood at the north end facing south, so bank 1's
buses crossed bank 0, where only Metal4 gaps between its supply pins and
TopMetal1 were free, and detailed routing stopped at 1,409 violations.
The banks now stand upright at the north-east corner, bank 0 at R90 and
bank 1 at R270, with their pin edges facing a 112.5 um channel that opens
south onto the logic block:

.. code-block:: text

   floorplan: u_model_table.g_bank\[0\].u_sram.u_macro at (3411.36, 1217.16) R90, pins east, VDD line at 3583.40
   floorplan: u_model_table.g_bank\[1\].u_sram.u_macro at (3715.20, 1217.16) R270, pins west, VDD line at 3734.60
   floorplan: bank channel 112.50 um

Upright, the banks' Metal4 supply pins run east-west, so the Metal5
straps of the old macro grid were dropped and the TopMetal1 pairs join
the pins through stacked vias. Each bank is set so that a VDD line runs
down its 38.8 um band of short VDD! pins. ``check_power_grid`` found
every shape of both nets connected.

A first trial overflowed global routing over bank 1 (205 overflows, 173
on Metal5), because the placer had put channel logic in the 37 um of rows
east of bank 1. The rows beside the banks are now blocked, but for a
60 um strip along the slices: a hard blockage right up to them left
three repeaters of the nets to ``u_slice3`` without a site (DPL-0036),
and a 20% partial blockage stalled the detailed placer for over ten
minutes. A 50% partial blockage over the channel made the detailed
placer move the 64 capture flops of bank 1 570 um west, so it was
removed, and the capture flops are now placed beside their pins and
locked through the incremental placement.

2.2 Adders
----------

With the banks off the logic block, the first trial missed setup by
7.3 ns at global placement on the evaluator's accumulator, a ripple
carry of about 60 gates:

.. code-block:: text

   -7.315 u_model_evaluator.accumulator[1]$_DFFE_PP_ -> u_model_evaluator.accumulator[56]$_DFFE_PP_

A Kogge-Stone adder written in RTL came out of ABC's area script as a
ripple carry again, because ABC recovers area up to the delay of the
design's longest path. With its group carries kept as nets, each prefix
level is mapped on its own (64 bits: 1.7 ns against 3.5 ns, before
wires, 1,144 cells against 668). Setting ABC's delay target had no
effect, since the area script does not use it. The accumulator, the
multiplier's final adder, the model frame incrementer and the saturation
count now use this adder. Placement then read +0.169 ns after repair.

3. Results
==========

The figures of run 16 are listed below, mode func with 5% OCV.

=============================== ================ ================
Figure                          Slow             Fast
=============================== ================ ================
Setup WNS, placement            +0.169 ns        --
Setup / hold WNS, clock tree    +0.188 / +0.026  +2.672 / +0.047
Setup / hold WNS, global route  -0.145 / +0.055  +2.950 / +0.049
=============================== ================ ================

Global routing ended with no overflow, on 27.4% of Metal2, 28.7% of
Metal3, 10.2% of Metal4, 4.5% of Metal5 and 2.2% of TopMetal1, and a
wire length of 2,025,252 um. Antenna repair put 490 diodes at the slice
pins and 174 beside driven gates, then 128 jumpers and 5 diodes, and
left none. The top's own cells at global route were 21,823 (2,917 flops,
2,113 tie cells, 6,199 buffers, 10,559 logic gates), against 26,000 in
the limits.

The tree spreads the clk_dsp registers over 1.72 to 5.21 ns of latency
at the slow corner. The tree builder balances the top's registers to the
slices' insertion delay (the slice view's clock latency is about 2.4 ns),
with chains of up to 30 delay buffers, and leaves some gated branches
short.

4. Detailed Route and ECO
=========================

Detailed routing (8 threads) converged in five iterations, and the
antenna rounds that followed in two more passes ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9782.
   [INFO DRT-0199]   Number of violations = 3274.
   [INFO DRT-0199]   Number of violations = 2796.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 0.

After extraction the top met setup (+0.448 ns) but missed hold by
0.146 ns at the slow corner, on the slices' ``frame_data`` into the
merge registers, the table's write data into bank 1 and the crossings. A
sign-off trial on a copy of this layout also found one gated clock buffer
with a fanout of 16 (``clkbuf_0_u_model_table.result_gated_clk``) and
passed the other checks that it ran, LVS and IR drop among them.

``eco.tcl`` (stage 8_1_eco) extracts the routed database in a session of
its own, splits clock nets of more than 8 loads by position, repairs hold
with 0.04 ns of margin and reroutes the changed nets. Its first version
started the incremental global route after the repair, so that 64 new
nets got no guides and stayed open, and it did not check antennas after
its route (5 nets over the ratio). Both were fixed, and the second ECO
ended clean:

.. code-block:: text

   eco: clknet_0_u_model_table.result_gated_clk (16 loads) split in 2
   [INFO RSZ-0032] Inserted 104 hold buffers.
   eco: 611 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The figures of the final layout are listed below (flow's extraction,
mode func).

=============================== ================ ================
Figure                          Before ECO       After ECO
=============================== ================ ================
Setup WNS, slow                 +0.448 ns        +0.411 ns
Hold WNS, slow                  -0.146 ns        +0.032 ns
Hold WNS, fast                  -0.073 ns        +0.030 ns
Standard cells                  22,351           22,468
Clock latency, slow             1.59 to 4.88 ns  --
=============================== ================ ================

5. Sign-off
===========

``signoff run signoff/dtu_top.toml -j 8`` ran every group but ``drc``
on the final layout (15 min) and passed all 28:

.. code-block:: text

   SIGNOFF PARTIAL dtu_top (not signed off): 28 passed; not run: frozen, drc, rebuilt, goals, faults, record
   figures: bench_frame_cycles=18 power_mw=90.447 setup_slack_ns=0.38448 hold_slack_ns=0.019725

Among its items: port skew 0.233 ns of 0.5 ns (clk_dsp, slow), clock
slew 80 ps at typical, static drop 0.650% (VSS) and 0.106% (VDD) of 1.0%
from the 54 feed points at the ends of the TopMetal2 straps, LVS with the
four slices, coverage 98.9% of lines and 96.4% of branches, mutants 26 of
30 (18 of 20 in control). The project's own checks on this layout gave:

=============================== ===========================================
Check                           Result
=============================== ===========================================
Scan shift, final netlists      SCAN PASS, 47 chains
Top floorplan (final DEF)       pass: TopMetal2 spacing, channels, pins, slices
IR shares                       IR SHARES PASS: 0.674% of 3% on VSS
Strict antenna deck, top GDS    STRICT ANTENNA PASS, no marker (1,461 s)
Flat timing, func slow          setup -0.106 ns, hold -0.192 ns
Flat timing, func fast          setup +3.220 ns, hold -0.130 ns
Flat timing, shift slow / fast  hold -0.192 ns / -0.130 ns
=============================== ===========================================

The flat setup miss is inside ``u_slice3`` (``u_filter.branch_index[0]``
to ``u_fft.held_operand_im[14]``), a path that the slice alone met by
0.176 ns. Driven by the top's tree, the slice's first clock buffer
(``wire10209``) took 0.43 ns in ``u_slice3`` against 0.27 ns in
``u_slice0`` in the paths read, so the top's clock drive at the slice
pin differs from the slice's own constraints. The flat hold misses start at ``pkt_ready``, whose input delay
counts, in the flat session, from the clock arrival at a slice register
(3.74 ns) instead of the top's port registers (4.39 ns on average).

6. Not Checked
==============

The DRC group ran on its own (``--only drc``, 3 jobs, 39 min), with the
slices and banks as black boxes. It passed the GDS checks and every rule
but one:

.. code-block:: text

   fail rule/NW.b1: 208 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3603.74, 1803.06) in dtu_top, (3714.25, 1803.06) in dtu_top, ...

Every marker lies on the east edge of bank 0 (104) or the west edge of
bank 1 (104), the edges that face the channel. The rows there stop only
1.92 um from the upright banks, and the capture flops sit in the first
site, so the PWell between a bank's NWell and the cells' NWell is under
1.8 um. The fix is a wider row cut beside the banks, with the capture
flops placed beyond it; it needs a rerun from the floorplan and was not
run, so no recorded sign-off run of the top exists. ``make signoff``
was not run from a clean checkout.

Two weaknesses are known. About 116 of the nets that the prefix adders
keep have a driver and no load (RSZ-0104 in the placement log), so their
drivers serve nothing; the adders' structure is otherwise as written.
The slice's ECO stage still starts its incremental global route after the
hold repair, the order that left 64 nets open at the top; its 6 buffers
were routed and the slice's routing, LVS and parasitics checks passed, so
it was left as signed off.
