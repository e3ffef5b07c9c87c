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

At the top level the summary adds ``slices_mw``, the four slices' power
from their typical abstract view, and ``own_mw``, the rest.

2. Calibration
==============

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
clock tree stage comes out CTS_DELTA, so ``5_1_cts`` of run 38 is the
baseline for changes judged at placement. A change that moves the
clock tree stage's figure by less than about 0.3 mW is within the spread
between the two databases and cannot be told from noise.

The top level was not calibrated. Its target builds the bench with the
top's ``6_cts`` netlist and RTL slices, and Verilator 5.046 failed on that
build. It stopped with ``Internal Error: tb/dtu_tb.sv:663:7:
../V3Localize.cpp:210: AstVarRef not under function`` (a forked host task
of the bench), and with ``-fno-localize`` it stopped with ``Verilator
internal fault``. The same bench with four slice netlists and the RTL top
builds and runs. The sign-off's figures of run 38's top, against which the
top's estimate will be set, are its own logic 8.11 mW (clock 3.83,
sequential 3.51, combinational 0.77) and its two banks 0.72 mW, beside the
four slices at 19.98 mW each.

3. Runtime
==========

The runs took the times below on four threads pinned to CPUs 0 to 3.
The Verilator build dominates. Its C++ is compiled without
optimization. An earlier trial with Verilator's default optimization,
which traced fewer nets, took 272 s to build and 14 s to run. The
OpenROAD column is the rest of the target's time.

================= =========== =========== ============ =========
Database          Verilator   Workload    OpenROAD     Target
                  build       run         and checks   in all
================= =========== =========== ============ =========
dtu_slice 5_1_cts 168 s       63 s        34 s         265 s
dtu_slice 6_final 203 s       51 s        48 s         302 s
================= =========== =========== ============ =========

4. Checks and Limits
====================

The bench's own verdict is the check of the gate-level run. Both slice
netlists gave ``BENCH PASS`` and ``FIGURE frame_cycles 18``, so the
netlist ran the workload cycle for cycle as the RTL does. Every
connected pin of both slice netlists found its net in the recorded
activity.

``power_summary.py --self-test`` was run on the ``5_1_cts`` reports.
Each damaged copy failed as it must::

   power_summary self-test: no power.json fails as expected: missing report .../power.json
   power_summary self-test: no clock group fails as expected: .../power.json has no complete clock group
   power_summary self-test: low annotation fails as expected: activity reaches 94 of 100 pins (94.0%), below 95%
   power_summary self-test: unparsed annotation fails as expected: .../annotation.txt cannot be read: 'annotated all pins\n'
   power_summary self-test: truncated instances fails as expected: instances add up to 19.5887 mW, the report to 20.0855 mW
   power_summary self-test: bad instance line fails as expected: .../instances.csv line 33908 cannot be read: [...]

Both top-level attempts failed as they must: ``power_sim.py`` printed
``POWER SIM FAIL build failed`` and make stopped with an error before any
report was written.

The following are known limits of the estimate.

* The 0.5% of pins without activity are the banks' A_DOUT pins, the
  pins they drive and the outputs of the spare cells. OpenSTA propagates
  activity forward from inputs and register outputs and never visits the
  output of a macro without a sequential model, so a set activity on
  A_DOUT is ignored. The loss is the switching power of 128 nets at about
  2 x 10^6 toggles a second, a few microwatts. At the top the slices'
  outputs are such pins too, which leaves out the switching power of the
  nets between the slices and the top's first registers.
* Pins of the clock network take the clock's activity, which equals
  the recorded one at 120 MHz. Gated clocks keep the recorded activity.
* The run has no cell delays, so glitch power is left out, as in the
  sign-off.
* Only u_slice0 is recorded. Each slice receives its own samples, and
  the other three slices' figures were not compared.
* A database with global routes is estimated from placement, because
  the stored routes are not read back.
* SAIF files of Verilator 5.046 count toggles from ``$dumpvars`` but
  state the whole run as DURATION and add the earlier time to T0. The
  script takes the 408 ns before recording out of both. A net that is
  high when recording starts gains one toggle.
