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

These notes describe release 1.5 (commit ``b4b1bd3``, run 44), and
its hand-off views are the ones to integrate. Release 1.5 carries all
eight control registers to ``clk_dsp`` on one crossing, so that host
writes take effect there in the order in which they were made, and it
replaces three ripple adders of the top with prefix adders. It keeps
release 1.4's outline, pins, grid, spare cells, slice, register port and
ID register, and its changes for an integrator are listed in Section 13.
Those of releases 1.4, 1.3 and 1.2 are kept in Sections 12, 11 and 10,
and the Meiktila-DTU Releases document gives the verdicts and checksums.

Every figure names the run that made it. Run 44 is the release run of
1.5, ``make signoff`` from a clean checkout of commit ``b4b1bd3``. Both
sign-offs ended with SIGNOFF PASS in the run itself, with 29 checks
passed in the slice and 30 at the top, and every other step of ``make
signoff`` passed. The figures of run 44 in these notes come from both
sign-offs and the steps that follow them.

Run 41 is the release run of 1.4 (commit ``978d193``), run 40 that of
1.3 (commit ``ef36218``), run 38 that of 1.2 (commit ``0a68155``) and
run 29 that of 1.1 (commit ``0446e67``). Figures that name them were not
taken again where release 1.5 does not change them. The outline, the
pins and the grid are those of run 25 (release 1.0).

1. Outline and Pins
===================

1.1 Outline
-----------

The outline is listed below. The figures are read from the final DEF of
run 44, whose die, pins and supply straps are those of run 41
unchanged.

.. table:: Outline, run 44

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

.. table:: Signal pins by edge, run 44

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

.. table:: Scan pins of slice 0, run 44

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
final DEF of run 44 and in the sign-off's feed points.

.. table:: Supply straps on TopMetal2, run 44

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

The sign-off's power analysis of run 44 gives 64.10 mW for the block at
the sustained workload and the typical corner, of which each slice takes
14.56 mW (64.01 mW and 14.56 mW in run 41, Section 2.3). This is about
53 mA a rail at 1.2 V, and the straps are sized for 160 mA a rail.
TopMetal2 covers 16.2% of the block's area (27 straps of 12 um over a
height of 2003.40 um), so the chip's fill must bring the layer to its
25% minimum.

2.2 Static IR drop
------------------

The specification's limit is 3% a rail, shared as 1.0% for the top's
grid and 2.0% inside a slice, because the two drops add. The top's share
is counted from ideal supplies at the 54 feed points, and each slice's
from ideal supplies at its own TopMetal1 supply pins. The figures of
runs 29, 38, 40, 41 and 44 are listed below as shares of the 1.2 V
supply, as the ``ir-shares`` step of each run gives them.

.. table:: Static IR drop, runs 29, 38, 40, 41 and 44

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
   VDD, 41      0.0147%      0.0933%      0.1081%
   VSS, 41      0.0158%      0.0837%      0.0994%
   VDD, 44      0.0147%      0.0932%      0.1080%
   VSS, 44      0.0158%      0.0743%      0.0901%
   ============ ============ ============ ============

The 3% is the block's own limit, and its two shares cover the whole
path from the feed points to the cells. No part of it is left to the
chip. The chip must therefore deliver the supply at every feed point,
with the drop of its own ring and grid counted in its own budget. The
2.91% that run 44 leaves unused on VSS (2.90% in run 41) is the block's
margin and is not an allowance for the chip.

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

The top's VSS drop depends on the cells that placement puts on these
rails, with the same grid. In runs 29 and 40 the input buffer of
``smp_valid`` (``input148``) and the buffer that it drives sat at the
west end of the rail at y = 997.92 um, and their 6.8 and 6.9 uA gave
0.614% and 0.608%. In run 38 the buffer sat on a joined rail, and the
drop was 0.098% at a node in the east column. In the final layout of
run 44, as in run 41, ``input148`` (``sg13g2_buf_1``) is placed at
(10.08, 990.36) um, unflipped, with its VSS pin on the joined rail at
y = 990.36 um, and the buffer that it drives (``place6121``,
``sg13g2_buf_2``) sits beside it at x = 18.24 um. The top's sign-off of
run 44 reads 0.89 mV (0.0743%) on VSS, with its worst node at x = 3107
to 3118 um and y = 748.44 um, beside the east edge of ``u_slice1``. The
west ends of the four rails read 0.58 to 0.77 mV.

In run 44 the west parts of these rails carry, besides the cells of the
spare cluster ``spare_strip_0``, the input buffer of ``scan_en``
(``input51``, on the rail at y = 997.92 um) and five scan chain
repeaters (``sg13g2_buf_8``): ``wire8483``, ``wire8856``, ``wire8857``
and ``wire8859`` on the rail at y = 491.40 um and ``wire6248`` on the
rail at y = 498.96 um. On the workload they draw only leakage. They
switch in shift, which no drop analysis covers. A new placement can put a
switching cell on these rails again, and a metal-only change that uses
the cells of ``spare_strip_0`` puts its load on the rails at y = 997.92
and 1005.48 um, so the sign-off of either must be read for the top's VSS
drop. A new cell on one of these rails must draw well below 11.6 uA. The
figures of runs 29 and 38 are given in the run record Top VSS Drop, Runs
29 and 38.

2.3 Power by level and unit
---------------------------

The power of each level is split below by the kind of cell, in mW at the
typical corner on the sign-off's workload. Clock is the clock tree with
the clock gates, sequential the scan flops, and combinational the logic
with its hold and repair buffers, spare cells and ties. At the top, the
four slices enter as macros at the power of the slice's own sign-off.
The figures are those of run 44, with the totals of run 41 (release 1.4)
beside them.

.. table:: Workload power by kind of cell, runs 44 and 41

   ============== ============= ========== ========== ========== ========== ==========
   Level          Kind          Internal   Switching  Leakage    Total      Total,
                                                                            run 41
   ============== ============= ========== ========== ========== ========== ==========
   dtu_slice      Clock         2.516      1.630      0.0010     4.147      4.147
                  Sequential    4.239      0.478      0.0027     4.720      4.720
                  Combinational 1.502      3.038      0.0036     4.543      4.543
                  SRAM banks    1.147      0.001      0.0008     1.150      1.150
                  Slice         9.404      5.147      0.0081     14.559     14.559
   dtu_top        Clock         1.591      1.201      0.0009     2.793      2.708
                  Sequential    1.473      0.153      0.0020     1.628      1.642
                  Combinational 0.252      0.509      0.0021     0.762      0.747
                  SRAM banks    0.676      0.000      0.0008     0.677      0.677
                  Own cells     3.992      1.863      0.0058     5.861      5.775
                  Four slices                                    58.237     58.237
                  Block                                          64.098     64.012
   ============== ============= ========== ========== ========== ========== ==========

The slice has the RTL and flow of release 1.3, and run 44 rebuilds it
with the same final DEF and netlist as run 41. The workload runs the same
stimulus over the same 167.9 us as in run 41, at 3.758 M frames a second,
so the slice's power is run 41's. The top's own cells draw 5.861 mW
against 5.775 mW, and most of the difference lies in the clock tree
(2.793 against 2.708 mW), which the new layout of the top built again
(Section 3.2).

The flops and logic of each level are split below by unit, in mW. A cell
that synthesis left without a unit in its name takes the unit that its
output cone reaches. At the top, 226 cells whose cones reach no unit are
left out of this table, as in run 41. The unit ``dtu_slice`` is the
slice's own port registers. The row command's crossing of release 1.4
(``u_command_crossing``, 158 flops and 0.039 mW in run 41) no longer
exists, because its bits are now held bits of ``u_control_crossing``, so
the run 41 figure of ``u_control_crossing`` covers only the four
registers that it carried then.

.. table:: Workload power of flops and logic by unit, runs 44 and 41

   ============== ======================== ======== ======== ========== ========== ========== ==========
   Level          Unit                     Flops    Logic    Flops      Logic      Total      Total,
                                                    cells    (mW)       (mW)       (mW)       run 41
   ============== ======================== ======== ======== ========== ========== ========== ==========
   dtu_slice      ``u_interpolator``       738      6,198    1.310      1.037      2.347      2.347
                  ``u_filter``             806      5,323    1.119      0.609      1.728      1.728
                  ``u_fft``                345      4,081    0.653      0.729      1.382      1.382
                  ``u_rotator``            220      2,505    0.609      0.565      1.174      1.174
                  ``u_control``            1,334    3,932    0.474      0.158      0.632      0.632
                  ``u_buffer``             269      1,067    0.146      0.044      0.190      0.190
                  ``u_requantizer``        72       236      0.133      0.023      0.156      0.156
                  ``u_writer``             30       65       0.142      0.001      0.143      0.143
                  ``dtu_slice``            67       0        0.133      0.000      0.133      0.133
   dtu_top        ``u_model_evaluator``    677      9,480    0.770      0.437      1.207      1.192
                  ``u_output_merge``       743      1,050    0.398      0.051      0.449      0.445
                  ``u_model_table``        297      230      0.113      0.007      0.120      0.122
                  ``u_status_crossing``    530      4        0.093      0.000      0.093      0.094
                  ``u_model_broadcast``    111      583      0.077      0.001      0.077      0.077
                  ``u_control_crossing``   222      19       0.049      0.002      0.050      0.027
                  ``u_register_file``      193      407      0.045      0.002      0.047      0.047
                  ``u_reset_distribution`` 8        1        0.042      0.000      0.042      0.042
                  ``u_status_counters``    134      314      0.039      0.000      0.040      0.038
                  ``u_reg_reset_sync``     2        0        0.002      0.000      0.002      0.002
                  ``u_running_sync``       2        2        0.002      0.000      0.002      0.002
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
only the four slice clock pins, with the same buffers to each and as
early as the wire allows. The pins of slices 2 and 3 lie farther from the
port, and their registers are about 0.07 ns later than those of slices 0
and 1 at the slow corner (run 44). The
top branch feeds the top's own registers and banks through a balanced
tree, and a chain of delay cells at its root starts it later. The chain
is sized at clock tree synthesis, with parasitics estimated from
placement, so that the top's latest register lines up with the slices'
latest register at the slow corner. Once the layout is routed and
extracted, the ECO delays the top's early branches so that every top
register lies within 0.30 ns of the slices' latest register on the flow's
own extraction (0.297 ns in run 44). On the sign-off's extraction the
gap is 0.373 ns (run 44). ``clk_reg``
has one tree of its own. This is the structure of the Meiktila-DTU Block
Specification (Section 8.2).

Inside each slice, most registers sit behind a clock gate whose enable
is their own load condition. From release 1.3 the slice's tree is built
without the tree builder's insertion delay, and early branches are
delayed below their gates, where the delay cells switch only while the
gate is enabled.

In run 44 one delay stage at the root (``sg13g2_dlygate4sd3_1``)
aligned the latest registers at clock tree synthesis, where run 41 used
two. On the routed extraction the top's latest register lay 0.458 ns
before the slices' latest (0.253 ns in run 41), and the ECO lifted its
window by that gap. With 32 balance cells it delayed the tree's root
(``top_clock_delay_0``) by 0.357 ns and 25 points below it by 0.123 to
0.719 ns, most of them at the root of a gated clock, and expected the
top's registers to spread over 0.273 ns at the slow corner and 0.143 ns
at the fast corner on the flow's extraction. On the sign-off's
extraction they spread over 0.254 ns and 0.134 ns (Section 3.3).

3.3 Insertion delay and skew
----------------------------

The clock latencies from the ports to the registers are listed below,
with the budgets of the specification for their spread. They count flops
only and leave out clock gates and banks. The figures come from the flat
netlists of both levels with the sign-off's extraction and no derate.

.. table:: Clock latency from the port, run 44

   ===================== ======= ========= ================= ========= ================= ===========
   Registers             Flops   Slow mean Slow range        Fast mean Fast range        Spread
                                                                                         budget
   ===================== ======= ========= ================= ========= ================= ===========
   Top, ``clk_dsp``      2,346   4.307 ns  4.169 to 4.424    1.718 ns  1.639 to 1.772    0.42 ns
   ``u_slice0``          3,881   4.342 ns  4.182 to 4.471    1.795 ns  1.705 to 1.859    0.42 ns
   ``u_slice1``          3,881   4.346 ns  4.186 to 4.475    1.797 ns  1.707 to 1.862    0.42 ns
   ``u_slice2``          3,881   4.413 ns  4.253 to 4.542    1.821 ns  1.731 to 1.886    0.42 ns
   ``u_slice3``          3,881   4.412 ns  4.252 to 4.541    1.821 ns  1.730 to 1.885    0.42 ns
   All ``clk_dsp``       17,870  4.369 ns  4.169 to 4.542    1.797 ns  1.639 to 1.886    0.63 ns
   Top, ``clk_reg``      573     1.333 ns  1.174 to 1.418    0.573 ns  0.511 to 0.608    2.50 ns
   ===================== ======= ========= ================= ========= ================= ===========

In run 44 the top's own ``clk_dsp`` registers spread over 0.254 ns at the
slow corner against their budget of 0.42 ns. Each slice spreads over
0.289 ns, every ``clk_dsp`` register over 0.372 ns and the ``clk_reg``
registers over 0.244 ns, all within their budgets. The fast corner meets
every budget, with 0.134 ns for the top's own registers, 0.154 ns for
each slice and 0.247 ns for every ``clk_dsp`` register. The slices' mean
latency lies 0.034 to 0.105 ns after the top's at the slow corner and
0.077 to 0.103 ns after it at the fast corner, where run 41 read 0.166
to 0.187 ns and 0.118 to 0.129 ns. The slices' own trees are those of
run 41, so the 0.07 ns by which slices 2 and 3 lie later than slices 0
and 1 at the slow corner arises in the top's slice branch. The budgets
are those of release 1.2 (Meiktila-DTU Block Specification, Section
8.2). In run 29 (release 1.1) each slice spread over 0.564 ns against the
budget of 0.60 ns of that release, and in run 25 (release 1.0) the top's
own registers spread over 0.566 ns and missed their budget. The spreads of
runs 38, 40 and 41 are given in Sections 10 and 12.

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
                 ``clk_dsp`` copy of MODEL_ENABLE,          read as valid), and the row command's
                 INTERVAL_FRAMES, ACTIVE_RECORD and
                 THRESHOLD                                  ``clk_dsp`` state (TAG and arguments,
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
keeps, and only then shows complete. One whose TAG change had not
reached ``clk_dsp`` at the fall arrives with the control set after the
release. After ``rst_reg_n`` alone TAG and TABLE_DONE_TAG are 0 on both
sides and no row command is posted (Meiktila-DTU Block Specification,
Section 4.3).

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
                                      completes by edge *r* + 8, one still crossing   0 on both sides
                                      at the fall completes by *r* + 31 unless an
                                      evaluation locks its bank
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
after the request is seen. The next access is seen at edge 4 at the
earliest (Meiktila-DTU Block Specification, Section 4.1).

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

A running model moves to a new record in the same way. The host writes
every row of a record that is not published, with steps 2 and 3 for each,
and then writes ACTIVE_RECORD. Writes reach ``clk_dsp`` in the order
made, so the host can write rows of the record it has left from the next
access on. An evaluation that still reads that record locks its bank,
and the writes wait for it.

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

The references are the means of the rows "Top, ``clk_dsp``" and "Top,
``clk_reg``" in Section 3.3. The hand-off SDC names one register for each
clock, the one nearest that mean at both corners. The hand-off of run 44
has not been built (Section 7), so the registers listed below are those
that the hand-off of run 41 named in release 1.4's layout, and ``make
handoff HANDOFF_RUN=44`` chooses them again from run 44's.

.. table:: Reference registers of the hand-off SDC, run 41

   =========== ================================================== =============== ===============
   Clock       Reference register                                 Offset, slow    Offset, fast
   =========== ================================================== =============== ===============
   ``clk_dsp`` ``u_model_evaluator.u_multiplier.partial_sum[51]`` +2 ps           -1 ps
   ``clk_reg`` ``u_register_file.access_addr[8]``                 -3 ps           -6 ps
   =========== ================================================== =============== ===============

6. Scan
=======

Every flop of the block is a scan flop on one of 39 chains, and no chain
mixes the clocks. The chains are listed below, with their lengths traced
through the final netlists of run 44 by the scan shift simulation of
``make signoff``, which shifts every chain of both levels and passed.

.. table:: Scan chains, run 44

   ============== ================= ========== ============== ====================
   Chains         Location          Clock      Flops          Ports
   ============== ================= ========== ============== ====================
   8s to 8s + 6   ``u_slice`` *s*   clk_dsp    485 each       west, level with
                                                              slice *s*
   8s + 7         ``u_slice`` *s*   clk_dsp    486            west, level with
                                                              slice *s*
   32             top               clk_dsp    469            west, channel 0-1
   33 to 35       top               clk_dsp    469 each       west, channels 1-2
                                                              and 2-3
   36             top               clk_dsp    470            west, channel 2-3
   37             top               clk_reg    286            west, channel 0-1
   38             top               clk_reg    287            west, channel 0-1
   ============== ================= ========== ============== ====================

The block holds 18,443 scan flops, which are 3,881 in each slice and
2,919 at the top (2,925 in run 41). The longest chain has 486 flops, so
one load takes 486 shift cycles (24.3 us at 20 MHz).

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

``make handoff HANDOFF_RUN=44`` has not been run for these notes, so
no hand-off view of release 1.5 has been timed or checked yet. The
hand-off of run 41 (``make handoff HANDOFF_RUN=41`` at commit
``978d193``, release 1.4) timed as listed below in OpenSTA with the
sign-off's SPEF, and its check ended with HANDOFF PASS. The top's
sign-off of run 44 reads +0.292 ns setup at the slow corner and
+0.076 ns hold at the fast corner in mode func (Section 13).

.. table:: Timing of the hand-off views of dtu_top, run 41

   ======= ======= =================== ===================
   Mode    Corner  Setup               Hold
   ======= ======= =================== ===================
   func    slow    +0.227 ns           +0.237 ns
   func    fast    +3.075 ns           +0.083 ns
   shift   slow    +2.089 ns           +0.237 ns
   shift   fast    +6.047 ns           +0.083 ns
   ======= ======= =================== ===================

The views of ``dtu_slice`` give setup +0.317 ns and hold +0.053 ns in
func, and +34.244 ns and +0.053 ns in shift, as the worst of the three
corners (run 41). Run 44 rebuilt the slice with the same final DEF,
netlist, abstract and timing models as run 41, and its sign-off reads
the same slacks. The hand-off ships the sign-off's SPEF because a
first hand-off of run 25, with the flow's own final extraction, read
hold of -0.007 ns at the fast corner at a top bank input that the
sign-off read at +0.019 ns.

8. Known Weaknesses
===================

The weaknesses known at sign-off are listed below.

.. table:: Known weaknesses

   ============================== ==================================================== ==========
   Weakness                       Figure                                               Run
   ============================== ==================================================== ==========
   Top's clock balance            sized in the ECO on the flow's extraction, which     44
                                  agreed with the sign-off's spread within 19 ps
                                  (0.273 against 0.254 ns slow, 0.143 against
                                  0.134 ns fast), and a new placement or tree of
                                  the top gives new cells
   Hold at the fast corner        +0.076 ns in the top's sign-off and +0.053 ns in     44
                                  the flat timing, where the slices' own paths set
                                  it (+0.053 ns in the slice's sign-off)
   FFT butterfly of the slice     least setup margin before final extraction,          19, 21
                                  +0.051 ns at global route, -0.316 ns with a
                                  smaller netlist that was reverted
   Surviving mutants              four in the slice's draw and three in the top's,     44
                                  all seven among those answered in the
                                  Meiktila-DTU Simulation Checks (Section 5.1)
   Coupling-derated timing        setup -1.647 ns flat (169 endpoints) and -0.957 ns   44
                                  at the top (28), with both neighbours of every
                                  net switching at the worst time. Hold is met,
                                  +0.041 ns at the top and +0.006 ns flat. The
                                  slice alone reads -1.647 ns (35 endpoints) and
                                  hold +0.006 ns
   Unjoined VSS rails             four Metal1 rails of the west strip join the grid    29, 38,
                                  3,128 um from the west edge, 0.95 mV for every       40, 44
                                  1 uA drawn at their west end. No cell that
                                  switches on the workload sits on their west
                                  parts in run 44 (top VSS drop 0.074%), where
                                  run 40 had two buffers of ``smp_valid`` (0.61%,
                                  Section 2.2)
   ID register                    0x44540001 in releases 1.2 to 1.5, so the ID does    44
                                  not tell them apart (Sections 12 and 13)
   ============================== ==================================================== ==========

One item is open at sign-off. The block has 157,854 routed cells
(4 x 33,980 + 21,934) against the estimate of 85,000, and its logic of
synthesis alone (4 x 27,343 + 15,056 cells) lies 39,428 cells above the
estimate (run 44). The outline, power and timing above are those of the
design at this count.

The coupling-derated estimate times setup at the slow corner with every
coupling capacitor grounded at twice its value on both of its nets, and
hold at the fast corner with every coupling capacitor removed. Its worst
paths in run 44 are listed below. With the extraction as given, the
same cases read +0.293 ns flat and +0.298 ns at the top for setup in
mode func, +0.076 ns at the top for hold and +1.703 ns flat for setup in
mode shift. The top's case takes its port reference 6 ps earlier than
the top's sign-off, which reads +0.292 ns on the same path.

.. table:: Worst coupling-derated paths, run 44

   ========= ====== ====== ===================================================== =========
   Level     Check  Mode   Path                                                  Derated
   ========= ====== ====== ===================================================== =========
   flat      setup  func   ``u_fft.g_value[6].entry_im[4]`` to                   -1.647 ns
                           ``u_buffer.g_bank[1].pin_data[34]``, in every slice
   dtu_top   setup  func   ``u_model_evaluator.table_word[2]`` to                -0.957 ns
                           ``u_model_evaluator.u_value[30]``
   dtu_top   hold   func   ``u_output_merge.pkt_valid`` to                       +0.041 ns
                           ``u_status_counters.saturation_count[16]``
   flat      setup  shift  recovery from ``rst_dsp_n`` to                        +0.358 ns
                           ``u_slice3/u_buffer.g_bank[1].captured[58]``
   ========= ====== ====== ===================================================== =========

The flat block's worst path is the slice's path from the FFT's values to
the frame buffer's bank data, as in runs 40 and 41 (-1.647 ns). At the
top the worst setup path is the evaluator's subtractor ``u_value``, which
is still a ripple carry. The carry of the status counters' FRAME_COUNT,
the worst path of run 41 (-0.708 ns), is not among the five paths that
the step reports. No hold check misses, where run 41 missed three paths
into the data inputs of the table's bank 1 by up to 35 ps. In mode shift
every derated check is met. A miss needs both neighbours of a net
switching against it in the same window, so the figures bound the loss
and do not predict it. The analysis of run 40 is given in the run record
Run 40, Coupling-Derated Timing.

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
   Crosstalk               coupling-derated timing      derated setup -0.957 ns at the top and -1.647 ns   44
                           (``make coupling-timing``)   flat, derated hold +0.041 ns at the top and
                           in OpenSTA, an estimate and  +0.006 ns flat (Section 8), and -1.647 ns and
                           not a check. No noise        +0.006 ns for the slice alone. No noise or glitch
                           analysis                     is computed
   Slew and coupling       worst signal slew and        worst signal slew 0.564 ns in the slice, at a      44
                           coupling share of the        bank data input, and 0.532 ns at the top, at a
                           sign-off's extraction        bank address input (limit 0.595 ns, slow corner),
                                                        clock slew 64 and 80 ps (limit 150 ps, typical
                                                        corner). Coupling is 39.4% of the slice's net
                                                        capacitance of 276.9 pF and 41.3% of the top's
                                                        318.8 pF. The largest share of one net of 10 fF
                                                        or more is 84.1%
                                                        (``clknet_3_2_0_u_buffer.capture_clk``, slice)
   Grid electromigration   analyze_power_grid           at most 18.7% of the limit (Metal1, 0.187 mA/um    44
                           -enable_em on both nets of   on VSS at the top, 15.0% in the slice), vias at
                           both levels, judged          most 1.6% (TopVia2), TopMetal1 3.2% and
                           against DCCURRENTDENSITY     TopMetal2 2.6% at the top
                           AVERAGE of the kit's
                           technology LEF
   Signal electromigration not analyzed                 largest switching power of one driver 43.3 uW      44, 40
                                                        (``clkbuf_3_1_2_clk_dsp`` of the slice, on a net
                                                        of 199.0 fF in run 40), an average of 36 uA at
                                                        1.2 V. No RMS or peak current is computed
   Dynamic IR drop         not analyzed, the drop is    static drop 0.015% (VDD) and 0.016% (VSS) in the   44
                           static only                  slice, 0.093% and 0.074% at the top. The power
                                                        of 64.10 mW (14.56 mW a slice) is the workload's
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

The grid was analyzed with the instance powers of the sign-off's power
report at 1.2 V, the kit's layer resistances and the sign-off's feed
points (the 54 strap ends at the top, the TopMetal1 supply pins in a
slice). Each slice enters the top's analysis as a block that draws
14.56 mW at its pins, and its own grid is covered by the slice's run. In
run 44 the drops of this analysis agree with the sign-off's within
0.02 mV. The solver cuts overlapping shapes into pieces down to 5 nm
wide, and these are counted at the minimum width (0.16 um on Metal1), so
the Metal1 figure is an upper bound. The limits are taken from the LEF
as given, with no derating for temperature or lifetime. From release 1.3
this analysis is the ``grid-em`` step of ``make signoff``. Section 10
gives the current density of run 38, and Section 12 those of runs 40
and 41.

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

The flow runs ``optimize_mirroring`` in a session of its own, so that
the layout of one commit repeats from one checkout to the next, and the
sign-off's bench adds the case ``boundaries_rates``
(Meiktila-DTU Simulation Checks, Section 5.8). Neither is seen at the
pins.

12. Release 1.4
===============

Release 1.4 repairs the top's register port, its response to each reset
and the row command of the delay-model table. The outline, the pins, the
supply grid, the spare cells, the slice and the ID register are those of
release 1.3, and so are the protocols of every port but the register
port. What an integrator sees differently is listed below.

.. table:: Changes of release 1.4

   ============================== ================================== ========================================
   Item                           Release 1.3                        Release 1.4
   ============================== ================================== ========================================
   Register port access           a request held at edge 3 is seen   a request held at edge 3 ends its
                                  as a new access, back-to-back      access, back-to-back accesses take four
                                  accesses take three ``clk_reg``    ``clk_reg`` cycles
                                  cycles
   Register port at ``rst_dsp_n`` a request at the first or second   no request seen from the fall, an access
                                  edge after the fall is             seen before it completes
                                  acknowledged
   Row command registers          cross with the control set         cross on a crossing of their own, whose
                                                                     ``clk_dsp`` side, TABLE_DONE_TAG and
                                                                     read result only ``rst_reg_n`` clears
   Row command, ``rst_dsp_n``     a kept TAG posts an unasked        dropped, posted again after the release
   alone                          command, one in flight shows       and only then shown complete
                                  complete unwritten
   Row command, ``rst_reg_n``     TAG 0 posts a read of row 0        none posted, TAG and TABLE_DONE_TAG 0
   alone                                                             on both sides
   Evaluator and table command    asynchronous reset, also at the    each reset taken at a ``clk_dsp`` edge,
   logic                          table macro inputs                 no asynchronous reset at the macro inputs
   Crossing targets at reset      reset idle, can load a transfer    reset busy, load no transfer that
                                  that started before the reset      started before the reset
   Block workload power           67.29 mW, sign-off (run 40)        64.01 mW, sign-off (run 41), within the
                                                                     target of 79.9 mW
   Slice workload power           15.36 mW, sign-off (run 40)        14.56 mW, sign-off (run 41)
   Top's own cells with banks     5.84 mW (run 40)                   5.77 mW (run 41)
   Top setup, slow                +0.458 ns (run 40)                 +0.227 ns (run 41)
   Top hold, fast                 +0.079 ns (run 40)                 +0.083 ns (run 41)
   Flat timing, func              setup +0.317 ns slow, hold         setup +0.227 ns slow, hold +0.053 ns
                                  +0.053 ns fast (run 40)            fast (run 41)
   Flat timing, shift             setup +1.436 ns slow (run 40)      setup +1.729 ns slow (run 41)
   Register clock spread, slow    top 0.229, slices 0.289, block     top 0.206, slices 0.289, block
                                  0.350 ns (run 40)                  0.437 ns (run 41)
   Register clock spread, fast    top 0.123, slices 0.154, block     top 0.098, slices 0.154, block
                                  0.248 ns (run 40)                  0.241 ns (run 41)
   Slice mean minus top mean      +0.074 to +0.104 ns slow, +0.099   +0.166 to +0.187 ns slow, +0.118 to
                                  to +0.110 ns fast (run 40)         +0.129 ns fast (run 41)
   Top's static VSS drop          0.608% (run 40)                    0.084% (run 41)
   Supply grid current density    worst 18.8% of the LEF limit       worst 15.0% (slice), 13.5% (top)
                                  (top, run 40)                      (run 41)
   Top's scan chains 32 to 38     468, 469 each, 286 and 287 flops   469, 470 each, 288 and 288 flops
                                  (run 40)                           (run 41)
   ID register                    0x44540001                         0x44540001
   ============================== ================================== ========================================

A request that the host still holds at edge 3, where it samples
``reg_ack``, ends its access, and the port sees a new request from edge
4. Back-to-back accesses therefore take four ``clk_reg`` cycles, and a
host that drops ``reg_req`` one cycle after it samples ``reg_ack`` no
longer starts a second access. From the fall of ``rst_dsp_n`` the port
sees no request, and an access that it saw before the fall completes
with its ``reg_ack`` (Section 4.2).

The row command registers TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and
TABLE_CMD cross to ``clk_dsp`` on a crossing of their own, separate from
the control set. Only ``rst_reg_n`` clears its ``clk_dsp`` side,
TABLE_DONE_TAG and the read result, so the TAG handshake survives each
reset alone (Sections 4.2 and 4.3). The model evaluator and the table's
command logic take each reset at a ``clk_dsp`` edge, and the registers
at the table macro inputs have no asynchronous reset, so a reset cannot
give a bank a partly cleared address or data. The target side of every
crossing resets busy.

The top was placed and routed again for the new RTL, with a new clock
tree (Section 3.2). Its setup margin falls to +0.227 ns, on the path from
``pkt_ready`` to a clock gate of the output merge. The slices' registers
now lie later against the top's, which widens the spread of every
``clk_dsp`` register to 0.437 ns, within its budget of 0.63 ns. The
input buffer of ``smp_valid`` has left the unjoined VSS rail (Section
2.2). The lower workload power comes mostly from a longer bench run on
the same stimulus (Section 2.3).

The ID register still reads 0x44540001. The revision field counts only
metal-only changes of one set of base layers, and release 1.4 changes
the base layers. Parts of releases 1.2, 1.3 and 1.4 therefore read the
same ID, and a host cannot tell from it which register port protocol a
part follows. This is listed as a known weakness in Section 8.

13. Release 1.5
===============

Release 1.5 makes host writes take effect at ``clk_dsp`` in the order in
which they were made. The outline, the pins, the supply grid, the spare
cells, the slice, the register port and the ID register are those of
release 1.4, and so are the protocols of every port. What an integrator
sees differently is listed below.

.. table:: Changes of release 1.5

   ============================== ================================== ========================================
   Item                           Release 1.4                        Release 1.5
   ============================== ================================== ========================================
   Control register crossings     MODEL_ENABLE, INTERVAL_FRAMES,     all eight control registers on
                                  ACTIVE_RECORD and THRESHOLD on     ``u_control_crossing``, carried together
                                  ``u_control_crossing``, the row    in every transfer
                                  command registers on
                                  ``u_command_crossing``
   Order of host writes at        a row command can take effect      the order written, whichever registers
   ``clk_dsp``                    ahead of a control write made      the writes address
                                  before it
   Row command bits at            cleared only by ``rst_reg_n``      held bits of the control crossing,
   ``clk_dsp``                                                       cleared only by ``rst_reg_n``
   Control copy at ``rst_dsp_n``  cleared at the fall,               cleared at the second or third
                                  asynchronously                     ``clk_dsp`` edge after the fall,
                                                                     released on edge *r* + 3
   TAG change still crossing at   carried on through the reset by    arrives with the control set after the
   ``rst_dsp_n``                  the row command's own crossing     release, completes by edge *r* + 31
                                                                     unless an evaluation locks its bank
   Top setup, slow                +0.227 ns (run 41)                 +0.292 ns (run 44)
   Top hold, fast                 +0.083 ns (run 41)                 +0.076 ns (run 44)
   Flat timing, func              setup +0.227 ns slow, hold         setup +0.293 ns slow, hold +0.053 ns
                                  +0.053 ns fast (run 41)            fast (run 44)
   Flat timing, shift             setup +1.729 ns slow (run 41)      setup +1.703 ns slow (run 44)
   Register clock spread, slow    top 0.206, slices 0.289, block     top 0.254, slices 0.289, block
                                  0.437 ns (run 41)                  0.372 ns (run 44)
   Register clock spread, fast    top 0.098, slices 0.154, block     top 0.134, slices 0.154, block
                                  0.241 ns (run 41)                  0.247 ns (run 44)
   Slice mean minus top mean      +0.166 to +0.187 ns slow, +0.118   +0.034 to +0.105 ns slow, +0.077 to
                                  to +0.129 ns fast (run 41)         +0.103 ns fast (run 44)
   Block workload power           64.01 mW, sign-off (run 41)        64.10 mW, sign-off (run 44), within the
                                                                     target of 79.9 mW
   Slice workload power           14.56 mW, sign-off (run 41)        14.56 mW, sign-off (run 44)
   Top's own cells with banks     5.77 mW (run 41)                   5.86 mW (run 44)
   Top's static drop              VSS 0.084%, VDD 0.093% (run 41)    VSS 0.074%, VDD 0.093% (run 44)
   Supply grid current density    worst 15.0% of the LEF limit       worst 15.0% (slice), 18.7% (top)
                                  (slice), 13.5% (top) (run 41)      (run 44)
   Top's cells                    21,850 placed, 371,241 um2, of     21,934 placed, 372,660 um2, of them
                                  them 14,879 from synthesis         15,056 from synthesis (run 44)
                                  (run 41)
   Top's scan chains 32 to 38     469, 470 each, 288 and 288 flops   469 each, 470, 286 and 287 flops
                                  (run 41)                           (run 44)
   ID register                    0x44540001                         0x44540001
   ============================== ================================== ========================================

Every transfer of the control crossing carries the eight registers as
the host holds them when it starts, so no write reaches ``clk_dsp``
before one that the host made earlier. In release 1.4 the row command
crossed one ``clk_reg`` cycle ahead of the control set. A host that
wrote ACTIVE_RECORD = B and then posted a row write to the record A that
it had left could see the row written into A before B took effect, and
the next evaluation read A with one new row (Meiktila-DTU Design Review,
Section 7). The host must still publish a record only after the last
row write of it shows complete, because a commit can start an evaluation
between the post of a row write and its write at the bank (Section 4.4).

The row command bits are held bits of the control crossing. They load
with the rest of the set, and only ``rst_reg_n`` clears them, so the TAG
handshake survives a DSP reset as in release 1.4. The crossing's
``clk_dsp`` side takes the DSP reset from the table's reset branch, at
the second or third ``clk_dsp`` edge after the fall, so that the fall
cannot load the held bits in part. A TAG change that is still crossing
at the fall arrives with the first control transfer after the release
(Section 4.3).

The interval counter of the model broadcast and the q and rho adders
behind the evaluator's product register are prefix adders, as the frame
count already was, because their ripple carries missed setup in the
first builds with the merged crossing (run record Run 42, One Control
Crossing). The top was placed and routed again for this RTL, with a new
clock tree (Section 3.2), and the slice views are those of release 1.3,
which run 44 rebuilt with the same final DEF, netlist, abstract and
timing models as run 41. The top's tree now has one delay stage at its
root, and the ECO lifted the top's registers by 0.458 ns (0.253 ns in
run 41). The slices' registers lie 0.034 to 0.105 ns after the top's at
the slow corner, and every ``clk_dsp`` register spreads over 0.372 ns.
The top's worst setup path is again the one from ``pkt_ready`` to a
clock gate of the output merge, at +0.292 ns. The top's worst grid
current density, 18.7% of the LEF limit, lies on the Metal1 VSS rail at
(3626.11, 899.15) um, at the east end of the clock buffer
``delaybuf_31_clk_dsp`` (``sg13g2_buf_8``), which is the top's strongest
switching driver (39.4 uW). The top's own cells draw
0.09 mW more on the workload, most of it in the clock tree (Section 2.3).

The ID register still reads 0x44540001. Parts of releases 1.2 to 1.5
read the same ID, and a host cannot tell from it whether its writes keep
their order at ``clk_dsp`` (Section 8).
