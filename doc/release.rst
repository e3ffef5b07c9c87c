.. ----------------------------------------------------------------------
.. release.rst
.. Release 1.0 of dtu_top
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Release 1.0
=====================================

1. Release
==========

Release 1.0 of ``dtu_top`` is commit ``2fde3ef``. Its databases come
from run 25, ``make signoff`` on commit ``29245c6`` from a clean checkout
with an empty build folder. Between the two commits only the hand-off
section of the Makefile, the hand-off manifest script, the pending list,
the figures that run 25 recorded and documents changed, and no stage
key. ``make handoff HANDOFF_RUN=25`` was run at
``2fde3ef`` on run 25's databases. Both levels give SIGNOFF PASS, also
under ``--release``, and every project check passes except the spread of
the top's own register clock latency at the slow corner. The release is
therefore not signed off on that item. The run is recorded in
``runs/dtu_release_run25.rst`` and in the run table. Later commits change
documents only.

2. What Is Signed Off
=====================

The verdicts of run 25 are listed below.

=================== ======== ==========================================================
Step                Verdict  Figures
=================== ======== ==========================================================
Sign-off, dtu_slice  pass     SIGNOFF PASS, 29 checks; setup +0.176 ns, hold +0.023 ns
Sign-off, dtu_top    pass     SIGNOFF PASS, 30 checks; setup +0.294 ns, hold +0.019 ns
Release bars         pass     both levels with ``--release``, no bar named
Long frame count     pass     FRAME_COUNT after 2^19 frames equals the model
Scan shift           pass     47 chains through both final netlists
Four-state reset     pass     no unknown control output after reset
Top floorplan        pass     TopMetal2 spacing, channels, pins, slices
Strict antenna deck  pass     no marker on the top GDS
Flat timing          pass     setup +0.177 ns (slow), hold +0.019 ns (fast), both modes
IR-drop shares       pass     VDD 0.134%, VSS 0.637% of 3%
Clock latency, fast  pass     top 0.228 ns, slice 0.257 ns, block 0.340 ns
Clock latency, slow  FAIL     top 0.566 ns against 0.42 ns; slice 0.564 ns, block 0.758 ns
Cell kinds           pass     33,813 a slice, 21,538 top, 156,790 block
Hand-off check       pass     HANDOFF PASS, ten sessions; self-test 7 of 7
=================== ======== ==========================================================

``signoff run signoff/NAME.toml --release`` was run on both levels after
run 25 in the same checkout. Both gave SIGNOFF PASS (30 checks at the
slice, 31 at the top, the record compared) and named no bar. Each noted
that the kit's extra DRC rules were not run, because the level holds over
10,000 cells. The project's own pending items are not read by the
command, and they stand in Section 4.

.. code-block:: text

   SIGNOFF PASS dtu_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 31 passed; not applicable: frozen, rebuilt, faults

3. Hand-off Views
=================

``make handoff HANDOFF_RUN=25`` wrote the views below into
``build/handoff`` with ``MANIFEST.json``, and its timing check read them
alone in OpenSTA (HANDOFF PASS, made at ``2fde3ef``). Their SHA-256 checksums follow.

.. code-block:: text

   948c5c6fce31864f56dc520f3f9f541065e94218cef0815488c1bb1761f02c60  ./MANIFEST.json
   bcd1346956668a6c71d7a74922115864daee4dd6bf184a9ac3abfcb619c602dc  ./gds/dtu_top.gds
   997005bc50df7312c8f2a97524807b62c856017dd88a75e948c50bd59d28b87c  ./lef/dtu_slice.lef
   f2616285814f66e80b535e8b141b5100a39fdf27d3e9129f09009d88b333bcea  ./lef/dtu_top.lef
   a84451acf9ba769734210f5a8c2e61ec4f3ff9b6f88b7f88d77886fc9783fe74  ./lib/dtu_slice_fast.lib
   5b9141c4f7438a9c578372a93844003a19cd036f7ac86b5326785780bcb79c26  ./lib/dtu_slice_slow.lib
   55ef9e2f748cd2e2df08fc79498e9c8da8eec4d9e7bbf970731132b387f690d5  ./lib/dtu_slice_typ.lib
   7da644e7b81e2553a565cd327c88e032f991a427e39fe2bfaa2a42358c331ddb  ./lib/dtu_top_fast.lib
   c42454db59928370ba390845d21ac62bc4c3babf662e8a3558c64c9066b9618b  ./lib/dtu_top_slow.lib
   c6b91774991cabe0f2cc58f79867b862b974d14e67f978af70ec7d39a445f7fd  ./netlist/dtu_slice.v
   bb425228d83356ed2771b761004de12df255b3483db891fbd110f7896218ba73  ./netlist/dtu_top.v
   ace85695960edc6d17b7f2aeac0776b384894423cf8f7698e7a40f758a0dffdd  ./sdc/dtu_slice_func.sdc
   339aa993b19f7edc75f83b5a77cf2d20f0ea28fdf5cc54e58f0a14d6fc2eca43  ./sdc/dtu_slice_shift.sdc
   01a2ddc62b00985862c40f0b477248e0f99de92a4f162247ba6eeffa45c45f9e  ./sdc/dtu_top_func.sdc
   d24eecb85cc96d1b514ad8c5d46981ed6ac85846d4762dee596cfb8265075bc5  ./sdc/dtu_top_shift.sdc
   06b665a67b3d98fb836f233c4eb6bc35205a1d1fd5669319d9bfd93e61c27850  ./spef/dtu_slice_fast.spef
   0c943981d376b4e0d64752108f164d3fd57186122c2ae2f12256b10632400c60  ./spef/dtu_slice_slow.spef
   8f29d7858d4ffa1a2aa5a0cf863a8d1408b8f3cd368c5d7bd035fdd0c24eac97  ./spef/dtu_slice_typ.spef
   64aebefd0373843c56229d6538453a8363bebdc0eb4f7f24c268a4420a396e9e  ./spef/dtu_top_fast.spef
   52b3aa7eb64696c5945b8428cdb9360b6cf6cd4f1156f975b98cbc0a908aa0ce  ./spef/dtu_top_slow.spef

4. Open Items
=============

The items that are not closed are listed below with their figures.

================== ================================================ =====================================
Item               Figure                                           Reason
================== ================================================ =====================================
Top clock spread   0.566 ns at the slow corner, budget 0.42 ns      the evaluator's routed branch comes out
                   (run 25)                                         about 0.25 ns earlier than estimated,
                                                                    and an ECO trim on the extracted
                                                                    layout broke hold and clock slew
                                                                    (run 26); three structures tried
Cell count         33,813 a slice, 21,538 top, 156,790 block        logic of synthesis above the original
                   against 18,000, 13,000 and 85,000 (estimates)    estimate, 41,185 cells for the block,
                                                                    not traceable to a unit
================== ================================================ =====================================

5. Known Weaknesses
===================

The weaknesses that the checks pass but that an integrator should know
are listed below.

===================================== ===================================================================
Weakness                              Figure and run
===================================== ===================================================================
Slice clock spread above 5%           0.564 ns at the slow corner against 0.42 ns for the top (run 25);
                                      its own budget is 0.60 ns, the slice's tree as signed off
Lumped slice clock pin at the top     the top's sign-off reads the slice as a Liberty model; the ECO
                                      keeps a 0.08 ns hold margin, and flat hold is +0.019 ns at the
                                      fast corner (run 25)
FFT butterfly margin                  the slice's path with the least setup margin at global route,
                                      +0.051 ns after repair (run 19)
Mutant survivors                      slice 27 of 30 and 19 of 20, top 27 of 30 and 18 of 20 (run 25), each
                                      answered in the verification notes (Section 5)
Unreached logic                       the interpolator's saturation branches, which no 8-bit input
                                      reaches (specification, Section 3.7)
===================================== ===================================================================
