.. ----------------------------------------------------------------------
.. verification.rst
.. Four-state and scan shift simulation checks
.. ----------------------------------------------------------------------

=====================================
Meiktila-DTU Simulation Checks
=====================================

1. Design
=========

Two simulation checks complement the top-level testbench. The four-state
check runs the RTL of ``dtu_top`` under Icarus, where every register and
every unwritten SRAM row starts unknown, and confirms that no unknown value
reaches a control output after reset. The scan shift check runs the placed
netlists of ``dtu_slice`` and ``dtu_top`` with cell models taken from the
kit's Liberty functions and shifts a pattern through every scan chain. Both
are run from the project root, write their scratch files under
``build/checks/``, and exit with a non-zero code on any failure.

The top-level testbench is also run from random start states. Every
register, SRAM row and bench variable then starts at a value drawn by
Verilator (``--x-initial unique``, ``+verilator+rand+reset+2`` with seeds
1 to 5, and all ones), and the resets fall 100.5 ns after the start, so
that each asynchronous clear sees an edge. All ten runs pass from the
seven start states (70 runs); sign-off's gate-level runs do the same on
the netlists.

2. Four-State Reset Simulation
==============================

2.1 Build
---------

The check is run with::

    python3 scripts/four_state_sim.py

The script copies the files of the ``dtu_top`` file list to
``build/checks/four_state/rtl/`` and compiles them with Icarus 13
(``-g2012 -DFUNCTIONAL``), together with the kit's behavioural model of
RM_IHPSG13_1P_512x64_c2_bm_bist, the clock gate model of the testbench and
``tests/four_state/four_state_tb.sv``. The SRAM model returns an unknown
word for a row that was never written.

Icarus parses no concurrent assertions. Each ``assert property`` of the RTL
(eight at present) is therefore rewritten in the copy as a clocked check
with the same antecedent and consequent, counted by the testbench and
active from the end of the first reset. Two further constructs are
rejected by Icarus 13 and are rewritten in the copy only, as listed below.

======================= ===================================== ============================================
File                    RTL                                   Copy
======================= ===================================== ============================================
farrow_interpolator.sv  ``assign stage_index[0] = ...``       ``always_comb stage_index[0] = ...``
output_merge.sv         ``(write_pointer == i)`` in a port    ``(write_pointer == 4'(i))``
======================= ===================================== ============================================

The coefficient and sine tables are generated as packed vectors (entry
*j* at bits [16j+15:16j] and [10q+9:10q]) because Icarus rejects unpacked
array parameters. Their values are unchanged, which Yosys ``equiv_induct``
proves for the phase rotator and for the polyphase filter at TAPS 3 to 6.

2.2 Sequence
------------

The run follows the steps below. Every slice receives the same sample, and
both bands of a record carry the same frequencies, so the four slices must
produce the same words.

==== ==================================================================================
Step Action
==== ==================================================================================
1    Both resets low for 260 ns from power-up, then ID read
2    Records 0 and 1 written row by row (rows 0, 1, 2, 8 to 23 only), row 32 read back,
     K = 8, ACTIVE_RECORD = 0, MODEL_ENABLE set
3    Epoch, then a sample every third cycle for 40 frames. Record 0 has c0 = 508
     frames, so D = 508 and every read is of a frame never written since reset
4    ACTIVE_RECORD = 1 (D = 2.25 frames, rate 2^-12 frames per frame), 40 frames
5    ``rst_dsp_n`` alone low for 300 ns while samples continue, epoch 100 cycles
     after the release, 40 frames
6    Samples stop, 300 cycles later the status registers 0x100 to 0x10A and the
     control registers are read
==== ==================================================================================

2.3 Checks
----------

The checks below apply from the end of the first reset to the end of the
run, including the second reset.

==================================================================== ==========================================
Check                                                                Failure text
==================================================================== ==========================================
pkt_valid, pkt_slice and pkt_data known at every clk_dsp edge        ``clk_dsp outputs unknown``
reg_ack and reg_rdata known at every clk_reg edge                    ``clk_reg outputs unknown``
Requantizer input known in every slice while its valid is high       ``unknown rotated sample``
Words leave in slice order 0 to 3                                    ``word of slice N where slice M was due``
The four words of a frame are equal                                  ``slice N word ... differs``
While record 0 is in force every word is 0xAAAAAAAA (code 2)         ``... is not all zero samples``
ID, MODEL_RUNNING, FRAME_COUNT against the words seen since reset,
DROP_COUNT and STROBE_ERROR_COUNT zero                               ``ID reads``, ``FRAME_COUNT ...``
At least 20 frames with D = 508 and 20 frames with live samples      ``only N frames ...``
Converted RTL assertions                                             ``assertion ...``
==================================================================== ==========================================

The requantizer's ``if`` chain maps an unknown sample to code 0, so an
unknown value inside a slice never appears as X on ``pkt_data``. The probe
at the requantizer input and the zero-sample check catch such a fault, as
the negative runs of Section 2.5 show.

2.4 Results
-----------

The results of the run on the RTL of 24 December 2026 are listed below.

=============================================== ====================
Item                                            Value
=============================================== ====================
Frames checked (four words each)                120
Frames with D = 508, all zero samples           33
Frames with live samples                        65
Slice 0 frames since the clk_dsp reset          45 (= FRAME_COUNT)
Unknown output cycles, clk_dsp and clk_reg      0, 0
Unknown rotated samples                         0
Assertion failures                              0
Run time, build and simulation                  7 s
Result                                          ``FOUR-STATE PASS``
=============================================== ====================

2.5 Negative runs
-----------------

Each negative run compiles a modified copy of ``rtl/`` given with
``--rtl-root``. Every one ended with a failure line and exit code 1, as
listed below.

=========================================================== =====================================================
Change in the copy                                          First failure
=========================================================== =====================================================
slice_control.sv phase accumulator reset to ``'x``          ``unknown rotated sample xxx in slice 0``
farrow_interpolator.sv window load ignores ``window_valid`` ``unknown rotated sample``, then 122 non-zero words
                                                            while D = 508
output_merge.sv ``pkt_data`` reset to ``'x``                ``clk_dsp outputs unknown`` at 263 ns
slice_control.sv ``commit_outside_advance`` consequent      ``assertion ... commit_outside_advance``
inverted
=========================================================== =====================================================

3. Scan Shift Simulation
========================

3.1 Build
---------

The check is run with::

    python3 scripts/scan_shift_sim.py [--level slice|top|both]

It reads ``build/dtu_slice/4_place.v`` and ``build/dtu_top/5_place.v``
unless other netlists are given. Every standard cell type found in them is
modelled from ``sg13g2_stdcell_slow_1p08V_125C.lib`` as listed below.

======================== ==================================================================
Cells                    Model
======================== ==================================================================
Combinational cells      Continuous assignment of the pin's ``function``
sg13g2_tiehi, tielo      Constant from the pin's ``function``
sg13g2_sdfrbpq_1, _2     ``ff`` group: ``next_state`` on the rising clock, ``clear`` as an
                         asynchronous reset, Q 0.1 ns after the clock
sg13g2_slgcp_1           ``latch_posedge_precontrol``: GATE or SCE latched while CLK is
                         low, GCLK = CLK and the latch
RM_IHPSG13_1P_512x64...  Kit behavioural model with ``FUNCTIONAL``
dtu_slice                The slice netlist, four times in the top run
======================== ==================================================================

The clock networks are zero-delay, so the 0.1 ns clock-to-Q delay keeps
every flop ahead of the buffer deltas of the unbalanced clock tree.

3.2 Stimulus and checks
-----------------------

The benches ``tests/scan_shift/slice_shift_tb.sv`` and
``top_shift_tb.sv`` hold ``scan_mode`` and ``scan_en`` high and both reset
ports high, and run both clocks in phase at 50 ns. Each chain gets its own
xorshift stream. Every register starts unknown and ``scan_in`` is unknown
until the first falling edge, so a chain of length *L* shows exactly *L*
unknown bits before the pattern. The run lasts *L_max* + 256 cycles. The
checks are listed below.

================================================================= ==================================================
Check                                                             Source
================================================================= ==================================================
scan_out[c] traces back to scan_in[c] through scan flops (SCD),
buffers and inverters, giving the netlist length                  Netlist
Every scan flop of the netlist lies on a chain                    Netlist
Every flop of a chain is clocked from the expected port (slice:
clk_dsp, top: 32 to 36 clk_dsp, 37 and 38 clk_reg)                Netlist
Number of unknown bits before the pattern equals the length       Simulation
All later bits equal scan_in delayed by the length                Simulation
Length at most 512                                                Both
u_slice0 to u_slice3 rst_dsp_n pins stay high throughout          Simulation, top only
================================================================= ==================================================

3.3 Results
-----------

The placed slice netlist of 22:03 and top netlist of 22:15 (24 December
2026) both passed, and so did the final netlists of slice run 15 and top
run 16 (``6_final.v`` and ``9_final.v``, 225 s). The slice has 3881 scan flops and the top 2917 of its own,
all on chains. The chain lengths are listed below, and every chain's
simulated length equals its netlist length.

============================ ================ ========= ========
Chains                       Clock            Length    Result
============================ ================ ========= ========
Slice 0 to 6                 clk_dsp          485       pass
Slice 7                      clk_dsp          486       pass
Top 8s to 8s+6, s = 0 to 3   clk_dsp          485       pass
Top 8s+7, s = 0 to 3         clk_dsp          486       pass
Top 32                       clk_dsp          468       pass
Top 33 to 36                 clk_dsp          469       pass
Top 37                       clk_reg          286       pass
Top 38                       clk_reg          287       pass
============================ ================ ========= ========

The slice run takes about 30 s and the top run under 3 minutes.

3.4 Negative runs
-----------------

Two modified netlists were run to confirm that the check fails, as listed
below. Both ended with ``SCAN FAIL`` and exit code 1.

=============================================================== =================================================================
Change                                                          Failure
=============================================================== =================================================================
Slice: SCD of the 200th flop from scan_out[3] tied to 1'b0      Chain 3 ends at 1'b0 after 200 flops, first known output after
                                                                199 cycles, 3596 of 3881 flops on chains
Top: u_slice2 rst_dsp_n taken from the reset distribution flop  Slice reset pins 1011 during the shift, chains 16 to 23 show
instead of the scan_mode mux                                    known bits after 439 cycles and mismatch
=============================================================== =================================================================

4. Limits
=========

* The four-state run is short (120 frames) and uses one sample stream for
  all slices. The content of live frames is compared between slices only,
  never with the reference model, which is the top-level testbench's task.
* The four-state run starts from unknown registers once, at power-up. The
  second ``rst_dsp_n`` leaves known data in the frame buffer, so a read of
  stale rows after that reset is not visible as an unknown value.
* Icarus sees the RTL with the rewrites of Section 2.1, and the converted
  assertions sample signals at the clock edge of an ``always`` block
  instead of in the preponed region.
* The scan run is zero-delay apart from clock-to-Q. It shows connectivity
  and the reset and clock-gate behaviour in ``scan_mode``, not shift timing
  or hold, which belong to the ``shift`` mode of static timing.
* Capture cycles (``scan_en`` low) and the SRAM bypass are not simulated.

5. Mutants
==========

The sign-off mutant check draws 30 mutants at each level and 20 more in
control logic. In run 22 (``make signoff`` on commit ``21bfa55``) the
slice's check caught 27 of 30 and 19 of 20, and the top's 26 of 30 and
18 of 20. Each survivor was studied in the RTL, and those of the first
draw (run ``mut_top2``) were also applied by hand to a copy of the RTL
and run through every bench run. The top's survivors are listed below
with the reason that no short run reaches them, numbered as in run 22.

======== ================================================ ===================================================
Mutant   Change                                           Reason it survives
======== ================================================ ===================================================
6        bit 21 of the evaluator's u inverted on the      the bit flips on every gated cycle after the load,
         hold path                                        and both uses see an even count of flips
18       epoch flag of the broadcast never reset          differs only for a reset with no clk_dsp edge,
                                                          which the 200 ns minimum length excludes
23       reset synchronizer's scan_mode stuck at 0        differs only when scan_mode falls within two cycles
                                                          of the reset release; the bench runs no scan mode
30       filter step counter runs on between frames       the pipeline's valid flags ignore the extra steps
100      bit 19 of FRAME_COUNT stuck at 0                 needs 2^19 frames, about 79 ms of simulation
109      evaluator issue kind never reset                 cleared on every idle edge, reset included
======== ================================================ ===================================================

Run 19 left six slice mutants alive. Two of them now fail the bench run
``long_run``, which was written for them: the requantizer's rotated value
read with bit 0 stuck at 1 against the lower threshold (caught on a
value of -48 with the odd threshold 47), and the frames-written flag
never set (caught once the 10-bit write count wraps at frame 1024). Both
were applied by hand to a copy of the RTL, fail ``long_run`` and pass the
other nine runs, and run 22's check caught both. The four left are listed
below, numbered as in run 22.

======== ================================================ ===================================================
Mutant   Change                                           Reason it survives
======== ================================================ ===================================================
5        third frame timer's done stuck at 0, so its      equivalent: the count is decoded only at 18, and
         count runs on from 19 to 31 and then 0           the values 19 to 31 are read by nothing
8        interpolator's lower saturation bound -512       equivalent: the cubic output of 8-bit samples
         read as -448                                     stays within -160 to 160 (the four weights sum
                                                          to at most 1.25 in magnitude), so neither bound
                                                          is reached; the lines stay uncovered
25       filter stage valid flags never reset             the chain shifts step_active, which the reset
                                                          holds low, so four clk_dsp edges clear it; the
                                                          200 ns minimum reset gives 24
111      rotator lookup_active never reset                a lookup running at the reset stays on through it
                                                          and runs 16 cycles after the release, which the
                                                          first frame's lookup repeats before its samples
                                                          arrive
======== ================================================ ===================================================

Mutants 5 and 8 rest on a reading of the RTL and, for mutant 8, on the
model's farrow function evaluated over every corner input of -128 and
127 at every seventh fraction (largest output 160 in magnitude). Mutants
25 and 111 were not applied by hand.

6. Flat Timing
==============

``scripts/flat_timing.tcl`` times the whole block in one sta session for
each mode and corner. It links the final netlists of both sign-off runs,
reads the top's SPEF and the slice's SPEF once under each slice
instance, and applies the top's SDC with propagated clocks and 5% OCV.
It reads the platform Liberty that the flow and the sign-off read, which
differs from the kit's own copy in delays and pin loads.

The session fails when a driver has no parasitics. Port budgets count
from the clock arrival at the top's own register nearest the mean of the
top's registers, the reference that the top's sign-off uses with the
slices as blocks. Without this change the SDC's reference would be
averaged over every slice flop as well, which moved it 0.65 ns earlier
and turned the ``pkt_ready`` hold checks negative. The settings of each
session are listed below.

=============== ========================================================
Setting         Value
=============== ========================================================
Netlists        ``layout/final.v`` of both sign-off runs
Parasitics      top SPEF, and the slice SPEF under ``u_slice0`` to 3
Constraints     ``constraints/dtu_top/func.sdc`` or ``shift.sdc``
Corners         slow (1.08 V, 125 C) and fast (1.32 V, -40 C), one a session
Pass            no unannotated driver, setup and hold slack of 0 or more
=============== ========================================================
