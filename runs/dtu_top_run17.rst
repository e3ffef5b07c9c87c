.. ----------------------------------------------------------------------
.. dtu_top_run17.rst
.. Top runs 17 and 18: well spacing, flat timing, hold margin
.. ----------------------------------------------------------------------

=====================================
Top Runs 17 and 18
=====================================

1. Runs
=======

Run 17 rebuilt the top from the floorplan on commit ``5914349`` with
``make top-final top-gds``, on the views of the signed-off slice (run 15,
rebuilt bit for bit). Run 18 reran the ECO stage and the GDS on commit
``27bbdcf``. Each stage ran on 4 threads and detailed routing on 8. Both
runs were then signed off with ``signoff run signoff/dtu_top.toml -j 6``
into their own folders, and flat timing was read on each.

2. Cause and Fix
================

2.1 Well spacing at the banks
-----------------------------

Run 16 failed DRC on one rule only:

.. code-block:: text

   fail rule/NW.b1: 208 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

The markers lie along the two bank edges that face the channel. Bank 0's
NWell reaches 3602.925 um, 0.29 um past its pin edge, and the first cell's
NWell began at 3604.56 um, a gap of 1.64 um. On bank 1 the gap was
1.46 um. The rows stopped 1.92 um from every macro. They now stop
2.88 um away, and the capture flops sit in the first site of the cut
rows, so the channel rows run from 3605.76 to 3712.32 um and the gaps
are 2.84 and about 2.4 um. Run 17's DRC found no marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2121 s
           fail pending/*: nothing fails under the pending row dtu_top:drc: remove the row

2.2 Gates that drive nothing
----------------------------

Flat timing of run 16 listed 116 top drivers without parasitics. Each
drives a net of the prefix adders' kept group carries that has no load,
where a sum bit or the carry-out goes unused. The floorplan script now
removes every gate that drives nothing, repeating until none is left:

.. code-block:: text

   [INFO RSZ-0026] Removed 1612 buffers.
   floorplan: removed 224 cells that drive nothing

The top's placed cells went from 22,468 (run 16) to 22,091 (run 17).

2.3 Flat timing
---------------

Flat timing of run 16 reported a setup miss of 0.106 ns inside every
slice, on a path that the slice's sign-off met by 0.176 ns. The flat
session read the kit's own Liberty, while the flow and the sign-off read
the platform's copy, whose pin loads and delays differ (for example
40 fF against 36.8 fF on one net of the path). The hold misses of
0.192 ns on ``pkt_ready`` came from the port reference. In the flat
session the SDC's ``at_mean_arrival`` averaged every slice flop too and
chose a reference 0.65 ns earlier than the top's sign-off, where the
slices are blocks. The script now reads the platform Liberty, takes the
reference from the top's own registers and fails on any unannotated
driver. Read again in this way, run 16 gave +0.175 ns setup and
+0.007 ns hold at the fast corner, with the 116 unannotated drivers as
the only failure.

2.4 Hold margin of the top ECO
------------------------------

Run 17's flat timing missed hold at the fast corner by 3 ps on the
output merge's FIFO entries:

.. code-block:: text

   u_output_merge.g_entry[13].word[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.92    1.92    0.00 (VIOLATED)
   FLAT func fast setup 3.094 ns hold -0.003 ns

The same path had +0.035 ns in the top's sign-off. The launch clock runs
through the tree branch that also feeds three slice clock pins. With the
slice abstract these pins are lumped loads of 0.139 pF, and with the
slice netlist and SPEF they are RC networks, which the driver sees as a
smaller load, so the branch arrives 38 ps earlier in the flat session.
The ECO's hold margin went from 0.04 to 0.08 ns, and run 18 inserted
128 hold buffers instead of 61.

3. Results
==========

The figures are listed below. Flow figures are the flow's own extracted
timing in mode func, and sign-off figures come from the runs named.

================================= ================== ==================
Figure                            Run 17             Run 18
================================= ================== ==================
Global route overflow             0                  (run 17's)
Setup WNS, global route (slow)    -0.152 ns          (run 17's)
Router violations after ECO       0                  0
Setup / hold WNS, flow (slow)     +0.335 / +0.088    +0.345 / +0.106
Setup / hold WNS, flow (fast)     +3.116 / +0.023    +3.134 / +0.068
Sign-off setup / hold             +0.360 / +0.035    +0.371 / +0.069
Sign-off DRC                      0 markers          0 markers
Sign-off power                    90.2 mW            90.2 mW
Sign-off IR drop (worst rail)     0.627%             0.627%
Flat setup, func slow             +0.175 ns          +0.175 ns
Flat hold, func slow / fast       +0.145 / -0.003    +0.145 / +0.022
Flat hold, shift slow / fast      +0.145 / -0.003    +0.145 / +0.022
Placed top cells                  22,091             22,163
================================= ================== ==================

Run 17's sign-off passed 29 checks. It failed on the stale pending row
of DRC only, and its record was open because the run did not use
``--record``. Run 18's flat figures were read on the parasitics of a
sign-off run limited to ``--only parasitics``. Its whole sign-off passed
30 checks and failed on the record alone, for the same reason. The
recorded sign-off of this layout is the one that ``make signoff`` makes
from a clean checkout (``runs.rst``).
