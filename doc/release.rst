.. ----------------------------------------------------------------------
.. release.rst
.. Releases of dtu_top
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Releases
=====================================

1. Release
==========

Release 1.5 of ``dtu_top`` is commit ``b4b1bd3``. Its databases come
from run 44, ``make signoff`` on that commit from a clean checkout with
an empty build folder (1 h 32 min), in which both levels gave SIGNOFF
PASS and every project step passed. ``signoff run --release`` then
passed on both levels, and ``make handoff HANDOFF_RUN=44`` was run in the
same checkout on those databases. The run is recorded in
``runs/dtu_release_run44.rst`` and in the run table. Later commits change
documents and recorded figures only.

Release 1.5 carries all eight control registers to ``clk_dsp`` on one
crossing, so host writes take effect there in the order written. The
slice, the outline, the pins, the grid, the spare cells and the ID
register are those of release 1.4. Releases 1.4 (commit ``978d193``,
Section 9), 1.3 (commit ``ef36218``, Section 10) and 1.2 (commit
``0a68155``, Section 11) stay buildable: a clean checkout of any of them
and ``make signoff`` rebuild it, since every stage's key is the content
of its own inputs.

2. Changes from Release 1.4
===========================

The changes of release 1.5 are listed below. The locked testbench passes
unchanged, and every port latency is that of release 1.4 (bank-mapping
note).

=============================== ==================================================================
Change                          Where
=============================== ==================================================================
One control crossing            MODEL_ENABLE, INTERVAL_FRAMES, ACTIVE_RECORD, THRESHOLD,
                                TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and TABLE_CMD cross
                                together on ``u_control_crossing`` (``rtl/top/dtu_top.sv``), and
                                ``u_command_crossing`` is gone
Held bits                       the row command bits load with the rest, and only the host reset
                                clears them (``HELD_WIDTH``, ``rtl/top/handshake_crossing.sv``)
Crossing's ``clk_dsp`` side     takes ``table_rst_n``, which asserts just after a ``clk_dsp`` edge
Snapshot load                   in every idle cycle, so its gate enable does not follow the
                                running flag
Adders                          the interval counter and the q and rho adders use
                                ``prefix_adder`` (``rtl/top/model_broadcast.sv``,
                                ``rtl/top/model_evaluator.sv``)
Constraints                     the crossing bound names ``target_data``, ``target_copy`` and
                                ``g_held.held_copy``
Checks                          host port bench rule 8 (write order), third level of ``make
                                macro-inputs`` (clock gate enables); both fail on release 1.4's
                                faults
``make signoff``                the top's sign-off waits for the slice's verdict
=============================== ==================================================================

3. Power
========

The block's workload power at the typical corner, on the bench's
``workload`` run, is listed below against release 1.4.

================================== ========= ========= =========
Figure (mW)                        Run 41    Run 44    Target
================================== ========= ========= =========
Block                              64.01     64.10     79.9 at most
Each slice                         14.56     14.56     --
Top's own cells and banks          5.77      5.86      --
================================== ========= ========= =========

The workload run is 167.9 us long in both runs, and the block's energy
over it rises from 10,748 nJ to 10,762 nJ.

The split of run 44 is in ``runs/dtu_power_run44_slice.txt`` and
``runs/dtu_power_run44_top.txt``.

4. What Is Signed Off
=====================

The verdicts of run 44 are listed below. Every step is one of ``make
signoff`` except the release bars and the hand-off, which followed in
the same checkout.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice pass     SIGNOFF PASS, 29 checks; setup +0.317 ns, hold +0.053 ns;
                             DRC with the six extra decks (1,433 s)
Sign-off, dtu_top   pass     SIGNOFF PASS, 30 checks; setup +0.292 ns, hold +0.076 ns;
                             DRC with the six extra decks (1,092 s)
Release bars        pass     ``--release`` on both levels: slice SIGNOFF PASS (30 checks),
                             top SIGNOFF PASS (31 checks, the level check and the record
                             compared), no bar named
Host port bench     pass     64 of 64 runs (rules 1 to 8, seeds 1 to 8)
Table macro inputs  pass     flops at the pins, the registers behind them and the clock
                             gate enables of those that a DSP reset keeps
Long frame count    pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift          pass     47 chains through both final netlists
Four-state reset    pass     no unknown control output after reset
Top floorplan       pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck pass     no marker on the top GDS
Flat timing, func   pass     setup +0.293 ns (slow), hold +0.053 ns (fast)
Flat timing, shift  pass     setup +1.703 ns (slow), hold +0.053 ns (fast)
IR-drop shares      pass     VDD 0.108%, VSS 0.090% of 3% (slice 0.015% and 0.016%, top
                             0.093% and 0.074%)
Clock latency, slow pass     top 0.254 ns, slices 0.289 ns, block 0.372 ns
Clock latency, fast pass     top 0.134 ns, slices 0.154 ns, block 0.247 ns
Cell kinds          pass     33,980 a slice, 21,934 top, 157,854 block
Grid EM             pass     worst 15.0% of the LEF limit (slice), 18.7% (top)
Power target        pass     block 64.10 mW against 79.9 mW
Power split         pass     ``runs/dtu_power_run44_slice.txt``, ``runs/dtu_power_run44_top.txt``
Coupling analysis   done     slice and flat setup -1.647 ns, top -0.957 ns, hold +0.006 ns
                             with coupling doubled (an analysis, not a check)
Hand-off check      pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

5. Hand-off Views
=================

``make handoff HANDOFF_RUN=44`` wrote the views into ``build/handoff``
with ``MANIFEST.json`` (2 min 12 s, and 51 s for the self-test), and its
timing check read them alone in OpenSTA in ten sessions (HANDOFF PASS;
top func setup +0.298 ns slow, hold +0.077 ns fast). ``make
handoff-self-test`` passed (HANDOFF SELF-TEST PASS, 7 of 7). The slice's
LEF, Liberty views and netlist are byte for byte those of release 1.3.
The SHA-256 checksums follow.

.. code-block:: text

   9d372a7aa772e873101b2e5946e99a2b79e4d5411445c3f64ea32439cc3c28c0  ./MANIFEST.json
   e6462e5a1ae7879f27387eb4229dfe6e232f357fadaa9352f26cd5180c3454b7  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   304a7bd346a04510e4c6037399c0115ef087b29c1dafe15fba3d3c38f8919819  ./lib/dtu_slice_fast.lib
   1e5d22c339802c8210786c32a5622c84304f5feb151be9620336c34639f2cec6  ./lib/dtu_slice_slow.lib
   5eba1a1c73ebb9c3cd4ffdc90c6f0b3c34c0d9ea8c7d4f0e5e4404148b65b2f9  ./lib/dtu_slice_typ.lib
   37c8bce79c8ac48dfa8a961803f8eb0a98de4a4842be7b260297f3699d5f0bd2  ./lib/dtu_top_fast.lib
   8cfc6fbe7bdfdbbc70c2204bb9f8b150f0a2caad0f8e1ad5ba8aa2a8cc5b6a92  ./lib/dtu_top_slow.lib
   3240495e7106750bc69693711a9c36564f1af30f86235644d42f7bfc351ba8ea  ./netlist/dtu_slice.v
   770e58c1d4dca27e3f92b791e2d4ee3dd98e8d80ecf74d4bda65e3d5b2116e0d  ./netlist/dtu_top.v
   4a9b6839e7e8846dbdca640571b75b66493b9df4b4445f8bb96dd3ed0c6ba2e1  ./sdc/dtu_slice_func.sdc
   c3c8b966d1eebfe8866495cc87d52b246391526730694ea74d4509c13bd4cea2  ./sdc/dtu_slice_shift.sdc
   d6f145d5d9a9948501822c72e8dcbb0d8194d96185b4d69e34dd770a2d1c2f5b  ./sdc/dtu_top_func.sdc
   b474627b2496d21402966963f9083c1914f8abd1b5fe90ea978b792721baba7b  ./sdc/dtu_top_shift.sdc
   6d3b533f9a894ae12ed16d7e969fdcdd1e54490d5cc6ed62579f44ab5a6e8124  ./spef/dtu_slice_fast.spef
   0d8419ffb62023507133a70a5f2ad1b0d7bceac445bee70d08c6d905bdc494c7  ./spef/dtu_slice_slow.spef
   7425487a194b6b0d59017193ae50aca0d24228889812d46b433c1d583014833a  ./spef/dtu_slice_typ.spef
   8dc50d0ef210b9765cc01ddc0c152e9ccd3d0385abbfffd4e1ca36e287862e8d  ./spef/dtu_top_fast.spef
   175eae03abc9f23bc05d83fe0073627fe21960050013599e0204df04aa281cd6  ./spef/dtu_top_slow.spef

6. Open Items
=============

One item is not closed. It is listed below with its figure.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Cell count         33,980 a slice, 21,934 top, 157,854 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates),   estimate, not traceable to a unit;
                   of which 325 a slice and 182 top are spares      spares added in release 1.2
================== ================================================ =====================================

7. Known Weaknesses
===================

The weaknesses that the checks pass but that an integrator should know
are listed below, beside those of releases 1.4, 1.3 and 1.2 (Sections
9.7, 10.8 and 11.7), which still hold unless a row here replaces them.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Crosstalk                             with every coupling capacitance counted twice to ground, setup at
                                      the slow corner reads -1.647 ns at the slice and flat, -0.957 ns
                                      at the top (run 41: -0.708 ns), and hold +0.006 ns at the fast
                                      corner (run 44, an analysis bound and not a sign-off)
Unjoined VSS rails of the west strip  as in release 1.4 (Section 9.7); top VSS 0.074% in run 44
ID of release 1.2 to 1.5 parts        all read 0x44540001; the revision field counts metal-only
                                      changes of one base-layer set (specification Section 8.3)
Clock offsets                         the slices' mean latency lies 0.034 to 0.105 ns after the top's
                                      at the slow corner (run 41: 0.166 to 0.187 ns), and the block's
                                      spread is 0.372 ns against its budget of 0.63 ns (run 44)
Top layout not repeatable             two clean runs of the same flow inputs (runs 43 and 44) gave
                                      top layouts of 21,909 and 21,934 cells, at +0.266 and +0.292
                                      ns; the cause was not traced
Ripple subtractor                     ``u_value = frame_value - table_word`` in the evaluator is a
                                      ripple carry and was the worst path at global routing in run 42
                                      (-0.122 ns); the flow closed it
Third level of the macro input check  judges the clock gate enables only of registers that a DSP
                                      reset keeps (the held row command copy); the evaluator's and
                                      the table command gate's enables are listed, not judged
                                      (design review, row V7)
Snapshot load at a DSP reset          the control crossing's snapshot no longer follows the running
                                      flag (design review, row W3), which no check or RTL simulation
                                      shows
===================================== ===================================================================

8. Metal-Only Change Stage
==========================

The metal-only change stage (``flow/dtu_top/metal_eco.mk``,
``flow/dtu_top/metal_eco.tcl``, ``eco/metal_trial`` and
``signoff/dtu_top_metal_trial.toml``) was built for release 1.3's layout
and tried on run 40 (Section 10.7). Releases 1.4 and 1.5 do not need it,
so the files stay in the tree outside the build and CI, and ``make
metal-trial`` runs at commit ``7df7237`` on that commit's build.

9. Release 1.4
==============

9.1 Release
-----------

Release 1.4 of ``dtu_top`` is commit ``978d193``. Its databases come
from run 41, ``make signoff`` on that commit from a clean checkout with
an empty build folder (1 h 30 min), in which both levels gave SIGNOFF
PASS and every project step passed. ``signoff run --release`` then
passed on both levels, and ``make handoff HANDOFF_RUN=41`` was run in the
same checkout on those databases. The run is recorded in
``runs/dtu_release_run41.rst`` and in the run table. Later commits add
checks to the host port bench and the table macro input check, and
change documents and recorded figures, none of them an input of a flow
stage. Both checks pass on the latest commit.

Release 1.4 repairs the top's register port and delay-model table. The
slice, the outline, the pins, the grid, the spare cells and the ID
register are those of release 1.3. Releases 1.3 (commit ``ef36218``,
Section 10) and 1.2 (commit ``0a68155``, Section 11) stay buildable: a
clean checkout of either commit and ``make signoff`` rebuild it, since
every stage's key is the content of its own inputs.

9.2 Changes from Release 1.3
----------------------------

The changes of release 1.4 are listed below. The locked testbench
passes with its held read acknowledged again in cycle 6, and every other
port latency is unchanged (bank-mapping note).

=============================== ==================================================================
Change                          Where
=============================== ==================================================================
Port blocked at a DSP reset     ``u_running_sync``, a reset synchronizer that the DSP reset clears
                                at once (``rtl/top/dtu_top.sv``)
End of an access                a request is seen only in the idle stage, so a request held at
                                edge 3 ends the access (``rtl/top/register_file.sv``)
Row command crossing            TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and TABLE_CMD cross on
                                ``u_command_crossing``, whose ``clk_dsp`` side only the host reset
                                clears
TAG handshake                   a command is posted while TAG differs from TABLE_DONE_TAG, which
                                with the read result only the host reset clears
                                (``rtl/top/model_table.sv``)
Table and evaluator resets      ``table_rst_n`` and ``host_rst_n`` assert and release at
                                ``clk_dsp`` edges (``rtl/top/reset_distribution.sv``), and the
                                flops at the table macro inputs have no asynchronous reset
Crossings                       the far side resets busy and the source reset holds the snapshot
                                load off (``rtl/top/handshake_crossing.sv``)
Constraints                     the clears of ``u_running_sync`` take the crossings' bound
Checks                          ``make host-port`` and ``make macro-inputs``, steps of ``make
                                signoff`` and CI; the four-state run's epoch waits until
                                MODEL_ENABLE is in force
Metal-only change stage         no longer included by the Makefile (Section 9.8)
=============================== ==================================================================

9.3 Power
---------

The block's workload power at the typical corner, on the bench's
``workload`` run, is listed below against release 1.3. The run is 167.9
us long in run 41 and about 156 us in run 40, because its register
accesses take four ``clk_reg`` cycles and its table commands wait on the
crossings' phases, with the same sample traffic. The averages therefore
fall while the energy of the run rises about 2.4%, and the fall is not a
gain of the repair.

================================== ========= ========= =========
Figure (mW)                        Run 40    Run 41    Target
================================== ========= ========= =========
Block                              67.29     64.01     79.9 at most
Each slice                         15.36     14.56     --
Top's own cells and banks          5.84      5.77      --
================================== ========= ========= =========

The split of run 41 is in ``runs/dtu_power_run41_slice.txt`` and
``runs/dtu_power_run41_top.txt``.

9.4 What Is Signed Off
----------------------

The verdicts of run 41 are listed below. Every step is one of ``make
signoff`` except the release bars and the hand-off, which followed in
the same checkout.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice pass     SIGNOFF PASS, 29 checks; setup +0.317 ns, hold +0.053 ns;
                             DRC with the six extra decks (1,365 s)
Sign-off, dtu_top   pass     SIGNOFF PASS, 30 checks; setup +0.227 ns, hold +0.083 ns;
                             DRC with the six extra decks (1,223 s)
Release bars        pass     ``--release`` on both levels: slice SIGNOFF PASS (30 checks),
                             top SIGNOFF PASS (31 checks, the level check and the record
                             compared), no bar named
Host port bench     pass     24 of 24 runs in the run; 56 of 56 with rules 4 to 7 on the
                             latest commit
Table macro inputs  pass     flops at the pins without asynchronous reset; the registers
                             behind them on the latest commit
Long frame count    pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift          pass     47 chains through both final netlists
Four-state reset    pass     no unknown control output after reset
Top floorplan       pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck pass     no marker on the top GDS
Flat timing, func   pass     setup +0.227 ns (slow), hold +0.053 ns (fast)
Flat timing, shift  pass     setup +1.729 ns (slow), hold +0.053 ns (fast)
IR-drop shares      pass     VDD 0.108%, VSS 0.099% of 3% (slice 0.015% and 0.016%, top
                             0.093% and 0.084%)
Clock latency, slow pass     top 0.206 ns, slices 0.289 ns, block 0.437 ns
Clock latency, fast pass     top 0.098 ns, slices 0.154 ns, block 0.241 ns
Cell kinds          pass     33,980 a slice, 21,850 top, 157,770 block
Grid EM             pass     worst 15.0% of the LEF limit (slice), 13.5% (top)
Power target        pass     block 64.01 mW against 79.9 mW
Power split         pass     ``runs/dtu_power_run41_slice.txt``, ``runs/dtu_power_run41_top.txt``
Coupling analysis   done     slice and flat setup -1.647 ns, top -0.708 ns, hold -0.035 ns
                             with coupling doubled (an analysis, not a check)
Hand-off check      pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

9.5 Hand-off Views
------------------

``make handoff HANDOFF_RUN=41`` wrote the views into ``build/handoff``
with ``MANIFEST.json`` (2 min 12 s, and 52 s for the self-test), and its
timing check read them alone in OpenSTA in ten sessions (HANDOFF PASS;
top func setup +0.227 ns slow, hold +0.083 ns fast). ``make
handoff-self-test`` passed (HANDOFF SELF-TEST PASS, 7 of 7). The slice's
LEF, Liberty views and netlist are byte for byte those of release 1.3.
The SHA-256 checksums follow.

.. code-block:: text

   35e92e101300f0c30f7b612b955150ec7408b166d8e915073e1ac215bdb6db00  ./MANIFEST.json
   6e033a74a5bd11880057a8d7246aac2a9fd0b1438da0a114a5d7fea44498f888  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   304a7bd346a04510e4c6037399c0115ef087b29c1dafe15fba3d3c38f8919819  ./lib/dtu_slice_fast.lib
   1e5d22c339802c8210786c32a5622c84304f5feb151be9620336c34639f2cec6  ./lib/dtu_slice_slow.lib
   5eba1a1c73ebb9c3cd4ffdc90c6f0b3c34c0d9ea8c7d4f0e5e4404148b65b2f9  ./lib/dtu_slice_typ.lib
   e14db76690c1d8a6490068fb765595d0d95b834f7c1eb102efc5faa42aa89586  ./lib/dtu_top_fast.lib
   4310878d63828935774dbd8352a6b867e27551c4aa7e6cd8205e02e972264009  ./lib/dtu_top_slow.lib
   3240495e7106750bc69693711a9c36564f1af30f86235644d42f7bfc351ba8ea  ./netlist/dtu_slice.v
   d8bcebeff9c49ba0ec86eec3c7a908c718912c7f0fa628f5f300919663a3b86f  ./netlist/dtu_top.v
   efc4ad16155ccdd618fce521c39f90cadd2eb0359a35235c9b56e9c9b1eacbb3  ./sdc/dtu_slice_func.sdc
   e88da4df26cd722b24ac7ad227f7ce88f9943a9199bb57f9a1c7e3fa1b26c38c  ./sdc/dtu_slice_shift.sdc
   0b07b03b5712a575f7c728b4fb6db0554af01320a8845b652e0f513e675a8473  ./sdc/dtu_top_func.sdc
   b22430230ffdcd3a11e3a5febc0fe1a32df37546adcfec780497094b92bc20df  ./sdc/dtu_top_shift.sdc
   81eb1c30124243ade2da4e1b3efa6f8e1f0efc47715ed845fac4c9a919f800d4  ./spef/dtu_slice_fast.spef
   975417476d4dd015d3c90f46ca6f8b9f7e69f08d7f140898b28d63f71d62e2c4  ./spef/dtu_slice_slow.spef
   3477b0f8a947908f5c7ee94af03d19b1c75d6fd72c6a87cf3c0778650221e340  ./spef/dtu_slice_typ.spef
   c50df22f9660974b8f0f5d6715a7bcae6b99067b97455b0d6b9c973f927350bb  ./spef/dtu_top_fast.spef
   4db8f01a9775ca7f835be74cd37f4aecce61d2f2158389564a543992afde57d9  ./spef/dtu_top_slow.spef

9.6 Open Items
--------------

One item is not closed. It is listed below with its figure.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Cell count         33,980 a slice, 21,850 top, 157,770 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates),   estimate, not traceable to a unit;
                   of which 325 a slice and 182 top are spares      spares added in release 1.2
================== ================================================ =====================================

9.7 Known Weaknesses
--------------------

The weaknesses that the checks pass but that an integrator should know
are listed below, beside those of releases 1.3 and 1.2 (Sections 10.8 and
11.7), which still hold unless a row here replaces them.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Crosstalk                             with every coupling capacitance counted twice to ground, setup at
                                      the slow corner reads -1.647 ns at the slice and flat, -0.708 ns
                                      at the top, and hold -0.035 ns at the fast corner (run 41, an
                                      analysis bound and not a sign-off)
Unjoined VSS rails of the west strip  four Metal1 rails join the grid only in the east column; run 41
                                      placed no port buffer of the workload on one (top VSS 0.084%),
                                      but the ``scan_en`` input buffer and four scan repeaters sit on
                                      their west ends and switch in shift, which no IR analysis covers
ID of release 1.2, 1.3 and 1.4 parts  all read 0x44540001; the revision field counts metal-only
                                      changes of one base-layer set (specification Section 8.3)
Clock offsets                         the slices' mean latency lies 0.166 to 0.187 ns after the top's
                                      at the slow corner (run 40: 0.074 to 0.104 ns), and the block's
                                      spread is 0.437 ns against its budget of 0.63 ns
Reset hazards below the first level   ``make macro-inputs`` checks the flops at the table macro inputs
                                      and the registers behind them; registers further back are
                                      covered by the structure of Section 2.2 of the specification and
                                      not by a check
Crossing snapshot hold-off            the source reset holds the snapshot load off by logic ahead of
                                      the flop's own clear, which no timing check bounds and no RTL
                                      simulation shows
===================================== ===================================================================

9.8 Metal-Only Change Stage
---------------------------

The metal-only change stage (``flow/dtu_top/metal_eco.mk``,
``flow/dtu_top/metal_eco.tcl``, ``eco/metal_trial`` and
``signoff/dtu_top_metal_trial.toml``) was built for release 1.3's layout
and tried on run 40 (Section 10.7). Release 1.4's layout does not need it,
so the files stay in the tree outside the build and CI, and ``make
metal-trial`` runs at commit ``7df7237`` on that commit's build.

10. Release 1.3
===============

10.1 Release
------------

Release 1.3 of ``dtu_top`` is commit ``ef36218``. Its databases come
from run 40, ``make signoff`` on commit ``e19fb7f`` from a clean checkout
with an empty build folder (2 h 36 min), and ``make handoff
HANDOFF_RUN=40`` was run in the same checkout on those databases. The
run's slice sign-off failed one check, an unread input (``scan_mode``),
which commit ``ef36218`` allows with its reason. That commit changes the
slice's sign-off configuration only, so the checkout was brought to it,
the slice's sign-off was run again on the same databases and passed, and
``signoff run --release`` then passed on both levels. Every project check
of the run passed except the coupling analysis step, which is not a check
and was run again (Section 10.4). The run is
recorded in ``runs/dtu_release_run40.rst`` and in the run table. Later
commits change documents, recorded figures and the coupling analysis
script, none of them an input of a flow stage.

Release 1.3 lowers the block's workload power at the same function,
timing, outline, pins, grid, spare cells and revision field. Release 1.2
(commit ``0a68155``, Section 11) stays buildable: a clean checkout of that
commit and ``make signoff`` rebuild it, since every stage's key is the
content of its own inputs.

10.2 Changes from Release 1.2
-----------------------------

The changes of release 1.3 are listed below. The function, every port
latency and every register of the interface document are unchanged, and
the locked testbench passes with release 1.2's cases.

=============================== ==================================================================
Change                          Where
=============================== ==================================================================
Clock gates that follow the     slice RTL (55 gates against 12), top RTL (46 against 35),
data                            specification Section 8.4, ``runs/dtu_power_fixes.rst``
Phases advanced in place        ``rtl/slice/slice_control.sv``: one phase a cycle through the
                                shared adder, rates clocked only at a commit
Slice gates on ``scan_en``      capture in test mode runs every gate on its enable, as at the top
Slice tree                      no insertion delay from the tree builder, balance below the gates
                                at the tree stage, root buffer ``sg13g2_buf_8``
                                (``flow/dtu_slice/cts.tcl``, ``flow/common/clock_balance.tcl``)
Mirroring in its own session    placement and tree stages at both levels, so a rebuild repeats
                                (``runs/dtu_top_grt_repeat.rst``)
Case ``boundaries_rates``       ``boundaries`` followed by a segment that catches single rate bits,
                                in the place of ``boundaries`` in the bench list
Power estimate at the tree      ``make power-estimate`` (``runs/dtu_power_estimate.rst``)
stage
Power target, power split,      steps of ``make signoff`` (``scripts/power_target.py``,
coupling-derated timing         ``scripts/power_split.py``, ``make coupling-timing``)
=============================== ==================================================================

10.3 Power
----------

The block's workload power at the typical corner, on the bench's
``workload`` run with the SDC's loads and drivers, is listed below by
level against release 1.2. The split by unit and the measures behind it
are in ``runs/dtu_power_fixes.rst``, and the split of run 40 is written
by ``make power-split`` (``build/power_split``).

================================== ========= ========= =========
Figure (mW)                        Run 38    Run 40    Target
================================== ========= ========= =========
Block                              88.76     67.29     79.9 at most
Each slice                         19.98     15.36     --
Top's own cells and banks          8.83      5.84      --
Slice clock tree and gates         5.87      4.28      --
Slice flops                        7.83      4.97      --
Slice logic and buffers            5.05      4.88      --
Slice banks                        1.23      1.23      --
================================== ========= ========= =========

``make signoff`` checks the block's figure against its target
(``scripts/power_target.py``, step ``power-target``).

10.4 What Is Signed Off
-----------------------

The verdicts of run 40 are listed below. Every step is one of ``make
signoff`` except the slice's second sign-off, the release bars, the
coupling analysis run again and the hand-off, which followed in the same
checkout.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice fail,    first run: 28 checks pass, structure fails on the unread
                    then     ``scan_mode``; second run with ``ef36218``: SIGNOFF PASS,
                    pass     29 checks; setup +0.317 ns, hold +0.053 ns; DRC with the
                             six extra decks (2,095 s)
Sign-off, dtu_top   fail     29 checks pass, the level check fails on the slice's first
                             verdict; setup +0.458 ns, hold +0.079 ns; DRC with the six
                             extra decks (2,385 s)
Release bars        pass     ``--release`` on both levels: slice SIGNOFF PASS (30 checks),
                             top SIGNOFF PASS (31 checks, the level check and the record
                             compared), no bar named
Long frame count    pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift          pass     47 chains through both final netlists
Four-state reset    pass     no unknown control output after reset
Top floorplan       pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck pass     no marker on the top GDS
Flat timing, func   pass     setup +0.317 ns (slow), hold +0.053 ns (fast)
Flat timing, shift  pass     setup +1.436 ns (slow), hold +0.053 ns (fast)
IR-drop shares      pass     VDD 0.109%, VSS 0.623% of 3% (slice 0.016%, top 0.094% and
                             0.608%)
Clock latency, slow pass     top 0.229 ns, slices 0.289 ns, block 0.350 ns
Clock latency, fast pass     top 0.123 ns, slices 0.154 ns, block 0.248 ns
Cell kinds          pass     33,980 a slice, 21,788 top, 157,708 block
Grid EM             pass     worst 15.0% of the LEF limit (slice), 18.8% (top)
Power target        pass     block 67.29 mW against 79.9 mW
Power split         pass     ``runs/dtu_power_run40_slice.txt``, ``runs/dtu_power_run40_top.txt``
Coupling analysis   fail,    the first run lost the slice's cases when the slice's sign-off
                    then     folder was replaced under it; run again: every case, slice setup -1.647 ns
                             with coupling doubled (``runs/dtu_coupling_run40.rst``)
                    done
Hand-off check      pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

10.5 Hand-off Views
-------------------

``make handoff HANDOFF_RUN=40`` wrote the views into ``build/handoff``
with ``MANIFEST.json`` (5 min with the self-test), and its timing check
read them alone in OpenSTA in ten sessions (HANDOFF PASS; top func setup
+0.458 ns slow, hold +0.079 ns fast). ``make handoff-self-test`` passed
(HANDOFF SELF-TEST PASS). The SPEF of the slice is that of its second
sign-off run. The SHA-256 checksums follow.

.. code-block:: text

   1483e56de7c786f917cc67dda5ad65d6d25869bcd19a5cc806f2613a60f85f04  ./MANIFEST.json
   24174cc02e93847bd08d818d7a08979767939ab73801fd135f4946a273127ec6  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   304a7bd346a04510e4c6037399c0115ef087b29c1dafe15fba3d3c38f8919819  ./lib/dtu_slice_fast.lib
   1e5d22c339802c8210786c32a5622c84304f5feb151be9620336c34639f2cec6  ./lib/dtu_slice_slow.lib
   5eba1a1c73ebb9c3cd4ffdc90c6f0b3c34c0d9ea8c7d4f0e5e4404148b65b2f9  ./lib/dtu_slice_typ.lib
   43ba5a7abd1af8fb6e6b4ef7d7cf36a30da2eeaaea78387ecfabca83abaa55c8  ./lib/dtu_top_fast.lib
   36a87a114321ffef6f0a8d48e43994de191585e17712fc62148541419484a701  ./lib/dtu_top_slow.lib
   3240495e7106750bc69693711a9c36564f1af30f86235644d42f7bfc351ba8ea  ./netlist/dtu_slice.v
   d63633e605cb1d701c5d96898605c5579fc03c45dfdbebfe94687c10d00a14b8  ./netlist/dtu_top.v
   37b8b92c08e09bad89a5c0f6913c9bb477e2ac5ddb9c953f583b7d0abdac83bb  ./sdc/dtu_slice_func.sdc
   8c9cf677ea08666dd7ec64d446d8484393f080be8be6378eb75c879d6cbd3041  ./sdc/dtu_slice_shift.sdc
   6d6711fbb03dda181ac62384933f1514882c613d291549f884724559a59f7be9  ./sdc/dtu_top_func.sdc
   ce015a0ff034bd26afb2e295b42a6f69d27a5774d58ee8e72b70014a972af536  ./sdc/dtu_top_shift.sdc
   f90113c86a8c5e48d8cd52f01b24ce3e22f7c2e19857c81ee73174e5a2f90154  ./spef/dtu_slice_fast.spef
   2461eb6723157e1afe1210a8106f901f5039ae02d7507fd07f53f65e251ade53  ./spef/dtu_slice_slow.spef
   b58802a8353f9677cf4c43dc690d666c0c7c4b978be9e10a2e1d40a97329676b  ./spef/dtu_slice_typ.spef
   8efbc25e3cca074538afd1ca8ee607b18d1264178920a97e1d9f4c8841140754  ./spef/dtu_top_fast.spef
   4d8f6e3c8cb96d414ad6ea0edfecac371aec415938b274611c17b50165d7f510  ./spef/dtu_top_slow.spef

10.6 Open Items
---------------

One item is not closed. It is listed below with its figure.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Cell count         33,980 a slice, 21,788 top, 157,708 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates),   estimate, not traceable to a unit;
                   of which 325 a slice and 182 top are spares      spares added in release 1.2
================== ================================================ =====================================

10.7 Metal-Only Change Trial
----------------------------

The metal-only change stage was tried on run 40's top, in the trial
variant that is never released (``runs/dtu_top_metal_trial.rst``), with
release 1.2's change: the revision to 0x02, and STATUS bit 1 reading
``model_running & model_enable`` through a spare NAND and inverter. The
stage took 433 s, added, removed and moved no base-layer cell, left the
fill identical and rerouted 7 nets. Its sign-off, run once with
``--record``, gave SIGNOFF PASS (31 checks in 51 min at four jobs):
frozen, equivalence against the changed RTL, the bench with the trial's
cases, LVS, DRC with the six extra decks, and timing at both corners
(func setup +0.457 ns slow), and it wrote its rows to
``runs/signoff.csv``.

10.8 Known Weaknesses
---------------------

The weaknesses that the checks pass but that an integrator should know
are listed below, beside those of release 1.2 (Section 11.7), which
still hold.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Crosstalk                             with every coupling capacitance counted twice to ground, setup at
                                      the slow corner reads -1.647 ns at the slice and flat, -0.748 ns at the top, and hold
                                      -0.060 ns at the fast corner (``make
                                      coupling-timing``, an analysis bound and not a sign-off)
Unjoined VSS rails of the west strip  four Metal1 rails join the grid only in the east column; a load
                                      of about 12 uA on one reaches the top's 1.0% share
                                      (``runs/dtu_top_ir_change.rst``); run 40's top reads 0.608% on VSS with ``input148`` on such a rail, within the 1.0% share
Tree stage balance on estimates       the slice's chains are sized on placement parasitics and the ECO
                                      only adds delay, so a branch that routes slow stays late; run 40's
                                      slice spread 0.289 ns at the slow corner
ID of release 1.2 and 1.3 parts       both read 0x44540001; the revision field counts metal-only
                                      changes of one base-layer set (specification Section 8.3)
Top's rate mutant survives            the top's draw inverted bit 11 of ``u_slice2``'s subchannel 3 phase
                                      rate, which ``boundaries_rates`` does not reach (it sets up the
                                      carry for bit 10); the top's bar still passes at 90%
Repeatability rests on one tool step  ``optimize_mirroring`` repeats on a freshly read database, which
                                      24 sessions showed and OpenROAD does not promise
                                      (``runs/dtu_top_grt_repeat.rst``)
===================================== ===================================================================

11. Release 1.2
===============

11.1 Release
------------

Release 1.2 of ``dtu_top`` is commit ``0a68155``. Its databases come
from run 38, ``make signoff`` on that commit from a clean checkout with
an empty build folder (2 h 17 min), and ``make handoff HANDOFF_RUN=38``
was run in the same checkout on those databases. Both levels give
SIGNOFF PASS, also under ``--release``, and every project check passes,
so the release is signed off. The run is recorded in
``runs/dtu_release_run38.rst`` and in the run table. Later commits
change documents and recorded figures only.

11.2 Changes from Release 1.1
-----------------------------

The changes of release 1.2 are listed below. The RTL is that of release
1.1 except for the revision field, whose reason is the review of run 29.

=============================== ==================================================================
Change                          Where
=============================== ==================================================================
Revision field of ID (0x01)     ``rtl/top/revision_ties.sv``, ``register_file.sv``, interface
                                document Section 3, specification Section 8.3
Spare cells, both levels        ``flow/common/spares.tcl``, specification Section 8.3
Slice clock balance, 0.42 ns    slice ECO (``eco.tcl``, ``flow/common/clock_balance.tcl``),
                                specification Section 8.2, ``runs/dtu_slice_clock.rst``
Second slice hold pass          ``5_5_hold``, the slice ECO run again without the balance
Slice ECO antenna round         ``flow/dtu_slice/eco.tcl``
Top window lifted to the slices ``flow/dtu_top/flat_clock.tcl`` and ``eco.tcl``, block budget 0.63 ns
Top setup and hold fix stage    ``flow/dtu_top/fix.tcl`` (``8_2_fix``), which removes placement's
                                repeaters from setup paths short of 0.10 ns before its repair
                                (``runs/dtu_top_fix_run37.rst``)
Extra DRC rules                 run by every normal sign-off at both levels (six decks), and left
                                out by ``--release`` above 10,000 cells, as its note says
Metal-only change stage         ``make metal-trial``, ``signoff/dtu_top_metal_trial.toml``
Grid electromigration           ``make grid-em``, a step of ``make signoff``
Stage keys                      built files named while missing, no ``cat`` errors
=============================== ==================================================================

11.3 What Is Signed Off
-----------------------

The verdicts of run 38 are listed below. Every step is one of ``make
signoff`` except the release bars and the hand-off, which followed in
the same checkout.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice pass     SIGNOFF PASS, 29 checks; setup +0.219 ns, hold +0.062 ns;
                             DRC with the six extra decks (43 min)
Sign-off, dtu_top   pass     SIGNOFF PASS, 30 checks; setup +0.348 ns, hold +0.073 ns;
                             DRC with the six extra decks (30 min)
Release bars        pass     both levels with ``--release``, no bar named
Long frame count    pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift          pass     47 chains through both final netlists
Four-state reset    pass     no unknown control output after reset
Top floorplan       pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck pass     no marker on the top GDS (21 min)
Flat timing, func   pass     setup +0.220 ns (slow), hold +0.062 ns (fast)
Flat timing, shift  pass     setup +1.650 ns (slow), hold +0.062 ns (fast)
IR-drop shares      pass     VDD 0.138%, VSS 0.121% of 3% (slice 0.024%, top 0.114%)
Clock latency, slow pass     top 0.294 ns, slices 0.284 ns, block 0.356 ns
Clock latency, fast pass     top 0.130 ns, slices 0.143 ns, block 0.243 ns
Cell kinds          pass     34,220 a slice, 21,963 top, 158,843 block
Grid EM             pass     worst 18.2% of the LEF limit (slice), 14.6% (top)
Hand-off check      pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

``signoff run signoff/NAME.toml --release`` was run on both levels in
the same checkout, each into an output folder of its own. The slice's
ran beside the top's flow and gave SIGNOFF PASS (30 checks, 25 min). The
top's first release run started before the top's ``--record`` run had
written its figures, and its record check failed on the figures of run
29 (cell area 372,611 against 360,761 um2, wire 1,710,190 against
1,534,420 um). Every other check passed. It was run again once the
record was written (21 min), and passed with the record compared:

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

Each noted that the kit's extra DRC rules were not run under
``--release``, because the level holds over 10,000 cells. The normal
sign-off of both levels ran them. The project's own pending items are
not read by the command, and they stand in Section 11.5.

11.4 Hand-off Views
-------------------

``make handoff HANDOFF_RUN=38`` wrote the views below into
``build/handoff`` with ``MANIFEST.json`` in 205 s, and its timing check
read them alone in OpenSTA in ten sessions (HANDOFF PASS; top func
setup +0.345 ns slow, hold +0.073 ns fast). ``make handoff-self-test``
passed (HANDOFF SELF-TEST PASS). The manifest names one file changed
since the commit, ``runs/signoff.csv``, which the ``--record`` runs
renewed. The SHA-256 checksums follow.

.. code-block:: text

   f853aa8ab220c7403f430d72311150a9f5385fbf0d4b65e0d0461e65a6a93e45  ./MANIFEST.json
   c0a943dc4b689b654f0da252f3a90a8b18c0b960579fef052dcb493e16c6c213  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   2f2760ab98a1ddba4c42d6636d1725d72a16345a215a369c1760a2af318bc4fb  ./lib/dtu_slice_fast.lib
   18276c5e620c6385c44aa27d12025439c57fdf848d5540c6b26d7d4e0af594c6  ./lib/dtu_slice_slow.lib
   44a5fc3c471b0b33738fc862a8c7e01fbff2ce974d6e859eebdc538e20a4430a  ./lib/dtu_slice_typ.lib
   1846f4ab9f483b56748d278505199fcb837f3137fa657b4af99ac81f4258b9cd  ./lib/dtu_top_fast.lib
   73109115a194764f945d79dbde729e9ca95837103667c3e6918a0aa71a725c5a  ./lib/dtu_top_slow.lib
   4723c1ef672d0f885b25b3e2689f2783d7574ec9c512d944a314de934653569e  ./netlist/dtu_slice.v
   15a378bba3e4e62e30ff1e6ea3c1fee432585340056bb3dfcea24e9f90ad38dc  ./netlist/dtu_top.v
   9ead5c83d2e42db4ad0ae386635ca7d7c12805a31c5c439858f75963c81ff660  ./sdc/dtu_slice_func.sdc
   60e591864fe6cce2398e499d9cede3a536c5eef53eb4cbeda791800ac84c18d7  ./sdc/dtu_slice_shift.sdc
   a36a2e652572ef92b0990bd13fa183feb83837dde16b12a52ee2eb9393621617  ./sdc/dtu_top_func.sdc
   d2da25b925d07e4613a4f4fd30fd0ee706456f269a661fa29b5f5b69c7310415  ./sdc/dtu_top_shift.sdc
   2c74bf241be0a37ec46413e18c489729490642aa868ce369da07be5d0ffa4801  ./spef/dtu_slice_fast.spef
   dda0eb5b8c10834ae13e9b1381517f6890c0a13e19c4c727658be3044bc5c4fb  ./spef/dtu_slice_slow.spef
   7004a0918563fd6ee2a7d572cd20c7ffbcb592282ff36704037dc0a57685fd87  ./spef/dtu_slice_typ.spef
   3e11ee8dc629defec37f99530b7656bf69611fd8690c00430cde186d8463e04f  ./spef/dtu_top_fast.spef
   4ae682529c8a17b71a83e650780aa8b761beac60fe217c32d7a5371a41b61465  ./spef/dtu_top_slow.spef

11.5 Open Items
---------------

One item is not closed. It is listed below with its figure.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Cell count         34,220 a slice, 21,963 top, 158,843 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates),   estimate, not traceable to a unit;
                   of which 325 a slice and 182 top are spares      spares added in release 1.2
================== ================================================ =====================================

11.6 Metal-Only Change Trial
----------------------------

The metal-only change stage was tried on run 38's top, in a trial
variant that is never released (``runs/dtu_top_metal_trial.rst``). It
moved the revision to 0x02 and made STATUS bit 1 read ``model_running &
model_enable`` with a spare NAND and inverter. The stage took 349 s,
added, removed and moved no base-layer cell, and rerouted 7 nets. Its
sign-off, with the release's database as the frozen start, passed 31
checks in 40 min: frozen, equivalence against the changed RTL, the bench
with the trial's cases, LVS, DRC with the six extra decks, and timing at
both corners (func setup +0.348 ns slow, hold +0.073 ns fast). Its
record check failed, because the trial had never been run with
``--record``. Run again with ``--record`` in the same checkout (29 min at eight jobs), it gave SIGNOFF PASS (31 checks) and wrote its rows to ``runs/signoff.csv``.

11.7 Known Weaknesses
---------------------

The weaknesses that the checks pass but that an integrator should know
are listed below.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Spare flops need a frozen exception   a fix that uses one connects its clock, which the metal-only
                                      stage's frozen clock tree names, and the bit is on no scan chain
Top balance lifted on a flat gap      the gap is measured on the flow's extraction before the ECO
                                      (0.107 ns in run 38)
Fix stage judged on an extraction     buffers are removed where the flow's extraction reads less than
                                      0.10 ns of setup, and only sign-off reads the routed result; a
                                      second build of run 38's top from the same placement differed at
                                      global route (-0.283 against -0.158 ns routed) and still met
                                      setup after the stage (+0.287 ns, timing groups only)
Lumped slice clock pin at the top     the top reads the slices through Liberty views, which place the
                                      slices' latest register about 0.3 ns off the netlists (run 29)
Slice ECO runs twice                  the balance chains are repaired on estimated wires, and the second
                                      pass repairs hold on their extraction
Mutant survivors                      each answered in the verification notes (Section 5); every
                                      survivor of run 38 is one answered there
Unreached logic                       the interpolator's saturation branches, which no 8-bit input
                                      reaches (specification, Section 3.7)
===================================== ===================================================================

12. Release 1.1
===============

12.1 Release
------------

Release 1.1 of ``dtu_top`` is commit ``0446e67``. Its databases come
from run 29, ``make signoff`` on that commit from a clean checkout with
an empty build folder, and ``make handoff HANDOFF_RUN=29`` was run in the
same checkout on those databases. Both levels give SIGNOFF PASS, also
under ``--release``, and every project check passes, so the release is
signed off. The run is recorded in ``runs/dtu_release_run29.rst`` and in
the run table. Later commits change documents and recorded figures only.

Release 1.0 (commit ``2fde3ef``, run 25) missed the spread budget of the
top's own register clock latency at the slow corner. Release 1.1
changes only the top's clock tree stage and ECO, which now balance the
top's tree on the extracted layout (``runs/dtu_top_clock.rst``), and the
name pattern of those cells in the cell count. The RTL, the constraints,
the slice and every view of the slice are those of release 1.0.

12.2 What Is Signed Off
-----------------------

The verdicts of run 29 are listed below.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice  pass     SIGNOFF PASS, 29 checks; setup +0.176 ns, hold +0.023 ns
Sign-off, dtu_top    pass     SIGNOFF PASS, 30 checks; setup +0.243 ns, hold +0.064 ns
Release bars         pass     both levels with ``--release``, no bar named
Long frame count     pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift           pass     47 chains through both final netlists
Four-state reset     pass     no unknown control output after reset
Top floorplan        pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck  pass     no marker on the top GDS
Flat timing          pass     setup +0.177 ns (slow), hold +0.023 ns (fast), both modes
IR-drop shares       pass     VDD 0.132%, VSS 0.637% of 3%
Clock latency, slow  pass     top 0.296 ns, slice 0.564 ns, block 0.650 ns
Clock latency, fast  pass     top 0.129 ns, slice 0.257 ns, block 0.299 ns
Cell kinds           pass     33,813 a slice, 21,313 top, 156,565 block
Hand-off check       pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

``signoff run signoff/NAME.toml --release`` was run on both levels after
run 29 in the same checkout, each into an output folder of its own. Both
gave SIGNOFF PASS (30 checks at the slice, 31 at the top, the record
compared) and named no bar. Each noted that the kit's extra DRC rules
were not run, because the level holds over 10,000 cells. The project's
own pending items are not read by the command, and they stand in
Section 12.4.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

12.3 Hand-off Views
-------------------

``make handoff HANDOFF_RUN=29`` wrote the views below into
``build/handoff`` with ``MANIFEST.json``, and its timing check read them
alone in OpenSTA (HANDOFF PASS). Their SHA-256 checksums follow.

.. code-block:: text

   7d2dc957a86aacba698a82dc6b7048adc3c3ac59f62002650edfefe92ae88823  ./MANIFEST.json
   ed648c7bdd4cc4594ec7bb91c2fbc34ea373abcb172fde2cb59891ee2951660c  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   a84451acf9ba769734210f5a8c2e61ec4f3ff9b6f88b7f88d77886fc9783fe74  ./lib/dtu_slice_fast.lib
   5b9141c4f7438a9c578372a93844003a19cd036f7ac86b5326785780bcb79c26  ./lib/dtu_slice_slow.lib
   55ef9e2f748cd2e2df08fc79498e9c8da8eec4d9e7bbf970731132b387f690d5  ./lib/dtu_slice_typ.lib
   d51d852c5402a8d74266cb07d47f740c5aca6db4c8f23d5bff06ca0e91092c23  ./lib/dtu_top_fast.lib
   937e445e6635984f866355ad90d2682fb581c9cec05cd2eeece6998934e7aac3  ./lib/dtu_top_slow.lib
   c6b91774991cabe0f2cc58f79867b862b974d14e67f978af70ec7d39a445f7fd  ./netlist/dtu_slice.v
   6e741bb2d4b15eade938d91dc7e08f62abd54cb4278e8951cf86283dfd733104  ./netlist/dtu_top.v
   bc8c46c64390dc476d96dc5f0d16bb44de039050e5ed3b2ef8c4986466042fe6  ./sdc/dtu_slice_func.sdc
   f5b694e0d04aa8063bcf94123314e36bd413e64cbe01577ac8d4726ee2757f23  ./sdc/dtu_slice_shift.sdc
   d470d6851023d4493d845811db6dbf0ab91be4ceec9810bee8e4d5285e1461f3  ./sdc/dtu_top_func.sdc
   3d0db9b90c798d62bd09f7b0c8e932f8468378e13f7e54538ea783471e694927  ./sdc/dtu_top_shift.sdc
   b02810c4665bd14a699e379ed471ce37811b572f0c8524c105fe1ef14e03d57b  ./spef/dtu_slice_fast.spef
   13132c19acde5965a534654d89bf4a7c21ece846ff7dc6cd18bf58f907a1685c  ./spef/dtu_slice_slow.spef
   bbf44451460882a3f4dd05465a2c82f2854444db45e77b4a76d8e40e7dd38c2d  ./spef/dtu_slice_typ.spef
   60e0d90a405becf3851ac840449648de3caa2aa1ea09ce23e3f06b3e07066346  ./spef/dtu_top_fast.spef
   264c5237a96d65a5ea966c41bfd229aa1da40a3989e517530764ec6e2c4de35e  ./spef/dtu_top_slow.spef

12.4 Open Items
---------------

One item is not closed. It is listed below with its figure.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Cell count         33,813 a slice, 21,313 top, 156,565 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates)    estimate, 41,185 cells for the block,
                                                                    not traceable to a unit
================== ================================================ =====================================

12.5 Known Weaknesses
---------------------

The weaknesses that the checks pass but that an integrator should know
are listed below.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Slice clock spread above 5%           0.564 ns at the slow corner against 0.42 ns for the top (run 29);
                                      its own budget is 0.60 ns, the slice's tree as signed off
Lumped slice clock pin at the top     the top's sign-off reads the slice as a Liberty model; the ECO
                                      keeps a 0.08 ns hold margin, and flat hold is +0.023 ns at the
                                      fast corner (run 29)
Top balance sized in the ECO          the balance cells are sized on the flow's extraction, which
                                      agreed with the sign-off's within 13 ps of spread (run 29); a
                                      change of the top's placement or tree changes them
FFT butterfly margin                  the slice's path with the least setup margin at global route,
                                      +0.051 ns after repair (run 19)
Mutant survivors                      slice 27 of 30 and 19 of 20, top 27 of 30 and 18 of 20 (run 29), each
                                      answered in the verification notes (Section 5)
Unreached logic                       the interpolator's saturation branches, which no 8-bit input
                                      reaches (specification, Section 3.7)
===================================== ===================================================================
