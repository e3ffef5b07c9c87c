.. ----------------------------------------------------------------------
.. implementation_top.rst
.. Physical implementation of dtu_top
.. ----------------------------------------------------------------------

2. Top Level
============

The top ``dtu_top`` places the four hardened slices as horizontal strips
stacked from south to north, ``u_slice0`` at the south edge. A narrow strip
of the top's own rows runs along the west edge, where the sampler and scan
ports enter, and a column of rows along the east edge holds the register
file, the crossings, the delay-model table with its two banks, the
evaluator and the output merge. Signals are routed on Metal2 to TopMetal1,
and the supply grid is built on TopMetal1 and TopMetal2.

2.1 Die
-------

The floorplan script reads the slice size from the slice abstract and
derives the rest. Every edge lies on the 0.48 um by 3.78 um site grid. The
derivation for the slice of Section 1.1 is listed below.

========================= ================ =========================================
Figure                    Value            Derivation
========================= ================ =========================================
Slice                     3072.96 x 483.84 slice abstract (TAPS = 3)
West strip                30.24 um         63 sites: port buffers, ``smp_valid``, ``scan_en``, ``scan_mode``
East column               840.00 um        die at about 2:1; the upright banks and channel take 495 um
Slice pitch               506.52 um        slice height plus at least 20 um, rounded up to rows
Channel                   22.68 um         slice pitch less slice height (limit 25 um)
Die width                 3943.20 um       strip + slice + column
Die height                2003.40 um       three slice pitches plus one slice
Aspect                    1.97 : 1         planned about 2 : 1
========================= ================ =========================================

The core equals the die, because the top has no ring of its own. The
whole core is about 83% filled by slices, banks and cells, and the
column's rows outside the banks are about 30% filled. The column width
keeps the outline near 2:1, and is not set by the cell area.

2.2 Macros
----------

The slices and banks are placed by script from their master names and LEF
sizes. Their placement is listed below.

===================== ========= ======================================================
Instance              Orient    Placement
===================== ========= ======================================================
``u_slice0`` to 3     R0        x = 30.24 um, south to north at the slice pitch
Table bank 1          R270      upright, 1.92 um from the east edge, top at the north edge
Bank channel          (rows)    112.50 um between the banks, open to the south
Table bank 0          R90       upright, west of the channel, top at the north edge
Logic block           (rows)    the column south of the banks (0 to 1217.16 um)
===================== ========= ======================================================

A bank's signal pins all lie on one long edge. Upright, bank 0 faces east
and bank 1 faces west, so both pin fields face the channel between them,
where the capture registers of the read path sit (A_DOUT about 6.6 ns
after A_CLK at the slow corner). Each capture flop is placed in the row
beside its own pin. The channel opens to the south onto the logic block,
which holds the register file, the crossings, the evaluator and the
output merge, so no bus crosses a bank. Beside the banks the rows are
blocked, except for a 60 um strip along the slices for the repeaters of
the nets to ``u_slice3``, because logic placed there pulled the channel's
nets across a bank. The channels between slices carry wires only and are
kept free of cells by placement blockages.

Rows stop 2.88 um beside every slice and bank, and one row above and
below. A bank's NWell reaches up to 0.29 um past its pin edge, and the
cells' NWell starts at the row end, so 2.88 um leaves at least 2.4 um of
PWell between them against the kit's 1.8 um (NW.b1). With rows at
1.92 um, run 16 left 1.46 um and failed NW.b1 in 208 places along the
two pin edges.

Before placement, the floorplan script removes every gate that drives
nothing. The prefix adders keep their group-generate nets through
mapping so that the tree is not restructured, and where a sum bit or the
carry-out is unused those nets have no load (224 gates at synthesis).

The block specification (Section 8) places the evaluator and the output
merge between two banks that lie across the column. That arrangement
overflowed global routing (9,718 overflows, recorded in Top Routing, First
Runs, Section 2.3), and two banks stacked at the north end with their pins
facing south left bank 1's buses to cross bank 0, where detailed routing
did not converge (1,409 violations). The upright pair is the third
arrangement, and it departs from the specification's text.

2.3 Ports
---------

The port sides are listed below. West and east ports are on Metal3, south
ports on Metal2.

=============================================== ======= ==============================================
Ports                                           Side    Position
=============================================== ======= ==============================================
``smp_data[16s+15:16s]``                        west    level with the pins of slice *s*
``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``     west    level with the pins of slice *s*
``scan_in``, ``scan_out`` 32, 37, 38            west    channel between slices 0 and 1
``smp_valid``, ``scan_en``, ``scan_mode``       west    channel between slices 1 and 2
``scan_in``, ``scan_out`` 33, 34                west    channel between slices 1 and 2
``scan_in``, ``scan_out`` 35, 36                west    channel between slices 2 and 3
``pkt_*``                                       east    mid height of the logic block, 2.52 um pitch
``epoch_strobe``, ``rst_dsp_n``, ``clk_dsp``    south   under the column, 60 um east of the slices
``clk_reg``, ``rst_reg_n``, ``reg_*``           south   under the column, east of ``clk_dsp``
=============================================== ======= ==============================================

The clock pins keep 9.6 um to their neighbours. Ports that serve the
column from the west edge enter in a channel, so that no top wire crosses
a slice.

2.4 Power Grid
--------------

The grid is listed below. VDD!, VDDARRAY! and VSS! of the banks join VDD
and VSS by global connection.

=========== ======== ========== ==================================================
Layer       Width    Pitch      Use
=========== ======== ========== ==================================================
Metal1      0.44 um  row        rails of the strip and the column
TopMetal1   4.00 um  50.40 um   VDD and VSS 14 um apart, strip and column only
TopMetal2   12.00 um 150.00 um  VDD and VSS 75 um apart, die edge to die edge
=========== ======== ========== ==================================================

Upright, the banks' Metal4 supply pins run east-west under the TopMetal1
pairs, which join them through stacked vias. Each bank is set so that a
VDD line of the pairs runs down the middle of its short VDD! pins, the
38.8 um next to the pin edge, and the floorplan script stops if one does
not. Vias join Metal1 to TopMetal1 and TopMetal1 to TopMetal2. The
slices are joined where the TopMetal2 straps cross their TopMetal1 supply
pins (a macro grid with connections only). TopMetal1 of the top is kept
off the whole slice stack, channels included, so that it never meets the
slices' own TopMetal1. TopMetal2 lines are 63 um apart, edge to edge,
which keeps well beyond the 5 um that a line wider than 5 um needs over a
parallel run longer than 50 um.

The block is fed from the chip's core ring at the west and east ends of
its TopMetal2 straps (13 VDD straps at y = 115 to 1915 um and 14 VSS
straps at y = 40 to 1990 um, every 150 um). These end points are the feed
points for the static drop analysis (power.sources). The top's share is
1.0% of the supply (12 mV at 1.2 V), and the slices have 2.0%. The straps
are sized for a current of 160 mA on each rail: about 20 mW for the top
and 35 mW for each slice, scaled from the top by cell count and banks.
One strap carries 12.3 mA (160 mA over 13 straps) and has 4.8 ohm end to
end (0.0145 ohm a square, 3943 um by 12 um). With the load spread along
it and fed from both ends, it drops 12.3 mA x 4.8 ohm / 8 = 7.3 mV
(0.61%). The rest of the share is left for the vias, TopMetal1 and the
uneven load. The end segment carries 0.5 mA/um against the layer's
16 mA/um. TopMetal2 covers 16% of the area, so the chip's fill must bring
it to the layer's 25% minimum.

2.5 Constraints
---------------

The modes are listed below. Both clocks have 0.25 ns setup and 0.05 ns
hold uncertainty and 5% early and late derates on cells and nets.

======= ============= ============ ================================
Mode    ``clk_dsp``   ``clk_reg``  Case analysis
======= ============= ============ ================================
func    8.333 ns      50 ns        ``scan_mode`` 0, ``scan_en`` 0
shift   50 ns         50 ns        ``scan_mode`` 1, ``scan_en`` 1
======= ============= ============ ================================

Every port is driven by sg13g2_buf_4 and loaded with 10 fF. Budgets count
from the mean clock arrival at the registers, and every minimum delay is
0 ns. The budgets of mode func are listed below. In mode shift every port
has 10 ns on its clock.

=============================================== ========= =========
Ports                                           Clock     Budget
=============================================== ========= =========
``smp_valid``, ``smp_data``                     clk_dsp   3.0 ns
``epoch_strobe``                                clk_dsp   3.3 ns
``pkt_*`` in and out                            clk_dsp   3.3 ns
``scan_en``, ``scan_mode``, chains 0 to 36      clk_dsp   3.3 ns
chains 37 and 38                                clk_reg   3.3 ns
``reg_*`` in and out                            clk_reg   20 ns
=============================================== ========= =========

The exceptions are listed below. They are named by query of the
synchronizers and of the registers that load held data, never between the
clocks as a whole.

=============================================== ==================================================
Exception                                       Reason
=============================================== ==================================================
max delay 8.333 ns from ``rst_dsp_n``,          asynchronous assertion, release timed by the
``rst_reg_n``, no hold check                    reset synchronizers
max delay 8.333 ns into ``*_sync.meta``, no     first stage of a sync_2ff, clocks asynchronous
hold check
max delay 8.333 ns into a crossing's copy       loads a snapshot that the four-phase handshake
(``target_data``, ``target_copy``,              holds still
``g_held.held_copy``), no hold check
max delay 8.333 ns into the clears of           the DSP reset clears the running flag at once,
``u_running_sync.stages``, no hold check        and its two stages synchronize the release
=============================================== ==================================================

The flow times mode func with ``scan_en`` free, budgeted on both clocks
for their own registers, so that shift paths get hold repair. Sign-off
holds it by case analysis. ``scan_mode`` stays at 0 in the flow, and is
freed only while slew and capacitance are repaired, because the resizer
leaves a net under case analysis alone.

2.6 Scan
--------

Every flop of the top is a scan flop, and the 46 clock gates are
sg13g2_slgcp_1 with SCE on ``scan_en``. The slices' chains run port to
port in the RTL. The top's chains are cut after global placement into
strips of equal count by height, in the order of their ports' heights.
A chain never ends on the first stage of a sync_2ff or reset_sync. The
chains are listed below.

======= ======== ======================== ===========================
Chain   Clock    Flops                    Limit
======= ======== ======================== ===========================
32-36   clk_dsp  468 or 469 (2,344)       512 flops, one clock
37-38   clk_reg  286 and 287 (573)        512 flops, one clock
======= ======== ======================== ===========================

2.7 Clock Tree
--------------

The clock structure and its skew budgets are specified in the block
specification (Section 8.2). ``cts.tcl`` builds it in the steps below.

1. The four slice clock pins are taken off ``clk_dsp`` and given a tree
   of their own, built by the script from ``sg13g2_buf_8``: a root beside
   the port, three repeaters up the column's west edge to the middle of
   the slice stack, and a binary split with one repeater on each arm to a
   buffer between each pair of slices and a leaf buffer beside each slice
   pin. Every pin sees the same wire length (about 1.8 mm) and the same
   eight buffers. The root is left off the port net while the top's tree
   is built.
2. The top's tree is built by the tree builder on the remaining sinks,
   with a fanout of at most 8 at every level (the Liberty limit), sink
   clusters of 8 and 60 um, repeaters every 100 um, ``sg13g2_buf_8`` at
   the root and no non-default rule. The slice root is then joined to the
   port net. A second call of the tree builder in one session stopped
   with CTS-0065, which is why the slice branch is built by script.
3. A buffer of the top's tree that drives more than 8 sinks has its
   loads split by position among new buffers of its own cell. The
   builder leaves one such net, the root of the model table's result
   gate with 16 loads.
4. Delay stages go between the port and the top tree's root, beside the
   root, until the top's latest register lines up with the slices'
   latest register at the slow corner (the slice pin arrival plus the
   view's latest clock tree path). Each stage is tried with
   ``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1``, then
   ``sg13g2_buf_2``, and kept only if it brings the two closer.

The figures of the build, with parasitics estimated from placement, are
listed below for run 28.

================================== ======================= =======================
Figure                             Slow                    Fast
================================== ======================= =======================
Top registers, tree built          2.380 to 2.836 ns       1.026 to 1.233 ns
Top registers, final               3.907 to 4.362 ns       1.665 to 1.871 ns
Top register spread, final         0.456 ns                0.207 ns
Delay stages at the root           3 (sd3, sd3, sd1)
Slice pin arrival                  1.555 ns                0.637 ns
Slice view, latest path            2.722 ns                1.219 ns
Latest slice minus latest top      -0.085 ns               -0.015 ns
================================== ======================= =======================

The spread is left for the ECO. The placement estimate misses the
extracted latency of single branches by 0.01 to 0.36 ns, and the
global-route estimate by 0.18 to 0.37 ns, while the flow's extraction
agrees with the sign-off's within 8 ps (run 28,
``runs/dtu_top_clock.rst``). Runs 23 to 26 gave each early register
group a delay cell at this stage, and on the final layout those groups
came out up to 0.13 ns after every other register.

Once the tree is built, the SDC is read again with the clocks propagated,
so that the port budgets follow the tree, and setup and hold are repaired
at both corners (0.05 ns margins) before detailed placement.

Until run 22 the slice pins were sinks of the top's tree, which the
builder balanced to the slices' insertion delay. The top's own registers
then spread over 0.506 ns at the slow corner on the final layout, and the
slices' means lay 0.30 to 0.73 ns before the top's
(``runs/dtu_top_clock.rst``).

2.8 Routing
-----------

Before global routing, every slice input gets an sg13g2_antennanp beside
its pin and every gate that a slice output drives gets one beside it
(490 diodes, 174 of them at driven gates), because the slice abstract has
no antenna values. Each slice outline is blocked for the top's wires on
Metal1 to TopMetal1, 1.5 um short of its east and west edges, where its
pins reach 0.72 um into the slice.

The global-route settings are listed below.

=============================== ==============================================
Setting                         Value
=============================== ==============================================
Layers                          Metal2 to TopMetal1, clocks too
Capacity derate                 0.3, Metal4 0.15, TopMetal1 0
Channels                        Metal3 closed, so east-west runs take Metal5
Repair                          slew, capacitance, hold, setup without new buffers
Antenna repair                  sg13g2_antennanp, 5 rounds, 10% margin
=============================== ==============================================

The nets between the west strip and the column (``smp_valid``,
``scan_en``, ``scan_mode`` and the top's chain ends) run 3.1 mm through
the channels, where no repeater may stand. The placement estimate puts
them at up to 3.9 ns of slew, against the 2.5 ns limit, so their channel
runs are taken to Metal5, which has less than half the resistance of
Metal3.

Detailed routing runs on 8 threads from Metal2 to TopMetal1. Antennas
left after it are repaired with diodes and routed again, for at most two
rounds, before the filler cells (sg13g2_fill_1 to 8, no decap) go in.

The ECO stage (``eco.tcl``) follows. It extracts the routed database in
a session of its own, and ``flat_clock.tcl`` then measures in sta, on
the top's routed netlist and the slice's final netlist with both levels'
SPEF, the gap between the top's latest ``clk_dsp`` register and the
slices' latest at the slow corner. The repair session reads the SPEF,
balances the top's own ``clk_dsp`` registers, repairs hold with a margin
of 0.08 ns and routes again only the nets that changed, with one more
antenna round. The hold margin is above the slice's, because flat timing with the slice
netlists found the tree branch that feeds the slice clock pins up to
38 ps earlier at the fast corner than the slice abstract shows
(``runs/dtu_top_run17.rst``).

The balance walks the top's tree from the root. Every branch whose
registers start more than 0.30 ns before the latest register gets a
chain of delay cells in front of the input of its clock cell (a buffer
or a clock gate), so that the branch lies in the middle of that window
where its own spread allows, and otherwise just below the latest
register. Its sub-branches are then judged with the new delay. A chain
is grown from ``sg13g2_dlygate4sd3_1`` down to ``sg13g2_buf_1``, each
cell timed on the extracted parasitics and kept only while the chain
stays within 0.02 ns of the wanted delay. It drives one pin and stands
beside it, so that its own wire is short and the delay holds after
routing. In run 28 the stage added 5 cells on four branches (the status
crossing's and the evaluator's gates and two ungated leaves), expected a
spread of 0.283 ns and gave 0.296 ns on the sign-off's extraction, and
then added 59 hold buffers.

From release 1.2 the latest register of that window is the slices'
latest, where it is later than the top's own, so that the top's
registers lie inside the slices' spread (specification, Section 8.2).
The top reads a slice through its Liberty view, which lumps the slice's
clock net on its pin, and the flat measurement is taken because the view
misplaces the slices' latest register by about 0.3 ns at the slow
corner. On run 29's routed top the lifted window delayed the tree's
root by 0.263 ns, and hold repair added 106 buffers, on the paths from
the slices into the top at the fast corner.

The fix stage (``fix.tcl``, ``8_2_fix``) extracts the ECO's layout in a
session of its own and repairs on that extraction. Global placement
keeps the buffers that its timing-driven repair put on nets while the
cells were still spread out. On the evaluator's adders of ``q_value``
and ``rho_value`` they stand on most carry nets, and each costs about
0.2 ns where the gate in front of it can drive its two loads itself.
The stage removes every buffer on a path with less than 0.10 ns of
setup slack, except clock and port buffers, then repairs setup with a
margin of 0.02 ns and hold with 0.08 ns, and routes again only the nets
that changed, with up to two antenna rounds. On run 36's layout it
removed 23 buffers and took the worst setup slack from -0.164 ns to
+0.403 ns on a fresh extraction (``runs/dtu_top_fix_run37.rst``).

Spare-cell clusters (specification, Section 8.3) go in after the first
global placement, 13 in the column and one in the west strip, FIRM, with
the gates and ties dont_touch. The sixteen tie cells of the revision
field are kept by the floorplan's sweep of cells that drive nothing,
made dont_touch with their nets before the port buffering, and set in
abutting high and low pairs beside the register file after global
placement.

A released top can be changed in metal only by ``make metal-trial``
(``flow/dtu_top/metal_eco.tcl``). It copies the release's final
database, removes the fillers, applies a change list of reconnections to
spare cells and revision ties, destroys the wires of the touched nets
only and routes them again, puts the same fillers back, checks that no
cell was added, removed or moved, and streams the GDS as the release
does. ``signoff/dtu_top_metal_trial.toml`` signs such a change off with
the release's database as the frozen start and the resynthesized
changed RTL for equivalence.

2.9 Finishing
-------------

The final stage removes the slice blockages, writes the database, DEF and
netlist, and then extracts parasitics once for each corner, scaled as the
estimates are (slow 1.11, fast 0.89). It times mode func from the SDC as
committed, with both test ports held by case analysis. The GDS is
streamed with KLayout from the DEF, the standard cells, the bank GDS and
the slice GDS (``build/dtu_slice/6_final.gds``). Until the slice GDS
exists the slice cells stay empty and the top GDS is incomplete. In run
18 the final layout met setup by 0.345 ns and hold by 0.106 ns (slow)
and 0.068 ns (fast) on the flow's extraction.

2.10 Flow
---------

The stages run from ``make`` at the project root and are listed below.
Each stage reads the previous database in ``build/dtu_top`` and writes its
own. A stage reruns when the content of its scripts, its settings, the
slice views or an earlier stage changes.

==================== ===================================================
Target               Work
==================== ===================================================
``top-synth``        ORFS synthesis with the slices as black boxes
``top-floorplan``    die, slices, banks, keep-outs, scan flops, ports
``top-pdn``          power grid
``top-place``        port buffers, placement, chains, repair, mirroring (``5_place``)
``top-gates``        flow gates on the placed top
``top-cts``          clock trees, repair at both corners, mirroring (``6_cts``)
``top-grt``          slice-edge diodes, global route, repair (``7_grt``)
``top-route``        detailed route, antennas, fillers (``8_route``)
``top-final``        final database, SPEF per corner, timing (``9_final``)
``top-gds``          GDS with KLayout (``9_final.gds``)
``top-retime``       final timing again with the slice views now present
``top-check``        floorplan check of the placed top
``top-final-check``  floorplan check of the final layout
``top-digest``       placement, nets and route guides as text, to compare builds
``top-antenna``      strict antenna deck on the top GDS
``top-image-final``  routed layout picture
==================== ===================================================

Placement and the clock tree mirror cells (``optimize_mirroring``) in a
second session of their script, on the database as read. Run in the
session that placed and repaired the cells, the step followed the
session's memory layout, and two checkouts with identical inputs built
different trees and global routes from one ``4_pdn.odb`` (run record
Top Global Route Repeatability). Two builds are compared with ``make
top-digest`` and ``scripts/layout_compare.py``.

2.11 Checks
-----------

``scripts/check_top_floorplan.py`` holds a layout to the rules below.
``--self-test`` runs each rule on a small clean layout and on a faulty
copy of it.

=============== ==============================================================
Check           Rule
=============== ==============================================================
spacing         a TopMetal2 line wider than 5 um keeps 5 um over runs over 50 um
channels        neighbouring slices at most 25 um apart, no cell between them
pins            every port on its edge, south ports under the column
slices          no top cell and no top wire or via over a slice
slice_pins      west ports level with their slice pins, other slice pins on the east edge
=============== ==============================================================

2.12 Results
------------

The results of the top in run 19 (``make signoff`` on commit
``27bbdcf``, the same layout as run 18) are listed below. Timing is the
sign-off's, mode func with 5% OCV.

=============================== ==============================
Figure                          Value
=============================== ==============================
Placed cells of the top         22,163
Standard-cell area              374,742 um2
Utilization (with macros)       83.8%
Setup WNS, slow                 +0.371 ns
Hold WNS, fast                  +0.069 ns
Port skew                       0.18 ns
Power, sustained workload       90.2 mW (81.5 mW in the slices and banks)
Static IR drop, worst rail      0.627% (VSS)
Router violations, DRC, LVS     0, 0 markers, pass
=============================== ==============================

Global routing ended with no overflow. The evolution of the top's
floorplan and flow over runs 3 to 18 is recorded in ``runs/``.

2.13 Hand-off Views
-------------------

``make handoff HANDOFF_RUN=N`` collects the views of both levels from
the final databases of run *N* into ``build/handoff``, writes the views
that the flow does not, and then times the folder as an integrator
would. ``HANDOFF_TOP_DIR`` and ``HANDOFF_SLICE_DIR`` can point at a copy
of that run's databases. Every view is listed below.

============================ ============================== ==============================
File                         Source                         Corner
============================ ============================== ==============================
``gds/dtu_top.gds``          top GDS with the slices inside none
``netlist/dtu_top.v``        ``9_final.v``                  none
``netlist/dtu_slice.v``      ``6_final.v``                  none
``spef/dtu_top_slow.spef``   sign-off of the top            slow
``spef/dtu_top_fast.spef``   sign-off of the top            fast
``spef/dtu_slice_slow.spef`` sign-off of the slice          slow
``spef/dtu_slice_typ.spef``  sign-off of the slice          typical
``spef/dtu_slice_fast.spef`` sign-off of the slice          fast
``lef/dtu_top.lef``          ``9_final.odb``, hand-off      none
``lef/dtu_slice.lef``        slice views stage              none
``lib/dtu_top_slow.lib``     ``9_final.odb``, hand-off      slow
``lib/dtu_top_fast.lib``     ``9_final.odb``, hand-off      fast
``lib/dtu_slice_slow.lib``   slice views stage              slow
``lib/dtu_slice_typ.lib``    slice views stage              typical
``lib/dtu_slice_fast.lib``   slice views stage              fast
``sdc/dtu_top_func.sdc``     ``constraints/dtu_top``        slow and fast
``sdc/dtu_top_shift.sdc``    ``constraints/dtu_top``        slow and fast
``sdc/dtu_slice_func.sdc``   ``constraints/dtu_slice``      slow, typical and fast
``sdc/dtu_slice_shift.sdc``  ``constraints/dtu_slice``      slow, typical and fast
``MANIFEST.json``            every view's source and run    none
``SHA256SUMS``               every other file               none
============================ ============================== ==============================

The top is timed at the slow and fast corners only, so it has no typical
SPEF or timing model. The manifest names the commit of the hand-off, the
run that made the databases, the stage stamp behind every source and
any files changed in the checkout at that time.

The top's abstract and models are written by ``flow/dtu_top/views.tcl``
from ``9_final.odb`` in the same way as the slice's, with one session a
corner, that corner's SPEF, mode func and an SDC without
``set_driving_cell``. The abstract has the signal pins on their edges,
obstructions over the whole die on Metal1 to TopMetal2, and VDD and VSS
as the 13 and 14 TopMetal2 straps with their end tabs. The database also
marks the Metal1 rail ends on the west and east edges as supply pins.
They are left out of the abstract, because the block is fed only at the
strap ends. The rails along the south and north edges are centered on the
die edge, so the obstructions reach 0.63 um beyond it. In the models
``scan_en`` and ``scan_mode`` have no arcs, because mode func holds them
by case analysis, and VDD and VSS are inputs without arcs.

The hand-off SDC is written by ``scripts/handoff_sdc.tcl``. It reads the
committed SDC of the mode with the sign-off's port helper, the slow and
fast corners and their SPEF loaded, and propagated clocks, and then
writes it out with ``write_sdc``. Every port budget then counts from the
clock pin of one named register, the one nearest the mean clock arrival
at both corners, and the file needs no helper. The first line names the
source file, the commit and the run. The references in run 29 and their
distance from the mean arrival are listed below.

========= ========= ============================================ ======== ========
Level     Clock     Reference register                           Slow     Fast
========= ========= ============================================ ======== ========
dtu_top   clk_dsp   ``u_output_merge.g_entry[5].word[27]``       -2 ps    -3 ps
dtu_top   clk_reg   ``u_status_crossing.target_data[94]``        0 ps     -1 ps
dtu_slice clk_dsp   ``u_buffer.g_bank[1].captured[41]``          0 ps     -1 ps
========= ========= ============================================ ======== ========

``scripts/handoff_check.py`` times the hand-off folder in plain OpenSTA
(``sta``) without the sign-off's helper, one session a level, mode and
corner (``scripts/handoff_check.tcl``). A session reads only the folder
and the standard-cell and bank Liberty of the run-time platform copy
(``build/platform/ihp-sg13g2/lib``), which are the files that the flow
and the sign-off time against. The kit's own standard-cell Liberty is a
later revision with other delays and pin loads, while the bank Liberty
is the same in both. The top is timed from its netlist and SPEF with the
slice as its Liberty model, and the slice from its own netlist and SPEF.
The check fails, with a FAIL line and a non-zero exit, on any of the
faults below, and prints HANDOFF PASS only when there is none.

=================================== ==================================================
Fault                               Found by
=================================== ==================================================
missing or empty view               fixed list of views and the manifest's
changed file                        SHA256SUMS
SDC without its title line          first line of each SDC
name in an SDC that matches nothing any warning or error while the SDC is read
unannotated net                     ``report_parasitic_annotation``
top model or abstract pin mismatch  pins of ``dtu_top`` against the netlist's ports
negative slack                      setup or hold, in any session
=================================== ==================================================

A driver whose net has no load has no wire and so no SPEF entry. The 27
status outputs of slices 1 to 3 (``frame_valid``, ``sts_*``) drive
nothing at the top, so they are counted and listed in the log but do not
fail. ``make handoff-self-test`` breaks linked copies of the folder, one
fault each (a SPEF removed, a port renamed in an SDC, a loaded net
dropped from a SPEF, the clock period cut to 4 ns, a pin renamed in the
top abstract, a file changed after its checksum), and passes only when
each copy gives its FAIL line and an unbroken copy passes.

The SPEF of the hand-off is the sign-off's own extraction. With the
flow's final extraction the first hand-off of run 25 failed its check,
with the top's hold at -0.007 ns at the fast corner where sign-off reads
+0.019 ns. The hand-off of run 29 (commit ``0446e67``) gave the slacks
below and HANDOFF PASS.

========= ===== ======= ========== =========
Level     Mode  Corner  Setup      Hold
========= ===== ======= ========== =========
dtu_top   func  slow    +0.247 ns  +0.198 ns
dtu_top   func  fast    +3.065 ns  +0.064 ns
dtu_top   shift slow    +2.554 ns  +0.198 ns
dtu_top   shift fast    +6.158 ns  +0.064 ns
dtu_slice func  slow    +0.176 ns  +0.145 ns
dtu_slice func  typical +2.165 ns  +0.087 ns
dtu_slice func  fast    +2.698 ns  +0.023 ns
dtu_slice shift slow    +34.148 ns +0.146 ns
dtu_slice shift typical +35.798 ns +0.087 ns
dtu_slice shift fast    +36.729 ns +0.023 ns
========= ===== ======= ========== =========

In run 25 ``make handoff`` took 3 min 32 s on 4 threads, of which the ten timing
sessions took 30 s, and ``make handoff-self-test`` took 80 s.
