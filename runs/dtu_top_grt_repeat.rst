.. ----------------------------------------------------------------------
.. dtu_top_grt_repeat.rst
.. Repeat builds of the top's placement, tree and global route
.. ----------------------------------------------------------------------

=====================================
Top Global Route Repeatability
=====================================

1. Cause
========

The first pass of run 38, on commit ``f6eac47``, ran the top's flow
again on commit ``0a68155`` from the stages that it had already built.
Its routed extraction read -0.283 ns of setup at the slow corner, where
run 38 read -0.158 ns:

.. code-block:: text

   first pass  routed, extracted   setup WNS  setup TNS   hold WNS   hold TNS
               slow                   -0.283     -0.403     -0.141     -0.141
   run 38      routed, extracted   setup WNS  setup TNS   hold WNS   hold TNS
               slow                   -0.158     -0.291     -0.288     -0.333

The two placements were not the same. Every input of the placement
stage was identical in the two checkouts: ``4_pdn.odb`` byte for byte,
the slice views, the platform copy and the stage scripts. Every stage
ran at the same thread count (four, which ``level.tcl`` sets whatever
the command line asks, and eight for the router, the ECO and the fix
stage). The databases were compared object by object with
``scripts/layout_digest.tcl`` and ``scripts/layout_compare.py``, which
take the master, location, orientation and status of every instance,
the pins of every net and every route guide. The two ``5_place.odb``
differ in exactly one cell, at the same location but in another
orientation:

.. code-block:: text

   inst u_control_crossing.target_data\[78\]$_DFF_PN0_
     A: ('sg13g2_sdfrbpq_2', '3179040', '502740', 'MX', 'PLACED')     first pass
     B: ('sg13g2_sdfrbpq_2', '3179040', '502740', 'R180', 'PLACED')   run 38

The placement logs differ only in the lines of ``optimize_mirroring``,
the last step of the stage:

.. code-block:: text

   first pass  [INFO DPL-0020] Mirrored 9177 instances
               [INFO DPL-0022] HPWL after           1464498.9 u
   run 38      [INFO DPL-0020] Mirrored 9178 instances
               [INFO DPL-0022] HPWL after           1464500.2 u

The flop is a sink of ``u_control_crossing.target_gated_clk``, and the
clock tree logs first differ at that tree (average sink wire 472.53 um
against 472.60 um). The difference then grows from stage to stage, as
listed below.

============ ================ ============== ============= ================================
Database     Instances differ Nets differ    Guides differ Log, first pass against run 38
============ ================ ============== ============= ================================
4_pdn.odb    0                0              --            byte-identical
5_place.odb  1 (orientation)  0              --            DPL-0020 9,177 against 9,178
6_cts.odb    40               68             --            DPL-0020 9,918 against 9,917
7_grt.odb    98               127            831 nets      2,143,972 um against 2,143,425 um
============ ================ ============== ============= ================================

The same step made runs 36 and 38 differ at the clock tree. Both built
their trees from one ``5_place.odb`` (byte-identical) and mirrored 9,916
and 9,917 cells, and their ``6_cts.odb`` differ in the orientation of
``u_model_evaluator.mdl_wdata[24]$_DFF_PN0_`` alone.

``optimize_mirroring`` keeps its net boxes in a hash map keyed by the
net's address in memory and sorts them by length alone. Nets of equal
length are then taken in an order that follows their addresses, and a
cell whose mirroring leaves its nets' length unchanged is mirrored or
not depending on which neighbour was taken first. The OpenROAD change
"dpl: make optimize_mirroring deterministic" adds the net's id as a
tie-break. The installed OpenROAD (26Q2) behaves as before that change.
The addresses depend on everything that the session allocated before,
the process environment among it, and 100 more bytes of environment
gave the first pass's placement again (build D in Section 2).

The stage keys played no part. They differ between checkouts, because
the synthesis key holds the absolute paths of the RTL, but each checkout
built every stage from its own synthesis.

2. Repeat Builds
================

Every build ran on copies of run 38's databases and slice views, in the
environment that ``flow.mk`` gives the stage, at four threads pinned to
four cores (builds C, D, E and K to two). The scripts were those of
``0a68155`` (release) or of this record's commit (fixed, which differs
from the scripts that ran in comments only). The extra environment was
one variable of 100 or 1,000 bytes. The placement builds from run 38's
``4_pdn.odb`` are listed below.

===== ======== ===================================== ========== =============== ===========================
Build Scripts  Setup                                 DPL-0020   HPWL after (um) 5_place.odb against run 38
===== ======== ===================================== ========== =============== ===========================
A     release  work tree                             9,179      1,464,499.4     1 orientation
B     release  copied scripts, other folder          9,179      1,464,499.4     as A
C     release  as A, database written before mirror  9,179      1,464,499.4     as A
D     release  as B, 100 bytes more environment      9,177      1,464,498.9     as the first pass
E     release  as B, 1,000 bytes more environment    9,179      1,464,499.4     as A
F     fixed    copied scripts                        9,179      1,464,509.2     3 orientations
G     fixed    work tree, 100 bytes more environment 9,179      1,464,509.2     as F, byte-identical
===== ======== ===================================== ========== =============== ===========================

Build C also wrote its database just before ``optimize_mirroring``.
Twenty sessions then read that database and ran the step alone, with up
to 4,096 bytes more environment or up to 100,000 Tcl allocations made
and freed before the read. Every one mirrored the same 9,179 cells to
1,464,509.2 um, which is not build C's own result but is build F's.

The clock tree builds from run 38's ``5_place.odb`` are listed below.

===== ======== ===================================== ========== =============== ===========================
Build Scripts  Setup                                 DPL-0020   HPWL after (um) 6_cts.odb against run 38
===== ======== ===================================== ========== =============== ===========================
H     release  copied scripts                        9,917      1,578,152.0     byte-identical
K     release  as H, 100 bytes more environment      9,919      1,578,150.5     2 orientations
I     fixed    copied scripts                        9,918      1,578,151.3     1 orientation
J     fixed    work tree, 100 bytes more environment 9,918      1,578,151.3     as I, byte-identical
===== ======== ===================================== ========== =============== ===========================

Global route itself repeats. Its builds are listed below, each with the
release's ``grt.tcl``, which the fix leaves unchanged. Repeats 1 and 2
started from run 38's ``6_cts.odb`` in two folders, the next two from
the trees of builds I and J, and the last from the first pass's
``6_cts.odb``.

===================== ============== ============== ============== ============== ============== ==============
Figure                Run 38         Repeat 1       Repeat 2       From I         From J         From first
===================== ============== ============== ============== ============== ============== ==============
Wire length           2,143,425 um   2,143,425 um   2,143,425 um   2,143,425 um   2,143,425 um   2,143,972 um
Vias                  165,675        165,675        165,675        165,675        165,675        165,731
Overflow              0              0              0              0              0              0
Setup WNS, routed     -0.793 ns      -0.793 ns      -0.793 ns      -0.793 ns      -0.793 ns      -0.800 ns
Setup WNS, repaired   -0.717 ns      -0.717 ns      -0.717 ns      -0.717 ns      -0.717 ns      -0.724 ns
7_grt.odb             --             run 38's       run 38's       run 38's       run 38's       first pass's
===================== ============== ============== ============== ============== ============== ==============

Every ``7_grt.odb`` in the table is byte-identical to the one named. The
first pass's global route is therefore fully explained by its tree.

The global route stage legalizes the placement again, and build I's one
differing flop came out of it in run 38's orientation.

3. Fix
======

The placement and clock tree stages stop after their last legalization
and write ``5_place_legal.odb`` or ``6_cts_legal.odb``. A second session
of the same script (``PLACE_STEP=mirror``, ``CTS_STEP=mirror``) reads
that database, runs ``optimize_mirroring`` and ``check_placement``,
prints the stage's reports and writes its database. The sessions are
run by ``flow.mk``, and the stage keys already hold both scripts.
``make top-digest`` writes the digests of ``5_place.odb``,
``6_cts.odb`` and ``7_grt.odb``, and ``layout_compare.py --self-test``
joins the flow lane of ``make ci``.

The fix is shown below on the two setups that split the release
scripts' results. Setup 2 adds 100 bytes of environment to setup 1, and
for the fixed scripts it also runs them from another folder (builds B
and D, F and G, H and K, I and J).

==================== ============================ ============================
Result               Release scripts              Fixed scripts
==================== ============================ ============================
Placement, setup 1   9,179 cells, 1,464,499.4 um  9,179 cells, 1,464,509.2 um
Placement, setup 2   9,177 cells, 1,464,498.9 um  9,179 cells, 1,464,509.2 um
5_place.odb          2 orientations apart         byte-identical
Clock tree, setup 1  9,917 cells, 1,578,152.0 um  9,918 cells, 1,578,151.3 um
Clock tree, setup 2  9,919 cells, 1,578,150.5 um  9,918 cells, 1,578,151.3 um
6_cts.odb            2 orientations apart         byte-identical
==================== ============================ ============================

The placement reports of the second session match run 38's (setup
+0.064 ns and hold -0.260 ns on the estimate). The clock tree's reports
read the SDC on the finished tree, as global route does, and so read
-0.064 ns of slow setup on run 38's own tree, where run 38's single
session printed +0.017 ns. The figure follows the session, not the
layout.

The fixed flow was then run on from builds F and G through the clock
tree and global route, each in its own setup. The results are listed
below beside run 38's.

===================== ============== ============== ==============
Figure                Run 38         Fixed, F       Fixed, G
===================== ============== ============== ==============
Placement, DPL-0020   9,178          9,179          9,179
Clock tree, DPL-0020  9,917          9,919          9,919
Clock tree, HPWL      1,578,152.0 um 1,578,154.0 um 1,578,154.0 um
Wire length           2,143,425 um   2,143,540 um   2,143,540 um
Vias                  165,675        165,684        165,684
Overflow              0              0              0
Setup WNS, routed     -0.793 ns      -0.793 ns      -0.793 ns
Setup WNS, repaired   -0.717 ns      -0.717 ns      -0.717 ns
Guides unlike run 38  --             541 nets       541 nets
===================== ============== ============== ==============

Both fixed builds gave byte-identical ``6_cts.odb`` and ``7_grt.odb``.
Their tree differs from run 38's in 9 instances and 8 nets. Two tree
buffers stand elsewhere, one of them in the tree of
``u_control_crossing.target_gated_clk``, whose sink ``target_data[78]``
build F holds in the first pass's orientation, and two pairs of hold
buffers exchange their names.

4. Not Checked
==============

The route, ECO and fix stages were not run with the fix, because the
router is pinned at eight threads. The fixed top has no routed or
sign-off figures, and the next release build must give them. A rebuild
of release 1.2 with the fixed flow will not give run 38's layout, and
with the release flow it gave run 38's only by chance. The slice's
placement and clock tree also end with ``optimize_mirroring``. Runs 36
and 38 and the first pass gave the same slice (13,208 and 13,709 cells
mirrored, ``6_final.odb`` byte-identical), but the slice's stages were
neither changed nor tested here. The OpenROAD change cited above also
names a step of the resizer whose buffer choice can follow addresses.
In builds A to K, runs from one database differed in orientations
alone, so it did not show in them, and it was not looked for elsewhere.

The fix rests on ``optimize_mirroring`` repeating on a database as read.
That held in all 24 sessions that tried it (the twenty above and builds
F, G, I and J), but the tool does not promise it. An OpenROAD with the
tie-break cited in Section 1 would make the second session unnecessary.
