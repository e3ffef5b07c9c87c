.. ----------------------------------------------------------------------
.. dtu_release_run36.rst
.. Runs 33 to 36: release 1.2 build
.. ----------------------------------------------------------------------

=====================================
Runs 33 to 36, Release 1.2
=====================================

1. Runs
=======

Release 1.2 adds spare cells at both levels, the ID register's
revision field, the slice's clock balance with the 0.42 ns budget, the
top's balance window lifted to the slices' latest register, the kit's
extra DRC rules and the metal-only change stage. Four passes of ``make
signoff`` were started, each of them in a fresh clone except the last.
Each stopped on a fault that the earlier trials had not reached, and
each fault was fixed at its cause before the next pass.

===== ========= ================================= ============================================
Run   Commit    Stopped at                        Cause and fix
===== ========= ================================= ============================================
33    1a5211d   slice clock tree                  spare flops, clocked by their tie, gave the
                                                  bank clock target -inf; ``cts.tcl`` and
                                                  ``clock_latency.tcl`` skip ``spare_*`` flops
34    6e25dca   slice final timing                the balance chains had no parasitics in the
                                                  ECO's session (EST-0027), and the routed slice
                                                  read -0.005 ns of hold at the fast corner; a
                                                  second hold pass (``5_5_hold``) runs on the
                                                  extraction of the balanced layout
35    882f8eb   slice sign-off                    ten nets rerouted by the balanced ECO broke
                                                  the antenna rule (ratio up to 237.35), and
                                                  the slice's bench list lacked the tie models;
                                                  the slice ECO repairs antennas as the top's
                                                  does, and the list names the models
36    b575056   see Section 2                     the top's final extraction read -0.164 ns of
                                                  setup and -0.014 ns of hold; a fix stage
                                                  (``8_2_fix``) repairs both on the
                                                  extraction of the balanced layout
===== ========= ================================= ============================================

Run 36 is not a clean build. It continued in run 34's checkout with
``SIGNOFF_KEEP=1``, so every stage whose content key was unchanged
(slice synthesis to routing, the top's synthesis to its ECO) was taken
from the earlier pass of the same checkout, and only the stages whose
scripts changed ran again. Because a stage's key is the hash of its
scripts and of its inputs' keys, the reused databases are those that a
clean build of the same commit makes at the same thread counts, but no
clean build of ``b575056`` was run. The slice's sign-off ran on commit
``638251a`` after the slice's bench list was fixed, and the top's
steps ran on ``b575056`` once its fix stage had written the final
database.

The step ``slice-signoff`` of run 35 failed its bench, coverage,
mutant, gate-level and power checks because the slice's bench list
lacked the tie cells' models (``%Error-MODMISSING: ... 'sg13g2_tiehi'``),
and its antenna check failed on ten nets:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 64 s
         fail nets: 10 nets break an antenna rule: net8306 on Metal3 at place8305/A
         (ratio 201.22, at most 200.00), ... net3406 on Metal3 at
         u_buffer.g_bank[1].captured[28]$_DFF_PN0_/RESET_B (ratio 237.35, at most 200.00)

The ECO's antenna round of run 36 found the same ten and placed 13
diodes:

.. code-block:: text

   [INFO GRT-0012] Found 10 antenna violations.
   [INFO GRT-0015] Inserted 13 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

2. Slice
========

The slice's sign-off of run 36 passed every check, the kit's extra DRC
rules included. Every normal sign-off runs the six extra decks at both
levels, as run 29's did with no marker, and only ``--release`` leaves
them out above 10,000 cells:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2977 s
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The slice's figures are listed below beside run 29's.

================================ ============== ==============
Figure                           Run 29         Run 36
================================ ============== ==============
Setup, slow                      +0.176 ns      +0.219 ns
Hold, fast                       +0.023 ns      +0.062 ns
Clock skew (sign-off)            0.564 ns       0.284 ns
Port skew                        0.321 ns       0.177 ns
Worst clock slew                 71.3 ps        71.5 ps
Placed cells                     33,813         34,220
Spare cells                      0              325
Balance cells                    0              5
Hold buffers of the ECO passes   6              74 and 11
Antenna diodes of the ECO        0              13
Utilization, routed              58.4%          58.8%
Power, workload                  20.0 mW        20.0 mW
Static IR drop                   0.024%         0.024%
DRC with the extra rules         pass           pass, 50 min
================================ ============== ==============

The ECO's balance put delay cells in front of five branches and expected
a spread of 0.321 ns at the slow corner and 0.139 ns at the fast one:

.. code-block:: text

   clock: delaybuf_11_clk_dsp/A   1477 registers 2.500 to 2.754 ns, delayed 0.270 ns (fast 0.116 ns)
   clock: balanced slow, registers 2.770 to 3.091 ns, spread 0.321 ns
   clock: balanced fast, registers 1.157 to 1.296 ns, spread 0.139 ns

3. Top
======

The top's ECO measured a flat gap of 0.107 ns between the top's latest
register and the slices' latest (``slow 4.0014 4.1088``), lifted its
window by that much, and put 13 delay cells in front of branches. Hold
repair then added 171 buffers and the antenna round 8 diodes. On the
extraction of the ECO's layout ``u_model_evaluator.rho_value[31]`` read
-0.164 ns. An earlier reading of this record named a recovery path from
``u_reset_distribution`` there, which the fix stage's log does not show.

.. code-block:: text

   balanced, extracted       setup WNS  setup TNS   hold WNS   hold TNS
   slow                         -0.164     -0.297      0.160      0.000
   fast                          3.110      0.000     -0.014     -0.014

The fix stage resized two cells and added one buffer for setup (+0.030 ns
on its estimate), added 28 hold buffers, and rerouted 93 nets.

The fix stage's repair did not hold once routed. The top's sign-off of
run 36 (on the database of ``b575056``) read:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 182 s
         fail setup/func/slow_1p08V_125C: -0.18154 ns (at least 0),
         u_model_evaluator.u_multiplier.product[33]$_DFF_P_/Q to u_model_evaluator.q_value[31]$_DFFE_PP_/D;
         2 of 6324 endpoints miss, by 0.3139 ns in all

The two endpoints are the evaluator's accumulator registers
``q_value[31]`` and ``rho_value[31]``, which had +0.243 ns in run 29.
This record first put the miss on the lifted window. Run 37 found that
the routed extraction read it before the ECO, and that placement's
repeaters on the adders' carry nets caused it
(``runs/dtu_top_fix_run37.rst``). The fix stage's ``repair_timing`` read +0.030 ns after two resizes and
one buffer, on wires that the session estimated, and the routed layout
read -0.162 ns. Every other check of the top's sign-off passed
(29 checks, the DRC with its six extra decks, LVS and levels among
them). The record check failed as well, because the top was not run
with ``--record`` and its figures moved from run 29's.

The project checks that ran on run 36's databases are listed below.

================ ======== ===========================================================
Step             Verdict  Figures
================ ======== ===========================================================
clock-slow       pass     top 0.293 ns, slices 0.284 ns, block 0.356 ns (0.42, 0.42, 0.63)
clock-fast       pass     top 0.130 ns, slices 0.143 ns, block 0.243 ns
flat-func-slow   FAIL     setup -0.182 ns, hold +0.209 ns
flat-func-fast   pass     setup +3.058 ns, hold +0.062 ns
flat-shift-slow  pass     setup +1.650 ns, hold +0.209 ns
flat-shift-fast  pass     setup +5.940 ns, hold +0.062 ns
scan-shift       pass     47 chains through both final netlists
four-state       pass     no unknown control output after reset
top-floorplan    pass     spacing, channels, pins, slices, slice pins
cell-kinds       pass     34,220 a slice, 21,987 at the top
grid-em, slice   pass     worst 18.2% of the LEF limit (Metal1, VSS)
grid-em, top     pass     worst 14.6% of the LEF limit (Metal1, VDD)
ir-shares        pass     run again once the top's report was written
================ ======== ===========================================================

The clock latency check and flat timing first failed on 1,376 drivers
without parasitics, all of them outputs of spare cells and idle revision
ties, which drive no net. Both scripts now leave those out and still
fail on any other such driver (commit ``df03452``), and they were run
again from that commit on the same databases.

4. Not Run
==========

The run did not include, on its final databases: the strict antenna
deck on the top GDS, the top's release bars, ``make handoff`` and a clean
rebuild of the commit. The slice's rows of ``runs/signoff.csv`` were
renewed by its ``--record`` run; the top's rows are still run 29's. The
first top sign-off of the run, on the database before the fix stage,
was stopped, and so were the project steps started with it. Release 1.1
stays the signed-off release.
