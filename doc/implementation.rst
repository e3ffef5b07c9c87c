.. ----------------------------------------------------------------------
.. implementation.rst
.. Physical implementation of Meiktila-DTU
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Implementation
=====================================

1. Slice Partition
==================

The slice ``dtu_slice`` is hardened once and placed four times by the top.
It is a wide, low strip with the two frame buffer banks side by side
against its north edge. Samples enter on the west edge, pass the filter
bank and FFT in the west part, are written into the banks from below, and
leave the interpolator, rotator and requantizer on the east edge, where the
top's register column sits. Signals are routed on Metal1 to Metal5, and the
supply pins are on TopMetal1.

1.1 Size
--------

The size was first derived from the scan netlist at TAPS = 4 (ORFS
synthesis, flat, ``ABC_AREA = 1``, mapped at the slow corner, ABC's
buffers removed). The synthesized counts for every filter length are
listed below. Cells include tie cells and exclude the two macros.

====== ======= ======= ============= ===================
TAPS   Cells   Flops   Area (um2)    Placed estimate
====== ======= ======= ============= ===================
3      27,565  3,877   410,717       31,700 to 33,100
4      29,426  4,063   433,043       33,800 to 35,300
5      30,750  4,295   460,825       35,400 to 36,900
6      32,556  4,484   480,313       37,400 to 39,100
====== ======= ======= ============= ===================

No filter length comes near the planned 18,000 placed cells, so TAPS is
set to 3, the nearest (record ``runs/dtu_slice_taps3.rst``). TAPS = 5 and
6 would also hold more than 4,096 flops, which eight chains of 512 cannot
take.

Booth recoding of the multipliers (Yosys's ``booth`` pass) takes the
synthesized logic from 21,025 to 19,439 cells and the placed slice from
32,479 to 30,720 cells. The FFT butterfly, which has no setup margin in
either netlist, then missed global route by 0.316 ns, so the slice is
synthesized without it (record ``runs/dtu_slice_booth.rst``).

At TAPS = 4 the placed slice took 528,627 um2 of cells, 7.5% more than
its scan netlist (491,583 um2). TAPS = 3 has 5.2% less synthesized area,
so its placed cells are expected at about 501,200 um2. With the banks
(2 x 150,102 um2) the core needed for 56% is

    (501,200 + 300,205) / 0.56 = 1,431,100 um2.

The aspect follows the top, which stacks the four slices between a
30.24 um west strip and an 840 um register column with channels of about
20 um. A top of about 2:1 then needs a slice about 6.5 times as wide as it
is tall. The core is 3063.36 um by 468.72 um (124 rows), which is
1,435,858 um2. Margins of 4.80 um (x) and 7.56 um (y) give a die of
3072.96 um by 483.84 um. The placed slice at TAPS = 3 holds 504,095 um2
of cells, 56.0% with the banks (run 14 of ``runs/runs.rst``).

1.2 Floorplan
-------------

The placement of the macros and keep-outs is listed below.

======================== ==================================================
Item                     Placement
======================== ==================================================
Bank 0 (subchannels 0-3) R0 at (747.36, 284.94) um, top edge on the core edge
Bank 1 (subchannels 4-7) R0 at (1541.76, 284.94) um, 9.92 um east of bank 0
Row cut                  9.60 um beside and 7.56 um below the bank pair
Pin-edge band            22.68 um under the row cut, at most 50% filled
West part                filter bank, FFT and the sample input registers
Under the banks          writer, capture registers and read unpacking
East part                interpolator, rotator, requantizer and control
======================== ==================================================

At R0 every signal pin of the bank is on its south edge (Metal2), so the
pins face the writer and capture logic. The read path binds (A_DOUT about
6.6 ns after A_CLK at the slow corner), and the band under the row cut is
kept half empty, and each capture register is placed in the row under
its own pin before the rest of the logic settles. The banks stand 9.6 um
apart or more, because their wells and buried layers need 3.2 um of
clearance (NBL.c, NBL.d, NW.b1).
The banks are placed by name, so bank 0 is the west one. The logic units
are not fenced. The placer puts them in the order above from the pins and
the banks alone.

1.3 Pins
--------

The pin sides follow the top's floorplan and are listed below. All pins
are on Metal3 at a pitch of at least two tracks.

================================ ======= =================================
Pins                             Side    Position (share of die height)
================================ ======= =================================
``smp_valid``, ``smp_data``      west    0.40 to 0.60, in bit order
``scan_in[i]``, ``scan_out[i]``  west    strip i of eight, south to north
``scan_en``, ``scan_mode``       west    0.02 to 0.10
``frame_*``, ``sts_*``           east    0.05 to 0.40
``rst_dsp_n``, ``clk_dsp``       east    0.44 to 0.52
``mdl_*``, ``cfg_threshold``     east    0.55 to 0.95
VDD, VSS                         top     TopMetal1 straps
================================ ======= =================================

1.4 Power Grid
--------------

The grid is listed below. VDD!, VDDARRAY! and VSS! of the banks are joined
to VDD and VSS by global connection.

=========== ======== ========== ========== ===============================
Layer       Width    Pitch      Offset     Use
=========== ======== ========== ========== ===============================
Metal1      0.44 um  row        rails      cell rails
Metal5      2.00 um  37.80 um   9.45 um    core straps
Metal5      2.00 um  12.60 um   3.15 um    over the banks, to their Metal4 pins
TopMetal1   4.00 um  40.32 um   10.08 um   straps and supply pins
=========== ======== ========== ========== ===============================

Vias join Metal1 and Metal5 to TopMetal1, and Metal4 to Metal5 over the
banks. The top lands its TopMetal2 straps on the TopMetal1 pins. Of the
3% static drop allowed on each rail, 2.0% (21.6 mV at 1.08 V) is the
slice's share and 1.0% the top's.

1.5 Port Budgets
----------------

Every input except the clock and scan ports is registered at the slice
edge and every output comes from a register, so the budgets leave most of
the cycle to the top. They are counted from the mean clock arrival at the
registers, and every minimum delay is 0 ns. The budgets in mode func are
listed below.

================================= ====== ==================================================
Ports                             Budget Derivation
================================= ====== ==================================================
``smp_*`` in                      4.5 ns 3.0 ns outside the top, 1.5 ns for the top's port buffer and up to 2.5 mm of repeated wire in the west strip
``mdl_*``, ``cfg_threshold`` in   2.5 ns top register clock to output 0.6 ns, up to 2.5 mm of repeated wire 0.9 ns, 1.0 ns reserve
``rst_dsp_n`` in                  2.5 ns as ``mdl_*``, the release comes from the top's distribution register
``frame_*``, ``sts_*`` out        2.5 ns up to 2.5 mm of repeated wire 0.9 ns, top register setup 0.2 ns, 1.4 ns reserve
``scan_*`` in and out             4.8 ns 3.3 ns outside the top plus 1.5 ns in the west strip
================================= ====== ==================================================

``cfg_threshold`` is static after the top's synchronizer and is timed as a
normal ``clk_dsp`` input. In mode shift (50 ns) every port has 11.5 ns,
which is the tester's 10 ns plus 1.5 ns for the top's buffers and wires.
Repeated wire is taken as about 0.35 ns/mm at the slow corner.

1.6 Scan
--------

Every flop is a scan flop and the 55 clock gates are
sg13g2_slgcp_1 with SCE on ``scan_en``. The chains are cut after global
placement. The flops are sorted by height into eight strips of equal
count, and each strip is stitched east along its upper half and back west
along its lower half, so that both ends lie near its own pins on the west
edge. A chain never ends on a synchronizer's first stage. The chains are
listed below.

======= ======== ========== ===========================================
Chain   Clock    Flops      Limit
======= ======== ========== ===========================================
0 to 7  clk_dsp  485 or 486 512 flops, one clock, no synchronizer at the end
======= ======== ========== ===========================================

The flow times the functional SDC with ``scan_en`` and ``scan_mode`` free,
so that shift paths get hold repair, and takes setup from both ports out
because they switch only at the 50 ns shift clock.

1.7 Flow
--------

The stages run from ``make`` at the project root and are listed below.
Each stage reads the previous database in ``build/dtu_slice`` and writes
its own. A stage reruns when the content of its scripts, its settings or
an earlier stage changes.

====================== ====================================================
Target                 Work
====================== ====================================================
``slice-platform``     platform copy without the 1024x64 SRAM
``slice-synth``        ORFS synthesis at ``SLICE_TAPS`` (default 4)
``slice-taps-sweep``   cell counts at TAPS 3 to 6
``slice-floorplan``    die, rows, tracks, banks, row cut, pins, scan flops
``slice-pdn``          power grid
``slice-place``        placement, chains, repair (``4_place.odb``)
``slice-abstract``     LEF and one Liberty view per corner
``slice-check``        floorplan and scan targets of the placed slice
``slice-image``        layout picture of the placed slice
``slice-cts``          clock tree, early bank clocks, repair (``5_1_cts.odb``)
``slice-grt``          global route, repair, antennas (``5_2_grt.odb``)
``slice-route``        detailed route, antennas, fillers (``5_3_route.odb``)
``slice-finish``       final database, SPEF per corner, timing, GDS
``slice-views``        LEF and one Liberty view per corner from the final database
``slice-final``        the whole slice through its views and final check
``slice-final-check``  floorplan and scan targets of the final database
``slice-image-final``  layout picture of the routed slice
====================== ====================================================

The platform copy also corrects the SRAM views' A_DOUT limit, which is
written as ``max_capacitance : "6.4e-14"`` in a library counted in
picofarads. It is set to 0.064 pF, the largest load in the delay tables,
because the stock value stops the resizer (RSZ-0169) and fails every load
in an electrical check.

The check holds the placed database to the targets below and fails on any
miss.

========================= =================================================
Target                    Rule
========================= =================================================
Utilization               56% within 3 points, cells without fill plus banks
Banks                     two RM_IHPSG13_1P_512x64_c2_bm_bist, R0, fixed, on the north core edge, logic south of the pins
Keep-outs                 no row or cell within 5 um of a bank, a partial blockage under the pin edge
Pins                      every signal pin on its side of Section 1.3
Layers                    signals up to Metal5, supply pins on TopMetal1
Scan                      every flop a scan flop on a chain, 8 chains, at most 512 flops, one clock, no synchronizer at the end
========================= =================================================

1.8 Results at Placement
------------------------

The placed slice (``4_place.odb``) is listed below. Timing is at ideal
clocks with 5% OCV and 250 ps setup uncertainty, with parasitics estimated
from placement.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Placed cells                    34,213 (4,067 flops, 415 ties, 7,355 buffers)
Standard cell area              528,627 um2
Utilization                     56.7%
Setup WNS, TNS                  +0.057 ns, 0 ns
Worst register path (slow)      +0.106 ns, FFT butterfly operand to sum
Hold WNS (before the tree)      -0.554 ns, bank inputs
=============================== ===========================================

The hold misses are the banks' input hold (up to 1.05 ns at the slow
corner) against ideal clocks. They are left to hold repair after the clock
tree. The views for the top are written from this database for now.

1.9 Clock Tree
--------------

The clock enters at the east-edge pin and reaches 3,881 flops, 55
clock gates and the two banks. The tree is built by the OpenROAD tree
builder with the settings below. The Liberty fanout limit of 8 holds on
clock nets too, which sets the cluster size.

=============================== ===========================================
Setting                         Value
=============================== ===========================================
Buffers                         sg13g2_buf_4 and sg13g2_buf_8, root sg13g2_buf_8
Leaf clusters                   8 sinks within 50 um
Insertion delay                 none from the builder (``-no_insertion_delay``)
Balance                         delay chains on early branches, below the gates where a branch is all gated,
                                0.30 ns window at the slow corner
Trunk repeaters                 every 100 um
Clock wires                     Metal4 and Metal5, estimated as Metal4
Non-default rule                none
Slow clock pins                 own sg13g2_buf_8 beside every clock pin over 0.18 ns at the slow corner
Banks                           own sg13g2_buf_16 beside A_CLK, about 1.0 ns before the mean flop
Reset distribution              inner buffers made sg13g2_buf_4
Repair                          both corners, setup margin 0.05 ns, hold margin 0.04 ns
=============================== ===========================================

The banks are taken off the clock net while the tree is built and are
then fed from the ungated tree buffer whose arrival is about 1.0 ns ahead
of the mean flop. Clocking them early gives the read path (A_DOUT about
6.6 ns after A_CLK at the slow corner) that time, and it covers most of
the banks' input hold (up to 1.05 ns at the slow corner) without hold
buffers. The bank inputs come from registers and had over 4 ns of setup
slack with the early clock.

Clock wires are kept on Metal4 and Metal5, which have a third of the
resistance of Metal2 and Metal3. The builder leaves a few sparse sinks on
long leaf nets, and sign-off allows 0.15 ns of clock slew at the typical
corner. Repeaters on long clock wires met that limit but spread the flops
over 0.9 ns, so the upper layers and a buffer at each remaining slow pin
are used instead. The trials behind these choices are recorded in
``runs/dtu_slice_cts.rst``.

From release 1.3 the builder adds no insertion delay. It balanced each
clock gate's subtree with ``sg13g2_buf_16`` delay buffers in front of
the gate, which switch on every edge, and with the 55 gates of release
1.3 they took 1.6 mW of the slice's workload power. The tree stage runs
the ECO's balance procedure instead (``flow/common/clock_balance.tcl``):
an early branch gets a chain of delay cells in front of its first clock
cell, a branch whose registers are all gated gets it below its gates,
and registers that hang on a tree cell's own net get a buffer and a
chain of their own. The trials are recorded in
``runs/dtu_power_fixes.rst``. Placement and the tree each end with
``optimize_mirroring`` in a second session on the saved database, so
that the result repeats from one checkout to the next.

The tree at the slow corner, with parasitics estimated from placement, is
listed below.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Flop clock arrival              2.368 to 2.648 ns, mean 2.544 ns
5th to 95th percentile          2.484 to 2.606 ns
Bank clock arrival              1.539 and 1.540 ns
Worst clock pin slew            0.169 ns (slow), 0.106 ns (typical)
Hold buffers                    74
Utilization after repair        58.1%
=============================== ===========================================

1.10 Routing
------------

Signals are routed on Metal2 to Metal5 and clocks on Metal4 and Metal5.
Metal1 carries the rails and cell pins, and TopMetal1 only the grid and
the supply pins. The tracks are those of Section 1.2 (0.48 um in x and
0.42 um in y on Metal1 to Metal5). The settings of the global route are
listed below.

=============================== ===========================================
Setting                         Value
=============================== ===========================================
Layer adjustment                Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15
Output ports                    sg13g2_buf_4 beside every output pin that meets logic
Repair                          setup margin 0.05 ns, hold margin 0.10 ns, both corners
Antennas                        repair_antennas with sg13g2_antennanp, ratio margin 20%
Gate to detailed routing        no overflow, setup within 0.20 ns, hold within 0.05 ns
Detailed route                  8 threads, antenna check and repair after it
Fillers                         sg13g2_fill_8 to sg13g2_fill_1, no decap cells
=============================== ===========================================

The Metal2 adjustment keeps a third of its tracks free, because crowded
Metal2 slows the detailed router most. Global-route parasitics read setup
about 0.9 ns worse than the tree's estimate, on the filter-to-FFT carry
chains, and extraction gives most of it back, so the gate allows 0.20 ns.
Hold moves the other way by up to 0.08 ns from the global route to
extraction, which the 0.10 ns hold margin did not always cover (run 14
read -0.054 ns at the fast corner after extraction).

The ECO (``eco.tcl``) then extracts the routed database in a session of
its own, because extraction rewrites the wires that the router would
take up again. On that SPEF it first balances the clock tree and then
repairs hold with a margin of 0.06 ns, and it routes again only the nets
whose pins changed or moved. The runs are recorded in
``runs/dtu_slice_route.rst``, ``runs/dtu_slice_signoff.rst`` and
``runs/dtu_slice_clock.rst``.

The balance walks the tree from the root and puts a short chain of delay
cells in front of one clock cell input for each branch whose registers
all start more than 0.30 ns before the latest register at the slow
corner. The chain is grown from ``sg13g2_dlygate4sd3_1`` down to
``sg13g2_buf_1`` until it matches the wanted delay, and it drives only
that one pin, so its delay holds after routing. The procedures are shared
with the top (``flow/common/clock_balance.tcl``). The banks' clock
buffers hang on the ungated tree and move with a delayed branch, which
the read path and the banks' input hold are timed with at sign-off. The
hold margin is 0.06 ns, up from 0.04 ns in release 1.1, because the new
chains are repaired on estimated wires (with 0.04 ns the routed slice
read +0.011 ns of hold at the fast corner in run 32).

1.11 Finishing and Views
------------------------

The routed database is written as ``6_final.odb`` (with its DEF and a
netlist without fillers) before extraction, which drops the router's
patches. Parasitics are extracted with the platform's rules, which are
nominal. Capacitance is scaled by 1.12 for the slow corner and 0.88 for
the fast one, as sign-off does, and one SPEF a corner is written (the
typical one unscaled). Final
timing reads the functional SDC unchanged, with propagated clocks and 5%
OCV on cells and nets. The GDS is streamed by KLayout from the DEF with
the kit's layer map and the SRAM's GDS from the run-time platform copy.

The views for the top are listed below. Each Liberty view is written in
a session with only its own corner loaded, from the final database with
that corner's SPEF and an SDC without ``set_driving_cell``.

======================== ==================================================
File                     Content
======================== ==================================================
``dtu_slice.lef``        abstract with pins and obstructions
``dtu_slice_slow.lib``   timing model at the slow corner
``dtu_slice_typ.lib``    timing model at the typical corner
``dtu_slice_fast.lib``   timing model at the fast corner
``6_final.odb``          final database
``6_final.gds``          layout with the cells and the banks
``6_final.v``            final netlist without fillers
``6_final_slow.spef``    parasitics, slow corner
``6_final_typ.spef``     parasitics, typical corner
``6_final_fast.spef``    parasitics, fast corner
======================== ==================================================

The clock latency of the views follows the tree. The top's tree must
reach the slice's clock pin early by that amount.

1.12 Results after Routing
--------------------------

The signed-off slice (run 15 of ``runs/dtu_slice_signoff.rst``) is listed
below. Timing is the flow's final report with propagated clocks, 5% OCV
and the extracted parasitics of each corner.

=============================== ==================== ====================
Figure                          Slow (1.08 V, 125 C) Fast (1.32 V, -40 C)
=============================== ==================== ====================
Setup WNS, TNS                  +0.176 ns, 0 ns      +2.703 ns, 0 ns
Hold WNS, TNS                   +0.145 ns, 0 ns      +0.023 ns, 0 ns
=============================== ==================== ====================

The layout figures are listed below.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Cells without fillers           33,813 (8,466 buffers, 15 antenna diodes)
Standard cell area              537,674 um2
Utilization                     58.4%
Global-route overflow           0
Router violations               0
Hold buffers of the ECO         6 (24 nets rerouted)
Power, workload                 20.2 mW (sign-off, typical corner)
=============================== ===========================================

The views were written from this database, and the final check of
Section 1.7 passed on ``6_final.odb``.
