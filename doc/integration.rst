.. ----------------------------------------------------------------------
.. integration.rst
.. Integration datasheet of dtu_top
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Integration
=====================================

``dtu_top`` is a hard macro for IHP SG13G2, closed at 120 MHz at the slow
corner (1.08 V, 125 C). It contains four hardened ``dtu_slice``
partitions (``u_slice0`` to ``u_slice3``), each with two
RM_IHPSG13_1P_512x64_c2_bm_bist banks, and two banks of its own that hold
the delay-model table. The chip connects its ports, feeds its supply at
the ends of its TopMetal2 straps and clocks it with two asynchronous
clocks. The register map and the port protocols are given in the
Meiktila-DTU Interface.

These notes describe release 1.3 (commit ``ef36218``, run 40), and its
hand-off views are the ones to integrate. Release 1.3 keeps release
1.2's outline, pins, grid, spare cells, port protocols and ID register.
It lowers the workload power, and its changes for an integrator are
listed in Section 11. Those of release 1.2 are kept in Section 10, and
the Meiktila-DTU Releases document gives the verdicts and checksums.

Every figure names the run that made it. Run 40 is the release run of
1.3, ``make signoff`` from a clean checkout of commit ``e19fb7f``.
Commit ``ef36218`` adds only the slice sign-off's allowance for its
unread ``scan_mode`` input and a run table entry, so its flow inputs are
those of ``e19fb7f``.

In run 40 the slice's sign-off ended with SIGNOFF FAIL on its structure
check alone, because nothing in the slice reads ``scan_mode`` from
release 1.3 and the input was not yet listed as allowed. With the
allowance of ``ef36218`` it was run again on the same databases and
ended with SIGNOFF PASS (29 checks passed), with the same figures. The
top's sign-off of run 40 ended with SIGNOFF FAIL on its levels check
alone, because that check read the slice's first verdict, and its other
29 checks passed. The release runs (``--release``) of both levels then
read the slice's passing verdict and ended with SIGNOFF PASS, with 30
checks passed in the slice and 31 at the top, and with the figures of
the sign-offs. The figures of run 40 in these notes come from both
sign-offs and the steps of ``make signoff`` that follow them.

Run 38 is the release run of 1.2 (commit ``0a68155``) and run 29 that of
1.1 (commit ``0446e67``). Figures that name them were not taken again
where release 1.3 does not change them. The outline, the pins and the
grid are those of run 25 (release 1.0).

1. Outline and Pins
===================

1.1 Outline
-----------

The outline is listed below. The figures are read from the final DEF of
run 40, whose die, pins and TopMetal2 straps are those of runs 29 and 38
to the last coordinate.

.. table:: Outline, run 40

   ===================== =====================================================
   Item                  Value
   ===================== =====================================================
   Die                   3943.20 x 2003.40 um (7.90 mm2), aspect 1.97 : 1
   Origin                (0, 0) at the lower left corner, core equal to die
   Site grid             0.48 x 3.78 um, every edge on it
   Orientation           R0 in every hand-off view
   Signal routing        Metal1 to TopMetal1
   Supply grid           TopMetal1 and TopMetal2, straps horizontal on TopMetal2
   Obstruction           Metal1 to TopMetal2 over the whole outline
   ===================== =====================================================

The block is signed off at R0. Placed at R0, MX, MY or R180, it keeps
its TopMetal2 straps horizontal with their ends on the west and east
edges, where the feed points must be. A rotation by 90 degrees would put
the strap ends on the south and north edges. The abstract obstructs
every layer up to TopMetal2, so no chip wire crosses the block. The
obstruction reaches 0.63 um beyond the south and north edges, where the
Metal1 rails are centred on the die edge.

1.2 Pin map
-----------

Signal pins lie on the west, east and south edges, and the north edge has
none. The pins are listed below by edge, south to north on the west and
east edges and west to east on the south edge. Positions are pin
centres. Every pin is 0.30 um wide and reaches 1.00 um into the die.

.. table:: Signal pins by edge, run 40

   ======= ======= ======================================== =============================== ======================================
   Edge    Layer   Ports                                    Position (um)                   Placement
   ======= ======= ======================================== =============================== ======================================
   west    Metal3  ``scan_in``, ``scan_out`` 0 to 7         y = 59.64 to 425.04             level with the pins of ``u_slice0``
   west    Metal3  ``smp_data[15:0]``                       y = 240.24 (bit 0) to 227.64    level with the pins of ``u_slice0``
   west    Metal3  ``scan_in``, ``scan_out`` 32, 37, 38     y = 490.98 to 499.38            channel between slices 0 and 1
   west    Metal3  ``scan_in``, ``scan_out`` 8 to 15        y = 566.16 to 931.56            level with the pins of ``u_slice1``
   west    Metal3  ``smp_data[31:16]``                      y = 746.76 (bit 16) to 734.16   level with the pins of ``u_slice1``
   west    Metal3  ``smp_valid``, ``scan_en``,              y = 996.66, 998.34, 1000.02     channel between slices 1 and 2
                   ``scan_mode``
   west    Metal3  ``scan_in``, ``scan_out`` 33, 34         y = 1001.70 to 1006.74          channel between slices 1 and 2
   west    Metal3  ``scan_in``, ``scan_out`` 16 to 23       y = 1072.68 to 1438.08          level with the pins of ``u_slice2``
   west    Metal3  ``smp_data[47:32]``                      y = 1253.28 (bit 32) to 1240.68 level with the pins of ``u_slice2``
   west    Metal3  ``scan_in``, ``scan_out`` 35, 36         y = 1505.70 to 1510.74          channel between slices 2 and 3
   west    Metal3  ``scan_in``, ``scan_out`` 24 to 31       y = 1579.20 to 1944.60          level with the pins of ``u_slice3``
   west    Metal3  ``smp_data[63:48]``                      y = 1759.80 (bit 48) to 1747.20 level with the pins of ``u_slice3``
   east    Metal3  ``pkt_ready``, ``pkt_valid``             y = 564.48, 567.00              logic block of the column
   east    Metal3  ``pkt_slice[1:0]``                       y = 569.52 (bit 0), 572.04
   east    Metal3  ``pkt_data[31:0]``                       y = 574.56 (bit 0) to 652.68    2.52 um pitch
   south   Metal2  ``epoch_strobe``, ``rst_dsp_n``          x = 3163.20, 3165.60            under the column
   south   Metal2  ``clk_dsp``, ``clk_reg``                 x = 3175.20, 3184.80            9.6 um to each neighbour
   south   Metal2  ``rst_reg_n``, ``reg_req``,              x = 3194.40, 3199.20, 3201.60
                   ``reg_write``
   south   Metal2  ``reg_addr[11:0]``                       x = 3204.00 (bit 0) to 3230.40  2.40 um pitch
   south   Metal2  ``reg_wdata[31:0]``                      x = 3232.80 (bit 0) to 3307.20  2.40 um pitch
   south   Metal2  ``reg_ack``                              x = 3309.60
   south   Metal2  ``reg_rdata[31:0]``                      x = 3312.00 (bit 0) to 3386.40  2.40 um pitch
   ======= ======= ======================================== =============================== ======================================

The pins of ``u_slice`` *s* repeat those of ``u_slice0`` 506.52 *s* um
higher, which is the slice pitch. ``smp_data`` runs at a pitch of
0.84 um with bit 0 at the top of each group. The scan pins of slice 0
are listed below. Each ``scan_out`` lies 0.84 um above its ``scan_in``.

.. table:: Scan pins of slice 0, run 40

   ======= =========================== ======= ===========================
   Chain   ``scan_in`` y (um)          Chain   ``scan_in`` y (um)
   ======= =========================== ======= ===========================
   0       59.64                       4       283.08
   1       120.12                      5       303.24
   2       180.60                      6       363.72
   3       241.08                      7       424.20
   ======= =========================== ======= ===========================

2. Power
========

2.1 Feed points
---------------

The block has no ring of its own. It is fed from the chip's core ring at
the west and east ends of its horizontal TopMetal2 straps, which run from
die edge to die edge. The straps are listed below, as they stand in the
final DEF of run 40 and in the sign-off's feed points.

.. table:: Supply straps on TopMetal2, run 40

   ====== ======= ======== ============================== ======== ===========
   Rail   Straps  Width    Centres (y)                    Pitch    Feed points
   ====== ======= ======== ============================== ======== ===========
   VDD    13      12.0 um  115.0 to 1915.0 um             150 um   26
   VSS    14      12.0 um  40.0 to 1990.0 um              150 um   28
   ====== ======= ======== ============================== ======== ===========

Each strap end is a supply pin 2.0 um deep (x = 0 to 2.0 um and
3941.2 to 3943.2 um). The chip must join every one of the 54 strap ends
to its core ring on TopMetal2, or carry the straps on to the ring. The
Metal1 rail ends on the west and east edges are not feed points, and the
abstract leaves them under its obstruction.

The sign-off's power analysis of run 40 gives 67.29 mW for the block at
the sustained workload and the typical corner, of which each slice takes
15.36 mW (88.76 mW and 19.98 mW in run 38). This is about 56 mA a rail at
1.2 V, and the straps are sized for 160 mA a rail. TopMetal2 covers
16.2% of the block's area (27 straps of 12 um over a height of
2003.40 um), so the chip's fill must bring the layer to its 25% minimum.

2.2 Static IR drop
------------------

The specification's limit is 3% a rail, shared as 1.0% for the top's
grid and 2.0% inside a slice, because the two drops add. The top's share
is counted from ideal supplies at the 54 feed points, and each slice's
from ideal supplies at its own TopMetal1 supply pins. The figures of
runs 29, 38 and 40 are listed below as shares of the 1.2 V supply, as
the ``ir-shares`` step of each run gives them.

.. table:: Static IR drop, runs 29, 38 and 40

   ============ ============ ============ ============
   Rail, run    Slice        Top          Together
   ============ ============ ============ ============
   Limit        2.0%         1.0%         3.0%
   VDD, 29      0.0217%      0.1099%      0.1317%
   VSS, 29      0.0235%      0.6138%      0.6372%
   VDD, 38      0.0243%      0.1136%      0.1379%
   VSS, 38      0.0228%      0.0983%      0.1212%
   VDD, 40      0.0155%      0.0938%      0.1092%
   VSS, 40      0.0159%      0.6075%      0.6234%
   ============ ============ ============ ============

The 3% is the block's own limit, and its two shares cover the whole
path from the feed points to the cells. No part of it is left to the
chip. The chip must therefore deliver the supply at every feed point,
with the drop of its own ring and grid counted in its own budget. The
2.38% that run 40 leaves unused on VSS (2.88% in run 38 and 2.36% in
run 29) is the block's margin and is not an allowance for the chip.

Four VSS Metal1 rails of the west strip join the grid only in the east
column. They lie at y = 491.40 and 498.96 um, in the channel between
slices 0 and 1, and at y = 997.92 and 1005.48 um, in the channel between
slices 1 and 2, where the west edge's Metal3 pins keep the Via1 stacks
off the west TopMetal1 strap. Each runs as one Metal1 line to its first
join, 3,128 um from the west edge, which is about 955 ohm. A current
drawn at the west end of one of these rails therefore adds about 0.95 mV
(0.08%) to the top's VSS drop for every 1 uA, and about 11.6 uA (14 uW)
would take the drop to the top's 1.0% share by itself. Every other rail
is joined within 100 um of the west edge.

The top's VSS drop changed between releases because of cell placement
on these rails, with the same grid. In run 29 (release 1.1) the input
buffer of ``smp_valid`` was placed on the rail at y = 997.92 um, and its
6.80 uA gave 0.614%. In run 38 (release 1.2) the spare cluster
``spare_strip_0`` took those rows, the buffer moved to a joined rail,
and the drop was 0.098% at a node in the east column. Both figures are
right for their layouts. In the final layout of run 40 the buffer
(``input148``, now ``sg13g2_buf_1``) is placed at (10.08, 994.14) um,
flipped, with its VSS pin on the rail at y = 997.92 um again. The
buffer that it drives (``place6343``, ``sg13g2_buf_2``) sits on the same
rail at x = 17.76 um. The top's power report of run 40 gives them
0.41 uW and 7.92 uW, about 6.9 uA together. The top's sign-off of run 40
reads 7.29 mV (0.6075%) on VSS, with its worst node at ``place6343``
(18.90, 997.61 um), and every cell at the west end of that rail, with
``input148``, reads the same 7.29 mV. The drop is within the top's 1.0%
share, and that rail alone takes most of it.

A metal-only change that uses the cells of ``spare_strip_0`` puts its
load on two of these rails, so its sign-off must be read for the top's
VSS drop. A new cell on one of them must draw well below 11.6 uA, and
on the rail at y = 997.92 um the two buffers of run 40 already draw
6.9 uA. The figures of runs 29 and 38 are given in the run record Top VSS
Drop, Runs 29 and 38.

2.3 Power by level and unit
---------------------------

The power of each level is split below by the kind of cell, in mW at the
typical corner on the sign-off's workload. Clock is the clock tree with
the clock gates, sequential the scan flops, and combinational the logic
with its hold and repair buffers, spare cells and ties. At the top, the
four slices enter as macros at the power of the slice's own sign-off.
The figures are those of run 40, with the totals of run 38 (release 1.2)
beside them. Release 1.3 takes most of its saving from the clock and
sequential rows (run record Workload Power Fixes, Runs 39 and 40).

.. table:: Workload power by kind of cell, runs 40 and 38

   ============== ============= ========== ========== ========== ========== ==========
   Level          Kind          Internal   Switching  Leakage    Total      Total,
                                                                            run 38
   ============== ============= ========== ========== ========== ========== ==========
   dtu_slice      Clock         2.601      1.683      0.0010     4.285      5.870
                  Sequential    4.453      0.514      0.0027     4.969      7.831
                  Combinational 1.614      3.264      0.0036     4.882      5.053
                  SRAM banks    1.225      0.002      0.0008     1.227      1.227
                  Slice         9.893      5.463      0.0081     15.363     19.981
   dtu_top        Clock         1.485      1.144      0.0008     2.629      3.831
                  Sequential    1.530      0.158      0.0020     1.690      3.511
                  Combinational 0.274      0.521      0.0020     0.797      0.771
                  SRAM banks    0.720      0.000      0.0008     0.721      0.721
                  Own cells     4.009      1.823      0.0056     5.837      8.834
                  Four slices                                    61.453     79.926
                  Block                                          67.290     88.759
   ============== ============= ========== ========== ========== ========== ==========

The flops and logic of each level are split below by unit, in mW. A cell
that synthesis left without a unit in its name takes the unit that its
output cone reaches. At the top, 226 cells whose cones reach no unit are
left out of this table (156 in run 38). The unit ``dtu_slice`` is the
slice's own port registers.

.. table:: Workload power of flops and logic by unit, runs 40 and 38

   ============== ======================== ======== ======== ========== ========== ========== ==========
   Level          Unit                     Flops    Logic    Flops      Logic      Total      Total,
                                                    cells    (mW)       (mW)       (mW)       run 38
   ============== ======================== ======== ======== ========== ========== ========== ==========
   dtu_slice      ``u_interpolator``       738      6,198    1.381      1.114      2.495      2.498
                  ``u_filter``             806      5,323    1.192      0.654      1.846      2.393
                  ``u_fft``                345      4,081    0.692      0.784      1.476      1.774
                  ``u_rotator``            220      2,505    0.645      0.607      1.252      1.496
                  ``u_control``            1,334    3,932    0.487      0.170      0.657      2.135
                  ``u_buffer``             269      1,067    0.152      0.047      0.199      0.188
                  ``u_requantizer``        72       236      0.140      0.025      0.164      0.407
                  ``u_writer``             30       65       0.142      0.001      0.143      0.153
                  ``dtu_slice``            67       0        0.138      0.000      0.138      0.388
   dtu_top        ``u_model_evaluator``    677      9,399    0.810      0.455      1.265      1.478
                  ``u_output_merge``       742      1,048    0.416      0.050      0.466      0.895
                  ``u_model_table``        298      230      0.124      0.008      0.132      0.209
                  ``u_status_crossing``    530      2        0.094      0.001      0.094      0.094
                  ``u_model_broadcast``    111      581      0.078      0.001      0.079      0.548
                  ``u_control_crossing``   222      11       0.050      0.001      0.050      0.050
                  ``u_register_file``      195      414      0.047      0.002      0.049      0.049
                  ``u_status_counters``    135      340      0.045      0.000      0.045      0.687
                  ``u_reset_distribution`` 5        2        0.026      0.000      0.026      0.026
                  ``u_reg_reset_sync``     2        0        0.002      0.000      0.002      0.002
   ============== ======================== ======== ======== ========== ========== ========== ==========

The split is written by ``make power-split``, a step of ``make signoff``
from release 1.3, which reads each level's sign-off folder. Clock tree
cells are found by walking each clock port through buffers and gates to
the flop, bank and slice clock pins. The method is given in the run
record Power Split, Run 38.

3. Clocks
=========

3.1 Clock ports
---------------

The two clocks are listed below. They have no phase relation, and every
path between them ends in a synchronizer or a held register of a
crossing inside the block.

.. table:: Clocks

   =========== ======== ============== ============== ========================================
   Clock       Port     Mode func      Mode shift     Use
   =========== ======== ============== ============== ========================================
   ``clk_dsp`` south    8.333 ns       50 ns          slices, model evaluator, output merge
               edge     (120 MHz)      (20 MHz)
   ``clk_reg`` south    50 ns          50 ns          host register port, crossings
               edge     (20 MHz)       (20 MHz)
   =========== ======== ============== ============== ========================================

The block is timed with 0.25 ns setup and 0.05 ns hold uncertainty on
both clocks and 5% early and late derates on cells and nets. Both clocks
must run while either reset is low (Section 4).

3.2 Clock structure
-------------------

``clk_dsp`` splits at its port into two branches. The slice branch feeds
only the four slice clock pins, with the same wire and buffers to each,
so the slices are clocked together and as early as the wire allows. The
top branch feeds the top's own registers and banks through a balanced
tree, and a chain of delay cells at its root starts it later. The chain
is sized at clock tree synthesis, with parasitics estimated from
placement, so that the top's latest register lines up with the slices'
latest register at the slow corner. Once the layout is routed and
extracted, the ECO delays the top's early branches so that every top
register lies within 0.30 ns of the slices' latest register. ``clk_reg``
has one tree of its own. This is the structure of the Meiktila-DTU Block
Specification (Section 8.2).

Inside each slice, most registers sit behind a clock gate whose enable
is their own load condition. From release 1.3 the slice's tree is built
without the tree builder's insertion delay, and early branches are
delayed below their gates, where the delay cells switch only while the
gate is enabled.

In run 40 two delay stages at the root (one ``sg13g2_dlygate4sd3_1``
and one ``sg13g2_dlygate4sd1_1``) aligned the latest registers at clock
tree synthesis. On the routed extraction the top's latest register lay
0.502 ns before the slices' latest (0.35 ns in run 29), and the ECO
lifted its window by that gap. With 39 balance cells it delayed the
tree's root (``top_clock_delay_1``) by 0.442 ns and 26 branches below it
by 0.122 to 0.412 ns, 25 of them at the root of a gated clock, and
expected the top's registers to spread over 0.238 ns at the slow corner
and 0.138 ns at the fast corner on the flow's extraction. On the
sign-off's extraction they spread over 0.229 ns and 0.123 ns
(Section 3.3).

3.3 Insertion delay and skew
----------------------------

The clock latencies from the ports to the registers are listed below,
with the budgets of the specification for their spread. They count flops
only and leave out clock gates and banks. The figures come from the flat
netlists of both levels with the sign-off's extraction and no derate.

.. table:: Clock latency from the port, run 40

   ===================== ======= ========= ================= ========= ================= ===========
   Registers             Flops   Slow mean Slow range        Fast mean Fast range        Spread
                                                                                         budget
   ===================== ======= ========= ================= ========= ================= ===========
   Top, ``clk_dsp``      2,344   4.263 ns  4.147 to 4.376    1.696 ns  1.623 to 1.746    0.42 ns
   ``u_slice0``          3,881   4.363 ns  4.203 to 4.492    1.803 ns  1.713 to 1.867    0.42 ns
   ``u_slice1``          3,881   4.367 ns  4.208 to 4.496    1.807 ns  1.716 to 1.871    0.42 ns
   ``u_slice2``          3,881   4.344 ns  4.184 to 4.473    1.805 ns  1.715 to 1.869    0.42 ns
   ``u_slice3``          3,881   4.337 ns  4.177 to 4.466    1.795 ns  1.705 to 1.859    0.42 ns
   All ``clk_dsp``       17,868  4.341 ns  4.147 to 4.496    1.788 ns  1.623 to 1.871    0.63 ns
   Top, ``clk_reg``      573     1.324 ns  1.204 to 1.389    0.567 ns  0.521 to 0.597    2.50 ns
   ===================== ======= ========= ================= ========= ================= ===========

In run 40 the top's own ``clk_dsp`` registers spread over 0.229 ns at the
slow corner against their budget of 0.42 ns. Each slice spreads over
0.289 ns, every ``clk_dsp`` register over 0.350 ns and the ``clk_reg``
registers over 0.185 ns, all within their budgets. The fast corner meets
every budget, with 0.123 ns for the top's own registers, 0.154 ns for
each slice and 0.248 ns for every ``clk_dsp`` register. The slices' mean
latency lies 0.074 to 0.104 ns after the top's at the slow corner and
0.099 to 0.110 ns after it at the fast corner. The budgets are those of
release 1.2 (Meiktila-DTU Block Specification, Section 8.2). In run 29
(release 1.1) each slice spread over 0.564 ns against the budget of
0.60 ns of that release, and in run 25 (release 1.0) the top's own
registers spread over 0.566 ns and missed their budget. The spreads of
run 38 are given in Section 10.

The chip's tree should deliver ``clk_dsp`` and ``clk_reg`` to the
registers that talk to the block at about the mean latency of the top's
own registers, because the port budgets of Section 5 count from it.

4. Resets
=========

4.1 Rule of use
---------------

Both resets are active low, asserted asynchronously and released through
a two-flop reset synchronizer on their own clock. The rule of use is
listed below (Meiktila-DTU Block Specification, Section 2.2).

.. table:: Reset rule of use

   ======================= =============================================================
   Item                    Rule
   ======================= =============================================================
   Minimum low time        200 ns for each of ``rst_dsp_n`` and ``rst_reg_n``, alone or
                           together (four ``clk_reg`` periods, 24 ``clk_dsp`` periods)
   Clocks                  both running while either reset is low
   Order                   none, each reset can be asserted and released on its own
   Outside the rule        a shorter reset, or one during which a clock stops
   ======================= =============================================================

The 200 ns covers the reset synchronizers, the two-stage reset
distribution to the slices, the two-flop synchronizers that take the host
reset to the table's ``clk_dsp`` logic and the end of the DSP reset to the
``clk_reg`` side, and the handshakes of the register crossings.

4.2 Reset of one domain
-----------------------

A reset of one domain alone acts as listed below.

.. table:: Reset of one domain alone

   ============= ========================================== ==========================================
   Reset         Cleared                                    Kept
   ============= ========================================== ==========================================
   ``rst_dsp_n`` the ``clk_dsp`` registers: slices, frame   the host's registers on ``clk_reg``, the
                 buffer state, model evaluator, output      contents of every bank, so the table
                 merge and FIFO, status counters and the    keeps its rows (the frame buffer is never
                 ``clk_dsp`` copy of the control registers  read as valid), and the row command's
                                                            ``clk_dsp`` state (TAG and arguments,
                                                            TABLE_DONE_TAG, read result)
   ``rst_reg_n`` every ``clk_reg`` register: the control    all other ``clk_dsp`` logic, which keeps
                 registers return to their reset values,    running and processing samples
                 and an access in progress is dropped
                 without ``reg_ack``. Also the row
                 command's ``clk_dsp`` state
   ============= ========================================== ==========================================

While ``rst_dsp_n`` is low, ``pkt_valid`` is low, samples and epoch
strobes are ignored, and the register port sees no request from the
moment ``rst_dsp_n`` falls. An access that the port saw before the fall
completes with its ``reg_ack``. A row command in flight at ``rst_dsp_n``
alone is posted again after the release with the arguments that the host
keeps, and only then shows complete. After ``rst_reg_n`` alone TAG and
TABLE_DONE_TAG are 0 on both sides and no row command is posted
(Meiktila-DTU Block Specification, Section 4.3).

``rst_reg_n`` drops an access in progress, and the access is lost. A host
that holds ``reg_req`` through ``rst_reg_n`` makes the access again after
the release, against the reset values of the other registers, so a host
that is not reset with ``rst_reg_n`` drops ``reg_req`` while it is low.
After the release it writes every control register it uses again
(MODEL_ENABLE last, after ACTIVE_RECORD, INTERVAL_FRAMES and THRESHOLD),
reads TAG as 0, and posts again any row command whose completion it has
not seen, starting from TABLE_ADDR. The reset values of the control
registers reach ``clk_dsp`` in the first transfer after the release, so
MODEL_ENABLE is cleared and THRESHOLD returns to 64 in the running sample
path until then.

4.3 First transfer after release
--------------------------------

Let *r* and *s* be the first ``clk_dsp`` and ``clk_reg`` edges after
``rst_dsp_n`` rises, and *r'* the first ``clk_reg`` edge after
``rst_reg_n`` rises. The first transfer that each port accepts is listed
below. The figures hold for any phase of the two clocks, with the other
reset high or released earlier, and each synchronizer that resolves one
edge late adds one edge of its clock (Meiktila-DTU Block Specification,
Section 2.2).

.. table:: First transfer after a reset release

   ================================== =============================================== ===================================
   Ports                              After ``rst_dsp_n``                             After ``rst_reg_n``
   ================================== =============================================== ===================================
   ``smp_valid``, ``smp_data``        first sample accepted at edge *r* + 4, as       unaffected
                                      sample 0 of input frame 0, in all four slices
                                      on the same edge
   ``epoch_strobe``                   sampled from edge *r* + 4, because the top's    unaffected
                                      ``clk_dsp`` registers leave reset with the
                                      slices
   ``pkt_*``                          first word of output frame 0 in cycle           unaffected
                                      *t_0* + 108, at the earliest *r* + 127, with
                                      ``pkt_ready`` high and the FIFO empty
   ``reg_*``                          first request seen at edge *s* + 7 or *s* + 8   first request seen at edge *r'* + 7
                                                                                      or *r'* + 8
   control set at ``clk_dsp``         loaded at edge *r* + 26 at the latest, and      reset values loaded in the first
                                      MODEL_ENABLE 0 until then, so an epoch starts   transfer after the release
                                      no evaluation
   row command                        one that the reset dropped is posted again and  none posted, TAG and TABLE_DONE_TAG
                                      completes by edge *r* + 8                       0 on both sides
   ================================== =============================================== ===================================

Here *t_0* is the edge that accepts the sixth sample of input frame 0,
at the earliest *r* + 19 with one sample every third edge. A host keeps
``reg_req`` high until it samples ``reg_ack``, so it needs no count of
its own for the port to become ready.

With ``scan_mode`` high every internal reset follows its port directly,
and a release of ``rst_dsp_n`` lets the first sample in at edge *r*. If
``scan_mode`` falls before edge *r* + 1, the synchronizers assert the
internal reset again and the first sample is accepted at edge *r* + 4.

4.4 Bring-up
------------

The first register accesses after both resets are listed below. Each
access is a level request, held until ``reg_ack``, which comes in cycle 2
after the request is seen.

.. table:: First register accesses

   ===== ============================================ ===============================================
   Step  Access                                       Purpose
   ===== ============================================ ===============================================
   1     read ID (0x100)                              expect 0x44540001
   2     write TABLE_ADDR, TABLE_WDATA_LO,            one row of the record, for rows 0 to 2 and 8
         TABLE_WDATA_HI, then TABLE_CMD with WRITE    to 23, since the table is not defined at
         set and TAG changed                          power-up
   3     read STATUS (0x101) until TABLE_DONE_TAG     before the next row's TABLE_ADDR write
         equals TAG
   4     write ACTIVE_RECORD                          publish the record
   5     write INTERVAL_FRAMES and THRESHOLD          interval length and requantizer threshold
   6     write CTRL with MODEL_ENABLE set             allow evaluations
   7     ``epoch_strobe`` high for one ``clk_dsp``    start the model time line
         cycle
   ===== ============================================ ===============================================

``smp_valid`` must keep at least three ``clk_dsp`` edges between
accepted strobes, and an earlier strobe is ignored. The register map and
the record layout are given in the Meiktila-DTU Interface and the
Meiktila-DTU Block Specification (Section 4.3).

5. Port Budgets
===============

Every input is driven by ``sg13g2_buf_4`` and every port is loaded with
10 fF. Each budget counts from the mean clock arrival at the top's own
registers of its clock, which leaves out the slices, the banks and the
clock gates. The minimum delay of every port is 0 ns, so hold is taken at
the reference. The budgets are listed below by mode.

.. table:: Port budgets, modes func and shift

   ========= ============================================= ============ ============ ============ ============
   Clock     Ports                                         func in      func out     shift in     shift out
   ========= ============================================= ============ ============ ============ ============
   clk_dsp   ``smp_valid``, ``smp_data``                   3.0 ns                    10.0 ns
   clk_dsp   ``epoch_strobe``                              3.3 ns                    10.0 ns
   clk_dsp   ``pkt_ready``                                 3.3 ns                    10.0 ns
   clk_dsp   ``pkt_valid``, ``pkt_data``, ``pkt_slice``                 3.3 ns                    10.0 ns
   clk_dsp   ``scan_en``, ``scan_mode``                    3.3 ns                    10.0 ns
   clk_dsp   ``scan_in``, ``scan_out`` 0 to 36             3.3 ns       3.3 ns       10.0 ns      10.0 ns
   clk_reg   ``scan_in``, ``scan_out`` 37, 38              3.3 ns       3.3 ns       10.0 ns      10.0 ns
   clk_reg   ``reg_req``, ``reg_write``, ``reg_addr``,     20.0 ns                   10.0 ns
             ``reg_wdata``
   clk_reg   ``reg_ack``, ``reg_rdata``                                 20.0 ns                   10.0 ns
   ========= ============================================= ============ ============ ============ ============

``rst_dsp_n`` and ``rst_reg_n`` are asynchronous. Inside the block their
paths are bounded to 8.333 ns and have no hold check, because the
release is timed by the synchronizers. In mode func ``scan_en`` and
``scan_mode`` are held at 0, and in mode shift at 1.

In run 40 the references are the means of the rows "Top, ``clk_dsp``"
and "Top, ``clk_reg``" in Section 3.3. The hand-off SDC names one
register for each clock, the one nearest that mean at both corners, as
listed below.

.. table:: Reference registers of the hand-off SDC, run 40

   =========== ============================================ =============== ===============
   Clock       Reference register                           Offset, slow    Offset, fast
   =========== ============================================ =============== ===============
   ``clk_dsp`` ``u_model_evaluator.low_phase[4]``           0 ps            -2 ps
   ``clk_reg`` ``u_register_file.interval_frames[2]``       0 ps            -2 ps
   =========== ============================================ =============== ===============

6. Scan
=======

Every flop of the block is a scan flop on one of 39 chains, and no chain
mixes the clocks. The chains are listed below, with their lengths traced
through the final netlists of run 40 by the scan shift simulation of
``make signoff``, which shifts every chain of both levels and passed.

.. table:: Scan chains, run 40

   ============== ================= ========== ============== ====================
   Chains         Location          Clock      Flops          Ports
   ============== ================= ========== ============== ====================
   8s to 8s + 6   ``u_slice`` *s*   clk_dsp    485 each       west, level with
                                                              slice *s*
   8s + 7         ``u_slice`` *s*   clk_dsp    486            west, level with
                                                              slice *s*
   32             top               clk_dsp    468            west, channel 0-1
   33 to 36       top               clk_dsp    469 each       west, channels 1-2
                                                              and 2-3
   37             top               clk_reg    286            west, channel 0-1
   38             top               clk_reg    287            west, channel 0-1
   ============== ================= ========== ============== ====================

The block holds 18,441 scan flops, which are 3,881 in each slice and
2,917 at the top. The longest chain has 486 flops, so one load takes
486 shift cycles (24.3 us at 20 MHz).

Shifting runs with ``scan_mode`` and ``scan_en`` high and both clocks at
20 MHz. ``scan_en`` makes every scan flop load from the chain and opens
every clock gate through its test enable. ``scan_mode`` drives every
internal reset straight from its port and bypasses the synchronizers and
the reset distribution, so ``rst_dsp_n`` and ``rst_reg_n`` must be held
high during the shift.

In capture, with ``scan_mode`` high and ``scan_en`` low, every clock gate
of both levels runs on its functional enable, so a capture clocks only
the registers whose load condition holds. A pattern generator must model
the gates for that reason. In releases 1.1 and 1.2 ``scan_mode`` also held
the slice's gates open. Capture is timed by neither mode and has not
been simulated as a pattern set. The bench run ``scan_exit`` carries
traffic with ``scan_mode`` high (Meiktila-DTU Simulation Checks,
Section 5.2).

7. Hand-off Views
=================

``make handoff HANDOFF_RUN=N`` builds the views of both levels from the
final databases of run *N* into ``build/handoff`` and times them in plain
OpenSTA. The views that serve each integration step are listed below.

.. table:: Hand-off views by integration step

   ========================= ================================================ =======================
   Step                      Files                                            Corners
   ========================= ================================================ =======================
   Floorplan and routing     ``lef/dtu_top.lef``                              none
   Timing, func only         ``lib/dtu_top_slow.lib``,                        slow, fast
                             ``lib/dtu_top_fast.lib``
   Timing, func and shift    ``netlist/dtu_top.v``, ``netlist/dtu_slice.v``,  slow, fast
                             ``spef/dtu_top_*.spef``,
                             ``spef/dtu_slice_*.spef``,
                             ``lib/dtu_slice_*.lib``,
                             ``sdc/dtu_top_func.sdc``,
                             ``sdc/dtu_top_shift.sdc``
   Physical verification     ``gds/dtu_top.gds``, slices and banks inside     none
   LVS and equivalence       ``netlist/dtu_top.v``, ``netlist/dtu_slice.v``   none
   Provenance                ``MANIFEST.json``, ``SHA256SUMS``                none
   ========================= ================================================ =======================

The top has no typical corner, so it has no typical SPEF or timing model.
The timing models are written in mode func, where ``scan_en`` and
``scan_mode`` are held, so they have no arcs on those pins. Shift timing
at the chip needs the netlists, the SPEF and ``sdc/dtu_top_shift.sdc``.
The first line of each SDC names its source file, the commit and the
run, and the manifest names the run and the stage behind every view.
``lef/dtu_slice.lef`` and the slice's SDC serve the slice alone.
Neither abstract carries antenna data. The views of the standard cells
and of RM_IHPSG13_1P_512x64_c2_bm_bist come from the kit and are not in
the hand-off.

The hand-off of run 40 (``make handoff HANDOFF_RUN=40`` at commit
``ef36218``) times as listed below in OpenSTA with the sign-off's SPEF,
and its check ends with HANDOFF PASS.

.. table:: Timing of the hand-off views of dtu_top, run 40

   ======= ======= ============ ============
   Mode    Corner  Setup        Hold
   ======= ======= ============ ============
   func    slow    +0.458 ns    +0.105 ns
   func    fast    +3.207 ns    +0.079 ns
   shift   slow    +2.132 ns    +0.105 ns
   shift   fast    +6.061 ns    +0.079 ns
   ======= ======= ============ ============

The views of ``dtu_slice`` pass in both modes at all three corners,
with hold of at least +0.053 ns (run 40). The hand-off ships the
sign-off's SPEF because a first hand-off of run 25, with the flow's own
final extraction, read hold of -0.007 ns at the fast corner at a top
bank input that the sign-off read at +0.019 ns.

8. Known Weaknesses
===================

The weaknesses known at sign-off are listed below.

.. table:: Known weaknesses

   ============================== ==================================================== ==========
   Weakness                       Figure                                               Run
   ============================== ==================================================== ==========
   Top's clock balance            sized in the ECO on the flow's extraction, which     40
                                  agreed with the sign-off's spread within 15 ps
                                  (0.238 against 0.229 ns slow, 0.138 against
                                  0.123 ns fast), and a new placement or tree of
                                  the top gives new cells
   Hold at the fast corner        +0.079 ns in the top's sign-off and +0.053 ns in     40
                                  the flat timing, where the slices' own paths set
                                  it (+0.053 ns in the slice's sign-off)
   FFT butterfly of the slice     least setup margin before final extraction,          19, 21
                                  +0.051 ns at global route, -0.316 ns with a
                                  smaller netlist that was reverted
   Surviving mutants              four in the slice's draw and four in the top's.      40
                                  Seven match those answered in the Meiktila-DTU
                                  Simulation Checks (Section 5.1). The top's
                                  survivor 35, bit 107 of
                                  ``u_slice2.u_control.phase_rate`` inverted at the
                                  phase sum, is answered nowhere yet
   Coupling-derated timing        setup -1.647 ns flat (206 endpoints) and -0.748 ns   40
                                  at the top (49), hold -0.060 ns at the top and
                                  flat (4), with both neighbours of every net
                                  switching at the worst time. The slice alone
                                  reads -1.647 ns (35 endpoints) and hold +0.006 ns
   Unjoined VSS rails             four Metal1 rails of the west strip join the grid    29, 38,
                                  3,128 um from the west edge, 0.95 mV for every       40
                                  1 uA drawn at their west end. Two buffers of
                                  ``smp_valid`` on one of them give the top's VSS
                                  drop of 0.61% in run 40 (Section 2.2)
   ============================== ==================================================== ==========

One item is open at sign-off. The block has 157,708 routed cells
(4 x 33,980 + 21,788) against the estimate of 85,000, and its logic of
synthesis alone (4 x 27,343 + 14,990 cells) lies 39,362 cells above the
estimate (run 40). The outline, power
and timing above are those of the design at this count.

The coupling-derated estimate times setup at the slow corner with every
coupling capacitor grounded at twice its value on both of its nets, and
hold at the fast corner with every coupling capacitor removed. Its worst
paths in run 40 are listed below. With the extraction as given, the
same cases read +0.317 ns flat and +0.458 ns at the top for setup in
mode func, +0.079 ns at the top for hold and +1.436 ns flat for setup in
mode shift.

.. table:: Worst coupling-derated paths, run 40

   ========= ====== ====== ===================================================== =========
   Level     Check  Mode   Path                                                  Derated
   ========= ====== ====== ===================================================== =========
   flat      setup  func   ``u_fft.g_value[6].entry_im[4]`` to                   -1.647 ns
                           ``u_buffer.g_bank[1].pin_data[34]``, in every slice
   dtu_top   setup  func   ``u_status_counters.frame_seen`` to                   -0.748 ns
                           ``u_output_merge.g_entry[10].word[30]``
   dtu_top   hold   func   ``u_model_table.held_wdata[6]`` to the data input of  -0.060 ns
                           ``u_model_table.g_bank[1]``
   flat      setup  shift  recovery from ``rst_dsp_n`` to                        -0.224 ns
                           ``u_slice0/u_buffer.g_bank[1].captured[58]``
   ========= ====== ====== ===================================================== =========

The flat block's worst path is the slice's path from the FFT's values to
the frame buffer's bank data, as in run 38 (-1.557 ns). At the top the
worst setup path runs from the status counters into the output merge's
entries, and four hold paths into the data inputs of the table's banks
miss, by up to 60 ps. In mode shift the flat block misses eight checks,
by up to 224 ps, and the worst five are recovery checks from
``rst_dsp_n`` into the frame buffer of ``u_slice0`` (two such checks
missed by 3 ps and 2 ps in run 38). A miss needs both neighbours of a
net switching against it in the same window, so the figures bound the
loss and do not predict it. The analysis of run 38 is given in the run
record Run 38, Coupling-Derated Timing.

9. What the Hand-off Does Not Analyze
=====================================

The sign-off judges static timing and static IR drop. ``make signoff``
also estimates crosstalk with coupling-derated timing and analyzes the
supply grid for electromigration, and neither is a sign-off check. No
run of the project analyzes noise, electromigration of signal wires or
dynamic drop. Each item is listed below with the nearest figure that was
measured.

.. table:: Items outside the sign-off, with the nearest measured figures

   ======================= ============================ ================================================== ==========
   Item                    Analysis                     Nearest measured figure                            Run
   ======================= ============================ ================================================== ==========
   Crosstalk               coupling-derated timing      derated setup -0.748 ns at the top and -1.647 ns   40
                           (``make coupling-timing``)   flat, derated hold -0.060 ns at the top and flat
                           in OpenSTA, an estimate and  (Section 8), and -1.647 ns and +0.006 ns for the
                           not a check. No noise        slice alone. No noise or glitch is computed
                           analysis
   Slew and coupling       worst signal slew and        worst signal slew 0.564 ns in the slice and        40
                           coupling share of the        0.430 ns at the top, both at bank data inputs
                           sign-off's extraction        (limit 0.595 ns, slow corner), clock slew 64 and
                                                        80 ps (limit 150 ps, typical corner). Coupling
                                                        is 39.4% of the slice's net capacitance of
                                                        276.9 pF and 42.1% of the top's 302.9 pF. The
                                                        largest share of one net of 10 fF or more is
                                                        84.1% (``clknet_3_2_0_u_buffer.capture_clk``,
                                                        slice)
   Grid electromigration   analyze_power_grid           at most 18.8% of the limit (Metal1, 0.188 mA/um    40
                           -enable_em on both nets of   on VDD of the top, 15.0% in the slice), vias at
                           both levels, judged          most 1.7% (TopVia2), TopMetal1 3.4% and
                                                        TopMetal2 2.7% at the top
                           against DCCURRENTDENSITY
                           AVERAGE of the kit's
                           technology LEF
   Signal electromigration not analyzed                 largest switching power of one driver 43.3 uW      40
                                                        (``clkbuf_3_1_2_clk_dsp`` of the slice, on a net
                                                        of 199.0 fF), an average of 36 uA at 1.2 V. No
                                                        RMS or peak current is computed
   Dynamic IR drop         not analyzed, the drop is    static drop 0.016% (VDD) and 0.016% (VSS) in the   40
                           static only                  slice, 0.094% and 0.608% at the top. The power
                                                        of 67.29 mW (15.36 mW a slice) is the workload's
                                                        average at the typical corner, and no peak
                                                        power is computed
   ======================= ============================ ================================================== ==========

The coupling-derated timing is the ``coupling-timing`` step of ``make
signoff``. It reads the sign-off's final netlists and SPEF and times the
slice alone, the top with the slice's timing views and the flat block,
in modes func and shift. For setup at the slow corner every coupling
capacitor is removed and twice its value is grounded on each of its two
nets, which is the bound of both neighbours switching against the
victim. For hold at the fast corner every coupling capacitor is removed,
the bound of both switching with it. The step fails only when a case
cannot run, and its negative slacks are reported and not judged.

In run 40 the step failed, because the slice's four cases stopped at
their annotation check. The slice's ``scan_mode`` input, which nothing
in the slice reads from release 1.3, has no parasitics, and the check
accepted only cell outputs without a load, so it counted that port as a
loaded driver. The check now counts a port whose net reaches no pin
with the idle drivers, and the step run again in the same checkout gave
every case, the slice's included.

The grid was analyzed with the instance powers of the sign-off's power
report at 1.2 V, the kit's layer resistances and the sign-off's feed
points (the 54 strap ends at the top, the TopMetal1 supply pins in a
slice). Each slice enters the top's analysis as a block that draws
15.36 mW at its pins, and its own grid is covered by the slice's run. In
run 40 the drops of this analysis agree with the sign-off's within
0.02 mV. The solver
cuts overlapping shapes into pieces down to 5 nm wide, and these are
counted at the minimum width (0.16 um on Metal1), so the Metal1 figure is
an upper bound. The limits are taken from the LEF as given, with no
derating for temperature or lifetime. From release 1.3 this analysis is
the ``grid-em`` step of ``make signoff``, and Section 10 gives the
current density of run 38.

10. Release 1.2
===============

Release 1.2 keeps the outline, the pins, the grid and the port protocols
of release 1.1. What an integrator sees differently is listed below.

.. table:: Changes of release 1.2, run 38

   ============================== ==================================================== ==========
   Item                           Release 1.2                                          Run
   ============================== ==================================================== ==========
   ID register                    0x44540001, bits [7:0] are the revision (0x01),      38
                                  which every metal-only change moves
   Spare cells                    325 a slice and 182 at the top, in clusters of 13    38
                                  with inputs tied low, for metal-only fixes
   Register clock spread, slow    top 0.294 ns, slices 0.284 ns, block 0.356 ns        38
                                  (release 1.1: 0.296, 0.564 and 0.650 ns)
   Register clock spread, fast    top 0.130 ns, slices 0.143 ns, block 0.243 ns        38
   Slice mean minus top mean      +0.019 to +0.047 ns slow, +0.094 to +0.099 ns fast   38
   Top setup, slow                +0.348 ns (release 1.1: +0.243 ns)                   38
   Flat timing                    setup +0.220 ns slow, hold +0.062 ns fast            38
   Supply grid current density    worst 18.2% of the LEF limit (slice), 14.6% (top)    38
   ============================== ==================================================== ==========

11. Release 1.3
===============

Release 1.3 lowers the workload power and keeps everything at the pins.
The outline, the pins, the supply grid, the spare cells, the port
protocols and the revision field are those of release 1.2. What an
integrator sees differently is listed below.

.. table:: Changes of release 1.3

   ============================== =========================== ==================================
   Item                           Release 1.2                 Release 1.3
   ============================== =========================== ==================================
   Block workload power           88.76 mW, sign-off (run 38) 67.29 mW, sign-off (run 40),
                                                              within the target of 79.9 mW
   Slice workload power           19.98 mW, sign-off (run 38) 15.36 mW, sign-off (run 40)
   Top's own cells with banks     8.83 mW (run 38)            5.84 mW (run 40)
   Top setup, slow                +0.348 ns (run 38)          +0.458 ns (run 40)
   Flat timing                    setup +0.220 ns slow, hold  setup +0.317 ns slow, hold
                                  +0.062 ns fast (run 38)     +0.053 ns fast (run 40)
   Register clock spread, slow    top 0.294, slices 0.284,    top 0.229, slices 0.289,
                                  block 0.356 ns (run 38)     block 0.350 ns (run 40)
   Slice clock gates in capture   held open by ``scan_mode``  run on their functional enables
   ID register                    0x44540001                  0x44540001
   Outline, pins, grid, spares    as release 1.1, with the    unchanged
                                  spare cells added
   ============================== =========================== ==================================

The saving comes from a clock that follows the data at both levels.
Each group of registers sits behind a gate whose enable is its own load
condition, the slice's phases advance in place instead of rotating
through eight positions a frame, and the slice's tree is built without
the tree builder's insertion delay and balanced below the gates. The
run record Workload Power Fixes, Runs 39 and 40 gives the estimates
that chose these changes.

The slice's clock gates open on ``scan_en`` only, as the top's already
did. A capture with ``scan_mode`` high and ``scan_en`` low therefore runs
every gate of the block on its functional enable (Section 6), where
release 1.2 held the slice's gates open in capture. Shift is unchanged.

The ID register still reads 0x44540001, because the revision field
counts metal-only changes of one set of base layers and the registers
and their function are unchanged. A part of release 1.2 and a part of
release 1.3 therefore read the same ID, and the first metal-only change
of either would read 0x44540002. The ID does not tell the two releases
apart.

The flow runs ``optimize_mirroring`` in a session of its own, so that a
the layout of one commit repeats from one checkout to the next, and the
sign-off's bench adds the case ``boundaries_rates``
(Meiktila-DTU Simulation Checks, Section 5.8). Neither is seen at the
pins.
