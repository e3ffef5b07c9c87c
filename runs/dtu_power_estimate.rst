.. ----------------------------------------------------------------------
.. dtu_power_estimate.rst
.. Workload power estimate of stage databases
.. ----------------------------------------------------------------------

=====================================
Workload Power Estimate, Run 38
=====================================

1. Method
=========

``make power-estimate`` gives the workload power of one stage database
at the typical corner (1.20 V, 25 C), so that a change to the RTL or the
flow can be judged at placement or after the clock tree, long before a
sign-off run. It has three steps.

* ``scripts/power_sim.py`` builds the locked bench with Verilator, with
  the four slices (or the top) replaced by the stage's netlist and cell
  models written from the Liberty functions as in the scan shift
  simulation. It runs ``+test=workload`` and must end with ``BENCH
  PASS``. Verilator writes the SAIF activity of the recorded level's nets
  (u_slice0 at the slice level, the top's own nets at the top level) from
  the first release of rst_dsp_n to the end of the run. The script then
  gives every connected leaf pin of the netlist the entry of its net,
  because OpenROAD's ``read_saif`` looks activity up by instance pin.
  The top-level build turns off Verilator's gate optimization
  (``-fno-gate``), as described in section 2.2.
* ``scripts/power_estimate.tcl`` reads the database, the level's
  functional SDC and the typical Liberty of the cells, banks and (at the
  top) slices. Parasitics come from the stage's typical SPEF when there
  is one (``6_final``), and otherwise from ``estimate_parasitics
  -placement`` with the flow's layer values. Clocks are propagated from
  the clock tree stage on. It writes ``power.rpt``, ``power.json``,
  ``instances.csv`` (instance, cell, internal, switching, leakage and
  total power in watts) and the pins without activity.
* ``scripts/power_summary.py`` checks the reports and prints the summary
  line. The target fails when the bench fails, when fewer than 95% of the
  leaf pins carry activity from the run or their clock, or when a report
  is missing, incomplete or cannot be read.

The command and its variables are listed below.

.. code-block:: text

   make power-estimate LEVEL=dtu_slice STAGE=5_1_cts
   make power-estimate LEVEL=dtu_top STAGE=6_cts

=================== ==================== ==============================================================
Variable            Default              Meaning
=================== ==================== ==============================================================
LEVEL               dtu_slice            dtu_slice or dtu_top
STAGE               5_1_cts              Stage whose ``build/LEVEL/STAGE.odb`` and ``.v`` are read
POWER_THREADS       4                    Threads of Verilator and OpenROAD
POWER_CPUS          0 to threads - 1     CPUs that both tools are pinned to (taskset)
POWER_SUMMARY_FLAGS (none)               ``--self-test`` also checks that damaged reports fail
=================== ==================== ==============================================================

The results are written to ``build/power_estimate/LEVEL_STAGE/``, and the
last line of the target is, for example::

   POWER ESTIMATE dtu_slice 6_final total_mw=19.681 clock_mw=5.733 sequential_mw=7.802 combinational_mw=4.917 macro_mw=1.229 internal_mw=13.563 switching_mw=6.110 leakage_mw=0.008 annotated=99.5% instances=91441

At the top level the summary adds ``slices_mw`` and ``own_mw``. The
slices' typical abstract view holds timing but no power tables, so
``slices_mw`` is 0 and ``own_mw`` is the top's own power, that is its
cells, its clock tree and its two banks. The power of the slices is
given by the slice level.

2. Calibration
==============

2.1 Slice
---------

The estimate was run on run 38's slice databases (release 1.2) and
compared with run 38's sign-off, which computes the final database's
power from its own extraction and its own count of the same workload
run. The figures are listed below in mW.

================== ================= ================= =================
Figure (mW)        Sign-off, final   Estimate, final   Estimate, CTS
================== ================= ================= =================
Total              19.98             19.68             20.09
Clock              5.87              5.73              5.90
Sequential         7.83              7.80              7.88
Combinational      5.05              4.92              5.08
Macro              1.23              1.23              1.23
Internal           13.55             13.56             13.52
Switching          6.43              6.11              6.56
Leakage            0.008             0.008             0.008
Pins with activity 100% of 115,071   99.5% of 115,371  99.5% of 114,767
Parasitics         own typical       flow's typical    placement
                   extraction        SPEF              estimate
================== ================= ================= =================

The final database comes out 1.5% below the sign-off, almost all of it in
switching power of data nets (0.32 mW). The estimate reads the flow's
typical SPEF rather than the sign-off's extraction, and its window
starts at the first reset release (408 ns) rather than at time 0. The
clock tree stage comes out 0.11 mW (0.5%) above the sign-off, so
``5_1_cts`` of run 38 is the baseline for changes judged at placement. A change that moves the
clock tree stage's figure by less than about 0.3 mW is within the spread
between the two databases and cannot be told from noise.

2.2 Top
-------

At the top level Verilator 5.046 could not build the bench with the
top's netlist. It stopped with ``Internal Error: tb/dtu_tb.sv:663:7:
../V3Localize.cpp:210: AstVarRef not under function``, at a branch of
the fork in the bench's ``reset_read`` task. The builds below were tried
on run 38's ``6_cts`` netlist.

=================================== ==========================================
Verilator option                    Result
=================================== ==========================================
(none)                              V3Localize internal error
``-fno-localize``                   ``Verilator internal fault`` (crash)
``-fno-localize``, no cfunc split   ``Verilator internal fault`` (crash)
``no_inline -module "dtu_top"``     V3Localize internal error
``-fno-inline``                     V3Localize internal error
``-fno-dfg``                        V3Localize internal error
``--output-split-cfuncs 0``         V3Localize internal error
``-fno-inline-funcs``               ``IMPURE`` errors on the bench's tasks
``-O0``                             builds in 721 s on one CPU, ``BENCH PASS``
``-fno-gate``                       builds in 168 s on one CPU, ``BENCH PASS``
=================================== ==========================================

Gate optimization is turned off at the top level, so the rest of
Verilator's optimization is kept. The slice level is built as before.

The estimate was run on run 38's top databases and compared with the
sign-off's figures for the top's own logic and its two banks (8.11 mW
and 0.72 mW). The slices are macros at the top and are left out of both
sides. The top has no typical corner and no typical SPEF, so both
databases were estimated from placement (``estimate_parasitics
-placement``). The figures are listed below in mW.

================== ================= ================= =================
Figure (mW)        Sign-off, final   Estimate, final   Estimate, CTS
================== ================= ================= =================
Own power          8.83              8.83              8.78
Clock              3.83              3.84              3.80
Sequential         3.51              3.49              3.48
Combinational      0.77              0.78              0.77
Banks (macro)      0.72              0.72              0.72
Internal           6.50              6.47              6.45
Switching          2.33              2.36              2.33
Leakage            0.006             0.006             0.006
Pins with activity not listed        98.5% of 69,014   98.7% of 68,026
Parasitics         own extraction    placement         placement
                                     estimate          estimate
================== ================= ================= =================

The sign-off's clock figure holds the clock tree (3.78 mW) and the clock
gates (0.05 mW), and its combinational figure holds the logic, repair
and hold buffers. The clock tree stage comes out 0.05 mW (0.6%) below the
sign-off and the final database within 0.01 mW of it. The summary lines
of the two runs were::

   POWER ESTIMATE dtu_top 6_cts total_mw=8.781 clock_mw=3.804 sequential_mw=3.485 combinational_mw=0.770 macro_mw=0.722 internal_mw=6.450 switching_mw=2.325 leakage_mw=0.006 slices_mw=0.000 own_mw=8.781 annotated=98.7% instances=21194
   POWER ESTIMATE dtu_top 9_final total_mw=8.832 clock_mw=3.841 sequential_mw=3.487 combinational_mw=0.782 macro_mw=0.722 internal_mw=6.472 switching_mw=2.355 leakage_mw=0.006 slices_mw=0.000 own_mw=8.832 annotated=98.5% instances=94352

3. Runtime
==========

The slice runs took the times below on four threads pinned to CPUs 0
to 3, and the top runs on three threads pinned to CPUs 12 to 14. The
Verilator build dominates. Its C++ is compiled without
optimization. An earlier trial with Verilator's default optimization,
which traced fewer nets, took 272 s to build and 14 s to run. The
OpenROAD column is the rest of the target's time.

================= =========== =========== ============ =========
Database          Verilator   Workload    OpenROAD     Target
                  build       run         and checks   in all
================= =========== =========== ============ =========
dtu_slice 5_1_cts 168 s       63 s        34 s         265 s
dtu_slice 6_final 203 s       51 s        48 s         302 s
dtu_top 6_cts     99 s        61 s        27 s         187 s
dtu_top 9_final   101 s       72 s        30 s         203 s
================= =========== =========== ============ =========

The top's build holds the RTL slices in place of four slice netlists,
which is why it is shorter than the slice's.

4. Checks and Limits
====================

The bench's own verdict is the check of the gate-level run. Both slice
netlists and both top netlists gave ``BENCH PASS`` and ``FIGURE
frame_cycles 18``, so the netlist ran the workload cycle for cycle as
the RTL does. Every connected pin of the four netlists found its net in
the recorded activity.

``power_summary.py --self-test`` was run on the slice's ``5_1_cts``
reports and the top's ``6_cts`` reports. The truncated copy keeps half
the instance rows, because the last 100 rows of the top are hold buffers
whose power lies within the check's tolerance. Each damaged copy of the
slice's reports failed as it must::

   power_summary self-test: no power.json fails as expected: missing report .../power.json
   power_summary self-test: no clock group fails as expected: .../power.json has no complete clock group
   power_summary self-test: low annotation fails as expected: activity reaches 94 of 100 pins (94.0%), below 95%
   power_summary self-test: unparsed annotation fails as expected: .../annotation.txt cannot be read: 'annotated all pins\n'
   power_summary self-test: truncated instances fails as expected: instances add up to 8.0708 mW, the report to 20.0855 mW
   power_summary self-test: bad instance line fails as expected: .../instances.csv line 33908 cannot be read: [...]

The top's reports gave the same six failures, the truncated copy with
``instances add up to 0.5989 mW, the report to 8.7813 mW``. Before the
gate optimization was turned off, both top-level builds failed as they
must: ``power_sim.py`` printed ``POWER SIM FAIL build failed`` and make
stopped with an error before any report was written.

The following are known limits of the estimate.

* The 0.5% of pins without activity are the banks' A_DOUT pins, the
  pins they drive and the outputs of the spare cells. OpenSTA propagates
  activity forward from inputs and register outputs and never visits the
  output of a macro without a sequential model, so a set activity on
  A_DOUT is ignored. The loss is the switching power of 128 nets at about
  2 x 10^6 toggles a second, a few microwatts. At the top the slices'
  outputs are such pins too, which leaves out the switching power of the
  nets between the slices and the top's first registers (128 frame data
  bits among them). The top has 852 such pins at ``6_cts``.
* Pins of the clock network take the clock's activity, which equals
  the recorded one at 120 MHz. Gated clocks keep the recorded activity.
* The run has no cell delays, so glitch power is left out, as in the
  sign-off.
* Only u_slice0 is recorded. Each slice receives its own samples, and
  the other three slices' figures were not compared.
* A database with global routes is estimated from placement, because
  the stored routes are not read back. At the top this holds for the
  final database too, which has no typical SPEF.
* The slices' abstract view carries no power, so the top-level estimate
  covers the top's own power only.
* The top-level netlist is simulated without Verilator's gate
  optimization. This changes the build and not the netlist's behaviour,
  which the bench's verdict confirms.
* SAIF files of Verilator 5.046 count toggles from ``$dumpvars`` but
  state the whole run as DURATION and add the earlier time to T0. The
  script takes the 408 ns before recording out of both. A net that is
  high when recording starts gains one toggle.
